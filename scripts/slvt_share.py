# SLVT share of standard cells

import argparse
import os
import re
import sys
from collections import Counter

LIMIT_PERCENT = 25.0
THRESHOLDS = ("SL", "L", "R")
KIT_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
LEVEL_PREFIX = "mxs_"

# Tap, fill and decap cells carry no logic, so they are counted apart and
# left out of the share. Leaving out the taps, which are all LVT, raises
# the share, so the check errs on the safe side.
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

NETLIST_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


class CannotRun(Exception):
    pass


class Level:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.cells = Counter()
        self.physical = 0
        self.macros = Counter()

    # Sort one instance by its master
    def add(self, master, physical=False, macro=False):
        match = KIT_CELL.search(master)
        if macro:
            self.macros[master] += 1
        elif not match:
            raise CannotRun(f"{self.source}: {master} is neither a kit cell nor a macro")
        elif physical or master.startswith(PHYSICAL_PREFIXES):
            self.physical += 1
        elif match.group(1) in THRESHOLDS:
            self.cells[match.group(1)] += 1
        else:
            raise CannotRun(f"{self.source}: unknown threshold in {master}")


def read_database(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path}: no such file")
    try:
        import odb
    except ImportError:
        raise CannotRun(f"{path}: the odb module is missing, run under openroad -python")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        raise CannotRun(f"{path}: not a readable database")
    block = db.getChip().getBlock()
    level = Level(block.getName(), path)
    for inst in block.getInsts():
        master = inst.getMaster()
        level.add(master.getName(),
                  physical=master.getType() in PHYSICAL_TYPES,
                  macro=master.isBlock())
    return [level]


# Cell instances of each module in a structural netlist
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\\?\S+?)\s*[(#;](.*?)\bendmodule\b", text, flags=re.S):
        masters = []
        for statement in body.split(";"):
            match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             statement, flags=re.S)
            if match and match.group(1) not in NETLIST_KEYWORDS:
                masters.append(match.group(1))
        modules[name] = masters
    if not modules:
        raise CannotRun(f"{path}: no module found")

    # Flatten each top module into one level
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    levels = []
    for top in tops:
        level = Level(top, path)
        pending = list(modules[top])
        while pending:
            master = pending.pop()
            if master in modules:
                pending.extend(modules[master])
            else:
                level.add(master, macro=not KIT_CELL.search(master))
        levels.append(level)
    return levels


def share(cells):
    total = sum(cells.values())
    return 100.0 * cells["SL"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("designs", nargs="+", help="placed databases (.odb) or Verilog netlists (.v)")
    args = parser.parse_args()

    # Read every level
    levels = {}
    for path in args.designs:
        print(f"slvt: reading {path}", flush=True)
        if path.endswith(".odb"):
            found = read_database(path)
        elif path.endswith(".v"):
            found = read_netlist(path)
        else:
            raise CannotRun(f"{path}: neither .odb nor .v")
        for level in found:
            if level.name in levels:
                raise CannotRun(f"{path}: level {level.name} given twice")
            if not level.cells:
                raise CannotRun(f"{path}: level {level.name} has no standard cells")
            levels[level.name] = level

    # Every placed level of this design must be given, or the total is short
    for level in levels.values():
        for master in level.macros:
            if master.startswith(LEVEL_PREFIX) and master not in levels:
                raise CannotRun(f"{level.name} places {master}, which was not given")

    # Count each level as often as it is placed
    def placements(name):
        count = 0
        for parent in levels.values():
            if parent.macros[name]:
                count += parent.macros[name] * placements(parent.name)
        return count or 1

    total = Counter()
    print(f"{'level':<12} {'placed':>6} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} "
          f"{'SLVT %':>7} {'physical':>8} {'macros':>6}")
    failed = False
    for level in levels.values():
        times = placements(level.name)
        for threshold in THRESHOLDS:
            total[threshold] += times * level.cells[threshold]
        percent = share(level.cells)
        failed |= percent > LIMIT_PERCENT
        print(f"{level.name:<12} {times:>6} {sum(level.cells.values()):>7} {level.cells['SL']:>6} "
              f"{level.cells['L']:>6} {level.cells['R']:>6} {percent:>7.2f} {level.physical:>8} "
              f"{sum(level.macros.values()):>6}")
    percent = share(total)
    failed |= percent > LIMIT_PERCENT
    print(f"{'total':<12} {'':>6} {sum(total.values()):>7} {total['SL']:>6} {total['L']:>6} "
          f"{total['R']:>6} {percent:>7.2f}")

    if failed:
        print(f"slvt: FAIL SLVT share above {LIMIT_PERCENT:.0f}% of cells")
        return 1
    print(f"slvt: PASS SLVT share at most {LIMIT_PERCENT:.0f}% of cells at every level and in total")
    return 0


if __name__ == "__main__":
    # Status 2 tells a check that could not run from a share over the limit
    try:
        status = main()
    except (CannotRun, OSError) as error:
        print(f"slvt: FAIL cannot run: {error}")
        status = 2

    # Leave at once, because openroad -python turns sys.exit into a failure
    sys.stdout.flush()
    os._exit(status)
