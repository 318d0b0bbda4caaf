# ============================================================================
# acqmem_160_sweep.toml
# Bench of one revision at a lane period near 160 MHz
# ============================================================================

# Only the design and bench checks run from this file (make bench-periods),
# on a design description written for the period.
include = ["signoff/acqmem_160.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_ring.toml"]
name    = "acqmem_sweep_$sweep_run"
design  = "$sweep_design"

[vars]
sweep_run    = "base-6.25"
sweep_design = "build/sweep/base-6.25.json"
