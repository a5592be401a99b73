# Port slice floorplan and scan check

import argparse
import os
import re
import sys

import odb

# Floorplan and scan targets
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
HALO_UM = 1.0
PLAIN_CHANNEL_UM = 10.0
SCHEDULER_REACH_UM = 30.0
EAST_PORTS = ("ingress_", "egress_")
LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SUPPLY_PIN_LAYER = "M5"
SIGNAL_PIN_LAYERS = ("M4", "M5")
BANK = "fakeram_256x128"
VOQ = "fakeram7_64x21"
SCAN_CHAINS = 2

results = []


# Print one check as it is judged
def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# Flow settings from a make file, following its includes
def read_settings(path, settings=None):
    settings = {} if settings is None else settings
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if line.startswith("include "):
            read_settings(line.split(None, 1)[1], settings)
            continue
        match = re.match(r"(?:export\s+)?([A-Z_0-9]+)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if match:
            name, operator, value = match.groups()
            if operator == "+=":
                value = (settings.get(name, "") + " " + value).strip()
            settings[name] = value.strip()
    return settings


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_macro(inst):
    return inst.getMaster().isBlock()


def is_supply(bterm):
    return bterm.getSigType() in ("POWER", "GROUND")


def core_cells(block, dbu):
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() == "CORE":
            cells.append(box_um(inst.getBBox(), dbu))
    return cells


def check_utilization(floorplan, settings):
    dbu = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in floorplan.getInsts()) / dbu / dbu
    percent = 100.0 * used / core_area
    report("utilization", abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{percent:.1f}% at the floorplan ({used:.0f} of {core_area:.0f} um2), target {UTILIZATION}%")
    wanted = [float(value) for value in settings.get("CORE_AREA", "").split()]
    actual = [round(value, 3) for value in box_um(core, dbu)]
    report("core_area", len(wanted) == 4 and all(abs(a - b) < 0.01 for a, b in zip(wanted, actual)),
           f"settings {settings.get('CORE_AREA', 'unset')}, database {' '.join(str(v) for v in actual)}")


def check_halos(block, settings, cells):
    dbu = block.getDbUnitsPerMicron()
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    report("halo_settings", halo_x >= HALO_UM and halo_y >= HALO_UM,
           f"row halo {halo_x} x {halo_y} um, at least {HALO_UM}")
    intruders = 0
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
        keep_out = (x0 - halo_x + 0.001, y0 - halo_y + 0.001, x1 + halo_x - 0.001, y1 + halo_y - 0.001)
        intruders += sum(1 for cell in cells if overlaps(cell, keep_out))
    report("halos", intruders == 0, f"{intruders} cells inside a macro keep-out")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea(), dbu)
    wrong_side = []
    wrong_layer = []
    supply_layers = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                x0, y0, x1, y1 = box_um(box, dbu)
                if is_supply(bterm):
                    supply_layers.add(layer)
                    continue
                east = bterm.getName().startswith(EAST_PORTS)
                edge_ok = abs(x1 - die[2]) < 0.1 if east else abs(x0 - die[0]) < 0.1
                if not edge_ok:
                    wrong_side.append(bterm.getName())
                if layer not in SIGNAL_PIN_LAYERS:
                    wrong_layer.append(f"{bterm.getName()} on {layer}")
    report("pin_sides", not wrong_side,
           "ingress and egress east, the rest west" if not wrong_side else f"misplaced: {' '.join(wrong_side[:8])}")
    report("pin_layers", not wrong_layer,
           f"signal pins on {'/'.join(SIGNAL_PIN_LAYERS)}" if not wrong_layer else ' '.join(wrong_layer[:8]))
    report("supply_pins", supply_layers == {SUPPLY_PIN_LAYER},
           f"supply pins on {' '.join(sorted(supply_layers)) or 'nothing'}, wanted {SUPPLY_PIN_LAYER}")


def check_layers(block, settings):
    names = [settings.get(key, "") for key in
             ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V")]
    bad = [name or "unset" for name in names if name not in LAYERS]
    report("routing_layers", not bad,
           f"flow layers {' '.join(names)}" + (f", outside M1 to M5: {' '.join(bad)}" if bad else ""))
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                supply_layers.add(wire.getTechLayer().getName())
    extra = sorted(supply_layers - set(LAYERS))
    report("supply_layers", bool(supply_layers) and not extra,
           f"supply wires on {' '.join(sorted(supply_layers)) or 'nothing'}")


def pin_edge(inst, dbu):
    x0, y0, x1, y1 = box_um(inst.getBBox(), dbu)
    iterm = inst.findITerm("clk")
    px0, py0, px1, py1 = box_um(iterm.getBBox(), dbu)
    distances = {"west": px0 - x0, "east": x1 - px1, "south": py0 - y0, "north": y1 - py1}
    return min(distances, key=distances.get)


def check_orientation(block, cells):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    banks = [inst for inst in block.getInsts() if inst.getMaster().getName() == BANK]
    voqs = [inst for inst in block.getInsts() if inst.getMaster().getName() == VOQ]
    paired = set()
    for left in banks:
        if pin_edge(left, dbu) != "east":
            continue
        lx0, ly0, lx1, ly1 = box_um(left.getBBox(), dbu)
        for right in banks:
            rx0, ry0, rx1, ry1 = box_um(right.getBBox(), dbu)
            if pin_edge(right, dbu) != "west" or rx0 <= lx1 or ry0 >= ly1 or ly0 >= ry1:
                continue
            channel = (lx1, max(ly0, ry0), rx0, min(ly1, ry1))
            if any(overlaps(cell, channel) for cell in cells) and not any(
                    other.getName() not in (left.getName(), right.getName())
                    and overlaps(box_um(other.getBBox(), dbu), channel) for other in banks + voqs):
                paired.update((left.getName(), right.getName()))
                break
    lonely = [bank.getName() for bank in banks if bank.getName() not in paired]
    report("bank_orientation", len(banks) == 4 and not lonely,
           f"{len(paired)} of {len(banks)} banks in facing pairs around a logic channel"
           + (f", unpaired: {' '.join(lonely)}" if lonely else ""))
    astray = []
    for voq in voqs:
        x0 = box_um(voq.getBBox(), dbu)[0]
        if pin_edge(voq, dbu) != "west" or x0 - core[0] > SCHEDULER_REACH_UM:
            astray.append(f"{voq.getName()} ({voq.getOrient()}, {x0 - core[0]:.1f} um)")
    report("voq_orientation", len(voqs) == 8 and not astray,
           f"{len(voqs) - len(astray)} of {len(voqs)} VOQ memories face west within {SCHEDULER_REACH_UM} um"
           + (f", astray: {' '.join(astray)}" if astray else ""))


def check_channels(block, cells):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    macros = [box_um(inst.getBBox(), dbu) for inst in block.getInsts() if is_macro(inst)]
    widest = 0.0
    plain = []
    for box in macros:
        x0, y0, x1, y1 = box
        sides = {
            "east": (x1, y0, min([m[0] for m in macros if m[0] >= x1 and m[1] < y1 and y0 < m[3]] + [core[2]]), y1),
            "west": (max([m[2] for m in macros if m[2] <= x0 and m[1] < y1 and y0 < m[3]] + [core[0]]), y0, x0, y1),
            "north": (x0, y1, x1, min([m[1] for m in macros if m[1] >= y1 and m[0] < x1 and x0 < m[2]] + [core[3]])),
            "south": (x0, max([m[3] for m in macros if m[3] <= y0 and m[0] < x1 and x0 < m[2]] + [core[1]]), x1, y0),
        }
        for side, gap in sides.items():
            width = gap[2] - gap[0] if side in ("east", "west") else gap[3] - gap[1]
            if width <= 0.001 or any(overlaps(cell, gap) for cell in cells):
                continue
            widest = max(widest, width)
            if width > PLAIN_CHANNEL_UM + 0.001:
                plain.append(f"{width:.1f} um at ({gap[0]:.1f}, {gap[1]:.1f})")
    report("plain_channels", not plain,
           f"widest channel without cells {widest:.1f} um, limit {PLAIN_CHANNEL_UM}"
           + (f", too wide: {' '.join(plain[:6])}" if plain else ""))


def is_buffer(inst):
    return re.match(r"(BUF|HB)[0-9x]", inst.getMaster().getName()) is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def source_port(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0]):
            return None
        net = drivers[0].findITerm("A").getNet()
    return None


def reach(net):
    loads = []
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None:
            continue
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                pending.append(output_net(inst))
            else:
                loads.append(iterm)
    return loads, ports


def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    report("scan_flops", bool(flops) and not plain,
           f"{len(flops) - len(plain)} scan flip-flops, {len(plain)} without scan")
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    untested = [inst.getName() for inst in gates if source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    report("clock_gates", bool(gates) and not untested,
           f"{len(gates)} clock gates, {len(untested)} without scan_en on their test enable")
    enables = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")
               and source_port(inst.findITerm("SE").getNet()) != "scan_en"]
    report("scan_enable", bool(flops) and not enables, f"{len(enables)} scan flip-flops off scan_en")
    chained = set()
    lengths = []
    broken = []
    for chain in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        length = 0
        while net is not None:
            loads, ports = reach(net)
            scan_inputs = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if f"scan_out[{chain}]" in ports and not scan_inputs:
                break
            if len(scan_inputs) != 1 or scan_inputs[0].getInst().getName() in chained:
                broken.append(f"chain {chain} after {length} flip-flops")
                break
            inst = scan_inputs[0].getInst()
            chained.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
        else:
            broken.append(f"chain {chain} has no scan input")
        lengths.append(length)
    missing = len([inst for inst in flops if inst.getName() not in chained])
    report("scan_chains", not broken and missing == 0,
           f"lengths {' '.join(str(n) for n in lengths)}, {missing} flip-flops off the chains"
           + (f", broken: {'; '.join(broken)}" if broken else ""))


def check_macros_legal(block):
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    problems = []
    for inst in macros:
        box = box_um(inst.getBBox(), dbu)
        x, y = inst.getLocation()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "PLACED"):
            problems.append(f"{inst.getName()} not placed")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{inst.getName()} outside the core")
        if grid and (x % grid or y % grid):
            problems.append(f"{inst.getName()} off the manufacturing grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(box_um(first.getBBox(), dbu), box_um(second.getBBox(), dbu)):
                problems.append(f"{first.getName()} overlaps {second.getName()}")
    report("macros_legal", bool(macros) and not problems,
           f"{len(macros)} macros" + (f", {'; '.join(problems[:5])}" if problems else ""))


def check_supplies(block):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report("supplies_connected", not unconnected,
           f"{len(unconnected)} supply pins off their nets"
           + (f", e.g. {', '.join(unconnected[:5])}" if unconnected else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    # Fail on a missing input
    missing = [path for path in (args.floorplan, args.placed, args.settings) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            report("inputs", False, f"{path} is missing")
        return 1
    print(f"Checking {args.placed} against {args.settings}", flush=True)

    settings = read_settings(args.settings)
    floorplan = read_block(args.floorplan)
    placed = read_block(args.placed)
    cells = core_cells(placed, placed.getDbUnitsPerMicron())

    check_utilization(floorplan, settings)
    check_halos(placed, settings, cells)
    check_pins(placed)
    check_layers(placed, settings)
    check_orientation(placed, cells)
    check_channels(placed, cells)
    check_scan(placed)
    check_macros_legal(placed)
    check_supplies(placed)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"ERROR check could not run: {type(error).__name__}: {error}", flush=True)
        status = 2
    sys.stdout.flush()
    os._exit(status)
