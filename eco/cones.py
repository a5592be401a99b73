#!/usr/bin/env python3
# Functional ECO cones

import argparse
import collections
import concurrent.futures
import fnmatch
import gzip
import os
import random
import re
import subprocess
import sys
import zlib

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
# A net whose pattern has fewer ones or zeros than this is matched only by
# structure, since a rare condition can agree with an unrelated net
ENTROPY = 64

FLOP = re.compile(r"^(DFFHQN|SDFH)x[0-9]+_ASAP7_75t_[A-Z]+$")
GATE = re.compile(r"^ICGx[0-9]+_ASAP7_75t_[A-Z]+$")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_[A-Z]+$")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def log(message):
    print(f"cones: {message}", file=sys.stderr, flush=True)


def fail(message):
    log(f"error: {message}")
    sys.exit(2)


def norm(name):
    return name.replace("\\", "")


ALIASES = {}
THREADS = int(os.environ.get("ECO_THREADS", "4"))
TEXTS = {}
SKIPPED_PORTS = []


# Registers go by their names without the cell type that Yosys appends. A
# register that the new netlist names after another of its wires goes by
# its name in the routed slice.
def register_key(name):
    key = "reg:" + SUFFIX.sub("", norm(name))
    return ALIASES.get(key, key)


# Liberty functions
def read_functions(paths):
    functions = collections.defaultdict(dict)
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = compile_function(found.group(1))
                    TEXTS[(cell, pin)] = found.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b",
                        lambda m: m.group(1) if m.group(1) == "MASK" else f"v[{m.group(1)!r}]", expression)
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# Netlist dump written by eco_dump_netlist
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.masters = collections.defaultdict(dict)
        self.types = {}
        inst = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "master":
                    self.types[fields[1]] = fields[2]
                elif kind == "mterm":
                    self.masters[fields[1]][fields[2]] = fields[3]
                elif kind == "port":
                    self.ports[fields[1]] = (fields[2], None if fields[3] == "-" else fields[3])
                elif kind == "inst":
                    inst = {"name": fields[1], "master": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                            "pins": {}}
                    self.insts[fields[1]] = inst
                elif kind == "pin":
                    inst["pins"][fields[1]] = fields[2]
        self.index()

    def index(self):
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.port_nets = collections.defaultdict(list)
        for name, (direction, net) in self.ports.items():
            if net is None:
                continue
            self.port_nets[net].append(name)
            if direction == "INPUT":
                self.driver[net] = ("port", name)
        for inst in self.insts.values():
            directions = self.masters[inst["master"]]
            for pin, net in inst["pins"].items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has several drivers")
                    self.driver[net] = (inst["name"], pin)
                else:
                    self.sinks[net].append((inst["name"], pin))

    def kind(self, inst):
        master = inst["master"]
        if FLOP.match(master):
            return "flop"
        if GATE.match(master):
            return "gate"
        if MACRO.match(master) or self.types.get(master) == "BLOCK":
            return "macro"
        if PHYSICAL.match(master):
            return "physical"
        return "logic"

    def outputs(self, inst):
        directions = self.masters[inst["master"]]
        return [pin for pin in inst["pins"] if directions.get(pin) == "OUTPUT"]

    def inputs(self, inst):
        directions = self.masters[inst["master"]]
        return [pin for pin in inst["pins"] if directions.get(pin) != "OUTPUT"]


# Random patterns of a free variable, the same in both netlists. A quarter
# of the patterns leans to zeros and a quarter to ones, so that wide
# compares and conjunctions are hit too.
def pattern(key, seed):
    generator = random.Random(zlib.crc32(key.encode()) ^ seed)
    first = generator.getrandbits(WIDTH)
    second = generator.getrandbits(WIDTH)
    half = (1 << (WIDTH // 2)) - 1
    low = ((1 << (3 * WIDTH // 4)) - 1) & ~half
    high = MASK & ~half & ~low
    return (first & half) | ((first & second) & low) | ((first | second) & high)


def simulate(netlist, functions, seed):
    values = {}
    keys = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT" and net is not None:
            keys[net] = "port:" + norm(name)
            values[net] = 0 if norm(name) == "scan_en" else pattern(keys[net], seed)
    pending = collections.deque()
    waiting = {}
    for inst in netlist.insts.values():
        kind = netlist.kind(inst)
        if kind == "physical":
            continue
        outputs = netlist.outputs(inst)
        if kind == "flop":
            net = inst["pins"].get("QN")
            if net is not None:
                keys[net] = register_key(inst["name"])
                values[net] = pattern(keys[net], seed)
            continue
        if kind in ("gate", "macro"):
            for pin in outputs:
                net = inst["pins"][pin]
                keys[net] = ("gclk:" if kind == "gate" else "macro:") + norm(inst["name"]) + "/" + pin
                values[net] = pattern(keys[net], seed)
            continue
        if inst["master"] not in functions:
            fail(f"no Liberty function for {inst['master']} ({inst['name']})")
        inputs = [inst["pins"][pin] for pin in netlist.inputs(inst)]
        waiting[inst["name"]] = len(set(inputs))
        if not inputs:
            pending.append(inst["name"])
    readers = collections.defaultdict(list)
    for name in waiting:
        for net in set(netlist.insts[name]["pins"][pin] for pin in netlist.inputs(netlist.insts[name])):
            readers[net].append(name)
    undriven = [net for net in readers if net not in values and net not in netlist.driver]
    for net in undriven:
        values[net] = 0
    for net in list(values):
        for name in readers.get(net, []):
            waiting[name] -= 1
            if waiting[name] == 0:
                pending.append(name)
    done = 0
    while pending:
        name = pending.popleft()
        inst = netlist.insts[name]
        arguments = {pin: values[inst["pins"][pin]] for pin in netlist.inputs(inst)}
        for pin in netlist.outputs(inst):
            net = inst["pins"][pin]
            values[net] = functions[inst["master"]][pin](arguments)
            for reader in readers.get(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    pending.append(reader)
        done += 1
    if done != len(waiting):
        fail(f"{len(waiting) - done} cells lie on a combinational loop or behind an unknown net")
    return values, keys, undriven


# Endpoints: register inputs, clock gate enables, macro inputs and outputs
def endpoints(netlist):
    found = {}
    for inst in netlist.insts.values():
        kind = netlist.kind(inst)
        if kind == "flop" and "D" in inst["pins"]:
            found[register_key(inst["name"])] = (inst["name"], "D")
        elif kind == "gate" and "ENA" in inst["pins"]:
            found["ena:" + norm(inst["name"])] = (inst["name"], "ENA")
        elif kind == "macro":
            for pin in netlist.inputs(inst):
                if pin.lower() != "clk":
                    found["macro:" + norm(inst["name"]) + "/" + pin] = (inst["name"], pin)
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and net is not None and not any(fnmatch.fnmatchcase(norm(name), pattern)
                                                                 for pattern in SKIPPED_PORTS):
            found["out:" + norm(name)] = (None, name)
    return found


def endpoint_net(netlist, endpoint):
    inst, pin = endpoint
    if inst is None:
        return netlist.ports[pin][1]
    return netlist.insts[inst]["pins"].get(pin)


# Clock source of a clock pin: the port or the gate behind its buffers
def clock_source(netlist, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return "none"
        inst, pin = driver
        if inst == "port":
            return "port:" + norm(pin)
        cell = netlist.insts[inst]
        kind = netlist.kind(cell)
        if kind == "gate":
            return "gate:" + norm(inst)
        if kind != "logic" or len(netlist.inputs(cell)) != 1:
            return "cell:" + norm(inst)
        net = cell["pins"][netlist.inputs(cell)[0]]
    return "deep"


def clock_sources(netlist):
    found = {}
    for inst in netlist.insts.values():
        kind = netlist.kind(inst)
        if kind == "flop":
            key = register_key(inst["name"])
        elif kind == "gate":
            key = "gate:" + norm(inst["name"])
        elif kind == "macro":
            key = "macro:" + norm(inst["name"])
        else:
            continue
        for pin in ("CLK", "clk"):
            if pin in inst["pins"]:
                found[key] = clock_source(netlist, inst["pins"][pin])
    return found


# Candidate nets of the routed slice for nets of the new netlist, by their
# patterns. Nets away from the ports come first, then those with fewer loads.
def candidates(old, new, old_values, new_values):
    best = {}
    for net, value in old_values.items():
        if not entropy_ok(value):
            continue
        rank = (1 if net in old.port_nets else 0, len(old.sinks.get(net, [])), net)
        if value not in best or rank < best[value][0]:
            best[value] = (rank, net)
    return {net: best[value][1] for net, value in new_values.items() if value in best}


def entropy_ok(value):
    ones = value.bit_count()
    return ENTROPY <= ones <= WIDTH - ENTROPY


# Pair registers that the new netlist renamed. Buses of the same width are
# paired bit by bit in every way, and the pairing under which the most
# register inputs agree is kept. A register that holds its value reads
# itself, so pairs can only be judged with the names joined.
def bus_of(key):
    found = re.match(r"^(.*)\[([0-9]+)\]$", key)
    return (found.group(1), int(found.group(2))) if found else (key, 0)


def rename_registers(old, new, functions, seed):
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    added = [key for key in new_ends if key.startswith("reg:") and key not in old_ends]
    removed = [key for key in old_ends if key.startswith("reg:") and key not in new_ends]
    if not added or not removed:
        return {}
    buses = collections.defaultdict(dict)
    for key in added:
        bus, bit = bus_of(key)
        buses[("new", bus)][bit] = key
    for key in removed:
        bus, bit = bus_of(key)
        buses[("old", bus)][bit] = key
    old_buses = [bus for bus in buses if bus[0] == "old"]
    new_buses = [bus for bus in buses if bus[0] == "new"]
    choices = []
    for bus in old_buses:
        choices.append([other for other in new_buses if sorted(buses[other]) == sorted(buses[bus])])
    assignments = [[]]
    for options in choices:
        assignments = [chosen + [option] for chosen in assignments for option in options + [None]
                       if option is None or option not in chosen]
    if len(assignments) > 64:
        fail(f"{len(assignments)} ways to pair {len(removed)} vanished registers with new ones")
    old_values, _, _ = simulate(old, functions, seed)
    best, best_score = {}, 0
    for chosen in assignments:
        pairs = {}
        for bus, other in zip(old_buses, chosen):
            if other is not None:
                for bit, key in buses[other].items():
                    pairs[key] = buses[bus][bit]
        if not pairs:
            continue
        ALIASES.clear()
        ALIASES.update(pairs)
        new_values, _, _ = simulate(new, functions, seed)
        aliased_ends = endpoints(new)
        score = sum(1 for key in pairs.values()
                    if old_values.get(endpoint_net(old, old_ends[key]), 0)
                    == new_values.get(endpoint_net(new, aliased_ends[key]), -1))
        log(f"pairing {', '.join(f'{bus[1]}={other[1] if other else None}' for bus, other in zip(old_buses, chosen))}: "
            f"{score} of {len(pairs)} agree")
        if score == len(pairs) and score > best_score:
            best, best_score = dict(pairs), score
    ALIASES.clear()
    return best


def compare(old, new, functions, seed):
    old_values, _, old_undriven = simulate(old, functions, seed)
    new_values, _, new_undriven = simulate(new, functions, seed)
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed, added, removed = [], [], []
    for key, endpoint in new_ends.items():
        if key not in old_ends:
            added.append(key)
            continue
        old_net = endpoint_net(old, old_ends[key])
        new_net = endpoint_net(new, endpoint)
        if old_values.get(old_net, 0) != new_values.get(new_net, 0):
            changed.append(key)
    removed = [key for key in old_ends if key not in new_ends]
    return old_values, new_values, old_ends, new_ends, sorted(changed), sorted(added), sorted(removed), \
        (old_undriven, new_undriven)


# Both netlists in one BLIF for ABC: the free variables are shared inputs,
# each cell is the table of its Liberty function, and each output is the
# difference of a pair of nets
def table(functions, master, pin, inputs, cache):
    key = (master, pin, tuple(inputs))
    if key not in cache:
        rows = []
        for row in range(1 << len(inputs)):
            values = {name: -((row >> bit) & 1) for bit, name in enumerate(inputs)}
            if functions[master][pin](values) & 1:
                rows.append("".join(str((row >> bit) & 1) for bit in range(len(inputs))) + " 1")
        cache[key] = rows
    return cache[key]


def write_logic(handle, netlist, functions, prefix, variables, undriven, cache):
    def name(net):
        return f"v{variables[net]}" if net in variables else f"{prefix}{netlist.number[net]}"

    for net in undriven:
        handle.write(f".names {name(net)}\n")
    for inst in netlist.insts.values():
        if netlist.kind(inst) != "logic":
            continue
        inputs = netlist.inputs(inst)
        for pin in netlist.outputs(inst):
            rows = table(functions, inst["master"], pin, inputs, cache)
            handle.write(f".names {' '.join(name(inst['pins'][q]) for q in inputs)} {name(inst['pins'][pin])}\n")
            if rows:
                handle.write("\n".join(rows) + "\n")
    return name


def number_nets(netlist):
    netlist.number = {}
    for inst in netlist.insts.values():
        for net in inst["pins"].values():
            netlist.number.setdefault(net, len(netlist.number))
    for direction, net in netlist.ports.values():
        if net is not None:
            netlist.number.setdefault(net, len(netlist.number))


# Prove pairs of nets equal with ABC's functional reduction. A pair whose
# difference reduces to zero is equal; any other pair is taken as changed,
# so a proof that runs out of effort costs cells, never function.
def prove(old, new, functions, seed, pairs, likely, work):
    _, old_keys, old_undriven = simulate(old, functions, seed)
    _, new_keys, new_undriven = simulate(new, functions, seed)
    index = {}
    old_variables = free_variables(old, old_keys, index)
    new_variables = free_variables(new, new_keys, index)
    number_nets(old)
    number_nets(new)
    cache = {}
    path = os.path.join(work, "pairs.blif")
    with open(path, "w") as handle:
        handle.write(".model pairs\n")
        handle.write(".inputs " + " ".join(f"v{number}" for number in range(len(index))) + "\n")
        handle.write(".outputs " + " ".join(f"x{number}" for number in range(len(pairs))) + "\n")
        old_name = write_logic(handle, old, functions, "g", old_variables, old_undriven, cache)
        new_name = write_logic(handle, new, functions, "n", new_variables, new_undriven, cache)
        for number, (old_net, new_net) in enumerate(pairs):
            handle.write(f".names {old_name(old_net)} {new_name(new_net)} x{number}\n10 1\n01 1\n")
        handle.write(".end\n")
    log(f"proving {len(pairs)} pairs with ABC")
    result = subprocess.run(["yosys-abc", "-q", "read_blif pairs.blif; strash; fraig -C 20000; write_blif reduced.blif"],
                            cwd=work, capture_output=True, text=True)
    reduced = os.path.join(work, "reduced.blif")
    if result.returncode != 0 or not os.path.exists(reduced):
        fail(f"ABC did not run: {result.stdout[-1000:]} {result.stderr[-1000:]}")
    zero = zero_outputs(reduced)
    log(f"functional reduction: {len(zero)} of {len(pairs)} pairs equal")

    # Exclusive-or trees, such as the CRC's, defeat the SAT sweep. Pairs that
    # agree on every pattern are tried again one by one as BDDs, which are
    # small for such trees, each under a node limit and a time limit. Only
    # endpoints are retried, since a candidate net that fails is not needed.
    again = [number for number in range(len(pairs)) if number not in zero and likely[number]]
    if again:
        subprocess.run(["yosys-abc", "-q", "read_blif pairs.blif; strash; write_aiger pairs.aig"],
                       cwd=work, capture_output=True, text=True, check=True)

        def single(number):
            output = f"single_{number}.blif"
            try:
                subprocess.run(["yosys-abc", "-q", f"read_aiger pairs.aig; cone -O {number}; strash; "
                                f"collapse -B 100000; write_blif {output}"],
                               cwd=work, capture_output=True, text=True, timeout=5)
            except subprocess.TimeoutExpired:
                return False
            path = os.path.join(work, output)
            if not os.path.exists(path):
                return False
            with open(path) as handle:
                text = handle.read()
            os.remove(path)
            return re.search(r"^\.names \S+\n(?: 0\n|(?=\.))", text.split(".outputs", 1)[1], flags=re.M) is not None \
                and text.count(".names") == 1

        with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
            for number, same in zip(again, pool.map(single, again)):
                if same:
                    zero.add(number)
        log(f"BDDs: {len(zero)} pairs equal after {len(again)} retried")
    return [number in zero for number in range(len(pairs))]


def zero_outputs(path):
    with open(path) as handle:
        text = handle.read()
    return set(int(number) for number in re.findall(r"^\.names x([0-9]+)\n(?: 0\n|(?=\.))", text, flags=re.M))


def free_variables(netlist, keys, index):
    found = {}
    for net, key in keys.items():
        if key not in index:
            index[key] = len(index)
        found[net] = index[key]
    return found


class Patch:
    def __init__(self, old, new, old_values, new_values, reuse):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.reuse = reuse
        self.realized = {}
        self.cells = {}
        self.nets = set()
        self.flops = {}
        self.count = 0
        self.reused = 0
        self.tie_nets = {}
        for net, value in old_values.items():
            driver = old.driver.get(net)
            if value in (0, MASK) and driver is not None and driver[0] != "port" and \
                    TIE.match(old.insts[driver[0]]["master"]):
                self.tie_nets.setdefault(value, net)
        self.old_registers = {register_key(name): name for name, inst in old.insts.items()
                              if old.kind(inst) == "flop"}

    def fresh(self, stem):
        self.count += 1
        return f"eco_{stem}_{self.count}"

    def realize(self, new_net):
        if new_net in self.realized:
            return self.realized[new_net]
        value = self.new_values.get(new_net)
        driver = self.new.driver.get(new_net)
        if driver is not None and driver[0] != "port":
            cell = self.new.insts[driver[0]]
        else:
            cell = None
        if cell is not None and TIE.match(cell["master"]) and value in self.tie_nets:
            self.realized[new_net] = self.tie_nets[value]
            return self.tie_nets[value]
        if new_net in self.reuse:
            self.reused += 1
            self.realized[new_net] = self.reuse[new_net]
            return self.reuse[new_net]
        if cell is None:
            fail(f"net {new_net} of the new netlist has no counterpart and no cell to copy")
        kind = self.new.kind(cell)
        if kind == "flop":
            key = register_key(cell["name"])
            if key in self.old_registers:
                net = self.old.insts[self.old_registers[key]]["pins"].get("QN")
                if net is None:
                    fail(f"register {key} has no QN net in the routed slice")
                self.realized[new_net] = net
                return net
            return self.add_flop(cell, new_net)
        if kind != "logic":
            fail(f"net {new_net} comes from {kind} {cell['name']}, which the patch cannot copy")
        return self.copy_cell(cell, new_net)

    def copy_cell(self, cell, new_net):
        name = self.fresh("cell")
        outputs = {}
        for pin in self.new.outputs(cell):
            net = self.fresh("net")
            outputs[pin] = net
            self.nets.add(net)
            self.realized[cell["pins"][pin]] = net
        self.cells[name] = {"master": cell["master"], "pins": dict(outputs)}
        for pin in self.new.inputs(cell):
            self.cells[name]["pins"][pin] = self.realize(cell["pins"][pin])
        return self.realized[new_net]

    def add_flop(self, cell, new_net):
        found = re.match(r"^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$", cell["master"])
        if not found:
            fail(f"new register {cell['name']} is a {cell['master']}, which has no scan twin")
        net = self.fresh("net")
        self.nets.add(net)
        self.realized[new_net] = net
        self.flops[cell["name"]] = {"master": f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}",
                                    "pins": {"QN": net}, "source": cell}
        self.flops[cell["name"]]["pins"]["D"] = self.realize(cell["pins"]["D"])
        return net


LOCAL_DEGREE = 8


def locations(patch):
    old = patch.old
    placed = {}
    for name, cell in list(patch.cells.items()) + list(patch.flops.items()):
        placed[name] = None
    net_points = collections.defaultdict(list)
    for net, sinks in old.sinks.items():
        for inst, _ in sinks:
            net_points[net].append(inst)
    for net, driver in old.driver.items():
        if driver[0] != "port":
            net_points[net].append(driver[0])

    def point(inst):
        if inst in old.insts:
            return old.insts[inst]["x"], old.insts[inst]["y"]
        return placed.get(inst)

    members = collections.defaultdict(list)
    for name, cell in list(patch.cells.items()) + list(patch.flops.items()):
        for net in cell["pins"].values():
            members[net].append(name)

    # A cell sits at the mean place of the pins on its nets of at most
    # LOCAL_DEGREE pins, if it has any. With every net counted, the copied
    # cones went to the middle of the slice, where their nets of many pins
    # (the decrement pointer, the phase) pulled them: 2-pin nets up to 97 um
    # long, 81% more wire than the frozen slice, and a global route that
    # ended with an overflow of 51,678.
    def degree(net):
        return len(net_points.get(net, [])) + len(members.get(net, []))

    for _ in range(8):
        for name, cell in list(patch.cells.items()) + list(patch.flops.items()):
            xs, ys = [], []
            nets = list(cell["pins"].values())
            local = [net for net in nets if degree(net) <= LOCAL_DEGREE]
            for net in local or nets:
                for inst in net_points.get(net, []) + members.get(net, []):
                    if inst == name:
                        continue
                    found = point(inst)
                    if found is not None:
                        xs.append(found[0])
                        ys.append(found[1])
            if xs:
                placed[name] = (sum(xs) // len(xs), sum(ys) // len(ys))
    return placed


def sweep(patch, moved):
    old = patch.old
    sinks = {net: set(pins) for net, pins in old.sinks.items()}
    for (inst, pin), (old_net, _) in moved.items():
        sinks.get(old_net, set()).discard((inst, pin))
    used = collections.Counter()
    for cell in list(patch.cells.values()) + list(patch.flops.values()):
        for pin, net in cell["pins"].items():
            used[net] += 1
    removed = set()
    changed = True
    while changed:
        changed = False
        for name, inst in old.insts.items():
            if name in removed or old.kind(inst) != "logic":
                continue
            outputs = [inst["pins"][pin] for pin in old.outputs(inst)]
            if not outputs:
                continue
            if any(sinks.get(net) or net in old.port_nets or used[net] for net in outputs):
                continue
            removed.add(name)
            for pin in old.inputs(inst):
                sinks.get(inst["pins"][pin], set()).discard((name, pin))
            changed = True
    return removed


# Net behind a chain of buffers, such as hold buffers on a scan link
def buffered_source(netlist, net):
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net
        cell = netlist.insts[driver[0]]
        if not re.match(r"^(BUF|HB)", cell["master"]) or len(netlist.inputs(cell)) != 1:
            return net
        net = cell["pins"][netlist.inputs(cell)[0]]
    return net


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "chain":
                chains.append({"head": line.rstrip("\n"), "flops": [], "other": []})
            elif fields and fields[0] == "flop":
                chains[-1]["flops"].append(fields[1])
            elif fields:
                chains[-1]["other"].append(line.rstrip("\n"))
    return chains


# Chains as the routed slice links them, from each scan input along the
# scan inputs of the flip-flops. The chain file gives their names and order.
def linked_chains(netlist, chains):
    follower = {}
    for name, inst in netlist.insts.items():
        if netlist.kind(inst) == "flop" and "SI" in inst["pins"]:
            source = buffered_source(netlist, inst["pins"]["SI"])
            if source in follower:
                fail(f"two flip-flops take their scan input from {source}")
            follower[source] = name
    linked = []
    for chain in chains:
        if chain["other"]:
            linked.append(chain)
            continue
        port = chain["head"].split()[3]
        net = netlist.ports[port][1] if port in netlist.ports else None
        flops = []
        while net in follower:
            flops.append(follower[net])
            net = netlist.insts[follower[net]]["pins"].get("QN")
        if flops != chain["flops"]:
            moved = sum(1 for a, b in zip(flops, chain["flops"]) if a != b)
            log(f"{port}: the routed slice links {len(flops)} flip-flops, the chain file lists "
                f"{len(chain['flops'])}, {moved} places differ; the links are kept")
        linked.append({"head": chain["head"], "flops": flops, "other": []})
    return linked


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(chain["head"] + "\n")
            for line in chain["other"]:
                handle.write(line + "\n")
            for flop in chain["flops"]:
                handle.write(f"flop {flop}\n")


def nearest(points, target):
    return min(points, key=lambda item: (abs(item[1] - target[0]) + abs(item[2] - target[1]), item[0]))


def main():
    parser = argparse.ArgumentParser(description="Functional patch from a new netlist onto a routed one")
    parser.add_argument("old", help="netlist dump of the routed database")
    parser.add_argument("new", help="netlist dump of the new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", help="scan chain file of the routed database")
    parser.add_argument("--patch", help="patch to write")
    parser.add_argument("--chains-out", help="scan chain file after the patch")
    parser.add_argument("--report", help="list of changed registers and endpoints")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on any difference")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=".", help="folder for the proof's files")
    parser.add_argument("--skip-outputs", nargs="*", default=[],
                        help="output ports that scan rewired, left out of the comparison")
    args = parser.parse_args()

    SKIPPED_PORTS.extend(args.skip_outputs)
    functions = read_functions(args.liberty)
    log(f"reading {args.old} and {args.new}")
    old = Netlist(args.old)
    new = Netlist(args.new)

    # Compare the clock source of every register, gate and macro
    old_clocks = clock_sources(old)
    new_clocks = clock_sources(new)
    moved_clocks = [key for key in new_clocks if key in old_clocks and new_clocks[key] != old_clocks[key]
                    and not new_clocks[key].startswith("cell:")]
    for key in moved_clocks[:20]:
        log(f"clock of {key}: {old_clocks[key]} in the routed slice, {new_clocks[key]} in the new netlist")
    if moved_clocks:
        fail(f"{len(moved_clocks)} clock pins have another source in the new netlist, which a logic patch cannot follow")

    # Join renamed registers, then compare every endpoint with the names joined
    renamed = rename_registers(old, new, functions, args.seed)
    ALIASES.update(renamed)
    old_values, new_values, old_ends, new_ends, changed, added, removed, undriven = \
        compare(old, new, functions, args.seed)
    kept = {key: other for key, other in renamed.items() if other not in changed}
    for key, other in renamed.items():
        log(f"renamed register: {other} of the routed slice is {key} in the new netlist"
            + ("" if key in kept else ", and its input differs"))
    log(f"{len(new_ends)} endpoints: {len(changed)} changed, {len(added)} added, {len(removed)} removed")
    if undriven[0] or undriven[1]:
        log(f"undriven nets read as 0: {len(undriven[0])} in the routed slice, {len(undriven[1])} in the new netlist")

    if args.check:
        for key in changed[:40]:
            log(f"differs: {key}")
        for key in (added + removed)[:40]:
            log(f"unmatched: {key}")
        if changed or added or removed:
            log("FAIL: the netlists differ")
            sys.exit(1)
        log("PASS: every endpoint agrees")
        return

    removed_registers = [key for key in removed if key.startswith("reg:")]
    if removed or removed_registers:
        fail(f"endpoints gone from the new netlist: {', '.join(removed[:10])}")

    # Prove which endpoints changed, and which nets of the routed slice can
    # stand for nets of the new netlist
    os.makedirs(args.work, exist_ok=True)
    common = sorted(key for key in new_ends if key in old_ends)
    offered = candidates(old, new, old_values, new_values)
    pairs = [(endpoint_net(old, old_ends[key]), endpoint_net(new, new_ends[key])) for key in common]
    pairs += [(old_net, new_net) for new_net, old_net in sorted(offered.items())]
    likely = [old_values.get(old_net, 0) == new_values.get(new_net, -1) for old_net, new_net in pairs[:len(common)]]
    likely += [False] * (len(pairs) - len(common))
    equal = prove(old, new, functions, args.seed, pairs, likely, args.work)
    proven_changed = {key for key, same in zip(common, equal) if not same}
    reuse = {new_net: old_net for (new_net, old_net), same in zip(sorted(offered.items()), equal[len(common):])
             if same}
    missed = [key for key in changed if key not in proven_changed]
    if missed:
        fail(f"the proof holds {len(missed)} endpoints equal whose patterns differ: {', '.join(missed[:5])}")
    log(f"{len(proven_changed)} endpoints changed by proof, {len(changed)} by patterns; {len(reuse)} nets reusable")
    changed = sorted(proven_changed)

    # Copy the cones of the changed and added endpoints
    patch = Patch(old, new, old_values, new_values, reuse)
    moved = {}
    for key in changed:
        inst, pin = old_ends[key]
        target = patch.realize(endpoint_net(new, new_ends[key]))
        current = endpoint_net(old, old_ends[key])
        if inst is None:
            fail(f"output {pin} changed, and the patch does not drive ports")
        if target != current:
            moved[(inst, pin)] = (current, target)
    for key in added:
        inst, pin = new_ends[key]
        if inst is None or new.kind(new.insts[inst]) != "flop":
            fail(f"added endpoint {key} is not a register")
        patch.realize(new.insts[inst]["pins"]["QN"])
    placed = locations(patch)

    # Clock, scan enable and chain place of each new register, from the
    # nearest register of the same clock source
    routed_flops = [(name, inst["x"], inst["y"]) for name, inst in old.insts.items() if old.kind(inst) == "flop"]
    old_flops = list(routed_flops)
    chains = linked_chains(old, read_chains(args.chains)) if args.chains else []
    chain_of = {flop: (index, position) for index, chain in enumerate(chains)
                for position, flop in enumerate(chain["flops"])}
    flop_lines = []
    for name, flop in patch.flops.items():
        source = clock_source(new, flop["source"]["pins"]["CLK"])
        # Only a scan register has the scan enable that the new one takes
        same = [item for item in routed_flops if old_clocks.get(register_key(item[0])) == source
                and "SE" in old.insts[item[0]]["pins"]]
        if not same:
            fail(f"no scan register of the routed database is clocked from {source}, as {name} is")
        if placed[name] is None:
            fail(f"new register {name} has no placed neighbour")
        neighbour = nearest(same, placed[name])[0]
        clock_net = old.insts[neighbour]["pins"]["CLK"]
        enable_net = old.insts[neighbour]["pins"]["SE"]
        flop_lines.append(f"flop {name} {flop['master']} {placed[name][0]} {placed[name][1]} {clock_net} {enable_net}")
        flop["pins"]["CLK"] = clock_net
        flop["pins"]["SE"] = enable_net
        if chains:
            linked = [item for item in old_flops if item[0] in chain_of and
                      chain_of[item[0]][1] + 1 < len(chains[chain_of[item[0]][0]]["flops"]) and
                      old_clocks.get(register_key(item[0])) == source]
            if not linked:
                fail(f"no chain of flip-flops clocked from {source} takes {name}")
            previous = nearest(linked, placed[name])[0]
            index, position = chain_of[previous]
            following = chains[index]["flops"][position + 1]
            previous_net = old.insts[previous]["pins"]["QN"]
            if buffered_source(old, old.insts[following]["pins"].get("SI")) != previous_net:
                fail(f"chain {index}: {following} does not follow {previous} in the routed slice")
            flop["pins"]["SI"] = previous_net
            first = moved[(following, "SI")][0] if (following, "SI") in moved else old.insts[following]["pins"]["SI"]
            moved[(following, "SI")] = (first, flop["pins"]["QN"])
            old.insts[following]["pins"]["SI"] = flop["pins"]["QN"]
            chains[index]["flops"].insert(position + 1, name)
            chain_of = {flop_name: (i, p) for i, chain in enumerate(chains) for p, flop_name in enumerate(chain["flops"])}
            old_flops.append((name, placed[name][0], placed[name][1]))
            old.insts[name] = {"name": name, "master": flop["master"], "x": placed[name][0],
                               "y": placed[name][1], "pins": dict(flop["pins"])}
            old_clocks[register_key(name)] = source
        log(f"new register {name}: clock net {clock_net} beside {neighbour}")

    removed_cells = sweep(patch, moved)
    if args.patch:
        with open(args.patch, "w") as handle:
            for net in sorted(patch.nets):
                handle.write(f"net {net}\n")
            for name, cell in patch.cells.items():
                x, y = placed[name] if placed[name] else (0, 0)
                handle.write(f"cell {name} {cell['master']} {x} {y}\n")
            for line in flop_lines:
                handle.write(line + "\n")
            for name, cell in list(patch.cells.items()) + list(patch.flops.items()):
                for pin, net in cell["pins"].items():
                    handle.write(f"connect {name} {pin} {net}\n")
            for (inst, pin), (_, net) in moved.items():
                handle.write(f"move {inst} {pin} {net}\n")
            for name in sorted(removed_cells):
                handle.write(f"remove {name}\n")
    if args.chains_out:
        write_chains(args.chains_out, chains)

    registers = sorted(key for key in changed if key.startswith("reg:"))
    gates = sorted(key for key in changed if key.startswith("ena:"))
    macros = sorted(key for key in changed if key.startswith("macro:"))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(f"changed registers {len(registers)}\n")
            handle.write(f"changed clock gate enables {len(gates)}\n")
            handle.write(f"changed macro inputs {len(macros)}\n")
            handle.write(f"added registers {len(added)}\n")
            handle.write(f"copied cells {len(patch.cells)}\n")
            handle.write(f"reused nets {patch.reused}\n")
            handle.write(f"moved pins {len(moved)}\n")
            handle.write(f"removed cells {len(removed_cells)}\n")
            for key in registers + gates + macros:
                handle.write(f"changed {key}\n")
            for key in added:
                handle.write(f"added {key}\n")
    log(f"{len(registers)} registers, {len(gates)} gate enables and {len(macros)} macro inputs changed, "
        f"{len(added)} registers added")
    log(f"{len(patch.cells)} cells copied, {patch.reused} nets reused, {len(moved)} pins moved, "
        f"{len(removed_cells)} dead cells to remove")


if __name__ == "__main__":
    main()
