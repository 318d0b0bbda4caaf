#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Checks of the hand-off views against the plan
# ==============================================================================
"""Every check prints one line, and the last line counts them.  Needs the
klayout module for the GDS.
"""

import argparse
import hashlib
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from floorplan import read_netlist, read_settings  # noqa: E402

GRID = 0.005
CORNERS = ("slow", "fast")
CLOCK_OF = {"adc": "lane_clk", "trigger": "lane_clk", "lane_clock": "lane_clk", "link": "link_clk"}
CLOCK_PORTS = ("lane_clk", "link_clk")
# Fast figures must stay below this share of the slow ones. They are about
# 0.4 of them here, and a model written with both corners loaded shows the
# slow minimum period at both.
FAST_SHARE = 0.9


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, name, detail):
        print("%-4s %-22s %s" % ("ok" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


# ------------------------------------------------------------------ geometry
def rect_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def inside_die(box, die_boxes):
    return abs(sum(rect_area(overlap(box, die)) for die in die_boxes) - rect_area(box)) < GRID * GRID * 4


def in_notch(box, notch):
    """True where the box covers part of the notch's open inside."""
    return rect_area(overlap(box, notch)) > GRID * GRID


def die_rectangles(polygon):
    """The L as the same two horizontal slabs that the abstract uses."""
    ys = sorted({y for _, y in polygon})
    edges = [(x1, min(y1, y2), max(y1, y2)) for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1])
             if x1 == x2 and y1 != y2]
    boxes = []
    for low, high in zip(ys, ys[1:]):
        xs = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        boxes += [[xs[index], low, xs[index + 1], high] for index in range(0, len(xs), 2)]
    return boxes


# ------------------------------------------------------------------ readers
def read_lef(path, name):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s" % (re.escape(name), re.escape(name)), text, re.S | re.M)
    if not macro:
        return None
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    result = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
              "class": re.search(r"CLASS\s+(\w+)", body).group(1), "pins": {}, "obs": {}}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        for port in re.findall(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.splitlines():
                match = re.match(r"\s*LAYER\s+(\S+)", line)
                if match:
                    layer = match.group(1)
                match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                if match:
                    shapes.append((layer, [float(value) for value in match.groups()]))
        use = re.search(r"USE\s+(\w+)", pin_body)
        result["pins"][pin] = {"direction": re.search(r"DIRECTION\s+(\w+)", pin_body).group(1),
                               "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (obs.group(1) if obs else "").splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            result["obs"].setdefault(layer, [])
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match:
            result["obs"][layer].append([float(value) for value in match.groups()])
        elif line.strip():
            result["obs"].setdefault("unread", []).append(line.strip())
    return result


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)


def read_liberty(path):
    """Groups as {'type', 'args', 'attrs', 'groups'}."""
    with open(path) as handle:
        items = tokens(handle.read())
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while items[position] != "}":
            name = items[position]
            position += 1
            if items[position] == ":":
                value = []
                position += 1
                while items[position] != ";":
                    value.append(items[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value)
            elif items[position] == "(":
                position += 1
                values = []
                while items[position] != ")":
                    if items[position] != ",":
                        values.append(items[position].strip('"'))
                    position += 1
                position += 1
                if items[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if items[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, values)
            else:
                raise ValueError("liberty: unexpected %s after %s" % (items[position], name))
        position += 1
        return node

    if items[0] != "library" or items[1] != "(" or items[3] != ")" or items[4] != "{":
        raise ValueError("liberty: no library group")
    position = 5
    return group("library", [items[2].strip('"')])


def liberty_pins(cell):
    pins = {}
    for item in cell["groups"]:
        if item["type"] == "pin":
            pins[item["args"][0]] = item
        elif item["type"] == "bus":
            for pin in item["groups"]:
                if pin["type"] == "pin":
                    pins[pin["args"][0]] = pin
    return pins


def clock_to_output(pin):
    """Late rising-edge delay at the first table entry, and its clock."""
    for timing in pin["groups"]:
        if timing["type"] != "timing" or timing["attrs"].get("timing_type") != "rising_edge":
            continue
        if "sdf_cond" in timing["attrs"]:
            continue
        for table in timing["groups"]:
            if table["type"] == "cell_rise":
                return float(table["attrs"]["values"][0].split(",")[0]), timing["attrs"].get("related_pin")
    return None, None


def checks_of(pin):
    return {(timing["attrs"].get("timing_type"), timing["attrs"].get("related_pin"))
            for timing in pin["groups"] if timing["type"] == "timing"}


def library_header(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r"\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
            if number > 400 or len(values) == 2:
                break
    return values


def read_spef_totals(path):
    """Design name, net count, total capacitance and the port identifiers."""
    design, count, total, ports = None, 0, 0.0, set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET "):
                section = None
                count += 1
                total += float(line.split()[2])
            elif section == "ports":
                if line.strip():
                    ports.add(line.split()[0])
                else:
                    section = None
    return design, count, total, ports


def read_name_map(path):
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
    return names


# ------------------------------------------------------------------ checks
def check_gds(report, path, final, name, die_boxes, notch):
    import klayout.db as kdb
    digest = [hashlib.sha256(open(file, "rb").read()).hexdigest() for file in (path, final)]
    report.check(digest[0] == digest[1], "gds copy", "%s equals the final GDS" % os.path.basename(path))
    layout = kdb.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not report.check(tops == [name], "gds top cell", "top cells %s" % tops):
        return
    top = layout.top_cell()
    box = top.dbbox()
    extent = [box.left, box.bottom, box.right, box.top]
    die = [min(b[0] for b in die_boxes), min(b[1] for b in die_boxes), max(b[2] for b in die_boxes),
           max(b[3] for b in die_boxes)]
    report.check(all(extent[index] >= die[index] - GRID if index < 2 else extent[index] <= die[index] + GRID
                     for index in range(4)),
                 "gds extent", "(%.3f %.3f %.3f %.3f) within the die" % tuple(extent))
    # shapes are searched by their boxes, so each one found is cut to the notch
    inner = kdb.DBox(notch[0] + GRID, notch[1] + GRID, notch[2] - GRID, notch[3] - GRID)
    found = []
    for index in layout.layer_indexes():
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(index, inner))
        if not (shapes & kdb.Region(inner.to_itype(layout.dbu))).is_empty():
            info = layout.get_info(index)
            found.append("%d/%d" % (info.layer, info.datatype))
    report.check(not found, "gds notch", "no shape inside the notch" if not found else "shapes on " + " ".join(found))


def check_lef(report, lef, readback, plan, ports, die_boxes, notch):
    die_area = sum(rect_area(box) for box in die_boxes)
    width = max(box[2] for box in die_boxes)
    height = max(box[3] for box in die_boxes)
    report.check(lef["class"] == "BLOCK", "lef class", lef["class"])
    report.check(lef["size"] is not None and abs(lef["size"][0] - width) < GRID and abs(lef["size"][1] - height) < GRID,
                 "lef size", "SIZE %s BY %s, die box %.3f x %.3f" % (lef["size"] + (width, height)))

    # obstructions: the L on every layer, nothing in the notch
    unread = lef["obs"].pop("unread", [])
    report.check(not unread, "lef obs read", "%d unread lines %s" % (len(unread), unread[:2]))
    faults = []
    for layer, boxes in sorted(lef["obs"].items()):
        outside = [box for box in boxes if not inside_die(box, die_boxes)]
        notched = [box for box in boxes if in_notch(box, notch)]
        covered = union_area(boxes)
        if outside or notched or abs(covered - die_area) > 1.0:
            faults.append("%s: %d outside the L, %d in the notch, covers %.0f of %.0f um2" % (
                layer, len(outside), len(notched), covered, die_area))
    report.check(lef["obs"] and not faults, "lef obs",
                 "%d layers each cover the L alone" % len(lef["obs"]) if not faults else "; ".join(faults[:3]))
    report.check("OVERLAP" in lef["obs"], "lef overlap", "OVERLAP outline %s" % (
        "present" if "OVERLAP" in lef["obs"] else "missing"))
    report.check("TopMetal2" not in lef["obs"], "lef top metal 2", "TopMetal2 %s" % (
        "left free for the chip" if "TopMetal2" not in lef["obs"] else "blocked"))

    # as the router's LEF reader sees it
    if readback is None:
        report.check(False, "lef readback", "no readback report")
    else:
        size = readback["size"]
        boxes = readback["obs"]
        notched = [item for item in boxes if in_notch(item[1], notch)]
        outside = [item for item in boxes if not inside_die(item[1], die_boxes)]
        layers = {layer for layer, _ in boxes}
        short = [layer for layer in layers
                 if abs(union_area([box for other, box in boxes if other == layer]) - die_area) > 1.0]
        report.check(size is not None and abs(size[0] - width) < GRID and abs(size[1] - height) < GRID
                     and not notched and not outside and not short and layers == set(lef["obs"]),
                     "lef readback", "size %s, %d obstructions on %d layers, %d in the notch, %d outside, %s" % (
                         size, len(boxes), len(layers), len(notched), len(outside),
                         "each layer covers the L" if not short else "short on " + " ".join(short)))

    # signal pins: every port, on the planned layer and place
    signal = {pin: data for pin, data in lef["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    report.check(not missing and not extra, "lef ports", "%d signal pins, %d missing %s, %d extra %s" % (
        len(signal), len(missing), missing[:3], len(extra), extra[:3]))
    wrong = []
    for pin in plan["pins"]:
        shapes = signal.get(pin["name"], {}).get("shapes", [])
        if len(shapes) != 1:
            wrong.append("%s has %d shapes" % (pin["name"], len(shapes)))
            continue
        layer, box = shapes[0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        size = (box[2] - box[0], box[3] - box[1])
        if layer != pin["layer"] or abs(centre[0] - pin["centre"][0]) > GRID or abs(centre[1] - pin["centre"][1]) > GRID \
                or abs(size[0] - pin["size"][0]) > GRID or abs(size[1] - pin["size"][1]) > GRID:
            wrong.append("%s %s at (%.3f %.3f), planned %s at (%.3f %.3f)" % (
                pin["name"], layer, centre[0], centre[1], pin["layer"], pin["centre"][0], pin["centre"][1]))
        elif not inside_die(box, die_boxes):
            wrong.append("%s leaves the L" % pin["name"])
    report.check(not wrong, "lef pin places", "%d pins on their planned layer and centre" % len(plan["pins"])
                 if not wrong else "%d wrong: %s" % (len(wrong), "; ".join(wrong[:3])))

    # supply pins on TopMetal1, inside the L
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        data = lef["pins"].get(net)
        if not data:
            report.check(False, "lef supply " + net, "missing")
            continue
        layers = sorted({layer for layer, _ in data["shapes"]})
        outside = [box for _, box in data["shapes"] if not inside_die(box, die_boxes)]
        report.check(data["use"] == use and layers == ["TopMetal1"] and data["shapes"] and not outside,
                     "lef supply " + net, "USE %s, %d shapes on %s, %d outside the L" % (
                         data["use"], len(data["shapes"]), " ".join(layers), len(outside)))


def check_liberty(report, libraries, plan, ports, settings):
    cells = {}
    for corner, library in libraries.items():
        cell = [group for group in library["groups"] if group["type"] == "cell"]
        if not report.check(len(cell) == 1, "lib %s cell" % corner, "%s cells %s" % (
                library["args"][0], [group["args"][0] for group in cell])):
            continue
        cells[corner] = liberty_pins(cell[0])
        missing = sorted(set(ports) - set(cells[corner]))
        extra = sorted(set(cells[corner]) - set(ports))
        report.check(not missing and not extra, "lib %s ports" % corner, "%d pins, %d missing %s, %d extra %s" % (
            len(cells[corner]), len(missing), missing[:3], len(extra), extra[:3]))
        expected = library_header(settings["cell_lib_" + corner])
        found = {key: float(library["attrs"].get(key, "nan")) for key in expected}
        report.check(expected and found == expected, "lib %s conditions" % corner, "%s, cells' library %s" % (
            found, expected))

        wrong = []
        for pin in plan["pins"]:
            clock = CLOCK_OF.get(pin["interface"])
            data = cells[corner].get(pin["name"])
            if clock is None or data is None or pin["name"] in CLOCK_PORTS:
                continue
            kinds = checks_of(data)
            # resets carry a bound on their release alone
            if pin["name"].endswith("_rst_n"):
                needed = {("setup_rising", clock)}
            elif ports[pin["name"]] == "input":
                needed = {("setup_rising", clock), ("hold_rising", clock)}
            else:
                needed = {("rising_edge", clock)}
            if not needed <= kinds:
                wrong.append("%s lacks %s" % (pin["name"], sorted(needed - kinds)))
        report.check(not wrong, "lib %s arcs" % corner, "every lane, trigger, link and reset port timed to its clock"
                     if not wrong else "%d ports: %s" % (len(wrong), "; ".join(wrong[:3])))

    if len(cells) != 2:
        report.check(False, "lib fast below slow", "a corner's cell is missing")
        return
    outputs = [pin for pin, direction in sorted(ports.items()) if direction == "output"]
    rows, slower = [], []
    for pin in outputs:
        slow, slow_clock = clock_to_output(cells["slow"][pin])
        fast, fast_clock = clock_to_output(cells["fast"][pin])
        if slow is None or fast is None or slow_clock != fast_clock:
            slower.append("%s has no clock-to-output at both corners" % pin)
            continue
        rows.append((pin, slow, fast))
        if fast >= FAST_SHARE * slow:
            slower.append("%s fast %.3f ns, slow %.3f ns" % (pin, fast, slow))
    worst_slow = max(rows, key=lambda row: row[1]) if rows else ("-", 0, 0)
    worst_fast = max(rows, key=lambda row: row[2]) if rows else ("-", 0, 0)
    report.check(rows and not slower, "lib fast below slow",
                 "%d outputs, clock-to-output at most %.3f ns slow (%s) and %.3f ns fast (%s), fast under %.0f%% of slow"
                 % (len(rows), worst_slow[1], worst_slow[0], worst_fast[2], worst_fast[0], 100 * FAST_SHARE)
                 if not slower else "%d outputs: %s" % (len(slower), "; ".join(slower[:3])))
    # A model written with both corners loaded keeps the fast clock-to-output
    # in this tool but takes the slow corner's minimum period.
    for clock in CLOCK_PORTS:
        figures = {}
        for corner in CORNERS:
            for timing in cells[corner][clock]["groups"]:
                kind = timing["attrs"].get("timing_type")
                for table in timing["groups"]:
                    if (kind, table["type"]) in (("max_clock_tree_path", "cell_rise"),
                                                 ("minimum_period", "rise_constraint")):
                        figures[(kind, corner)] = float(table["attrs"]["values"][0].split(",")[0])
        complete = len(figures) == 4
        report.check(complete and all(figures[(kind, "fast")] < FAST_SHARE * figures[(kind, "slow")]
                                      for kind in ("max_clock_tree_path", "minimum_period")),
                     "lib %s" % clock, "late insertion %s, minimum period %s" % tuple(
                         ", ".join("%s %.3f ns" % (corner, figures[(kind, corner)]) for corner in CORNERS
                                   if (kind, corner) in figures)
                         for kind in ("max_clock_tree_path", "minimum_period")))


def check_spef(report, views, name, final, ports):
    design, count, total, _ = read_spef_totals(final)
    for corner in CORNERS:
        path = os.path.join(views, "%s_%s.spef" % (name, corner))
        found_design, found_count, found_total, port_ids = read_spef_totals(path)
        names = read_name_map(path)
        named = {names.get(port, port) for port in port_ids}
        missing = sorted(set(ports) - named)
        report.check(found_design == name and found_count == count and abs(found_total - total) <= 1e-4 * total
                     and not missing, "spef %s" % corner,
                     "design %s, %d nets, %.3f pF against the final %d nets, %.3f pF, %d ports missing %s" % (
                         found_design, found_count, found_total, count, total, len(missing), missing[:3]))


def check_sdc(report, views, name, constraints, sdc_name, ports, modes, lane_periods):
    for mode in modes:
        with open(os.path.join(constraints, "%s_%s.sdc" % (sdc_name, mode.split("_")[0]))) as handle:
            source = dict(re.findall(r"^set\s+(\w+)\s+([-\d.]+)\s*$", handle.read(), re.M))
        with open(os.path.join(views, "%s_%s.sdc" % (name, mode))) as handle:
            text = handle.read()
        periods = dict((clock, float(period)) for clock, period in
                       re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text))
        cases = dict((port, value) for value, port in
                     re.findall(r"set_case_analysis (\d) \[get_ports \{(\w+)\}\]", text))
        lane_period = lane_periods.get(mode, source.get("lane_period"))
        expected_periods = {"lane_clk": float(lane_period) if lane_period else None,
                            "link_clk": float(source["link_period"])}
        expected_cases = {"test_mode": source["test_level"], "scan_en": source["test_level"]}
        delayed = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{(\S+)\}\]\s*$", text, re.M))
        undelayed = sorted(port for port in ports if port not in delayed
                           and port not in ("lane_clk", "link_clk", "lane_rst_n", "link_rst_n", "test_mode", "scan_en"))
        propagated = set(re.findall(r"set_propagated_clock \[get_clocks \{(\w+)\}\]", text))
        report.check(periods == expected_periods and cases == expected_cases and not undelayed
                     and propagated == set(expected_periods) and " -library " not in text,
                     "sdc %s" % mode, "periods %s, case analysis %s, %d ports without a delay %s, propagated %s, %s" % (
                         periods, cases, len(undelayed), undelayed[:3], sorted(propagated),
                         "no library named" if " -library " not in text else "names a library"))


def check_sdc_timing(report, log, final_timing):
    """The func constraints as written give the final stage's worst slacks."""
    found, expected = {}, {}
    with open(log) as handle:
        for corner, kind, slack in re.findall(r"^views: func\w* (\w+) (max|min) worst slack ([-\d.]+) ns", handle.read(), re.M):
            found[(corner, kind)] = float(slack)
    with open(final_timing) as handle:
        for corner, check, slack in re.findall(r"^(\w+)\s+(setup|hold)\s+\w+\s+slack\s+([-\d.]+) ns", handle.read(), re.M):
            key = (corner, "max" if check == "setup" else "min")
            expected[key] = min(expected.get(key, float("inf")), float(slack))
    report.check(len(expected) == 4 and found == {key: found.get(key) for key in expected}
                 and all(abs(found[key] - expected[key]) <= 0.002 for key in expected),
                 "sdc func slack", "read back %s, final stage %s" % (
                     " ".join("%s/%s %.3f" % (key + (found[key],)) for key in sorted(found)),
                     " ".join("%s/%s %.3f" % (key + (expected[key],)) for key in sorted(expected))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--sdc-name", help="name of the constraint files, if not the views'")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--readback", required=True)
    parser.add_argument("--final-spef", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--modes", nargs="+", required=True, help="modes of the constraint views, such as func_160")
    parser.add_argument("--lane-periods", nargs="*", default=[], metavar="MODE=NS",
                        help="lane period of each graded mode")
    parser.add_argument("--sdc-log", required=True, help="log of the closed grade's func constraints read back")
    parser.add_argument("--final-timing", required=True, help="worst slacks of the final stage")
    args = parser.parse_args()

    report = Report()
    settings = read_settings()
    with open(args.plan) as handle:
        plan = json.load(handle)
    die_boxes = die_rectangles([tuple(point) for point in plan["shape"]["die"]])
    notch = plan["shape"]["notch"]

    def path(suffix):
        return os.path.join(args.views, args.name + suffix)

    # netlist ports
    netlist_ports, _ = read_netlist(path(".v"), args.name)
    ports = {}
    for port, (direction, width) in netlist_ports.items():
        bits = [port] if width == 1 and port not in ("scan_in", "scan_out") else \
            ["%s[%d]" % (port, bit) for bit in range(width)]
        ports.update({bit: direction for bit in bits})
    planned = {pin["name"] for pin in plan["pins"]}
    report.check(set(ports) == planned, "netlist ports", "%d port bits, %d planned" % (len(ports), len(planned)))

    check_gds(report, path(".gds"), os.path.join(os.path.dirname(args.final_spef), "final.gds"), args.name,
              die_boxes, notch)

    lef = read_lef(path(".lef"), args.name)
    readback = None
    if os.path.exists(args.readback):
        readback = {"size": None, "obs": []}
        with open(args.readback) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "size":
                    readback["size"] = (float(fields[1]), float(fields[2]))
                elif fields and fields[0] == "obs":
                    readback["obs"].append((fields[1], [float(value) for value in fields[2:6]]))
    if report.check(lef is not None, "lef macro", "MACRO %s" % args.name):
        check_lef(report, lef, readback, plan, ports, die_boxes, notch)

    libraries = {}
    for corner in CORNERS:
        try:
            libraries[corner] = read_liberty(path("_%s.lib" % corner))
        except (ValueError, IndexError, OSError) as error:
            report.check(False, "lib %s read" % corner, str(error))
    if libraries:
        check_liberty(report, libraries, plan, ports, settings)

    check_spef(report, args.views, args.name, args.final_spef, ports)
    lane_periods = dict(item.split("=", 1) for item in args.lane_periods)
    check_sdc(report, args.views, args.name, args.constraints, args.sdc_name or args.name, ports, args.modes,
              lane_periods)
    check_sdc_timing(report, args.sdc_log, args.final_timing)

    print("views: %d passed, %d failed" % (report.passed, report.failed))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
