#!/usr/bin/env python3
# Design description of the patched copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Point a design description at the patched copy's sources")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    parser.add_argument("level", help="design name, such as mxs_slice")
    parser.add_argument("out", help="design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.copy, "designs", f"{args.level}.json")) as handle:
        design = json.load(handle)

    # Sign-off reads paths from the project's root, so the sources and the
    # bench are named inside the copy. The flow settings stay the root's.
    def moved(path):
        inside = os.path.join(args.copy, path)
        if not os.path.exists(inside):
            print(f"design: {path} is not in {args.copy}", file=sys.stderr)
            sys.exit(2)
        return inside

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc") or []]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    bench = design.get("bench")
    if bench:
        for key in ("files", "inc", "data"):
            bench[key] = [moved(path) for path in bench.get(key) or []]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design: {args.out} names {len(design['files'])} sources in {args.copy}")


if __name__ == "__main__":
    main()
