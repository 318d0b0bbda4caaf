#!/usr/bin/env python3
# ==============================================================================
# placement_map.py
# Picture of a placed DEF, cells coloured by unit
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import write_png  # noqa: E402

# ------------------------------------------------------------------ colours
UNITS = [
    ("spare_", "spare pool", (0, 255, 0)),
    ("u_lane_input", "lane registers", (255, 90, 90)),
    ("u_trigger", "trigger", (255, 170, 40)),
    ("u_decimator", "decimator", (250, 240, 60)),
    ("u_packer", "packer", (150, 230, 60)),
    ("u_ring", "ring capture", (40, 220, 200)),
    ("u_line_buffers", "line buffers", (70, 150, 255)),
    ("u_segment_manager", "segment manager", (190, 120, 255)),
    ("u_burst_scheduler", "scheduler", (255, 120, 220)),
    ("u_fifo", "FIFO", (160, 160, 255)),
    ("u_reg_file", "register file", (255, 255, 255)),
    ("u_link_", "link", (200, 200, 140)),
]
OTHER = (95, 95, 110)
BACKGROUND = (16, 16, 28)
CORE = (32, 32, 48)
NOTCH = (70, 50, 50)
MACRO = (150, 120, 70)
EDGE = (220, 220, 220)
MARKED = (255, 40, 40)


def read_components(path):
    """Placed components as (name, master, x, y) in um."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit("placement_map: no COMPONENTS in %s" % path)
    found = []
    for item in body.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if match:
            found.append((match.group(1).replace("\\", ""), match.group(2),
                          int(match.group(3)) / units, int(match.group(4)) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--base", help="DEF of the base layout: cells that it lacks or holds at another size are marked")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    shape = plan["shape"]
    scale = args.width / shape["width"]
    width, height = args.width, int(shape["height"] * scale + 0.5)
    pixels = bytearray(bytes(BACKGROUND) * width * height)

    def fill(box, rgb):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        for row in range(max(0, y0), min(height, y1 + 1)):
            y = height - 1 - row
            pixels[(y * width + max(0, x0)) * 3:(y * width + min(width, x1 + 1)) * 3] = \
                bytes(rgb) * (min(width, x1 + 1) - max(0, x0))

    def outline(box, rgb):
        x0, y0, x1, y1 = box
        step = 1 / scale
        fill([x0, y0, x1, y0 + step], rgb)
        fill([x0, y1 - step, x1, y1], rgb)
        fill([x0, y0, x0 + step, y1], rgb)
        fill([x1 - step, y0, x1, y1], rgb)

    # outline, notch and gap
    xs, ys = [x for x, _ in shape["core"]], [y for _, y in shape["core"]]
    fill([0, 0, shape["width"], shape["height"]], CORE)
    fill(shape["notch"], NOTCH)

    # cells, one pixel each, by unit
    counts = {}
    clusters = {}
    for name, master, x, y in read_components(args.def_file):
        if name.startswith("spare_"):
            box = clusters.setdefault(name.split("_")[1], [x, y, x, y])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + 4), max(box[3], y + 4)]
        if master.startswith("RM_"):
            continue
        colour = OTHER
        for prefix, label, rgb in UNITS:
            if name.startswith(prefix):
                colour = rgb
                counts[label] = counts.get(label, 0) + 1
                break
        fill([x, y, x + 1, y + 1], colour)

    # spare clusters on top, each as a solid block with a margin, so that
    # a cluster of 30 um still shows at this scale
    for box in clusters.values():
        fill([box[0] - 4, box[1] - 4, box[2] + 4, box[3] + 4], UNITS[0][2])

    # cells that an ECO added or resized, as blocks of three pixels
    legend = list(UNITS) + [("", "other logic", OTHER)]
    if args.base:
        base = {name: master for name, master, _, _ in read_components(args.base)}
        marked = 0
        for name, master, x, y in read_components(args.def_file):
            if "fill" in master or "decap" in master or base.get(name) == master:
                continue
            fill([x - 1 / scale, y - 1 / scale, x + 1 / scale, y + 1 / scale], MARKED)
            marked += 1
        counts["cells added or resized"] = marked
        legend.append(("", "added or resized", MARKED))

    # macros and the ring fences on top
    for role in plan["slots"].values():
        for slot in role:
            fill(slot["box"], MACRO)
            outline(slot["box"], EDGE)
    outline([min(xs), min(ys), max(xs), max(ys)], EDGE)
    write_png(args.png, pixels, width, height)

    # legend: each unit's name in its own colour, under the picture
    command = ["convert", args.png, "-background", "#%02x%02x%02x" % BACKGROUND, "-gravity", "South",
               "-splice", "0x%d" % (4 + 20 * ((len(legend) + 5) // 6)), "-gravity", "NorthWest", "-font", "DejaVu-Sans", "-pointsize", "13"]
    column = 0
    for index, (_, label, rgb) in enumerate(legend):
        row = index // 6
        x = 8 + (index % 6) * (width - 16) // 6
        command += ["-fill", "#%02x%02x%02x" % rgb, "-annotate", "+%d+%d" % (x, height + 4 + 20 * row), label]
        column += 1
    command += ["-colors", "48", args.png]
    try:
        subprocess.run(command, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit("placement_map: legend failed: %s" % error)
    print("placement_map: %s, %d x %d px, %s" % (args.png, width, height + 4 + 20 * ((len(legend) + 5) // 6),
                                                 ", ".join("%s %d" % item for item in sorted(counts.items()))))


if __name__ == "__main__":
    main()
