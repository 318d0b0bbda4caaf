# ============================================================================
# acqmem_eco2_160.toml
# Sign-off configuration of ECO 2, rounded fine position, 160 MHz grade
# ============================================================================

include  = ["signoff/acqmem_160.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_ring.toml", "signoff/acqmem_eco2_frozen.toml"]
name     = "acqmem_eco2_160"
design   = "build/eco2/design_160.json"

# ---------------------------------------------------------------- files
# The router's databases are passed on as DEF, which every reader takes.
# Both speed grades of a revision read the same netlist, DEF and GDS.
[files]
synth = "build/eco2/synth/acqmem.v"
def   = "build/eco2/flow/final.def"
gds   = "build/eco2/flow/final.gds"

# ---------------------------------------------------------------- modes
# The functional constraints take the lane period of the grade.
[[mode]]
name = "func"
sdc  = ["constraints/acqmem_func.sdc"]
vars = { LANE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc  = ["constraints/acqmem_shift.sdc"]
