# ============================================================================
# acqmem_eco2_frozen.toml
# What ECO 2 keeps of the base layout, and its budget, at both speed grades
# ============================================================================

# ---------------------------------------------------------------- ECO on the base layout
# The ECO starts from the base's final database. Pins, their order, the
# outline and the clock tree stay as they are. The rounding step reads the
# last divider stage's registers, which the base keeps, so no flop is added.
[frozen]
start  = "build/flow/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
reason = "the rounding step is added as gates in free sites beside the result stage"

[[goal]]
figure = "eco_cells_spent"
value  = "cells_added + cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 150
