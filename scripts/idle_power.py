#!/usr/bin/env python3
# Idle power share of full load

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

LIMIT_PERCENT = 15.0
LEAST_ANNOTATED_PERCENT = 95.0
THREADS = 2
WINDOWS = ("load", "idle")
DUT = "TOP/mxs_tb/dut"
KIT_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBERTY = os.path.join(PLATFORM, "lib/NLDM")
SLICE_DB = os.path.join(ROOT, "build/flow/slice_eco/results/asap7/mxs_slice/base/6_final.odb")
TOP_DB = os.path.join(ROOT, "build/top_eco/results/asap7/mxs_top/base/6_final.odb")
SLICE_LIB = os.path.join(ROOT, "build/top/slice/mxs_slice_typical.lib")


class CannotRun(Exception):
    pass


def say(text):
    print(f"idle_power: {text}", flush=True)


def run(command, log, env=None, timeout=1800):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT, env=env,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s; see {log}")
    text = open(log, errors="replace").read()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-10:])
        name = os.path.basename(command[0])
        raise CannotRun(f"{name} stopped with status {result.returncode}; see {log}\n{tail}")
    return text


def need_file(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing file {path}")
    return path


# Netlists

WRITE_NETLIST = """
read_db $::env(POWER_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(POWER_NETLIST)
"""

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
WIRE = re.compile(r"^(\s*wire\s+(?:\[[^\]]*\]\s*)?)(\S+)(\s*;)", re.M)
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")


def write_netlist(database, netlist, script):
    run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], netlist + ".log",
        env=dict(os.environ, POWER_DB=database, POWER_NETLIST=netlist))
    return open(need_file(netlist)).read()


# The tree builder names some nets after their driving instance, which
# Verilator refuses. Such nets are renamed, since activity goes by pin.
def simulation_netlist(text):
    instances = {match.group(2) for match in INSTANCE.finditer(text)}
    shared = {match.group(2) for match in WIRE.finditer(text)} & instances
    if not shared:
        return text, 0
    text = WIRE.sub(lambda match: match.group(1) + match.group(2) + "_net" + match.group(3)
                    if match.group(2) in shared else match.group(0), text)
    text = re.sub(r"\(\s*([A-Za-z_][\w$]*)\s*\)",
                  lambda match: f"({match.group(1)}_net)" if match.group(1) in shared else match.group(0), text)
    left = sum(1 for word in re.findall(r"(?<![\w$\\])([A-Za-z_][\w$]*)(?![\w$])", text) if word in shared)
    if left != len(shared):
        raise CannotRun(f"{len(shared)} nets share their names with instances and could not all be renamed")
    return text, len(shared)


# A net as the trace names it: an escaped name as written, a bus bit with
# escaped brackets
def net_key(expression):
    if expression.startswith("\\"):
        return expression[1:].strip()
    bit = re.match(r"^([A-Za-z_][\w$]*)\[(\d+)\]$", expression)
    return f"{bit.group(1)}\\[{bit.group(2)}\\]" if bit else expression


# Ports of a netlist module, and its instances with each pin's net
def cell_pins(text, module):
    header = re.search(r"^module " + module + r"\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        raise CannotRun(f"no module {module} in its netlist")
    cells = []
    for statement in STATEMENT.finditer(header.group(2)):
        pins = []
        for pin, expression in CONNECTION.findall(statement.group(3)):
            if expression.startswith("{"):
                bits = re.findall(r"\\\S+|[^\s,{}]+", expression)
                pins += [(f"{pin}\\[{len(bits) - 1 - index}\\]", net_key(bit)) for index, bit in enumerate(bits)]
            elif expression:
                pins.append((pin, net_key(expression)))
        cells.append((statement.group(1), statement.group(2).lstrip("\\").strip(), pins))
    return [port.strip() for port in header.group(1).split(",")], cells


# Models

# The clock gate that tb/models models, and the names of its other sizes
# and threshold voltages
CLOCK_GATE_MODEL = "ICGx2_ASAP7_75t_R"
CLOCK_GATE = re.compile(r"^ICGx\d+_ASAP7_75t_[A-Z]+$")


def kit_libraries():
    found = []
    for flavor in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            stem = f"asap7sc7p5t_{group}_{flavor}VT_TT_nldm"
            names = [name for name in os.listdir(LIBERTY) if name.startswith(stem)]
            if len(names) != 1:
                raise CannotRun(f"no single typical Liberty file of {group} {flavor}VT in {LIBERTY}")
            found.append(os.path.join(LIBERTY, names[0]))
    return found


# Functional cell models from the kit's Liberty. The cells stay out of the
# trace, since each pin takes the activity of its net.
def cell_models(libraries, folder):
    script = []
    for path in libraries:
        plain = os.path.join(folder, os.path.basename(path).replace(".gz", ""))
        with (gzip.open if path.endswith(".gz") else open)(path, "rb") as source, open(plain, "wb") as copy:
            shutil.copyfileobj(source, copy)
        script.append(f"read_liberty -ignore_miss_func {plain}")
    models = os.path.join(folder, "cells.v")
    script.append(f"write_verilog -noattr {models}.raw")
    with open(os.path.join(folder, "cells.ys"), "w") as stream:
        stream.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", os.path.join(folder, "cells.ys")], os.path.join(folder, "yosys.log"),
        env=dict(os.environ, TMPDIR="/tmp"))
    text = open(models + ".raw").read()
    with open(models, "w") as stream:
        stream.write("`timescale 1ns/1ps\n/* verilator tracing_off */\n" + text)
    return models, set(re.findall(r"^module\s+(\S+)\(", text, re.M))


# Simulation

HARNESS = r"""#include <cmath>
#include <cstdio>
#include <memory>
#include <string>
#include "Vmxs_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
  std::string name;
  double from = 0;
  double to = 0;
  uint64_t start = 0;
  int state = 2;
};

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vmxs_tb>(context.get());
  const double ticks = std::pow(10.0, -9 - context->timeprecision());

  // Read the folder and the windows in ns
  std::string folder = context->commandArgsPlusMatch("power_saif=");
  folder = folder.empty() ? "." : folder.substr(12);
  Window windows[2] = {{"load"}, {"idle"}};
  for (Window& window : windows) {
    const std::string key = "power_" + window.name + "_ns=";
    const std::string text = context->commandArgsPlusMatch(key.c_str());
    if (text.empty())
      continue;
    if (std::sscanf(text.c_str() + key.size() + 1, "%lf:%lf", &window.from, &window.to) != 2) {
      std::printf("power: cannot read %s\n", text.c_str());
      return 2;
    }
    window.state = 0;
  }

  // Give each window a trace of its own that counts time from its start.
  // A snapshot of its first instant holds the nets that start high, whose
  // first sample the trace counts as a transition.
  VerilatedSaifC* trace = nullptr;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    for (Window& window : windows) {
      if (window.state == 0 && now >= window.from * ticks) {
        if (trace) {
          std::printf("power: the %s window starts inside another\n", window.name.c_str());
          return 2;
        }
        VerilatedSaifC snapshot;
        top->trace(&snapshot, 99);
        snapshot.open((folder + "/" + window.name + "_start.saif").c_str());
        snapshot.dump(uint64_t(0));
        snapshot.close();
        trace = new VerilatedSaifC;
        top->trace(trace, 99);
        trace->open((folder + "/" + window.name + ".saif").c_str());
        trace->dump(uint64_t(0));
        window.start = now;
        window.state = 1;
        std::printf("power: %s window from %.3f ns\n", window.name.c_str(), now / ticks);
      } else if (window.state == 1) {
        trace->dump(now - window.start);
        if (now >= window.to * ticks) {
          trace->close();
          delete trace;
          trace = nullptr;
          window.state = 2;
          std::printf("power: %s window to %.3f ns\n", window.name.c_str(), now / ticks);
        }
      }
    }
    if (!top->eventsPending())
      break;
    context->time(top->nextTimeSlot());
  }
  top->final();
  for (const Window& window : windows)
    if (window.state != 2) {
      std::printf("power: the run ended before the end of the %s window\n", window.name.c_str());
      return 2;
    }
  return 0;
}
"""


# The bench's sequencer drives rst_n and presetn from class tasks, and
# Verilator 5.046 re-evaluates no continuous logic on such a write. In the
# top netlist the next state of the core reset synchronizer's first flop
# depends on rst_n alone (scan_en and scan_in stay low), so it keeps its
# time-0 value and the spine never leaves reset. Marking the bench's
# variables writable from outside makes Verilator re-read them at every
# time step (tests/cases/idle_power_class_reset.sv).
BENCH_CONFIG = """`verilator_config
public_flat_rw -module "mxs_tb" -var "*"
"""


def build_simulator(sources, folder):
    harness = os.path.join(folder, "harness.cpp")
    with open(harness, "w") as stream:
        stream.write(HARNESS)
    config = os.path.join(folder, "bench.vlt")
    with open(config, "w") as stream:
        stream.write(BENCH_CONFIG)
    sources = [config, *sources]
    # Compile without optimization, since the build takes longer than the runs
    command = ["verilator", "--cc", "--exe", "--build", "--hierarchical", "--timing", "--trace-saif",
               "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "mxs_tb",
               "-j", str(THREADS), "--Mdir", os.path.join(folder, "obj"), "-o", "simulator",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", *sources, harness]

    # Reuse the last build while nothing that goes into it has changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sources:
        digest.update(open(path, "rb").read())
    stamp = os.path.join(folder, "stamp")
    program = os.path.join(folder, "obj", "simulator")
    if os.path.isfile(program) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say("the simulator is up to date")
        return program
    if os.path.isfile(stamp):
        os.remove(stamp)
    say(f"building the gate-level simulator, {THREADS} threads")
    started = time.time()
    run(command, os.path.join(folder, "build.log"), timeout=3600)
    with open(stamp, "w") as stream:
        stream.write(digest.hexdigest())
    say(f"simulator built in {time.time() - started:.0f} s")
    return need_file(program)


def simulate(program, arguments, log):
    lines = [line.strip() for line in run([program, *arguments], log, timeout=1200).splitlines()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise CannotRun(f"the workload fails on the netlists; see {log}")
    return dict(re.findall(r"^FIGURE (\S+) (\S+)$", "\n".join(lines), re.M))


def windows_from(figures, source):
    windows = {}
    for window in WINDOWS:
        try:
            start, end = (float(figures[f"{window}_{edge}_ns"]) for edge in ("start", "end"))
        except (KeyError, ValueError):
            raise CannotRun(f"{source} lacks {window}_start_ns or {window}_end_ns")
        if not 0 <= start < end:
            raise CannotRun(f"{source}: the {window} window runs from {start} to {end} ns")
        windows[window] = (start, end)
    return windows


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(need_file(path)), 1):
        if line.strip() and not line.startswith("#"):
            match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
            if not match:
                raise CannotRun(f"{path} line {number} is not a FIGURE line")
            figures[match.group(1)] = match.group(2)
    return figures


# Activity

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


# Nets of the chosen scopes in a trace, as {scope: {net: (low, high, count)}}
def read_trace(path, scopes):
    nets = {scope: {} for scope in scopes}
    stack = []
    header = {}
    for line in open(need_file(path)):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            stack.append(text[10:])
        elif text == "(NET":
            stack.append(None)
        elif text == ")":
            if stack:
                stack.pop()
        elif text.startswith(("(TIMESCALE ", "(DURATION ")):
            header[text[1:text.index(" ")]] = text[text.index(" ") + 1:-1].strip()
        elif stack and stack[-1] is None and "/".join(stack[:-1]) in nets:
            entry = ENTRY.match(text)
            if not entry:
                raise CannotRun(f"{path}: cannot read the line {text}")
            nets["/".join(stack[:-1])][entry.group(1)] = tuple(int(entry.group(index)) for index in (2, 3, 4))
    unit = re.match(r"^1(fs|ps|ns)$", header.get("TIMESCALE", ""))
    if stack or "DURATION" not in header or not unit or not all(nets.values()):
        raise CannotRun(f"{path} is cut short or lacks a level")
    return header["TIMESCALE"], int(header["DURATION"]), {"fs": 1e6, "ps": 1e3, "ns": 1.0}[unit.group(1)], nets


# Write the activity of one level by cell pin, as OpenSTA reads it. The
# reader takes no '/' inside a name, so a flat cell name that holds one is
# written as nested scopes, which it resolves to that cell. Pins of a
# hardened level take the activity of its own ports.
def write_activity(path, scope, timescale, duration, trace, snapshot, ports, cells, levels):
    def entry(pin, net, source):
        if net in ("1'b0", "1'b1"):
            high = duration if net == "1'b1" else 0
            return f"({pin} (T0 {duration - high}) (T1 {high}) (TC 0))"
        if net not in source[0]:
            return None
        low, high, count = source[0][net]
        return f"({pin} (T0 {low}) (T1 {high}) (TC {count - source[1][net][2]}))"

    with open(path, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                     f"(TIMESCALE {timescale})\n(DURATION {duration})\n(INSTANCE {scope}\n(NET\n")
        for net in sorted(net for net in trace if net.split("\\[")[0] in ports):
            stream.write(entry(net, net, (trace, snapshot)) + "\n")
        stream.write(")\n")
        written = 0
        for _, name, pins in cells:
            lines = [entry(pin, pin, levels[name]) if name in levels else entry(pin, net, (trace, snapshot))
                     for pin, net in pins]
            lines = [line for line in lines if line]
            if lines:
                parts = name.split("/")
                stream.write("".join(f"(INSTANCE {part}\n" for part in parts) + "(NET\n" + "\n".join(lines)
                             + "\n)\n" + ")" * len(parts) + "\n")
                written += len(lines)
        stream.write(")\n)\n")
    if written == 0:
        raise CannotRun(f"{path}: no pin has activity")
    return path


# Power, in one OpenROAD session for each level

POWER_SESSION = r"""
foreach library $::env(POWER_LIBRARIES) { read_liberty $library }
read_db $::env(POWER_DB)
source $::env(POWER_RC)
set block [ord::get_db_block]

# Take parasitics as the database holds them: extracted once routed, from
# the global routes before that, from placement before that. A database
# read afresh may hold guides without routes, and then placement serves.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[$net getWire] ne "NULL"} { set routed 1; break }
  if {[llength [$net getGuides]]} { set guided 1 }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(POWER_RCX_RULES)
  write_spef $::env(POWER_SPEF)
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS extracted"
} elseif {$guided && [grt::have_routes]} {
  estimate_parasitics -global_routing
  puts "PARASITICS global_route"
} else {
  estimate_parasitics -placement
  puts "PARASITICS placement"
}

# Take the ports' drivers and loads, and no clock, so that every pin keeps
# the activity of the simulation
source $::env(POWER_PORTS)

# Sort the cells: clock tree, registers, logic, memories
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} { lappend blocks [$master getName] }
  }
}
set groups [dict create]
set level_outputs {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {$cell eq $::env(POWER_LEVEL)} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { lappend level_outputs $pin $net }
    }
    continue
  } elseif {[lsearch -exact $blocks $cell] >= 0} {
    set group memory
  } elseif {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]]} { puts "NO_LIBERTY $cell" }
    continue
  } elseif {[string match ICG* $cell] || [regexp {^(clock_|clkbuf_)} [get_full_name $inst]]} {
    set group clock
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    set group register
  } else {
    set group logic
  }
  dict lappend groups $group $inst
}

# Power of each activity file. The files of one session annotate the same
# pins, so none keeps an activity from the file before.
set scene [sta::cmd_scene]
foreach {label scope file} $::env(POWER_READS) {
  read_saif -scope $scope $file
  sta::redirect_string_begin
  report_activity_annotation
  puts "ANNOTATION $label [string map {"\n" " "} [sta::redirect_string_end]]"
  dict for {group members} $groups {
    set sums {0.0 0.0 0.0}
    foreach inst $members {
      set sums [lmap sum $sums part [lrange [sta::instance_power $inst $scene] 0 2] {expr {$sum + $part}}]
    }
    puts "POWER $label $group [join $sums]"
  }

  # Charge the nets that a hardened level drives here by hand, since its
  # abstract has no supply pin and OpenSTA then gives them no power
  set switching 0.0
  foreach {pin net} $level_outputs {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "saif"} { puts "NO_ACTIVITY [get_full_name $pin]" }
    set load [$net capacitance $scene max]
    set switching [expr {$switching + 0.5 * $load * $::env(POWER_VOLTS) ** 2 * $density}]
  }
  puts "POWER $label level_nets 0.0 $switching 0.0"
}
"""


def nominal_volts(path):
    with (gzip.open if path.endswith(".gz") else open)(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise CannotRun(f"{path} states no nominal voltage")


def power_session(level, database, sdc, libraries, reads, keep, folder):
    ports = os.path.join(folder, f"{level}_ports.sdc")
    with open(ports, "w") as stream:
        stream.writelines(line for line in open(need_file(sdc)) if line.startswith(keep))
    script = os.path.join(folder, f"{level}.tcl")
    with open(script, "w") as stream:
        stream.write(POWER_SESSION)
    env = dict(os.environ, POWER_LIBRARIES=" ".join(libraries), POWER_DB=database, POWER_PORTS=ports,
               POWER_RC=need_file(os.path.join(PLATFORM, "setRC.tcl")),
               POWER_RCX_RULES=need_file(os.path.join(PLATFORM, "rcx_patterns.rules")),
               POWER_SPEF=os.path.join(folder, f"{level}.spef"), POWER_LEVEL="mxs_slice",
               POWER_VOLTS=str(nominal_volts(libraries[0])),
               POWER_READS=" ".join(" ".join(read) for read in reads))
    log = os.path.join(folder, f"{level}.log")
    text = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script], log, env=env)
    for tag, words in (("NO_LIBERTY", "cells without Liberty"), ("NO_ACTIVITY", "slice pins without activity")):
        found = sorted(set(re.findall(rf"^{tag} (\S+)", text, re.M)))
        if found:
            raise CannotRun(f"{level}: {words}: {' '.join(found[:3])}; see {log}")
    result = {"parasitics": re.search(r"^PARASITICS (\S+)", text, re.M).group(1), "power": {}, "annotated": {}}
    for label, counts in re.findall(r"^ANNOTATION (\S+) (.*)$", text, re.M):
        counts = {origin: int(count) for origin, count in re.findall(r"(\w+)\s+(\d+)", counts)}
        result["annotated"][label] = (counts.get("saif", 0), sum(counts.values()))
    for label, group, *values in re.findall(r"^POWER (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        result["power"].setdefault(label, {})[group] = [float(value) for value in values]
    if any(label not in result["power"] or label not in result["annotated"] for label, _, _ in reads):
        raise CannotRun(f"{level}: a window has no power; see {log}")
    if len(set(result["annotated"].values())) != 1:
        raise CannotRun(f"{level}: the activity files annotate different pins; see {log}")
    return result


# The standard-cell power of a level, with the nets that slices drive at
# the top, since their drivers are slice cells
def standard_cells(groups):
    return sum(sum(groups[group]) for group in ("clock", "register", "logic") if group in groups) \
        + groups["level_nets"][1]


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of full load")
    parser.add_argument("--slice-db", default=SLICE_DB, help="final slice database")
    parser.add_argument("--top-db", default=TOP_DB, help="final top database")
    parser.add_argument("--slice-lib", default=SLICE_LIB, help="typical Liberty view of the slice")
    parser.add_argument("--windows", help="FIGURE lines that give the windows in place of the workload's")
    parser.add_argument("--rtl-top", action="store_true",
                        help="simulate the top from its RTL around the slice netlists, and measure the slices alone")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/power"), help="scratch folder")
    args = parser.parse_args()
    levels = ("slice",) if args.rtl_top else ("top", "slice")
    started = time.time()
    for tool in ("openroad", "verilator", "yosys"):
        if not shutil.which(tool):
            raise CannotRun(f"{tool} is not on PATH")
    design = json.load(open(need_file(os.path.join(ROOT, "designs/mxs_top.json"))))
    bench = design["bench"]
    workload = [entry for entry in bench["plusargs"] if "test=workload" in entry]
    if bench["top"] != "mxs_tb" or len(workload) != 1:
        raise CannotRun("designs/mxs_top.json has no single workload run of mxs_tb")
    period = float(design["clocks"][0]["period_ns"])
    work = os.path.abspath(args.work)
    folders = {name: os.path.join(work, name)
               for name in ("input", "cells", "simulator", "activity", "top", "slice")}
    for name, folder in folders.items():
        if name in ("cells", "activity"):
            shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder, exist_ok=True)

    # Copy the databases, since the flow may rewrite them meanwhile
    databases = {}
    for level, database in (("top", args.top_db), ("slice", args.slice_db)):
        if level not in levels:
            continue
        say(f"{level}: {database}")
        databases[level] = [os.path.join(folders["input"], level + extension) for extension in (".odb", ".sdc")]
        shutil.copyfile(need_file(database), databases[level][0])
        shutil.copyfile(need_file(os.path.splitext(database)[0] + ".sdc"), databases[level][1])

    # Write the netlists, and models of every cell in them
    say("writing the netlists")
    script = os.path.join(folders["input"], "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(WRITE_NETLIST)
    with ThreadPoolExecutor(THREADS) as pool:
        texts = dict(zip(levels, pool.map(lambda level: write_netlist(
            databases[level][0], os.path.join(folders["input"], f"{level}.v"), script), levels)))

    # Take the top's RTL in place of its netlist, less the slice's own files
    rtl = []
    if args.rtl_top:
        for path in design["files"]:
            text = open(need_file(os.path.join(ROOT, path))).read()
            if not re.search(r"^module mxs_slice", text, re.M):
                rtl.append((os.path.join(ROOT, path), text))
        top_text = "".join(text for path, text in rtl if path.endswith("/mxs_top.sv"))
    else:
        top_text = texts["top"]
    slices = sorted(re.findall(r"^\s*mxs_slice\s+(\S+)\s*\(", top_text, re.M))
    if len(slices) != 8 or not re.search(r"^module mxs_slice\b", texts["slice"], re.M):
        raise CannotRun(f"the top places {len(slices)} slices, and the slice database must hold mxs_slice")
    renamed = 0
    for level in levels:
        texts[level], count = simulation_netlist(texts[level])
        renamed += count
    say(f"{renamed} nets renamed apart from instances of the same name")

    # Verilate the slice as a block of its own, so that its trace code is
    # built once and not for each of the eight copies
    netlist = os.path.join(folders["simulator"], "netlist.v")
    with open(netlist, "w") as stream:
        stream.write("`timescale 1ns/1ps\n" + texts.get("top", "")
                     + re.sub(r"^(module mxs_slice\s*\(.*?\);)", r"\1\n/*verilator hier_block*/", texts["slice"],
                              count=1, flags=re.S | re.M))
    libraries = kit_libraries()
    models, modelled = cell_models(libraries, folders["cells"])
    used = {master for text in texts.values() for master, _ in INSTANCE.findall(text)} - {"module", "mxs_slice"}
    used |= {master for _, text in rtl for master, _ in INSTANCE.findall(text)
             if os.path.isfile(os.path.join(ROOT, "tb/models", f"{master}.v"))}
    sources = [*(path for path, _ in rtl), *(os.path.join(ROOT, path) for path in bench["files"]), netlist, models]
    for master in sorted(used):
        model = os.path.join(ROOT, "tb/models", f"{master}.v")
        # A clock gate of another threshold voltage, which repair may swap
        # in, has the same function as the modelled one
        gate = os.path.join(ROOT, "tb/models", f"{CLOCK_GATE_MODEL}.v")
        if os.path.isfile(model):
            text = open(model).read()
        elif CLOCK_GATE.match(master) and os.path.isfile(gate):
            text = re.sub(rf"\bmodule\s+{CLOCK_GATE_MODEL}\b", f"module {master}", open(gate).read())
        elif master not in modelled:
            raise CannotRun(f"no simulation model of {master}")
        else:
            continue
        sources.append(os.path.join(folders["cells"], f"{master}.v"))
        with open(sources[-1], "w") as stream:
            stream.write("`timescale 1ns/1ps\n/* verilator tracing_off */\n" + text)
    program = build_simulator(sources, folders["simulator"])

    # Take the windows from the workload itself, or from a given file
    plusargs = [*workload[0].split(), f"+period_ns={period}"]
    if args.windows:
        windows = windows_from(read_figures(args.windows), args.windows)
    else:
        say("running the workload for its windows")
        windows = windows_from(simulate(program, plusargs, os.path.join(work, "workload.log")), "the workload")
    for window, (start, end) in windows.items():
        say(f"{window} window from {start:.3f} to {end:.3f} ns")

    # Trace each window, and write each level's activity by pin
    say("running the workload with a trace of each window")
    tracing = [f"+power_saif={folders['activity']}"]
    tracing += [f"+power_{window}_ns={start}:{end}" for window, (start, end) in windows.items()]
    figures = simulate(program, [*plusargs, *tracing], os.path.join(work, "workload_traced.log"))
    if not args.windows and windows_from(figures, "the traced run") != windows:
        raise CannotRun("the traced run of the workload gives other windows than the first")
    scopes = [DUT, *(f"{DUT}/{name}" for name in slices)]
    top_ports, top_cells = cell_pins(texts["top"], "mxs_top") if "top" in levels else ([], [])
    slice_ports, slice_cells = cell_pins(texts["slice"], "mxs_slice")
    files = {}
    for window in WINDOWS:
        trace = os.path.join(folders["activity"], window)
        timescale, duration, per_ns, nets = read_trace(trace + ".saif", scopes)
        _, _, _, first = read_trace(trace + "_start.saif", scopes)
        clock = nets[DUT].get("clk", (0, 0, 0))[2]
        if not clock or abs(2 * duration / per_ns / clock / period - 1) > 0.01:
            raise CannotRun(f"clk does not run at {period} ns in the {window} window")
        slice_levels = {name: (nets[f"{DUT}/{name}"], first[f"{DUT}/{name}"]) for name in slices}
        files[window] = {}
        if "top" in levels:
            files[window]["top"] = write_activity(trace + "_top.saif", "dut", timescale, duration, nets[DUT],
                                                  first[DUT], top_ports, top_cells, slice_levels)
        for name in slices:
            files[window][name] = write_activity(f"{trace}_{name}.saif", name, timescale, duration,
                                                 *slice_levels[name], slice_ports, slice_cells, {})
    say(f"activity by pin of {len(top_cells)} top cells and {len(slice_cells)} cells a slice")

    # OpenSTA keeps no simulated activity on a macro output that Liberty
    # clocks, so run-time copies read those arcs as combinational
    macros = {"mxs_slice": need_file(args.slice_lib)} if "top" in levels else {}
    macros |= {master: need_file(os.path.join(LIBERTY, f"{master}.lib"))
               for master in used if not KIT_CELL.search(master) and master not in modelled}
    for master, path in macros.items():
        macros[master] = os.path.join(folders["input"], f"{master}.lib")
        with open(macros[master], "w") as stream:
            stream.write(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational",
                                open(path).read()))

    # Measure both levels at once, each on one thread. A slice takes only
    # its port drivers, since the top charges the nets that its outputs drive.
    say("measuring power at the typical corner")
    memories = [path for name, path in macros.items() if name != "mxs_slice"]
    sessions = {
        "slice": (*databases["slice"], [*libraries, *memories],
                  [(f"{window}/{name}", name, files[window][name]) for name in slices for window in WINDOWS],
                  ("set_driving_cell",)),
    }
    if "top" in levels:
        sessions["top"] = (*databases["top"], [*libraries, macros["mxs_slice"]],
                           [(window, "dut", files[window]["top"]) for window in WINDOWS],
                           ("set_load", "set_driving_cell"))
    with ThreadPoolExecutor(THREADS) as pool:
        futures = {level: pool.submit(power_session, level, *session, folders[level])
                   for level, session in sessions.items()}
        results = {level: future.result() for level, future in futures.items()}

    # Report each level, the slices together and the total
    rows = [("top", results["top"], lambda window: window)] if "top" in levels else []
    rows += [(name, results["slice"], lambda window, name=name: f"{window}/{name}") for name in slices]
    print(f"{'level':<10} {'parasitics':<13} {'load mW':>9} {'idle mW':>9} {'idle %':>7} {'annotated pins':>16}")
    sums = {"slices": dict.fromkeys(WINDOWS, 0.0), "total": dict.fromkeys(WINDOWS, 0.0)}
    parts = {}
    annotated = 100.0
    for name, result, label in rows:
        watts = {window: standard_cells(result["power"][label(window)]) for window in WINDOWS}
        for window in WINDOWS:
            sums["total"][window] += watts[window]
            if name != "top":
                sums["slices"][window] += watts[window]
        pins, total = result["annotated"][label("load")]
        annotated = min(annotated, 100.0 * pins / total if total else 0.0)
        print(f"{name:<10} {result['parasitics']:<13} {watts['load'] * 1e3:>9.3f} {watts['idle'] * 1e3:>9.3f} "
              f"{100 * watts['idle'] / watts['load']:>7.2f} {f'{pins}/{total}':>16}")
        for group, (internal, switching, leakage) in result["power"][label("idle")].items():
            if group in ("clock", "register", "logic", "level_nets"):
                parts[f"{group} dynamic"] = parts.get(f"{group} dynamic", 0.0) + internal + switching
                parts["leakage"] = parts.get("leakage", 0.0) + leakage
    for name, watts in sums.items():
        print(f"{name:<10} {'':<13} {watts['load'] * 1e3:>9.3f} {watts['idle'] * 1e3:>9.3f} "
              f"{100 * watts['idle'] / watts['load']:>7.2f}")
    if "top" in levels:
        say("the top's figures hold the nets that the slices drive; memories are left out")
    else:
        say("the top ran from its RTL, so the total holds the slices alone; memories are left out")
    say("idle power: " + ", ".join(f"{part.replace('level_nets', 'slice output nets')} {watts * 1e3:.3f} mW"
                                    for part, watts in parts.items()))
    say(f"finished in {time.time() - started:.0f} s")

    # Judge the total
    if annotated < LEAST_ANNOTATED_PERCENT:
        raise CannotRun(f"only {annotated:.1f}% of the pins of a level have simulated activity")
    ratio = 100 * sums["total"]["idle"] / sums["total"]["load"]
    what = "idle power" if "top" in levels else "idle power of the slices alone"
    if ratio > LIMIT_PERCENT:
        say(f"FAIL {what} is {ratio:.2f}% of full load, over {LIMIT_PERCENT:.0f}%")
        return 1
    say(f"PASS {what} is {ratio:.2f}% of full load, at most {LIMIT_PERCENT:.0f}%")
    return 0


if __name__ == "__main__":
    # Status 2 tells a check that could not run from a share over the limit
    try:
        status = main()
    except CannotRun as error:
        print(f"idle_power: FAIL cannot run: {error}", flush=True)
        status = 2
    except Exception as error:
        print(f"idle_power: FAIL cannot run: {type(error).__name__}: {error}", flush=True)
        status = 2
    sys.exit(status)
