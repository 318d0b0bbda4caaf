#!/usr/bin/env python3
# ==============================================================================
# floorplan.py
# Outline, macro places and pin order of acqmem
# ==============================================================================
"""Computes the floorplan from flow/settings.tcl, the netlist and the LEFs.

Writes a Tcl data file for the floorplan stage and a JSON copy of the same
geometry for the checks.  Imported by scripts/check_floorplan.py.
"""

import argparse
import json
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
TRACK_Y = 0.42
LANE_BITS = 12


# ------------------------------------------------------------------ settings
def read_settings(path=os.path.join(HERE, "settings.tcl")):
    """Reads the plain 'set name value' lines of the settings file.

    A part's own settings, named by PART_SETTINGS, are read after it and
    override it, as the flow's stages source them.
    """
    values = {}

    def expand(text):
        text = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), text)
        return re.sub(r"\$(\w+)", lambda m: str(values.get(m.group(1), m.group(0))), text)

    paths = [path] + ([os.environ["PART_SETTINGS"]] if os.environ.get("PART_SETTINGS") else [])
    for source in paths:
        with open(source) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if not match:
                    continue
                name, raw = match.groups()
                if raw.startswith("{") and raw.endswith("}"):
                    values[name] = expand(raw[1:-1]).split()
                else:
                    values[name] = expand(raw)
    return values


def number(settings, name):
    return float(settings[name])


# ------------------------------------------------------------------ LEF and netlist
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path, top):
    """Returns the ports {name: width} and the instance masters of the top module."""
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not module:
        sys.exit("floorplan: module %s not found in %s" % (top, path))
    body = module.group(1)
    ports = {}
    for direction, bus, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        width = 1
        if bus:
            high, low = map(int, re.findall(r"\d+", bus))
            width = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    masters = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M)
    keywords = {"input", "output", "inout", "wire", "assign", "module", "reg"}
    masters = [(master, name.lstrip("\\")) for master, name in masters if master not in keywords]
    return ports, masters


# ------------------------------------------------------------------ geometry helpers
def snap(value, grid, mode="round"):
    steps = value / grid
    steps = {"down": math.floor(steps + 1e-9), "up": math.ceil(steps - 1e-9)}.get(mode, round(steps))
    return round(steps * grid, 3)


def polygon_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2.0


def l_shape(width, height, notch_width, notch_height, margin):
    """Counter-clockwise L polygon, lower-left notch, inset by margin."""
    return [(notch_width + margin, margin), (width - margin, margin), (width - margin, height - margin),
            (margin, height - margin), (margin, notch_height + margin), (notch_width + margin, notch_height + margin)]


# ------------------------------------------------------------------ outline
def outline(settings, width, height):
    notch_width = snap(number(settings, "fp_notch_width"), SITE_WIDTH)
    notch_height = snap(number(settings, "fp_notch_height"), TRACK_Y)
    margin = number(settings, "fp_core_margin")
    die = l_shape(width, height, notch_width, notch_height, 0.0)
    core_low_x = snap(margin, SITE_WIDTH, "up")
    core_low_y = snap(margin, ROW_HEIGHT, "up")
    core_high_x = snap(width - margin, SITE_WIDTH, "down")
    core_high_y = core_low_y + snap(height - margin - core_low_y, ROW_HEIGHT, "down")
    core_notch_x = snap(notch_width + margin, SITE_WIDTH, "up")
    core_notch_y = snap(notch_height + margin, ROW_HEIGHT, "up")
    core = [(core_notch_x, core_low_y), (core_high_x, core_low_y), (core_high_x, core_high_y),
            (core_low_x, core_high_y), (core_low_x, core_notch_y), (core_notch_x, core_notch_y)]
    return {"width": width, "height": height, "notch": [0.0, 0.0, notch_width, notch_height],
            "die": die, "core": core, "core_area": polygon_area(core)}


def hub_height(settings, sizes):
    """Box height that leaves fp_hub_band between the notch and the lowest ring banks."""
    ring_h = sizes[settings["fp_ring_master"]][1]
    stack = 3 * ring_h + number(settings, "fp_ring_channel") + number(settings, "fp_ring_pair_gap")
    return math.ceil(snap(number(settings, "fp_notch_height"), TRACK_Y) + number(settings, "fp_hub_band")
                     + stack + number(settings, "fp_ring_top_margin") + ROW_HEIGHT)


def derive_size(settings, cell_area, macro_area, sizes):
    """Smallest box at which cells and macros fill the L core to the target.

    Under the aspect rule W = aspect * H; under the hub rule H is fixed by the
    hub band and W alone grows.
    """
    target = (cell_area + macro_area) / number(settings, "fp_utilization")
    hub = settings.get("fp_box_rule", "aspect") == "hub"
    fixed_height = hub_height(settings, sizes) if hub else None
    aspect = number(settings, "fp_aspect")
    low, high = 100.0, 20000.0
    for _ in range(100):
        middle = (low + high) / 2
        width, height = (middle, fixed_height) if hub else (aspect * middle, middle)
        if outline(settings, width, height)["core_area"] < target:
            low = middle
        else:
            high = middle
    if hub:
        return math.ceil(high), fixed_height
    height = math.ceil(high)
    return math.ceil(aspect * height), height


# ------------------------------------------------------------------ macros
def macro_slots(settings, shape, sizes):
    """Places by role: lower-left corner, orientation and the side the pins face."""
    width, height = shape["width"], shape["height"]
    ring_w, ring_h = sizes[settings["fp_ring_master"]]
    fifo_w, fifo_h = sizes[settings["fp_fifo_master"]]
    desc_w, desc_h = sizes[settings["fp_desc_master"]]
    channel = number(settings, "fp_ring_channel")
    pair_gap = number(settings, "fp_ring_pair_gap")
    slots = {"ring": [], "fifo": [], "desc": []}

    # ring: lowest bank faces the hub band, upper two face each other
    stack = 3 * ring_h + channel + pair_gap
    low_y = snap(height - number(settings, "fp_ring_top_margin") - stack, ROW_HEIGHT, "down")
    middle_y = low_y + snap(ring_h + pair_gap, ROW_HEIGHT, "up")
    top_y = middle_y + snap(ring_h + channel, ROW_HEIGHT, "up")
    for column_x in settings["fp_ring_column_x"]:
        x = snap(float(column_x), SITE_WIDTH, "up")
        slots["ring"].append({"x": x, "y": low_y, "orient": "R0", "faces": "down"})
        slots["ring"].append({"x": x, "y": middle_y, "orient": "MX", "faces": "up"})
        slots["ring"].append({"x": x, "y": top_y, "orient": "R0", "faces": "down"})

    # lower right: FIFO halves face each other, descriptor above faces up
    margin = number(settings, "fp_lower_right_margin")
    fifo_x = snap(width - margin - fifo_w, SITE_WIDTH, "down")
    fifo_low_y = snap(margin, ROW_HEIGHT, "up")
    fifo_high_y = fifo_low_y + snap(fifo_h + number(settings, "fp_fifo_channel"), ROW_HEIGHT, "up")
    desc_y = fifo_high_y + snap(fifo_h + number(settings, "fp_desc_gap"), ROW_HEIGHT, "up")
    slots["fifo"].append({"x": fifo_x, "y": fifo_low_y, "orient": "MX", "faces": "up"})
    slots["fifo"].append({"x": fifo_x, "y": fifo_high_y, "orient": "R0", "faces": "down"})
    slots["desc"].append({"x": snap(width - margin - desc_w, SITE_WIDTH, "down"), "y": desc_y,
                          "orient": "MX", "faces": "up"})

    for role, master in (("ring", "fp_ring_master"), ("fifo", "fp_fifo_master"), ("desc", "fp_desc_master")):
        macro_w, macro_h = sizes[settings[master]]
        for slot in slots[role]:
            slot["master"] = settings[master]
            slot["box"] = [slot["x"], slot["y"], round(slot["x"] + macro_w, 3), round(slot["y"] + macro_h, 3)]
    return slots


def regions(settings, shape, slots):
    """Column gap, its mouth and foot, the corridor, the hub band and keep-outs, from the macro places."""
    ring = slots["ring"]
    column_a, column_b = ring[0:3], ring[3:6]
    core_top = max(y for _, y in shape["core"])
    halo = number(settings, "fp_macro_halo")
    gap = [column_a[0]["box"][2], column_a[0]["box"][1] - halo, column_b[0]["box"][0], core_top]
    mouth_depth, mouth_overhang = number(settings, "fp_gap_mouth_depth"), number(settings, "fp_gap_mouth_overhang")
    mouth = [gap[0] - mouth_overhang, gap[1] - mouth_depth, gap[2] + mouth_overhang, gap[1]]
    hub = [shape["notch"][0], shape["notch"][3], column_b[0]["box"][2], column_a[0]["box"][1]]

    # column A's channel reaches the hub through the gap alone; the drivers of
    # its macros stand at the gap's foot, right of its centre line
    foot_top = column_a[0]["box"][1] - halo - number(settings, "fp_capture_depth")
    gap_foot = [(gap[0] + gap[2]) / 2, foot_top - 2 * mouth_depth + halo, mouth[2], foot_top]
    gap_slots = [ring.index(column_a[1]), ring.index(column_a[2])]

    # rows above the columns, and a corridor right of column B for the half of
    # its channel's wires that leave to the right
    top = [0.0, column_a[2]["box"][3], column_b[2]["box"][2] + halo, shape["height"]]
    corridor_x = column_b[0]["box"][2] + halo
    corridor = [corridor_x, gap[1] - mouth_depth, corridor_x + number(settings, "fp_corridor_width"), core_top]

    # The wires between the hub and the logic below the lower-right macros pass
    # left of the descriptor and turn round its upper-left corner.
    desc = slots["desc"][0]["box"]
    fifo_top = max(slot["box"][3] for slot in slots["fifo"])
    desc_side = [desc[0] - number(settings, "fp_desc_side_width"), fifo_top,
                 desc[0] + number(settings, "fp_desc_side_overhang"),
                 desc[3] + halo + number(settings, "fp_capture_depth") + number(settings, "fp_desc_side_overhang")]

    # Cells right at the two crowded corners add pin access to the wires that
    # turn round them, so a square beside each corner holds no cells: left of
    # the descriptor's upper-left corner, and inside the notch's inner corner
    # above the strip of lane 8.
    keep = number(settings, "fp_corner_keepout")
    corner_keepouts = []
    if keep > 0:
        corner_keepouts.append([desc[0] - keep, desc[3] - keep, desc[0], desc[3] + keep])
        notch_x, notch_y = shape["notch"][2], shape["notch"][3]
        core_x = min(x for x, _ in shape["core"] if x > notch_x - 1e-6)
        core_y = min(y for _, y in shape["core"] if y > notch_y - 1e-6)
        corner_keepouts.append([core_x, core_y - keep, core_x + keep, core_y + keep])

    # slivers between a macro and the die edge carry no routes
    slivers = []
    sliver_width = number(settings, "fp_sliver_width")
    for slot in [slot for role in slots.values() for slot in role]:
        x0, y0, x1, y1 = slot["box"]
        if 0 < x0 <= sliver_width:
            slivers.append([0.0, y0, x0, y1])
        if 0 < shape["width"] - x1 <= sliver_width:
            slivers.append([x1, y0, shape["width"], y1])
    return {"gap": gap, "mouth": mouth, "gap_foot": gap_foot, "gap_slots": gap_slots, "top": top,
            "corridor": corridor, "hub": hub, "desc_side": desc_side, "corner_keepouts": corner_keepouts,
            "slivers": slivers}


# ------------------------------------------------------------------ fences
def capture_boxes(settings, shape, slots):
    """Box for the read capture registers of each macro, on its pin side.

    Two macros that face each other across a channel share the channel. The
    box stops short of the macro ends, so that a channel's mouths hold no cells.
    """
    halo = number(settings, "fp_macro_halo")
    depth = number(settings, "fp_capture_depth")
    inset = number(settings, "fp_capture_inset")
    core_top = max(y for _, y in shape["core"])
    widest = max(number(settings, "fp_ring_channel"), number(settings, "fp_fifo_channel")) + 2 * ROW_HEIGHT
    boxes = {}
    for role, group in slots.items():
        boxes[role] = []
        for slot in group:
            x0, y0, x1, y1 = slot["box"]
            if slot["faces"] == "down":
                box = [x0, y0 - halo - depth, x1, y0 - halo]
            else:
                box = [x0, y1 + halo, x1, min(y1 + halo + depth, core_top)]
            for other in [item for items in slots.values() for item in items if item is not slot]:
                ox0, oy0, ox1, oy1 = other["box"]
                if ox0 < x1 and ox1 > x0:
                    if slot["faces"] == "up" and other["faces"] == "down" and y1 < oy0 <= y1 + widest:
                        box = [max(x0, ox0), y1 + halo, min(x1, ox1), oy0 - halo]
                    if slot["faces"] == "down" and other["faces"] == "up" and y0 > oy1 >= y0 - widest:
                        box = [max(x0, ox0), oy1 + halo, min(x1, ox1), y0 - halo]
            box = [box[0] + inset, box[1], box[2] - inset, box[3]]
            boxes[role].append([round(value, 3) for value in box])
    return boxes


def channel_ends(slots, capture):
    """The ends of each shared channel beyond its capture box, kept free of cells."""
    ends = []
    for role, group in slots.items():
        for slot, box in zip(group, capture[role]):
            shared = sum(1 for other in capture[role] if other == box) > 1
            if shared and slot["faces"] == "up":
                ends.append([slot["box"][0], box[1], box[0], box[3]])
                ends.append([box[2], box[1], slot["box"][2], box[3]])
    return ends


def lane_boxes(settings, shape, pins):
    """Strip inside the core beside the pins of each ADC lane."""
    margin = number(settings, "fp_core_margin")
    depth = number(settings, "fp_lane_strip_depth")
    notch_width, notch_height = shape["notch"][2], shape["notch"][3]
    spans = {}
    for pin in pins:
        if pin["interface"] != "adc":
            continue
        lane = int(re.search(r"\[(\d+)\]", pin["name"]).group(1)) // LANE_BITS
        spans.setdefault(lane, []).append(pin)
    boxes = []
    for lane in sorted(spans):
        lane_pins = spans[lane]
        if lane_pins[0]["edge"] == "notch_top":
            xs = [pin["x"] for pin in lane_pins]
            low_y = snap(notch_height + margin, ROW_HEIGHT, "up")
            box = [min(xs) - SITE_WIDTH * 4, low_y, max(xs) + SITE_WIDTH * 4, low_y + depth]
        else:
            ys = [pin["y"] for pin in lane_pins]
            low_x = snap(notch_width + margin, SITE_WIDTH, "up")
            box = [low_x, min(ys) - ROW_HEIGHT, low_x + depth, max(ys) + ROW_HEIGHT]
        boxes.append([lane, [round(value, 3) for value in box]])
    return boxes


# ------------------------------------------------------------------ pins
def bits(ports, name):
    if name not in ports:
        sys.exit("floorplan: port %s not in the netlist" % name)
    width = ports[name][1]
    return [name] if width == 1 and name not in ("scan_in", "scan_out") else ["%s[%d]" % (name, bit) for bit in range(width)]


def spread(count, low, high, grid):
    step = (high - low) / count
    return [snap(low + step * (index + 0.5), grid) for index in range(count)]


def pin_plan(settings, shape, slots, ports):
    """One entry per port bit: name, interface, edge, layer and centre."""
    width, height = shape["width"], shape["height"]
    notch_width, notch_height = shape["notch"][2], shape["notch"][3]
    hor, ver = settings["fp_pin_layer_hor"], settings["fp_pin_layer_ver"]
    corner = number(settings, "fp_pin_corner_space")
    depth, thick = number(settings, "fp_pin_depth"), number(settings, "fp_pin_width")
    inward = {"top": (0, -1), "notch_top": (0, 1), "right": (-1, 0), "notch_right": (1, 0)}
    pins = []

    # x, y is the point on the edge; the shape reaches depth into the die.
    # The router counts the outside of the L as an obstruction, so a pin on a
    # notch edge starts fp_notch_pin_inset inside it, one metal spacing clear.
    inset = number(settings, "fp_notch_pin_inset")

    def add(name, interface, edge, x, y):
        layer = ver if edge in ("top", "notch_top") else hor
        step_x, step_y = inward[edge]
        if edge.startswith("notch"):
            x, y = x + step_x * inset, y + step_y * inset
        size = [thick, depth] if step_y else [depth, thick]
        pins.append({"name": name, "interface": interface, "edge": edge, "layer": layer, "x": x, "y": y,
                     "centre": [round(x + step_x * depth / 2, 3), round(y + step_y * depth / 2, 3)], "size": size})

    # ADC lanes: 0 to 7 along the notch top edge towards the corner, 8 to 15 down its right edge
    lanes = bits(ports, "adc_data")
    lane_bits = len(lanes) // 2
    for name, x in zip(lanes[:lane_bits], spread(lane_bits, corner, notch_width - corner, SITE_WIDTH)):
        add(name, "adc", "notch_top", x, notch_height)
    for name, y in zip(lanes[lane_bits:], reversed(spread(lane_bits, corner, notch_height - corner, TRACK_Y))):
        add(name, "adc", "notch_right", notch_width, y)

    # lane clock and reset at the inner corner
    add("lane_clk", "lane_clock", "notch_top", snap(notch_width - corner / 3, SITE_WIDTH), notch_height)
    add("lane_rst_n", "lane_clock", "notch_right", notch_width, snap(notch_height - corner / 3, TRACK_Y))

    # trigger on the top edge, centred in the column gap
    gap_centre = (slots["ring"][0]["box"][2] + slots["ring"][3]["box"][0]) / 2
    add("trig_out", "trigger", "top", snap(gap_centre - 5, SITE_WIDTH), height)
    add("trig_in", "trigger", "top", snap(gap_centre + 5, SITE_WIDTH), height)

    # host link on the right edge, above the lower-right macros
    link = ["link_clk", "link_rst_n", "link_dn_valid", "link_dn_ready"] + bits(ports, "link_dn_data")
    link += ["link_up_valid", "link_up_ready", "link_up_last"] + bits(ports, "link_up_data")
    lower_right_top = max(slot["box"][3] for slot in slots["fifo"] + slots["desc"])
    y = max(number(settings, "fp_link_pin_bottom"), lower_right_top + corner)
    pitch = number(settings, "fp_link_pin_pitch")
    for name in link:
        add(name, "link", "right", width, snap(y, TRACK_Y))
        y += pitch

    # test pins above the link pins
    y += number(settings, "fp_test_pin_gap")
    pitch = number(settings, "fp_test_pin_pitch")
    for name in ["test_mode", "scan_en"] + bits(ports, "scan_in") + bits(ports, "scan_out"):
        add(name, "test", "right", width, snap(y, TRACK_Y))
        y += pitch
    if y > height - corner:
        sys.exit("floorplan: right-edge pins run to y %.1f, past the corner space" % y)

    placed = {pin["name"] for pin in pins}
    missing = [name for port in ports for name in bits(ports, port) if name not in placed]
    if missing:
        sys.exit("floorplan: ports without a place: %s" % " ".join(missing[:10]))
    return pins


# ------------------------------------------------------------------ whole plan
def make_plan(settings, netlist, size_source=None):
    lefs = [settings["tech_lef"], settings["cell_lef"]]
    lefs += [os.path.join(settings["sram_dir"], "lef", master + ".lef") for master in settings["sram_masters"]]
    sizes = read_lef_sizes(lefs[1:])
    ports, instances = read_netlist(netlist, settings["design_top"])

    scan_map = dict(zip(settings["scan_flop_map"][0::2], settings["scan_flop_map"][1::2]))
    cell_area = macro_area = 0.0
    unknown = set()
    for master, _ in instances:
        if master in settings["sram_masters"]:
            macro_area += sizes[master][0] * sizes[master][1]
        elif scan_map.get(master, master) in sizes:
            cell_w, cell_h = sizes[scan_map.get(master, master)]
            cell_area += cell_w * cell_h
        else:
            unknown.add(master)
    if unknown:
        sys.exit("floorplan: masters without a LEF size: %s" % " ".join(sorted(unknown)))
    cell_area *= number(settings, "fp_cell_area_growth")

    derived_w, derived_h = derive_size(settings, cell_area, macro_area, sizes)
    settings["fp_size_source"] = size_source or settings["fp_size_source"]
    if settings["fp_size_source"] == "plan":
        width, height = number(settings, "fp_plan_width"), number(settings, "fp_plan_height")
    elif settings["fp_size_source"] == "frozen":
        width, height = number(settings, "fp_frozen_width"), number(settings, "fp_frozen_height")
    elif settings["fp_size_source"] == "derived":
        width, height = float(derived_w), float(derived_h)
    else:
        sys.exit("floorplan: fp_size_source must be plan, frozen or derived")

    shape = outline(settings, width, height)
    slots = macro_slots(settings, shape, sizes)
    pins = pin_plan(settings, shape, slots, ports)
    capture = capture_boxes(settings, shape, slots)
    plan = {
        "shape": shape,
        "slots": slots,
        "regions": regions(settings, shape, slots),
        "capture": capture,
        "channel_ends": channel_ends(slots, capture),
        "lanes": lane_boxes(settings, shape, pins),
        "pins": pins,
        "cell_area": cell_area,
        "macro_area": macro_area,
        "utilization": (cell_area + macro_area) / shape["core_area"],
        "derived_size": [derived_w, derived_h],
        "size_source": settings["fp_size_source"],
        "box_rule": settings.get("fp_box_rule", "aspect"),
    }
    return plan


# ------------------------------------------------------------------ Tcl data
def tcl_list(values):
    return "{" + " ".join("%.3f" % value if isinstance(value, float) else str(value) for value in values) + "}"


def write_tcl(plan, path):
    shape, slots, regions_ = plan["shape"], plan["slots"], plan["regions"]
    lines = ["# Generated by flow/floorplan.py from the settings and the netlist", ""]
    lines.append("set fp_die_polygon   %s" % tcl_list([v for point in shape["die"] for v in point]))
    lines.append("set fp_core_polygon  %s" % tcl_list([v for point in shape["core"] for v in point]))
    lines.append("set fp_notch_box     %s" % tcl_list(shape["notch"]))
    lines.append("set fp_gap_box       %s" % tcl_list(regions_["gap"]))
    lines.append("set fp_mouth_box     %s" % tcl_list(regions_["mouth"]))
    lines.append("set fp_corridor_box  %s" % tcl_list(regions_["corridor"]))
    lines.append("set fp_top_box       %s" % tcl_list(regions_["top"]))
    lines.append("set fp_gap_foot_box  %s" % tcl_list(regions_["gap_foot"]))
    lines.append("set fp_desc_side_box %s" % tcl_list(regions_["desc_side"]))
    lines.append("set fp_corner_keepouts %s" % tcl_list([tcl_list(box) for box in regions_["corner_keepouts"]]))
    lines.append("set fp_gap_slots     %s" % tcl_list(regions_["gap_slots"]))
    lines.append("set fp_sliver_boxes  {%s}" % " ".join(tcl_list(box) for box in regions_["slivers"]))
    for role in ("ring", "fifo", "desc"):
        lines.append("set fp_%s_capture %s{%s}" % (role, " " * (6 - len(role)),
                                                  " ".join(tcl_list(box) for box in plan["capture"][role])))
    lines.append("set fp_channel_ends  {%s}" % " ".join(tcl_list(box) for box in plan["channel_ends"]))
    lines.append("set fp_lane_boxes    {%s}" % " ".join("{%d %s}" % (lane, tcl_list(box)) for lane, box in plan["lanes"]))
    for role in ("ring", "fifo", "desc"):
        entries = " ".join("{%s %.3f %.3f %s}" % (slot["master"], slot["x"], slot["y"], slot["orient"])
                           for slot in slots[role])
        lines.append("set fp_%s_slots %s{%s}" % (role, " " * (6 - len(role)), entries))
    lines.append("")
    lines.append("set fp_pins {")
    for pin in plan["pins"]:
        lines.append("  {%-20s %-8s %9.3f %9.3f %.2f %.2f %s}" % (
            pin["name"], pin["layer"], pin["centre"][0], pin["centre"][1], pin["size"][0], pin["size"][1], pin["edge"]))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ------------------------------------------------------------------ pin order
def write_pin_order(plan, path):
    """Pin table by edge: order along the edge, layer, centre, width along and depth into the edge."""
    edges = []
    for pin in plan["pins"]:
        if pin["edge"] not in edges:
            edges.append(pin["edge"])
    part = os.environ.get("PART_SETTINGS")
    sources = "flow/settings.tcl" + (" and flow/%s" % os.path.basename(part) if part else "")
    rows = ["# Generated by flow/floorplan.py from %s and the synthesized netlist" % sources,
            "pin,interface,edge,order,layer,x_um,y_um,width_um,depth_um"]
    for edge in edges:
        horizontal = edge in ("top", "notch_top")
        pins = sorted((pin for pin in plan["pins"] if pin["edge"] == edge),
                      key=lambda pin: pin["centre"][0] if horizontal else pin["centre"][1])
        for order, pin in enumerate(pins, 1):
            width, depth = pin["size"] if horizontal else reversed(pin["size"])
            rows.append("%s,%s,%s,%d,%s,%.3f,%.3f,%.2f,%.2f" % (
                pin["name"], pin["interface"], edge, order, pin["layer"], pin["centre"][0], pin["centre"][1],
                width, depth))
    with open(path, "w") as handle:
        handle.write("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--size-source", choices=("plan", "frozen", "derived"), help="overrides fp_size_source")
    parser.add_argument("--pin-order", help="CSV table of the pins by edge")
    args = parser.parse_args()

    plan = make_plan(read_settings(), args.netlist, args.size_source)
    write_tcl(plan, args.tcl)
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)
    if args.pin_order:
        write_pin_order(plan, args.pin_order)

    shape = plan["shape"]
    print("floorplan: die %.1f x %.1f um (%s), notch %.1f x %.1f um" % (
        shape["width"], shape["height"], plan["size_source"], shape["notch"][2], shape["notch"][3]))
    print("floorplan: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f %%" % (
        plan["cell_area"], plan["macro_area"], shape["core_area"], 100 * plan["utilization"]))
    print("floorplan: size derived from the cell area at the target: %d x %d um (%s rule)" % (
        plan["derived_size"][0], plan["derived_size"][1], plan["box_rule"]))
    hub = plan["regions"]["hub"]
    print("floorplan: hub band %.1f um from the notch to the lowest ring banks" % (hub[3] - hub[1]))


if __name__ == "__main__":
    main()
