# ==============================================================================
# gds_merge.py
# Routed DEF merged with the kit's layouts into GDS
# ==============================================================================

import argparse
import os
import sys

import klayout.db as db

PDK = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
OTHER_SRAMS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# ------------------------------------------------------------------ views
LAYER_MAP = os.path.join(PLATFORM, "sg13g2.map")

# Metal pins on datatype 2 and their labels on 25, as the kit's layer map has them.
PIN_LAYERS = {"Metal2": 10, "Metal3": 30, "TopMetal1": 126}
SIGNAL_PIN_LAYERS = ("Metal2", "Metal3")
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def view_files(ring):
    masters = [ring] + OTHER_SRAMS
    lefs = ([os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")]
            + [os.path.join(PDK, "libs.ref", "sg13g2_sram", "lef", name + ".lef") for name in masters])
    gds = ([os.path.join(PDK, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
           + [os.path.join(PDK, "libs.ref", "sg13g2_sram", "gds", name + ".gds") for name in masters])
    return lefs, gds


def read_def(path, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = LAYER_MAP
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the kit's layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="acqmem")
    parser.add_argument("--ring", default="RM_IHPSG13_1P_256x64_c2_bm_bist", help="the ring's SRAM master")
    args = parser.parse_args()
    lef_files, gds_files = view_files(args.ring)

    for path in lef_files + gds_files + [LAYER_MAP, args.def_file]:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing input {path}")

    # ---------------------------------------------------------------- routed design
    layout = read_def(args.def_file, lef_files)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each master from its LEF. Those abstracts are
    # cleared, so that the kit's layouts replace them; vias stay.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA"):
            masters.add(cell.name)
            cell.clear()

    # ---------------------------------------------------------------- kit layouts
    for path in gds_files:
        layout.read(path)

    empty = sorted(name for name in masters if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
    if empty:
        sys.exit(f"gds: {len(empty)} masters have no layout: {' '.join(empty[:20])}")

    # ---------------------------------------------------------------- top cell alone
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    extra = [cell.name for cell in result.top_cells() if cell.name != args.top]
    if extra:
        sys.exit(f"gds: stray top cells {extra}")

    # ---------------------------------------------------------------- pins and labels
    new_top = result.cell(args.top)
    counts = []
    for name, number in PIN_LAYERS.items():
        pins = result.find_layer(number, PIN_DATATYPE)
        labels = result.find_layer(number, LABEL_DATATYPE)
        pin_count = 0 if pins is None else new_top.shapes(pins).size()
        label_count = 0 if labels is None else sum(1 for shape in new_top.shapes(labels).each() if shape.is_text())
        counts.append((name, pin_count, label_count))
        print(f"gds: {name} pin shapes {pin_count} on {number}/{PIN_DATATYPE}, labels {label_count} on {number}/{LABEL_DATATYPE}")
    # Every signal pin has one shape and one label; a supply has many shapes and one label.
    faults = [f"{name}: {pins} pin shapes, {labels} labels" for name, pins, labels in counts
              if (name in SIGNAL_PIN_LAYERS and pins != labels) or (pins > 0 and labels == 0)]
    if sum(count[1] for count in counts) == 0 or faults:
        sys.exit(f"gds: pins without labels or none at all: {faults}")

    result.write(args.gds)
    print(f"gds: wrote {args.gds}, {len(masters)} masters, {result.cells()} cells")


if __name__ == "__main__":
    main()
