#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_[A-Z]+$")
STATE_PIN = "QN"
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_[A-Z]+$")
CLOCK_GATE_MODEL = "ICGx2_ASAP7_75t_R"
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[A-Z]+$")
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"

# Hold the resets inactive, so that only scan_en keeps the clock gates open
HELD_INPUTS = {"scan_en": 1, "rst_n": 1, "presetn": 1}

PERIOD_NS = 10
SNAPSHOTS = 32
MARGIN_CYCLES = 96
MIN_LAG_SAMPLES = 32

DIRECTIONS = ("input", "output", "inout")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                   r"|\d+|\"[^\"]*\"|\S", re.S)


class CannotRun(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def escape(name):
    return "\\" + name + " "


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = {}
        self.order = []
        self.instances = {}
        self.nets = set()
        self.renamed = {}


# Ports and cell instances of each module in a structural netlist
def read_netlist(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*", "(*"))]
    tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
    modules = {}
    position = 0

    # Collect one statement up to its semicolon
    def statement(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CannotRun(f"{path}: statement without a semicolon after {' '.join(tokens[start:start + 4])}")
        return tokens[start:end], end + 1

    while position < len(tokens):
        words, position = statement(position)
        if not words:
            continue
        if words[0] != "module" or len(words) < 2:
            raise CannotRun(f"{path}: expected a module, found {' '.join(words[:4])}")
        module = Module(words[1], path)
        read_ports(module, words[2:])
        while True:
            if position >= len(tokens):
                raise CannotRun(f"{path}: module {module.name} has no endmodule")
            if tokens[position] == "endmodule":
                position += 1
                break
            words, position = statement(position)
            if not words:
                continue
            if words[0] in DIRECTIONS:
                read_declaration(module, words)
            elif words[0] == "wire":
                module.nets.update(word for word in words[1:] if re.match(r"[^\d\[\]:,]", word))
            elif words[0] in KEYWORDS:
                continue
            else:
                read_instance(module, words, path)
        if module.name in modules:
            raise CannotRun(f"{path}: module {module.name} is defined twice")
        modules[module.name] = module
    if not modules:
        raise CannotRun(f"{path}: no module found")
    return modules


# Read a port list, plain or with declarations
def read_ports(module, words):
    if not words:
        return
    if words[0] != "(" or words[-1] != ")":
        raise CannotRun(f"{module.source}: cannot read the ports of {module.name}")
    declaration = None
    group = []
    for word in words[1:-1] + [","]:
        if word != ",":
            group.append(word)
            continue
        if not group:
            continue
        if group[0] in DIRECTIONS:
            declaration = group[:-1]
            read_declaration(module, group)
        elif declaration:
            read_declaration(module, declaration + group)
        elif group[-1] not in module.order:
            module.order.append(group[-1])
        group = []


def read_declaration(module, words):
    direction = words[0]
    rest = [word for word in words[1:] if word not in ("wire", "logic", "reg", "signed")]
    width = (0, 0, False)
    if rest and rest[0] == "[":
        if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
            raise CannotRun(f"{module.source}: cannot read the range in {' '.join(words)}")
        width = (int(rest[1]), int(rest[3]), True)
        rest = rest[5:]
    for name in rest:
        if name == ",":
            continue
        if name not in module.order:
            module.order.append(name)
        module.ports[name] = (direction,) + width


def read_instance(module, words, path):
    if len(words) < 3 or words[2] != "(":
        raise CannotRun(f"{path}: cannot read the statement {' '.join(words[:6])}")
    master, name = words[0], words[1]
    connected = set()
    depth = 0
    pin = None
    filled = False
    for word in words[3:]:
        if depth == 0 and word == ".":
            pin = ""
            continue
        if pin == "" and depth == 0:
            pin = word
            filled = False
            continue
        if word == "(":
            depth += 1
            continue
        if word == ")":
            depth -= 1
            if depth == 0 and pin:
                if filled:
                    connected.add(pin)
                pin = None
            continue
        if depth >= 1:
            filled = True
    if name in module.instances:
        raise CannotRun(f"{path}: instance {name} appears twice in {module.name}")
    module.instances[name] = (master, connected)


# Copy a netlist with each instance renamed that shares its name with a net.
# Verilator refuses such a netlist, which the clock tree hooks can write.
def rename_instances(path, modules, work):
    clashes = {}
    for module in modules.values():
        if module.source == path:
            for name in module.instances:
                if name in module.nets or name in module.ports:
                    module.renamed[name] = name + "_instance"
            if module.renamed:
                clashes[module.name] = module.renamed
                say(f"note: {len(module.renamed)} instances of {module.name} share their names with nets "
                    f"(first {next(iter(module.renamed))}), renamed for the simulation")
    if not clashes:
        return os.path.abspath(path)
    with open(path) as handle:
        text = handle.read()
    current = [None]

    def replace(match):
        if match.group(2) == "module":
            current[0] = match.group(4).lstrip("\\")
            return match.group(0)
        name = match.group(4).lstrip("\\")
        renamed = clashes.get(current[0], {}).get(name)
        if renamed is None:
            return match.group(0)
        return match.group(1) + match.group(2) + match.group(3) + escape(renamed)

    pattern = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()", re.M)
    copy = os.path.join(work, "renamed_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(pattern.sub(replace, text))
    return copy


class Chain:
    def __init__(self, number, clock, scan_in, scan_out, source):
        self.number = number
        self.clock = clock
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.source = source
        self.elements = []
        self.flops = []


# Instance name as the netlist gives it. A name may come escaped as in
# Verilog (a leading backslash) or as in the database (u_a.b\[3\]).
def plain_name(text):
    return re.sub(r"\\(.)", r"\1", text[1:] if text.startswith("\\") else text)


# Chains of one level's chain file
def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing chain file {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = re.sub(r"(^|\s)#.*", "", line).split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "chain" and len(words) == 5 and words[1].isdigit():
                current = Chain(int(words[1]), words[2], words[3], words[4], where)
                if current.number in chains:
                    raise CannotRun(f"{where}: chain {current.number} appears twice")
                chains[current.number] = current
            elif words[0] == "flop" and len(words) == 2 and current:
                current.elements.append(("flop", plain_name(words[1]), where))
            elif words[0] == "block" and len(words) == 3 and words[2].isdigit() and current:
                current.elements.append(("block", (plain_name(words[1]), int(words[2])), where))
            else:
                raise CannotRun(f"{where}: cannot read '{line.strip()}'")
    if not chains:
        raise CannotRun(f"{path}: no chain")
    return chains


# Port bit named in a chain header, as (port, bit)
def port_bit(text):
    match = re.fullmatch(r"\\?([^\[\s]+)(?:\[(\d+)\])?", text)
    if not match:
        return None
    return match.group(1), None if match.group(2) is None else int(match.group(2))


class Check:
    def __init__(self, top, modules, chain_files):
        self.top = top
        self.modules = modules
        self.chain_files = chain_files
        self.findings = []
        self.blocked = False

    # Record a finding, and whether it leaves nothing to simulate
    def find(self, text, blocking=False):
        self.findings.append(text)
        self.blocked |= blocking
        say(f"finding: {text}")

    # Expand one chain of a level into flip-flop paths below the top
    def expand(self, level, chain, prefix, seen):
        module = self.modules[level]
        flops = []
        for kind, item, where in chain.elements:
            if kind == "flop":
                found = module.instances.get(item)
                if found is None:
                    self.find(f"{where}: {level} has no instance {item}", blocking=True)
                    continue
                if not SCAN_FLOP.match(found[0]):
                    self.find(f"{where}: {item} is a {found[0]}, not a scan flip-flop", blocking=True)
                    continue
                path = prefix + (module.renamed.get(item, item),)
                if path in seen:
                    self.find(f"{where}: {'.'.join(path)} is listed twice", blocking=True)
                    continue
                seen.add(path)
                flops.append(path)
                continue
            instance, number = item
            found = module.instances.get(instance)
            if found is None:
                self.find(f"{where}: {level} has no instance {instance}", blocking=True)
                continue
            block = found[0]
            if block not in self.chain_files:
                raise CannotRun(f"{where}: {instance} is a {block}, and no chain file was given for it")
            if block not in self.modules:
                raise CannotRun(f"{where}: {instance} is a {block}, and no netlist defines it")
            inner = self.chain_files[block].get(number)
            if inner is None:
                self.find(f"{where}: {block} has no chain {number}", blocking=True)
                continue
            flops.extend(self.expand(block, inner, prefix + (module.renamed.get(instance, instance),), seen))
        return flops

    # Hold the chain headers and the level's scan flip-flops to the netlist
    def check_structure(self):
        top = self.modules[self.top]
        chains = sorted(self.chain_files[self.top].values(), key=lambda chain: chain.number)
        seen = set()
        used_bits = set()
        for chain in chains:
            for text, direction in ((chain.scan_in, "input"), (chain.scan_out, "output")):
                bit = port_bit(text)
                port = top.ports.get(bit[0]) if bit else None
                if port is None or port[0] != direction:
                    self.find(f"{chain.source}: {text} is not an {direction} of {self.top}", blocking=True)
                    continue
                low, high = sorted(port[1:3])
                if (bit[1] is None) == port[3] or (bit[1] is not None and not low <= bit[1] <= high):
                    self.find(f"{chain.source}: {text} does not match the port's width", blocking=True)
                    continue
                if bit in used_bits:
                    self.find(f"{chain.source}: {text} is used by two chains", blocking=True)
                used_bits.add(bit)
            clock = top.ports.get(chain.clock)
            if clock is None or clock[0] != "input" or clock[3]:
                self.find(f"{chain.source}: clock {chain.clock} is not a scalar input of {self.top}", blocking=True)
            chain.flops = self.expand(self.top, chain, (), seen)
            if not chain.flops:
                self.find(f"{chain.source}: chain {chain.number} has no flip-flop", blocking=True)

        # Every bit of the scan ports must belong to a chain
        for name in sorted({bit[0] for bit in used_bits}):
            direction, msb, lsb, vector = top.ports[name]
            bits = range(min(msb, lsb), max(msb, lsb) + 1) if vector else [None]
            for bit in bits:
                if (name, bit) not in used_bits:
                    self.find(f"{name}{'' if bit is None else f'[{bit}]'} belongs to no chain")

        # Every scan flip-flop of each level must be in one of its chains
        for level, chain_file in self.chain_files.items():
            if level not in self.modules:
                continue
            listed = {item for chain in chain_file.values() for kind, item, where in chain.elements if kind == "flop"}
            missing = sorted(name for name, (master, pins) in self.modules[level].instances.items()
                             if SCAN_FLOP.match(master) and name not in listed)
            if missing:
                self.find(f"{count(len(missing), 'scan flip-flop')} of {level} in no chain, the first is {missing[0]}")
        return chains


# Cell models from the Liberty files, the models folder and stand-ins
def build_models(modules, model_files, liberty_files, work):
    used = set()
    pending = set()
    for module in modules.values():
        for master, pins in module.instances.values():
            used.add(master)
            if not pins and PHYSICAL_CELL.match(master):
                pending.add(master)
    defined = set(modules)
    for path in model_files:
        with open(path) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    needed = sorted(used - defined)

    # Convert the kit cells that have a function in Liberty
    cells_file = os.path.join(work, "cells.v")
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files]
    script.append("select -none")
    script.extend(f"select -add {name}" for name in needed if not CLOCK_GATE.match(name))
    script.append(f"write_verilog -selected -noattr {cells_file}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    say(f"converting {len(needed)} cell types from {len(liberty_files)} Liberty files")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "cells.log"), os.path.join(work, "cells.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.isfile(cells_file):
        raise CannotRun(f"yosys failed on the Liberty files, see {work}/cells.log")
    with open(cells_file) as handle:
        converted = set(re.findall(r"^module\s+(\w+)", handle.read(), flags=re.M))

    # Stand in for the other clock gates and the physical cells
    stand_ins = []
    missing = []
    for name in needed:
        if name in converted:
            continue
        if CLOCK_GATE.match(name) and CLOCK_GATE_MODEL in defined:
            stand_ins.append(f"module {name} (output wire GCLK, input wire ENA, input wire SE, input wire CLK);\n"
                             f"  {CLOCK_GATE_MODEL} model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\n"
                             f"endmodule\n")
        elif name in pending:
            stand_ins.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        raise CannotRun(f"no model for {len(missing)} cell types: {' '.join(missing[:8])}")
    stand_in_file = os.path.join(work, "stand_ins.v")
    with open(stand_in_file, "w") as handle:
        handle.write("\n".join(stand_ins))
    return [cells_file, stand_in_file]


# Testbench that shifts the stimulus through and prints what it sees
def write_testbench(path, top, chains, cycles):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    clocks = sorted({chain.clock for chain in chains})
    for name in top.order:
        direction, msb, lsb, vector = top.ports[name]
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{msb}:{lsb}] ' if vector else ''}{escape('port_' + name)};")
    lines.append(f"  logic [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")

    # Read each flip-flop's state by its instance path
    for index, chain in enumerate(chains):
        lines.append(f"  wire [{len(chain.flops) - 1}:0] state_{index};")
        for position, flop in enumerate(chain.flops):
            reference = "dut." + ".".join(escape(name) for name in flop) + "." + STATE_PIN
            lines.append(f"  assign state_{index}[{position}] = {reference};")
    lines.append("")

    connections = ",\n".join(f"    .{escape(name)}({escape('port_' + name)})" for name in top.order)
    lines.append(f"  {escape(top.name)} dut (\n{connections}\n  );")
    lines.append("")

    outputs = ", ".join(f"{escape('port_' + port_bit(chain.scan_out)[0])}"
                        f"{'' if port_bit(chain.scan_out)[1] is None else f'[{port_bit(chain.scan_out)[1]}]'}"
                        for chain in reversed(chains))
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    for name in top.order:
        direction, msb, lsb, vector = top.ports[name]
        if direction == "input":
            lines.append(f"    {escape('port_' + name)} = '{HELD_INPUTS.get(name, 0)};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for clock in clocks:
        lines.append(f"      {escape('port_' + clock)} = 1'b0;")
    for index, chain in enumerate(chains):
        name, bit = port_bit(chain.scan_in)
        lines.append(f"      {escape('port_' + name)}{'' if bit is None else f'[{bit}]'} = stimulus[cycle][{index}];")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    lines.append(f'      $display("O %0d %b", cycle, {{{outputs}}});')
    lines.append("      #1;")
    for clock in clocks:
        lines.append(f"      {escape('port_' + clock)} = 1'b1;")
    lines.append("      #1;")
    lines.append(f"      if (cycle >= {cycles - SNAPSHOTS}) begin")
    for index in range(len(chains)):
        lines.append(f'        $display("S %0d {index} %b", cycle, state_{index});')
    lines.append("      end")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    lines.append("    end")
    lines.append('    $display("END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_tool(command, log, what):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        for line in tail:
            print("    " + line.rstrip())
        raise CannotRun(f"{what} stopped with status {result.returncode}, see {log}")


# Compile and run with the chosen simulator, returning the printed lines
def simulate(simulator, files, work, threads, seed):
    log = os.path.join(work, "simulate.log")
    if simulator == "verilator":
        say(f"compiling with verilator on {threads} threads")
        run_tool(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
                  "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
                  "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift_tb",
                  "--MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + files,
                 os.path.join(work, "compile.log"), "verilator")
        say("simulating")
        command = [os.path.abspath(os.path.join(work, "obj", "scan_shift_tb")),
                   "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    else:
        say("compiling with iverilog")
        run_tool(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(work, "sim.vvp")] + files,
                 os.path.join(work, "compile.log"), "iverilog")
        with open(os.path.join(work, "compile.log")) as handle:
            if "sorry" in handle.read().lower():
                raise CannotRun("iverilog did not support every construct")
        say("simulating")
        command = ["vvp", "-n", os.path.abspath(os.path.join(work, "sim.vvp"))]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise CannotRun(f"the simulation ended without finishing (status {result.returncode}), see {log}")
    return lines


# Lag and polarity at which a scan output repeats its input, if any
def find_lag(samples, inputs, cycles):
    for lag in range(0, cycles - MIN_LAG_SAMPLES):
        for polarity in (0, 1):
            if all(samples[cycle] == str(inputs[cycle - lag] ^ polarity) for cycle in range(lag, cycles)):
                return lag, polarity
    return None


# Judge one chain from its scan output and its flip-flop states
def judge(check, chain, inputs, samples, snapshots, cycles):
    length = len(chain.flops)
    parity = length % 2
    failed = False
    unknown = [cycle for cycle in range(length, cycles) if samples[cycle] not in "01"]
    wrong = [cycle for cycle in range(length, cycles)
             if samples[cycle] in "01" and samples[cycle] != str(inputs[cycle - length] ^ parity)]
    if unknown:
        check.find(f"chain {chain.number}: {chain.scan_out} is unknown after the flush, "
                   f"first in cycle {unknown[0]}, {count(len(unknown), 'cycle')} in all")
        failed = True
    if wrong:
        found = find_lag(samples, inputs, cycles)
        if found is None:
            check.find(f"chain {chain.number}: {chain.scan_out} never returns the input of {chain.scan_in}")
        else:
            lag, polarity = found
            check.find(f"chain {chain.number}: {chain.scan_out} returns its input after {lag} cycles, "
                       f"{'inverted' if polarity else 'not inverted'}, and the file's {count(length, 'flip-flop')} "
                       f"predict {length} cycles, {'inverted' if parity else 'not inverted'}")
        failed = True
    if not failed:
        say(f"chain {chain.number}: {chain.scan_out} returns {chain.scan_in} after {length} cycles, "
            f"{'inverted' if parity else 'not inverted'}")

    # Compare every flip-flop with the bit that its position predicts
    def predicted(cycle, position):
        return str(inputs[cycle - position] ^ ((position + 1) % 2))

    misplaced = []
    for position, path in enumerate(chain.flops):
        held = [snapshot[length - 1 - position] for snapshot in snapshots.values()]
        expected = [predicted(cycle, position) for cycle in snapshots]
        if held != expected:
            misplaced.append((position, path, held))
    reach = min(length + MARGIN_CYCLES, cycles - SNAPSHOTS)
    for position, path, held in misplaced[:4]:
        match = [other for other in range(reach) if held == [predicted(cycle, other) for cycle in snapshots]]
        if any(bit not in "01" for bit in held):
            where = "an unknown value"
        elif match:
            where = f"the bits of position {match[0]}"
        else:
            where = "bits of no position"
        check.find(f"chain {chain.number}: {'.'.join(path)} at position {position} holds {where}")
    if len(misplaced) > 4:
        check.find(f"chain {chain.number}: {len(misplaced)} flip-flops in all hold bits of another position")
    if not misplaced:
        say(f"chain {chain.number}: {count(length, 'flip-flop')} hold their predicted bits "
            f"in {len(snapshots)} cycles")
    return not failed and not misplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MODULE", "NETLIST", "CHAINS"),
                        help="a level's module, netlist and chain file, the top level first")
    parser.add_argument("--models", nargs="*", default=None, help="behavioural models (default tb/models/*.v)")
    parser.add_argument("--liberty", nargs="*", default=None, help="Liberty files of the kit's cells")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--work", default=None, help="work folder (default build/scan_shift/MODULE)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    top = args.level[0][0]
    work = os.path.abspath(args.work or os.path.join(root, "build", "scan_shift", top))

    # Check the tools and inputs
    tools = ["yosys"] + (["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"])
    for tool in tools:
        if not shutil.which(tool):
            raise CannotRun(f"{tool} is not on PATH")
    model_files = args.models if args.models is not None else sorted(glob.glob(os.path.join(root, "tb/models/*.v")))
    if args.liberty is not None:
        liberty_files = args.liberty
    else:
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        found = glob.glob(os.path.join(flow_home, LIBERTY_GLOB))
        liberty_files = sorted(path for path in found if "FAKE" not in path)
    if not liberty_files:
        raise CannotRun("no Liberty files found")
    for path in model_files + liberty_files:
        if not os.path.isfile(path):
            raise CannotRun(f"missing file {path}")

    # Read the netlists and chain files
    modules = {}
    chain_files = {}
    for module, netlist, chain_path in args.level:
        if module in chain_files:
            raise CannotRun(f"level {module} is given twice")
        say(f"reading {netlist}")
        for name, found in read_netlist(netlist).items():
            if name in modules:
                raise CannotRun(f"module {name} is defined in {modules[name].source} and {netlist}")
            modules[name] = found
        if module not in modules:
            raise CannotRun(f"{netlist} does not define {module}")
        chain_files[module] = read_chains(chain_path)
    os.makedirs(work, exist_ok=True)
    netlists = [rename_instances(netlist, modules, work) for module, netlist, chain_path in args.level]

    # Expand the chains to flip-flops and check them against the netlist
    check = Check(top, modules, chain_files)
    chains = check.check_structure()
    total = sum(len(chain.flops) for chain in chains)
    say(f"{top}: {count(len(chains), 'chain')}, {count(total, 'flip-flop')}")
    for chain in chains:
        say(f"chain {chain.number} on {chain.clock}: {chain.scan_in} to {chain.scan_out}, "
            f"{count(len(chain.flops), 'flip-flop')}")
    if check.blocked:
        say(f"FAIL {top}: {count(len(check.findings), 'finding')} in the chain files, nothing simulated")
        return 1

    # Prepare the models, stimulus and testbench
    cycles = max(len(chain.flops) for chain in chains) + MARGIN_CYCLES + SNAPSHOTS
    files = build_models(modules, model_files, liberty_files, work) + [os.path.abspath(path) for path in model_files]
    files += netlists
    inputs = []
    for chain in chains:
        generator = random.Random(f"{args.seed}:{chain.number}")
        inputs.append([generator.getrandbits(1) for _ in range(cycles)])
    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(inputs[index][cycle]) for index in reversed(range(len(chains)))) + "\n")
    testbench = os.path.join(work, "scan_shift_tb.sv")
    write_testbench(testbench, modules[top], chains, cycles)

    # Shift with scan_en high and collect the outputs and states
    say(f"shifting {cycles} cycles at {PERIOD_NS} ns, states read in the last {SNAPSHOTS}")
    lines = simulate(args.simulator, [testbench] + files, work, args.threads, args.seed)
    samples = [[None] * cycles for _ in chains]
    snapshots = [{} for _ in chains]
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] == "O":
            cycle = int(words[1])
            bits = words[2][::-1]
            if len(bits) != len(chains):
                raise CannotRun(f"the simulation printed '{line}', not one bit for each chain")
            for index in range(len(chains)):
                samples[index][cycle] = bits[index].lower()
        elif len(words) == 4 and words[0] == "S":
            snapshots[int(words[2])][int(words[1])] = words[3].lower()
    for index, chain in enumerate(chains):
        if None in samples[index] or len(snapshots[index]) != SNAPSHOTS:
            raise CannotRun(f"the simulation printed too few samples of chain {chain.number}")
        if any(len(snapshot) != len(chain.flops) for snapshot in snapshots[index].values()):
            raise CannotRun(f"the simulation printed states of the wrong width for chain {chain.number}")

    # Judge every chain
    passed = 0
    for index, chain in enumerate(chains):
        if judge(check, chain, inputs[index], samples[index], snapshots[index], cycles):
            passed += 1
    if check.findings:
        say(f"FAIL {top}: {count(len(check.findings), 'finding')}, "
            f"{len(chains) - passed} of {count(len(chains), 'chain')} failed in the shift")
        return 1
    say(f"PASS {top}: {count(len(chains), 'chain')}, {count(total, 'flip-flop')} shifted and checked")
    return 0


if __name__ == "__main__":
    # Status 2 tells a check that could not run from a finding
    try:
        status = main()
    except (CannotRun, OSError) as error:
        say(f"ERROR cannot run: {error}")
        status = 2
    except Exception as error:
        say(f"ERROR cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
