# ============================================================================
# acqmem_16k_rules.toml
# All DRC rules of the kit on one revision's GDS
# ============================================================================

# Only the drc check runs from this file (make rules), with the revision's
# files given as variables. The extra rules and the density rules run here
# alone, because they take about an hour on this die.
include = ["signoff/acqmem_16k.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_16k_ring.toml"]
name    = "$rules_level"
design  = "$rules_design"

[vars]
rules_level  = "acqmem_16k_rules"
rules_design = "design_16k.json"
rules_synth  = "build/16k/synth/acqmem_16k.v"
rules_def    = "build/16k/flow/final.def"
rules_gds    = "build/16k/flow/final.gds"

[files]
synth = "$rules_synth"
def   = "$rules_def"
gds   = "$rules_gds"

[decks]
extra_rules = true
density     = true
