#!/usr/bin/env python3
"""Stitch the slice's parasitics into the top's across the slice pins.

OpenSTA keeps one parasitic network for each net of the flat design, under
the highest of the hierarchical nets that make it up. A net that crosses a
slice pin is two nets in the two SPEF files: the top's, from its driver to
the slice pin, and the slice's, from the port to the cells inside. Read as
they are, only one half is kept, and the timer takes the pins of the other
half as joined with no wire: in the flat timing of top run 5 a slice output
reached a spine register through 0.5 fF instead of 15 fF and 2.5 kOhm, and
the hold and setup figures across the boundary were wrong.

This script writes a copy of the top SPEF in which every net that touches a
slice pin is joined with the slice net behind that pin in each instance. The
joined net keeps the top net's name, and read after the slice's file it
takes the place of the slice's half; under the slice net's name it was not
taken up at all. The slice pin becomes an internal node, and coupling
capacitance is grounded on every net, as read_spef does by default. Other
nets are copied with the name map expanded.

It stops with status 2 when an input cannot be read or parsed, when a unit
is unknown, when no net crosses a slice pin, or when a slice pin that the
top connects has no net in the slice's file.
"""

import argparse
import re
import sys
from collections import defaultdict

CAP_SCALE = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class StitchError(Exception):
    pass


class Net:
    __slots__ = ("name", "conn", "caps", "res")

    def __init__(self, name):
        self.name = name
        self.conn = []   # (kind, node, direction, rest of line)
        self.caps = []   # (node, other node or None, value)
        self.res = []    # (node, node, value)


def read_spef(path):
    """Return the header and port lines, units and nets with names expanded."""
    try:
        handle = open(path)
    except OSError as error:
        raise StitchError(f"cannot read {path}: {error}")
    header = []
    ports = []
    names = {}
    nets = []
    units = {}
    section = "header"
    net = None
    pattern = re.compile(r"\*(\d+)")

    def expand(token):
        return pattern.sub(lambda match: names[match.group(1)], token, count=1) \
            if token.startswith("*") else token

    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            fields = line.split()
            try:
                if section == "header":
                    if fields[0] == "*NAME_MAP":
                        section = "map"
                        continue
                    if fields[0] in ("*PORTS", "*D_NET"):
                        section = "body"
                    else:
                        header.append(line)
                        if fields[0] == "*DIVIDER":
                            units["*DIVIDER"] = fields[1]
                        if fields[0] in ("*C_UNIT", "*R_UNIT"):
                            units[fields[0]] = float(fields[1]) * \
                                (CAP_SCALE if fields[0] == "*C_UNIT" else RES_SCALE)[fields[2].upper()]
                        continue
                if section == "map":
                    if fields[0] in ("*PORTS", "*D_NET"):
                        section = "body"
                    else:
                        names[fields[0][1:]] = fields[1]
                        continue
                # Body: ports, then nets
                keyword = fields[0]
                if keyword == "*PORTS":
                    section = "body"
                    continue
                if keyword == "*D_NET":
                    net = Net(expand(fields[1]))
                    nets.append(net)
                    part = None
                    continue
                if keyword == "*R_NET":
                    raise StitchError(f"{path} line {number}: reduced nets are not supported")
                if net is None:
                    ports.append(" ".join([expand(fields[0])] + fields[1:]))
                    continue
                if keyword in ("*CONN", "*CAP", "*RES"):
                    part = keyword
                    continue
                if keyword == "*END":
                    net = None
                    continue
                if part == "*CONN":
                    net.conn.append((keyword, expand(fields[1]), fields[2], fields[3:]))
                elif part == "*CAP":
                    if len(fields) == 3:
                        net.caps.append((expand(fields[1]), None, float(fields[2])))
                    else:
                        net.caps.append((expand(fields[1]), expand(fields[2]), float(fields[3])))
                elif part == "*RES":
                    net.res.append((expand(fields[1]), expand(fields[2]), float(fields[3])))
                else:
                    raise StitchError(f"{path} line {number}: unexpected line {line!r}")
            except (IndexError, KeyError, ValueError) as error:
                raise StitchError(f"{path} line {number}: cannot parse {line!r} ({error})")
    for unit in ("*C_UNIT", "*R_UNIT", "*DIVIDER"):
        if unit not in units:
            raise StitchError(f"{path} has no {unit}")
    if not nets:
        raise StitchError(f"{path} holds no net")
    return header, ports, units, nets


def is_internal(node):
    """An internal node is NET:NUMBER; a pin is INSTANCE:PIN; a port has no colon."""
    head, _, tail = node.rpartition(":")
    return bool(head) and tail.isdigit()


def belongs(node, net, own_nodes):
    """Whether a node of a capacitor or resistor line is one of NET's own."""
    if node in own_nodes:
        return True
    head, _, tail = node.rpartition(":")
    return tail.isdigit() and head == net.name


def stitch(top_path, slice_path, cell, output):
    header, ports, top_units, top_nets = read_spef(top_path)
    _, _, slice_units, slice_nets = read_spef(slice_path)
    divider = top_units["*DIVIDER"]
    if slice_units["*DIVIDER"] != divider:
        # Write the slice's own hierarchy with the top's divider
        inner = re.compile(r"(?<!\\)" + re.escape(slice_units["*DIVIDER"]))
        for net in slice_nets:
            net.name = inner.sub(divider, net.name)
            net.conn = [(kind, inner.sub(divider, node), direction, rest) for kind, node, direction, rest in net.conn]
            net.caps = [(inner.sub(divider, node), other and inner.sub(divider, other), value)
                        for node, other, value in net.caps]
            net.res = [(inner.sub(divider, first), inner.sub(divider, second), value)
                       for first, second, value in net.res]
    cap_factor = slice_units["*C_UNIT"] / top_units["*C_UNIT"]
    res_factor = slice_units["*R_UNIT"] / top_units["*R_UNIT"]

    # The slice net behind each port
    port_net = {}
    for net in slice_nets:
        for kind, node, _, _ in net.conn:
            if kind == "*P":
                port_net[node] = net

    # Slice instances are the *I entries of the slice's cell in the top
    instances = set()
    crossing = []
    for net in top_nets:
        pins = [(node, direction) for kind, node, direction, rest in net.conn
                if kind == "*I" and rest[:2] == ["*D", cell]]
        if pins:
            crossing.append((net, pins))
            instances.update(node.rpartition(":")[0] for node, _ in pins)
    if not crossing:
        raise StitchError(f"no net of {top_path} reaches a {cell} pin")

    joined = {}
    unmatched = []
    for net, pins in crossing:
        parts = [(net, "", 1.0, 1.0)]
        junctions = {}
        for node, direction in pins:
            instance, _, port = node.rpartition(":")
            inner = port_net.get(port)
            if inner is None:
                unmatched.append(node)
                continue
            junctions[node] = (instance, port)
            parts.append((inner, instance + divider, cap_factor, res_factor))
        if not junctions:
            continue

        # OpenSTA keeps a crossing net's parasitics under its highest net,
        # the top's, whichever half holds the driver
        name = net.name

        # Rename every node: pins keep their path, the rest get new numbers
        numbers = {}
        node_cap = defaultdict(float)
        resistors = []
        conn = []

        def rename(node, prefix, part_name, part_ports):
            if prefix == "":
                if node in junctions:
                    key = ("junction", node)
                elif is_internal(node):
                    key = ("", node)
                else:
                    return node
            else:
                instance = prefix[:-1]
                if node in part_ports:
                    key = ("junction", f"{instance}:{node}")
                elif is_internal(node):
                    key = (prefix, node)
                else:
                    return prefix + node
            if key not in numbers:
                numbers[key] = f"{name}:{len(numbers) + 1}"
            return numbers[key]

        for part, prefix, cap_scale, res_scale in parts:
            part_ports = {node for kind, node, _, _ in part.conn if kind == "*P"} if prefix else set()
            for kind, node, direction, rest in part.conn:
                if prefix == "" and node in junctions:
                    continue
                if prefix and kind == "*P":
                    continue
                conn.append((kind, rename(node, prefix, part.name, part_ports), direction, rest))
            own_nodes = {node for _, node, _, _ in part.conn}
            for node, other, value in part.caps:
                # Ground a coupling capacitor on the end that belongs to this net
                own = node
                if other is not None and not belongs(node, part, own_nodes):
                    own = other
                if not belongs(own, part, own_nodes):
                    raise StitchError(f"a capacitor of {part.name} joins two other nets: {node}, {other}")
                node_cap[rename(own, prefix, part.name, part_ports)] += value * cap_scale
            for first, second, value in part.res:
                resistors.append((rename(first, prefix, part.name, part_ports),
                                  rename(second, prefix, part.name, part_ports), value * res_scale))
        joined[net.name] = (name, conn, node_cap, resistors)

    total_pins = sum(len(pins) for _, pins in crossing)
    with open(output, "w") as out:
        for line in header:
            out.write(line + "\n")
        out.write(f"// Written by scripts/spef_stitch.py from {top_path} and {slice_path}\n")
        out.write(f"// {len(joined)} nets joined across {total_pins} pins of {len(instances)} {cell} instances\n\n")
        if ports:
            out.write("*PORTS\n")
            for line in ports:
                out.write(line + "\n")
            out.write("\n")
        for net in top_nets:
            if net.name in joined:
                name, conn, node_cap, resistors = joined[net.name]
                out.write(f"*D_NET {name} {sum(node_cap.values()):.6g}\n*CONN\n")
                for kind, node, direction, rest in conn:
                    out.write(" ".join([kind, node, direction] + list(rest)) + "\n")
                out.write("*CAP\n")
                for index, (node, value) in enumerate(sorted(node_cap.items()), 1):
                    out.write(f"{index} {node} {value:.6g}\n")
                out.write("*RES\n")
                for index, (first, second, value) in enumerate(resistors, 1):
                    out.write(f"{index} {first} {second} {value:.6g}\n")
                out.write("*END\n\n")
                continue
            # Ground coupling here too, since the joined nets' nodes are
            # numbered anew and a reference to them would name another node
            own_nodes = {node for _, node, _, _ in net.conn}
            grounded = defaultdict(float)
            for node, other, value in net.caps:
                own = node if other is None or belongs(node, net, own_nodes) else other
                grounded[own] += value
            out.write(f"*D_NET {net.name} {sum(grounded.values()):.6g}\n*CONN\n")
            for kind, node, direction, rest in net.conn:
                out.write(" ".join([kind, node, direction] + list(rest)) + "\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(grounded.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (first, second, value) in enumerate(net.res, 1):
                out.write(f"{index} {first} {second} {value:.6g}\n")
            out.write("*END\n\n")
    return len(joined), total_pins, len(instances), unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--slice", required=True, help="the slice's SPEF")
    parser.add_argument("--cell", default="mxs_slice", help="the slice's cell name in the top")
    parser.add_argument("--out", required=True, help="the joined SPEF to write")
    arguments = parser.parse_args()
    try:
        nets, pins, instances, unmatched = stitch(arguments.top, arguments.slice, arguments.cell, arguments.out)
    except StitchError as error:
        print(f"stitch: FAIL {error}")
        return 2
    for node in unmatched[:20]:
        print(f"stitch: no slice net behind {node}")
    if unmatched:
        print(f"stitch: FAIL {len(unmatched)} slice pins have no net in {arguments.slice}")
        return 2
    print(f"stitch: joined {nets} nets across {pins} pins of {instances} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
