# ============================================================================
# acqmem_160.toml
# Sign-off configuration of the acquisition memory, 160 MHz grade
# ============================================================================

include  = ["signoff/acqmem_160.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_ring.toml"]
name     = "acqmem_160"
design   = "build/grade160/design.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
# Both speed grades of a revision read the same netlist, DEF and GDS.
[files]
synth = "build/synth/acqmem.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------- modes
# The functional constraints take the lane period of the grade.
[[mode]]
name = "func"
sdc  = ["constraints/acqmem_func.sdc"]
vars = { LANE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/acqmem_shift.sdc"]

# ---------------------------------------------------------------- faults
# Design faults that the bench's sweeps are there to catch, one for each
[[fault]]
patch = "tests/faults/free_flag_present.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/cut_after_header.patch"
fails = "bench:run/test=lane_reset"
