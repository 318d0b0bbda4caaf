#!/usr/bin/env python3
# ==============================================================================
# compare_abstract.py
# Outline, pins and obstructions of two LEF abstracts
# ==============================================================================

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    if len(macros) != 1:
        raise ValueError("%s: %d macros, expected one" % (path, len(macros)))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size is None:
        raise ValueError("%s: no SIZE" % path)

    # Antenna figures follow the routing and are left out.
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        lines = [line.strip() for line in match.group(2).splitlines()]
        pins[match.group(1)] = [line for line in lines if line and not line.startswith("ANTENNA")]
    if not pins:
        raise ValueError("%s: no pins" % path)
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    obstruction = [line.strip() for line in obstruction.group(1).splitlines() if line.strip()] if obstruction else []
    return size.groups(), pins, obstruction


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF abstract of the earlier release")
    parser.add_argument("candidate", help="LEF abstract to compare")
    args = parser.parse_args()
    try:
        size_a, pins_a, obs_a = read_abstract(args.reference)
        size_b, pins_b, obs_b = read_abstract(args.candidate)
    except (OSError, ValueError) as error:
        print("compare_abstract: FAIL: %s" % error)
        return 1

    faults = []
    if size_a != size_b:
        faults.append("outline %s x %s against %s x %s" % (size_b + size_a))
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            faults.append("pin %s is missing" % name)
        elif name not in pins_a:
            faults.append("pin %s is new" % name)
        elif pins_a[name] != pins_b[name]:
            faults.append("pin %s differs in shape, layer, direction or use" % name)
    if obs_a != obs_b:
        faults.append("obstructions differ (%d against %d lines)" % (len(obs_b), len(obs_a)))

    print("compare_abstract: outline %s x %s um, %d pins, %d obstruction lines"
          % (size_b[0], size_b[1], len(pins_b), len(obs_b)))
    for fault in faults:
        print("compare_abstract: %s" % fault)
    print("compare_abstract: %s" % ("PASS" if not faults else "FAIL (%d differences)" % len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
