#!/usr/bin/env python3
# Hand-off view check and manifest

import argparse
import gzip
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_pins(text, level):
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (level, level), text, re.M | re.S)
    signals = set()
    supplies = set()
    if macro:
        for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
            (supplies if re.search(r"USE (POWER|GROUND)", body) else signals).add(name)
    return signals, supplies


def lef_shape(text, level):
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (level, level), text, re.M | re.S)
    if not macro:
        return None, {}
    size = re.search(r"^\s*SIZE (.*?) ;", macro.group(1), re.M)
    shapes = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        layer = None
        rects = []
        for keyword, rest in re.findall(r"^\s*(LAYER|RECT)\s+(.*?)\s*;", body, re.M):
            if keyword == "LAYER":
                layer = rest
            else:
                rects.append((layer, tuple(float(value) for value in rest.split())))
        shapes[name] = sorted(rects)
    return size.group(1) if size else None, shapes


def liberty_pins(text, level):
    cell = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)' % level, text, re.M)
    if not cell:
        return None
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', text[cell.end():], re.M))


def verilog_ports(text, level):
    module = re.search(r"^module %s\s*\((.*?)^endmodule" % level, text, re.M | re.S)
    if not module:
        return None
    ports = set()
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                         module.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb == "":
                ports.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
    return ports


def compare(findings, what, pins, reference):
    if pins is None:
        findings.append("%s: no cell or module of the level" % what)
    elif pins != reference:
        missing = sorted(reference - pins)[:5]
        extra = sorted(pins - reference)[:5]
        findings.append("%s: pins differ from the LEF (missing %s, extra %s)" % (what, missing, extra))


def main():
    parser = argparse.ArgumentParser(description="Check a level's hand-off views and list them")
    parser.add_argument("--level", required=True)
    parser.add_argument("--state", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--slice-views")
    parser.add_argument("--same-shape-as", help="hand-off folder whose outline and pins must match")
    parser.add_argument("folder")
    args = parser.parse_args()
    level = args.level
    if not os.path.isdir(args.folder):
        print("handoff check: CANNOT RUN, no folder %s" % args.folder)
        return 2

    database = args.database
    gds_source = os.path.join(os.path.dirname(database), "6_final.gds")
    expected = [("%s.gds" % level, gds_source),
                ("%s.lef" % level, database),
                ("%s.v" % level, database)]
    for corner in CORNERS:
        source = database
        if args.slice_views:
            kit = {"SS": "slow", "TT": "typical", "FF": "fast"}[corner]
            source += " " + os.path.join(args.slice_views, "mxs_slice_%s.lib" % kit)
        expected.append(("%s.%s.lib" % (level, corner), source))
    for corner in CORNERS:
        expected.append(("%s.%s.spef" % (level, corner), database))
    for mode in MODES:
        expected.append(("%s.%s.sdc" % (level, mode), "%s constraints/%s.%s.sdc" % (database, level, mode)))
    expected.append(("%s.clock.txt" % level, database))

    # Check that every view is there and describes the level
    findings = []
    for name, _ in expected:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            findings.append("%s: missing or empty" % name)
    if findings:
        for finding in findings:
            print("handoff check: FAIL %s" % finding)
        return 1

    def view(suffix):
        return read_text(os.path.join(args.folder, level + suffix))

    with open(os.path.join(args.folder, level + ".gds"), "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            findings.append("%s.gds: no GDSII header record" % level)
    pins, supplies = lef_pins(view(".lef"), level)
    if not pins or not supplies:
        findings.append("%s.lef: no macro %s with signal and supply pins" % (level, level))
    print("handoff check: %s.lef has %d signal and %d supply pins" % (level, len(pins), len(supplies)))
    compare(findings, "%s.v" % level, verilog_ports(view(".v"), level), pins)

    # write_timing_model lists the supplies as plain input pins
    for corner in CORNERS:
        compare(findings, "%s.%s.lib" % (level, corner), liberty_pins(view(".%s.lib" % corner), level),
                pins | supplies)
        spef = view(".%s.spef" % corner)
        nets = len(re.findall(r"^\*D_NET ", spef, re.M))
        if not re.search(r'^\*DESIGN "%s"' % level, spef, re.M) or nets == 0:
            findings.append("%s.%s.spef: not an extraction of %s" % (level, corner, level))
        else:
            print("handoff check: %s.%s.spef has %d nets" % (level, corner, nets))
    for mode in MODES:
        sdc = view(".%s.sdc" % mode)
        if not re.search(r"^create_clock .*-name clk ", sdc, re.M) or "set_input_delay" not in sdc:
            findings.append("%s.%s.sdc: no clk or no port budgets" % (level, mode))
    clock = view(".clock.txt")
    for corner in CORNERS:
        if not re.search(r"^%s clk registers [1-9]" % corner, clock, re.M):
            findings.append("%s.clock.txt: no clk arrival at %s" % (level, corner))

    # Compare the outline and pin shapes with the other state's abstract
    shape_note = None
    if args.same_shape_as:
        other_lef = os.path.join(args.same_shape_as, level + ".lef")
        if not os.path.isfile(other_lef):
            shape_note = "outline and pins NOT COMPARED, no %s" % other_lef
        else:
            size, shapes = lef_shape(view(".lef"), level)
            other_size, other_shapes = lef_shape(read_text(other_lef), level)
            moved = sorted(name for name in set(shapes) | set(other_shapes)
                           if shapes.get(name) != other_shapes.get(name))
            if size != other_size:
                findings.append("%s.lef: outline %s, against %s in %s" % (level, size, other_size, other_lef))
            if moved:
                findings.append("%s.lef: %d pins differ from %s, first %s" % (level, len(moved), other_lef, moved[:5]))
            if size == other_size and not moved:
                shape_note = "outline and %d pins the same as in %s" % (len(shapes), other_lef)
        if shape_note:
            print("handoff check: %s" % shape_note)
    if findings:
        for finding in findings:
            print("handoff check: FAIL %s" % finding)
        return 1

    # List the views
    lines = ["# %s hand-off, %s" % (level, args.state),
             "# database %s sha256 %s" % (database, sha256(database))]
    if args.slice_views:
        slice_database = os.path.join(args.slice_views, "source", "6_final.odb")
        if os.path.isfile(slice_database):
            lines.append("# slice models %s, written from a slice database with sha256 %s"
                         % (args.slice_views, sha256(slice_database)))
    if shape_note:
        lines.append("# " + shape_note)
    lines.append("file\tbytes\tsha256\tsource")
    for name, source in expected:
        path = os.path.join(args.folder, name)
        lines.append("%s\t%d\t%s\t%s" % (name, os.path.getsize(path), sha256(path), source))
    with open(os.path.join(args.folder, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("handoff check: %d views of %s pass" % (len(expected), level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
