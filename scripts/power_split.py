#!/usr/bin/env python3
# ==============================================================================
# power_split.py
# Sign-off power by cell class and unit
# ==============================================================================

import argparse
import json
import math
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PORTS = ("lane_clk", "link_clk")
CLOCK_GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")
REPAIR = ("rebuffer", "fanout", "load_slew", "max_cap", "split", "wire", "input", "output", "port")
PHYSICAL = ("fill", "decap", "tap", "antenna", "tie")
CLASSES = ("macro", "gated register", "enable register", "plain register", "clock gate", "clock tree",
           "hold buffer", "repair buffer", "logic", "physical")

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s,]*)\s*\)")
REGISTER = re.compile(r"sg13g2_\w*df")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")


class InputError(Exception):
    pass


def read_table(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise InputError("%s: no column %s" % (path, ", ".join(missing)))
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise InputError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            name, cell, *values = [fields[i] for i in index]
            try:
                values = [float(value) for value in values]
            except ValueError:
                values = []
            if len(values) != 4 or not all(map(math.isfinite, values)):
                raise InputError("%s:%d: power of %s is not a number" % (path, number, name))
            if name in power:
                raise InputError("%s:%d: instance %s listed twice" % (path, number, name))
            power[name] = (cell, values[3])
    if not power:
        raise InputError("%s: no instances" % path)
    return power


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise InputError("%s: expected one flat module" % path)
    # A continuous assignment would join two nets behind the clock trace, so refuse it.
    if re.search(r"^\s*assign\b", text, re.M):
        raise InputError("%s: assign statements are not handled" % path)
    cells = {}
    pins = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        cell, name, body = match.groups()
        # The power table drops every backslash of an escaped name, so do the same here.
        name = name.replace("\\", "")
        cells[name] = cell
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(body) if net.strip()}
    return cells, pins


def trace_clocks(cells, pins):
    loads, drivers = {}, {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # forward from the clock ports
    tree = set()
    nets = list(CLOCK_PORTS)
    while nets:
        for name, pin in loads.get(nets.pop(), []):
            cell = cells[name]
            if BUFFER.match(cell) and pin == "A":
                output = pins[name].get("X", pins[name].get("Y"))
            elif cell in CLOCK_GATES and pin == "CLK":
                output = pins[name].get("GCLK")
            else:
                continue
            if name not in tree:
                tree.add(name)
                if output:
                    nets.append(output)

    # back from every register clock pin
    gated = set()
    for name, cell in cells.items():
        net = pins[name].get("CLK") if REGISTER.match(cell) else None
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            driver, pin = drivers[net]
            if cells[driver] in CLOCK_GATES and pin == "GCLK":
                gated.add(name)
                break
            net = pins[driver].get("A") if BUFFER.match(cells[driver]) else None
    return tree, gated


def classify(name, cell, tree, gated):
    if cell.startswith("RM_IHPSG13_"):
        return "macro", ""
    if REGISTER.match(cell):
        if name in gated:
            return "gated register", ""
        return ("enable register" if "$_DFFE_" in name else "plain register"), ""
    if cell in CLOCK_GATES:
        return "clock gate", ""
    buffer = BUFFER.match(cell)
    if buffer and (name in tree or name.startswith("sram_clock")):
        return "clock tree", ""
    if name.startswith("hold") or cell.startswith("sg13g2_dlygate"):
        return "hold buffer", ""
    if buffer:
        prefix = next((prefix for prefix in REPAIR if name.startswith(prefix)), None)
        if prefix:
            return "repair buffer", re.match(r"[a-z_]*[a-z]", name).group()
    if cell.startswith("sg13g2_"):
        kind = next((kind for kind in PHYSICAL if cell.startswith("sg13g2_" + kind)), None)
        return ("physical", kind) if kind else ("logic", "")
    return None


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "(top)"


def layout(header, rows, left):
    rows = [tuple(map(str, row)) for row in [header] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    ruler = "  ".join("=" * width for width in widths)
    lines = ["  ".join(value.ljust(width) if i < left else value.rjust(width)
                       for i, (value, width) in enumerate(zip(row, widths))).rstrip() for row in rows]
    return [ruler, lines[0], ruler] + lines[1:] + [ruler]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off power instance table (TSV)")
    parser.add_argument("netlist", help="final flat netlist of the layout")
    parser.add_argument("--json", help="write the figures to this file")
    parser.add_argument("--rst", help="write the tables as RST simple tables to this file")
    args = parser.parse_args()

    try:
        power = read_table(args.table)
        cells, pins = read_netlist(args.netlist)
        missing = sorted(set(power) - set(cells))
        if missing:
            raise InputError("%d instances of the table are not in the netlist, first %s" % (len(missing), missing[0]))
        extra = sorted(set(cells) - set(power))
        if extra:
            raise InputError("%d netlist instances have no power, first %s" % (len(extra), extra[0]))
        tree, gated = trace_clocks(cells, pins)

        # split by class and unit
        groups, units = {}, {}
        for name, (cell, watts) in power.items():
            if cells[name] != cell:
                raise InputError("%s is %s in the table but %s in the netlist" % (name, cell, cells[name]))
            found = classify(name, cell, tree, gated)
            if not found:
                raise InputError("no class for %s (%s)" % (name, cell))
            # class row and part row
            for key in {(found[0], ""), found}:
                groups.setdefault(key, [0, 0.0])
                groups[key][0] += 1
                groups[key][1] += watts
            if found[0].endswith("register"):
                slot = units.setdefault(unit_of(name), {kind: [0, 0.0] for kind in CLASSES[1:4]})[found[0]]
                slot[0] += 1
                slot[1] += watts
    except (OSError, InputError) as error:
        print("power_split: %s" % error, file=sys.stderr)
        return 1

    total = sum(watts for _, watts in power.values())
    split = sum(count_watts[1] for (_, part), count_watts in groups.items() if not part)
    if abs(split - total) > 1e-9 * abs(total):
        print("power_split: classes sum to %.12g W, the table to %.12g W" % (split, total), file=sys.stderr)
        return 1

    # tables
    keys = sorted(groups, key=lambda key: (CLASSES.index(key[0]), key[1]))
    rows = []
    for key in keys:
        count, watts = groups[key]
        rows.append((key[0], key[1], count, "%.3f" % (watts * 1e3), "%.1f %%" % (100 * watts / total),
                     "%.3f" % (watts * 1e6 / count)))
    rows.append(("total", "", len(power), "%.3f" % (total * 1e3), "100.0 %", "%.3f" % (total * 1e6 / len(power))))
    classes = layout(("class", "part", "cells", "mW", "share", "uW/cell"), rows, 2)
    unit_rows = []
    for unit in sorted(units):
        slots = [units[unit][kind] for kind in CLASSES[1:4]]
        unit_rows.append((unit,) + tuple(value for count, watts in slots for value in (count, "%.3f" % (watts * 1e3))))
    registers = layout(("unit", "gated", "mW", "enable", "mW", "plain", "mW"), unit_rows, 1)
    text = "\n".join(classes + [""] + registers) + "\n"
    print(text, end="")

    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    if args.json:
        figures = {"total_mw": total * 1e3,
                   "classes": [{"class": key[0], "part": key[1], "cells": groups[key][0], "mw": groups[key][1] * 1e3}
                               for key in keys],
                   "units": {unit: {kind: {"cells": count, "mw": watts * 1e3} for kind, (count, watts) in slots.items()}
                             for unit, slots in sorted(units.items())}}
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
