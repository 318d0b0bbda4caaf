# ============================================================================
# acqmem_16k_sweep.toml
# Bench of the 16,384-sample part at a lane period near 140 MHz
# ============================================================================

# Only the design and bench checks run from this file (make PART=16k
# bench-periods), on a design description written for the period.
include = ["signoff/acqmem_16k.limits.toml", "signoff/acqmem_common.toml", "signoff/acqmem_decks.toml", "signoff/acqmem_16k_ring.toml"]
name    = "acqmem_16k_sweep_$sweep_run"
design  = "$sweep_design"

[vars]
sweep_run    = "base-7.1428"
sweep_design = "build/16k/sweep/base-7.1428.json"
