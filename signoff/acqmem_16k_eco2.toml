# ============================================================================
# acqmem_16k_eco2.toml
# Sign-off configuration of ECO 2 of the 16,384-sample part, rounded fine position
# ============================================================================

include  = ["signoff/acqmem_16k.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_16k_ring.toml", "signoff/acqmem_16k_eco2_frozen.toml"]
name     = "acqmem_16k_eco2"
design   = "build/16k/eco2/design.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
[files]
synth = "build/16k/eco2/synth/acqmem_16k.v"
def   = "build/16k/eco2/flow/final.def"
gds   = "build/16k/eco2/flow/final.gds"

# ---------------------------------------------------------------- modes
# The 16k part has the 140 MHz grade alone.
[[mode]]
name = "func"
sdc  = ["constraints/acqmem_func.sdc"]
vars = { LANE_PERIOD = "7.1428" }

[[mode]]
name = "shift"
sdc  = ["constraints/acqmem_shift.sdc"]
