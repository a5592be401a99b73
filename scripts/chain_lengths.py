#!/usr/bin/env python3
# Scan chain lengths before and after an ECO

import argparse
import sys

from scan_shift import CannotRun, read_chains


def say(text):
    print(f"chain_lengths: {text}", flush=True)


# Flip-flops of a chain, counting a block's chain in the level below
def length(chain, levels, depth):
    total = 0
    for kind, item, where in chain.elements:
        if kind == "flop":
            total += 1
            continue
        instance, number = item
        if depth + 1 >= len(levels):
            raise CannotRun(f"{where}: {instance} is a block, and no level below was given")
        inner = levels[depth + 1].get(number)
        if inner is None:
            raise CannotRun(f"{where}: the level below has no chain {number}")
        total += length(inner, levels, depth + 1)
    return total


# Blocks that a chain runs through
def blocks(chain):
    return ", ".join(f"{item[0]} chain {item[1]}" for kind, item, where in chain.elements if kind == "block")


def figure(value):
    return "-" if value is None else str(value)


def main():
    parser = argparse.ArgumentParser(description="Length of every scan chain before and after an ECO")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MODULE", "FROZEN", "ECO"),
                        help="a level's module and its chain files before and after the ECO, the top level first; "
                             "a level's blocks take their chains from the level after it")
    args = parser.parse_args()

    # Read every chain file
    frozen = []
    eco = []
    for module, frozen_path, eco_path in args.level:
        say(f"reading {module}: frozen {frozen_path}, eco {eco_path}")
        frozen.append(read_chains(frozen_path))
        eco.append(read_chains(eco_path))

    # Count each level's chains, the lowest level first
    tables = []
    for depth in reversed(range(len(args.level))):
        rows = []
        for number in sorted(set(frozen[depth]) | set(eco[depth])):
            before = frozen[depth].get(number)
            after = eco[depth].get(number)
            rows.append((number, None if before is None else length(before, frozen, depth),
                         None if after is None else length(after, eco, depth), blocks(after or before)))
        tables.append((args.level[depth][0], rows))

    # Print them
    for module, rows in tables:
        print(f"{module:<12} {'chain':>5}  {'frozen':>7} {'eco':>7} {'change':>7}  through")
        for number, before, after, through in rows:
            change = "-" if None in (before, after) else f"{after - before:+d}"
            print(f"{'':<12} {number:>5}  {figure(before):>7} {figure(after):>7} {change:>7}  {through}".rstrip())
        before = sum(row[1] or 0 for row in rows)
        after = sum(row[2] or 0 for row in rows)
        print(f"{'':<12} {'all':>5}  {before:>7} {after:>7} {after - before:>+7d}")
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
