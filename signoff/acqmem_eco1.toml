# ============================================================================
# acqmem_eco1.toml
# Sign-off configuration of ECO 1, overwrite on overrun, 140 MHz grade
# ============================================================================

include  = ["signoff/acqmem.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_ring.toml", "signoff/acqmem_eco1_frozen.toml"]
name     = "acqmem_eco1"
design   = "build/eco1/design.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
# Both speed grades of a revision read the same netlist, DEF and GDS.
[files]
synth = "build/eco1/synth/acqmem.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ---------------------------------------------------------------- modes
# The functional constraints take the lane period of the grade.
[[mode]]
name = "func"
sdc  = ["constraints/acqmem_func.sdc"]
vars = { LANE_PERIOD = "7.1428" }

[[mode]]
name = "shift"
sdc  = ["constraints/acqmem_shift.sdc"]

# ---------------------------------------------------------------- faults
# Design faults that the bench's sweeps are there to catch, one for each,
# planted in the patched sources of this revision
[[fault]]
patch = "tests/faults/eco1_free_flag_present.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/eco1_stale_at_take_back.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/eco1_cut_after_header.patch"
fails = "bench:run/test=lane_reset"
