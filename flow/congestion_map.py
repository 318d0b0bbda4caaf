#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Congestion picture and gap overflow from global route
# ==============================================================================
"""Draws the routing demand of the route guides over the tracks left per gcell.

Demand counts one track for every guide segment that crosses a gcell on its
layer.  Capacity is the track count after the global-route adjustments, none
on Metal1 to Metal4 over an SRAM, and none in the notch.  The router's own
overflow markers are drawn on top in white, and those in the column gap are
counted.
"""

import argparse
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan import read_settings  # noqa: E402

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}
SRAM_LAYERS = {"Metal2", "Metal3", "Metal4"}


# ------------------------------------------------------------------ inputs
def read_guides(path):
    """Guide segments as (layer, x0, y0, x1, y1) in um."""
    segments = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 5 and parts[4] in PITCH:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in parts[:4])
                segments.append((parts[4], x0, y0, x1, y1))
    return segments


def read_markers(path):
    """Gcells of the router's congestion report whose usage is over capacity."""
    markers = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not load or not box:
            sys.exit("congestion: unreadable entry in %s" % path)
        if int(load.group(2)) > int(load.group(1)):
            markers.append({"capacity": int(load.group(1)), "usage": int(load.group(2)),
                            "box": [float(value) for value in box.groups()]})
    return markers


# ------------------------------------------------------------------ PNG
def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 6)))
        handle.write(chunk(b"IEND", b""))


def colour(ratio):
    """Blue through green and yellow to red at full use, dark red above."""
    stops = [(0.0, (20, 20, 90)), (0.4, (0, 150, 200)), (0.6, (40, 190, 60)), (0.8, (240, 220, 0)),
             (1.0, (230, 40, 0)), (1.5, (120, 0, 0))]
    ratio = max(0.0, min(ratio, 1.5))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


# ------------------------------------------------------------------ map
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--gcell", type=float, default=7.2)
    parser.add_argument("--scale", type=int, default=4)
    args = parser.parse_args()

    settings = read_settings()
    adjust = {"Metal2": float(settings["grt_adjust_metal2"]), "Metal3": float(settings["grt_adjust_metal3"]),
              "Metal4": float(settings["grt_adjust_upper"]), "Metal5": float(settings["grt_adjust_upper"])}
    with open(args.plan) as handle:
        plan = json.load(handle)
    gcell = args.gcell
    columns = int(plan["shape"]["width"] / gcell + 0.999)
    rows = int(plan["shape"]["height"] / gcell + 0.999)

    def cells_of(box):
        x0, y0, x1, y1 = box
        return (int(x0 / gcell + 1e-6), int(y0 / gcell + 1e-6),
                min(columns - 1, int(x1 / gcell - 1e-6)), min(rows - 1, int(y1 / gcell - 1e-6)))

    # capacity
    full = sum(gcell / PITCH[layer] * (1 - adjust[layer]) for layer in PITCH)
    over_sram = sum(gcell / PITCH[layer] * (1 - adjust[layer]) for layer in PITCH if layer not in SRAM_LAYERS)
    capacity = [[full] * columns for _ in range(rows)]
    macros = [slot["box"] for role in plan["slots"].values() for slot in role]
    for box in macros:
        c0, r0, c1, r1 = cells_of(box)
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                capacity[row][column] = over_sram
    notch = cells_of(plan["shape"]["notch"])
    for row in range(notch[1], notch[3] + 1):
        for column in range(notch[0], notch[2] + 1):
            capacity[row][column] = 0.0

    # demand: multi-gcell segments along their layer
    demand = [[0.0] * columns for _ in range(rows)]
    for layer, x0, y0, x1, y1 in read_guides(args.guide):
        c0, r0, c1, r1 = cells_of((x0, y0, x1, y1))
        if (layer in VERTICAL and r1 > r0) or (layer not in VERTICAL and c1 > c0):
            for row in range(r0, r1 + 1):
                for column in range(c0, c1 + 1):
                    demand[row][column] += 1

    # picture, top row first
    scale = args.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)

    def paint(row, column, rgb):
        for dy in range(scale):
            y = (rows - 1 - row) * scale + dy
            for dx in range(scale):
                offset = (y * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    for row in range(rows):
        for column in range(columns):
            if capacity[row][column] == 0:
                paint(row, column, (60, 60, 60))
            else:
                paint(row, column, colour(demand[row][column] / capacity[row][column]))

    markers = read_markers(args.congestion)
    gap = plan["regions"]["gap"]
    hub = plan["regions"]["hub"]
    in_gap = []
    in_hub = []
    for marker in markers:
        x0, y0, x1, y1 = marker["box"]
        c0, r0, c1, r1 = cells_of(marker["box"])
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                paint(row, column, (255, 255, 255))
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        if gap[0] <= centre_x <= gap[2] and gap[1] <= centre_y <= gap[3]:
            in_gap.append(marker)
        if hub[0] <= centre_x <= hub[2] and hub[1] <= centre_y <= hub[3]:
            in_hub.append(marker)

    # macro outlines
    for box in macros:
        c0, r0, c1, r1 = cells_of(box)
        for column in range(c0, c1 + 1):
            paint(r0, column, (200, 200, 200))
            paint(r1, column, (200, 200, 200))
        for row in range(r0, r1 + 1):
            paint(row, c0, (200, 200, 200))
            paint(row, c1, (200, 200, 200))
    write_png(args.png, pixels, width, height)

    # summary
    gap_cells = cells_of(gap)
    gap_cells = (gap_cells[0] + 1, gap_cells[1] + 1, gap_cells[2] - 1, gap_cells[3] - 1)
    gap_ratio = max((demand[row][column] / capacity[row][column]
                     for row in range(gap_cells[1], gap_cells[3] + 1)
                     for column in range(gap_cells[0], gap_cells[2] + 1) if capacity[row][column] > 0), default=0.0)
    lines = [
        "overflow markers                 %d" % len(markers),
        "overflow markers in the gap      %d" % len(in_gap),
        "overflow tracks in the gap       %d" % sum(marker["usage"] - marker["capacity"] for marker in in_gap),
        "peak demand in the gap           %.2f of capacity" % gap_ratio,
        "overflow markers in the hub band %d" % len(in_hub),
        "overflow tracks in the hub band  %d" % sum(marker["usage"] - marker["capacity"] for marker in in_hub),
    ]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
