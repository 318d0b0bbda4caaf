# ============================================================================
# acqmem_shift.sdc
# Scan shift mode at 25 MHz on both clocks
# ============================================================================

# ---------------------------------------------------------------- clock periods
set lane_period          40.0
set link_period          40.0

# ---------------------------------------------------------------- test inputs
set test_level            1

# ---------------------------------------------------------------- port budgets
# A quarter of the shift period on every port.
set adc_budget           10.0
set trigger_budget       10.0
set link_budget          10.0
set scan_budget          10.0

source [file join [file dirname [info script]] acqmem_common.sdc]
