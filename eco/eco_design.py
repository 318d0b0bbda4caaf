#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design description of a patched source copy
# ============================================================================
"""Prefix every source, bench and data path of design.json with the copy's folder,
and set a clock's period for a speed grade."""

import argparse
import json
import os
import sys


def prefixed(prefix, path):
    if not prefix or os.path.isabs(path):
        return path
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--prefix", default="", help="folder of the source copy; none keeps the paths")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="period and target of the clock on PORT, for a speed grade")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="RTL list of the copy for synthesis, one path a line")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # paths
    for key in ("files", "inc"):
        design[key] = [prefixed(args.prefix, path) for path in design.get(key, [])]
    bench = design.get("bench", {})
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = [prefixed(args.prefix, path) for path in bench[key]]
    for key in ("model",):
        if key in design:
            design[key] = prefixed(args.prefix, design[key])

    # speed grade
    clocks = {clock["port"]: clock for clock in design.get("clocks", [])}
    for item in args.period:
        port, _, value = item.partition("=")
        if port not in clocks:
            print("eco_design: no clock on port %s" % port, file=sys.stderr)
            return 1
        try:
            period = float(value)
        except ValueError:
            print("eco_design: period %r of %s is not a number" % (value, port), file=sys.stderr)
            return 1
        if period <= 0:
            print("eco_design: period %s of %s is not positive" % (value, port), file=sys.stderr)
            return 1
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period

    missing = [path for path in design["files"] + bench.get("files", []) if not os.path.exists(path)]
    if missing:
        print("eco_design: missing " + ", ".join(missing), file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("".join(path + "\n" for path in design["files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
