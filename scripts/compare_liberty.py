#!/usr/bin/env python3
# ==============================================================================
# compare_liberty.py
# Timing arcs of two revisions' block timing models
# ==============================================================================
"""Pair the timing arcs of two Liberty models of one block by pin, related
pin, timing type and table, and print for each kind of arc the largest
change of a table value between the two, with its pin. An arc that only one
model has, a table whose size differs, or a model without arcs fails."""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("?([^")]+)"?\)\s*\{', re.M)
TIMING = re.compile(r'^\s*timing\(\)\s*\{', re.M)
FIELD = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', re.M)
TABLE = re.compile(r'^\s*(\w+)\([^)]*\)\s*\{\s*(?:index_\d\([^;]*;\s*)*values\((.*?)\);', re.M | re.S)


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces after offset %d" % start)


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin in PIN.finditer(text):
        pin_end = block_end(text, pin.end() - 1)
        body = text[pin.end():pin_end]
        for timing in TIMING.finditer(body):
            timing_end = block_end(body, timing.end() - 1)
            group = body[timing.end():timing_end]
            fields = dict(FIELD.findall(group))
            for table, values in TABLE.findall(group):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", values)]
                key = (pin.group(1), fields.get("related_pin", "-"), fields.get("timing_type", "combinational"), table)
                # a pin may have several arcs of one kind, which pair in their order
                count = 1
                while key + (str(count),) in arcs:
                    count += 1
                arcs[key + (str(count),)] = numbers
    if not arcs:
        raise ValueError("%s: no timing arc" % path)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("other")
    args = parser.parse_args()

    base = read_arcs(args.base)
    other = read_arcs(args.other)
    only = sorted(set(base) ^ set(other))
    for key in only[:10]:
        print("only in %s: %s" % ("the base" if key in base else "the other", " ".join(key)))

    worst = {}
    unequal = 0
    for key in sorted(set(base) & set(other)):
        if len(base[key]) != len(other[key]):
            print("table size differs: %s" % " ".join(key))
            unequal += 1
            continue
        change = max(abs(a - b) for a, b in zip(base[key], other[key]))
        kind = key[2] + " " + key[3]
        if kind not in worst or change > worst[kind][0]:
            worst[kind] = (change, key[0], key[1])

    print("%-40s %10s  %s" % ("timing type and table", "change ns", "pin (related pin)"))
    for kind in sorted(worst):
        change, pin, related = worst[kind]
        print("%-40s %10.4f  %s (%s)" % (kind, change, pin, related))
    print("compare_liberty: %d arcs paired, %d in one model only, %d of unequal size" %
          (len(set(base) & set(other)), len(only), unequal))
    return 1 if only or unequal else 0


if __name__ == "__main__":
    sys.exit(main())
