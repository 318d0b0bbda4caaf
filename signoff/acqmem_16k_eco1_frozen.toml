# ============================================================================
# acqmem_16k_eco1_frozen.toml
# What ECO 1 keeps of the base layout, and its budget, 16k part
# ============================================================================

# ---------------------------------------------------------------- ECO on the base layout
# The ECO starts from the base's final database. Pins, their order, the
# outline and the clock tree stay as they are, except for the new flops,
# which join existing clock leaves.
[frozen]
start  = "build/16k/flow/final.def"
keep   = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_segment_manager.take_back*", "u_segment_manager.overrun*", "u_burst_scheduler.stale*"]
reason = "the take-back pulse, the OVERRUN flag and the stale-frame count are new flops on existing clock leaves"

[[goal]]
figure = "eco_cells_spent"
value  = "cells_added + cells_resized"
max    = 250

[[goal]]
figure = "cells_moved"
max    = 150
