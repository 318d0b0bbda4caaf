# ============================================================================
# acqmem_func.sdc
# Functional mode: acquisition and readout at speed
# ============================================================================

# ---------------------------------------------------------------- clock periods
set lane_period           7.1428
set link_period          10.0

# ---------------------------------------------------------------- test inputs
set test_level            0

# ---------------------------------------------------------------- port budgets
set adc_budget            2.9
set trigger_budget        3.2
set link_budget           5.0
set scan_budget           3.2

source [file join [file dirname [info script]] acqmem_common.sdc]
