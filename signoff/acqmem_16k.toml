# ============================================================================
# acqmem_16k.toml
# Sign-off configuration of the 16,384-sample part
# ============================================================================

include  = ["signoff/acqmem_16k.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_16k_ring.toml"]
name     = "acqmem_16k"
design   = "design_16k.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
[files]
synth = "build/16k/synth/acqmem_16k.v"
def   = "build/16k/flow/final.def"
gds   = "build/16k/flow/final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/acqmem_func.sdc"]
vars = { LANE_PERIOD = "7.1428" }

[[mode]]
name = "shift"
sdc  = ["constraints/acqmem_shift.sdc"]
