#!/usr/bin/env python3
# ============================================================================
# compare_gds_layers.py
# Layer-by-layer XOR of two GDS files
# ============================================================================
"""Usage: compare_gds_layers.py --base A.gds --other B.gds [--may-differ NAME ...]
                               [--report FILE] [--jobs N] [--tile UM]

Exit 0 when every layer outside --may-differ is equal, 1 when any other
layer differs, 2 when a file cannot be read, has not exactly one top cell or
holds a layer that the kit's layer table does not name.
"""

import argparse
import collections
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"compare_gds_layers: ERROR no KLayout Python module in {sys.executable} ({error})")
    sys.exit(2)

LAYER_TABLE = os.path.join("ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
GDS_HEADER = b"\x00\x06\x00\x02"
LISTED_CELLS = 10


class CompareError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_layer_names(pdk_root):
    """Name of each GDS layer number, from the kit's layer properties."""
    if not pdk_root:
        raise CompareError("PDK_ROOT is not set, so the kit's layer table cannot be found")
    path = os.path.join(pdk_root, LAYER_TABLE)
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"layer table {path}: {error}")
    names = collections.defaultdict(set)
    for entry in tree.iter("properties"):
        # entries read "Activ.drawing" with source "1/0"
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        name = (entry.findtext("name") or "").strip()
        if match and name:
            names[int(match.group(1))].add(name.split(".")[0])
    if not names:
        raise CompareError(f"layer table {path}: no layers")
    ambiguous = {layer: sorted(found) for layer, found in names.items() if len(found) > 1}
    if ambiguous:
        raise CompareError(f"layer table {path}: layers with more than one name {ambiguous}")
    return {layer: found.pop() for layer, found in names.items()}, path


def read_gds(path):
    try:
        with open(path, "rb") as stream:
            header = stream.read(len(GDS_HEADER))
    except OSError as error:
        raise CompareError(f"{path}: {error.strerror}")
    if header != GDS_HEADER:
        raise CompareError(f"{path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops[:LISTED_CELLS])
        raise CompareError(f"{path}: {len(tops)} top cells ({names}), expected exactly one")
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype) for info in layout.layer_infos()}


def flat_sizes(layout):
    """Shapes on each layer and datatype, every cell counted as often as it is placed."""
    placed = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        if placed[index]:
            for instance in layout.cell(index).each_inst():
                placed[instance.cell_index] += placed[index] * instance.size()
    sizes = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        sizes[info.layer, info.datatype] = sum(count * layout.cell(index).shapes(layer).size()
                                               for index, count in placed.items())
    return sizes


# ============================================================================
# XOR of one layer and datatype in one tile
# ============================================================================

# Both layouts are read once, and the workers see them through fork.
LAYOUTS = {}


def tiles(base, other, size):
    """Half-open tiles over both top cells. The last row and column reach
    one unit past the edge, so every label lies in exactly one tile."""
    box = base.top_cell().bbox() + other.top_cell().bbox()
    if box.empty():
        return []
    step = max(1, int(round(size / base.dbu)))
    columns = -(-(box.width() + 1) // step)
    rows = -(-(box.height() + 1) // step)
    return [(box.left + column * step, box.bottom + row * step,
             min(box.left + (column + 1) * step, box.right + 1), min(box.bottom + (row + 1) * step, box.top + 1))
            for column in range(columns) for row in range(rows)]


def compare_piece(job):
    key, (left, bottom, right, top) = job
    started = time.monotonic()
    tile = db.Box(left, bottom, right, top)
    store = db.DeepShapeStore()
    regions, texts = [], []
    for layout in (LAYOUTS["base"], LAYOUTS["other"]):
        index = layout.find_layer(*key)
        if index is None:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        regions.append(db.Region(layout.top_cell().begin_shapes_rec_touching(index, tile), store))
        labels = layout.top_cell().begin_shapes_rec_touching(index, tile)
        labels.shape_flags = db.Shapes.STexts
        texts.append(collections.Counter((text.string, text.x, text.y) for text in db.Texts(labels).each()
                                         if left <= text.x < right and bottom <= text.y < top))

    # Polygons are compared as masks, labels by string and position.
    difference = (regions[0] ^ regions[1]).flatten() & db.Region(tile)
    text_difference = (texts[0] - texts[1]) + (texts[1] - texts[0])
    return dict(key=key, polygons=[polygon.to_s() for polygon in difference.merged().each()],
                labels=sum(text_difference.values()), seconds=time.monotonic() - started)


def compare_all(keys, pieces, jobs):
    """XOR shapes merged across tiles, area and label differences per key."""
    work = [(key, tile) for key in keys for tile in pieces]
    if jobs <= 1 or len(work) <= 1:
        results = [compare_piece(job) for job in work]
    else:
        # A worker that dies stops the run here, where a plain pool would wait for it.
        context = multiprocessing.get_context("fork")
        with concurrent.futures.ProcessPoolExecutor(min(jobs, len(work)), mp_context=context) as pool:
            results = list(pool.map(compare_piece, work))
    dbu = LAYOUTS["base"].dbu
    polygons = collections.defaultdict(list)
    totals = {key: dict(key=key, shapes=0, area=0.0, labels=0, seconds=0.0) for key in keys}
    for result in results:
        polygons[result["key"]] += result["polygons"]
        totals[result["key"]]["labels"] += result["labels"]
        totals[result["key"]]["seconds"] += result["seconds"]
    for key, found in polygons.items():
        merged = db.Region([db.Polygon.from_s(text) for text in found]).merged()
        totals[key]["shapes"] = merged.count()
        totals[key]["area"] = merged.area() * dbu * dbu
    return list(totals.values())


# ============================================================================
# Report
# ============================================================================

def cell_lines(base, other):
    base_cells = {cell.name for cell in base.each_cell()}
    other_cells = {cell.name for cell in other.each_cell()}
    base_top, other_top = base.top_cell(), other.top_cell()
    lines = [f"cells: {len(base_cells)} in the base, {len(other_cells)} in the other",
             f"top cell: {base_top.name} with {base_top.child_instances()} instances in the base, "
             f"{other_top.name} with {other_top.child_instances()} in the other"]
    for label, names in (("only in the base", base_cells - other_cells),
                         ("only in the other", other_cells - base_cells)):
        if names:
            shown = sorted(names)[:LISTED_CELLS]
            more = f" and {len(names) - len(shown)} more" if len(names) > len(shown) else ""
            lines.append(f"cells {label}: {' '.join(shown)}{more}")
    return lines


def layer_table(results, names, allowed):
    """One row per layer number, datatypes grouped under it."""
    by_layer = collections.defaultdict(list)
    for result in results:
        by_layer[result["key"][0]].append(result)
    rows, failing, allowed_differing = [], [], []
    for layer in sorted(by_layer):
        entries = sorted(by_layer[layer], key=lambda result: result["key"][1])
        differing = [entry for entry in entries if entry["shapes"] or entry["labels"]]
        name = names[layer]
        if not differing:
            status = "equal"
        elif name in allowed:
            status = "differs, allowed"
            allowed_differing.append(name)
        else:
            status = "DIFFERS"
            failing.append(name)
        rows.append((name, str(layer), ",".join(str(entry["key"][1]) for entry in entries), status,
                     ",".join(str(entry["key"][1]) for entry in differing) or "-",
                     str(sum(entry["shapes"] for entry in entries)),
                     f"{sum(entry['area'] for entry in entries):.3f}",
                     str(sum(entry["labels"] for entry in entries))))
    heading = ("layer", "number", "datatypes", "result", "differing", "XOR shapes", "XOR area um2", "labels")
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [text.ljust(width) if column in (0, 2, 3, 4) else text.rjust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines, failing, allowed_differing


def write_report(path, lines):
    if path:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def compare(args):
    """Report lines and exit status of one comparison."""
    started = time.monotonic()
    names, table_path = read_layer_names(os.environ.get("PDK_ROOT"))
    unknown = sorted(set(args.may_differ) - set(names.values()))
    if unknown:
        raise CompareError(f"--may-differ names layers not in {table_path}: {' '.join(unknown)}")
    base, other = read_gds(args.base), read_gds(args.other)
    if abs(base.dbu - other.dbu) > 1e-12:
        raise CompareError(f"database units differ, {base.dbu} um in the base and {other.dbu} um in the other")
    keys = layer_keys(base) | layer_keys(other)
    unnamed = sorted(f"{layer}/{datatype}" for layer, datatype in keys if layer not in names)
    if unnamed:
        raise CompareError(f"layers not in {table_path}: {' '.join(unnamed)}")
    if not keys:
        raise CompareError("neither file holds a layer")

    # largest layers first, so the workers finish together
    sizes = flat_sizes(base) + flat_sizes(other)
    keys = sorted(keys, key=lambda key: -sizes[key])
    LAYOUTS.update(base=base, other=other)
    pieces = tiles(base, other, args.tile)
    results = compare_all(keys, pieces, args.jobs)

    table, failing, allowed_differing = layer_table(results, names, set(args.may_differ))
    slowest = max(results, key=lambda result: result["seconds"])
    seconds = time.monotonic() - started
    lines = [f"compare_gds_layers: base {args.base}", f"compare_gds_layers: other {args.other}",
             f"layer names from {table_path}"]
    lines += cell_lines(base, other) + table
    lines.append(f"compare_gds_layers: {len(results)} layer/datatype pairs in {len(pieces)} tiles of {args.tile:g} um, "
                 f"{seconds:.1f} s on {args.jobs} jobs, slowest pair {slowest['key'][0]}/{slowest['key'][1]} "
                 f"took {slowest['seconds']:.1f} s of work")
    if failing:
        lines.append(f"compare_gds_layers: DIFFERENT on {' '.join(failing)}")
    elif allowed_differing:
        lines.append(f"compare_gds_layers: EQUAL outside {' '.join(args.may_differ)}, "
                     f"allowed differences on {' '.join(allowed_differing)}")
    else:
        lines.append("compare_gds_layers: EQUAL on every layer")
    return lines, 1 if failing else 0


def main(argv):
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--other", required=True, help="GDS to compare with the base")
    parser.add_argument("--may-differ", nargs="*", default=[], metavar="NAME",
                        help="layer names of the kit that are allowed to differ")
    parser.add_argument("--report", help="file for a copy of the report")
    parser.add_argument("--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="tiles compared side by side")
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    args = parser.parse_args(argv[1:])

    try:
        lines, status = compare(args)
    except CompareError as error:
        lines, status = [f"compare_gds_layers: ERROR {error}"], 2
    except Exception as error:
        # a crash must never read as a verdict
        lines, status = [f"compare_gds_layers: ERROR {type(error).__name__}: {error}"], 2
    print("\n".join(lines))
    write_report(args.report, lines)
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
