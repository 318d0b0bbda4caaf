# ============================================================================
# acqmem_16k_eco2_frozen.toml
# What ECO 2 keeps of the base layout, and its budget, 16k part
# ============================================================================

# ---------------------------------------------------------------- ECO on the base layout
# A metal-only change: every cell of the base, spares and fill included,
# stays where it is (base_layers), and so do the layers above the signal
# routing, which the check names as frozen. Only Metal1 to Metal5 and Via1
# to Via4 may differ; the layer-by-layer comparison of the two GDS files in
# make signoff holds the masks to that. The rounding step is wired from spare
# gates of the base's pool.
[frozen]
start  = "build/16k/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the rounding step is wired from spare gates of the base's pool, with metal and via changes only"

[[goal]]
figure = "eco_cells_spent"
value  = "cells_added + cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 150
