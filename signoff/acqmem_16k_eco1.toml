# ============================================================================
# acqmem_16k_eco1.toml
# Sign-off configuration of ECO 1 of the 16,384-sample part, overwrite on overrun
# ============================================================================

include  = ["signoff/acqmem_16k.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_16k_ring.toml", "signoff/acqmem_16k_eco1_frozen.toml"]
name     = "acqmem_16k_eco1"
design   = "build/16k/eco1/design.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
[files]
synth = "build/16k/eco1/synth/acqmem_16k.v"
def   = "build/16k/eco1/flow/final.def"
gds   = "build/16k/eco1/flow/final.gds"

# ---------------------------------------------------------------- modes
# The 16k part has the 140 MHz grade alone.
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
patch = "tests/faults/eco1_16k_free_flag_present.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/eco1_16k_stale_at_take_back.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/eco1_16k_cut_after_header.patch"
fails = "bench:run/test=lane_reset"
