# ============================================================================
# acqmem_func.sdc
# Functional mode: acquisition and readout at speed
# ============================================================================

# ---------------------------------------------------------------- clock periods
# The lane period is the speed grade's. The layout is closed at the 160 MHz
# grade, 6.25 ns, and signed off at both grades: a reader of the 140 MHz grade
# sets LANE_PERIOD to 7.1428, as a Tcl or an environment variable.
if {[info exists ::LANE_PERIOD]} {
    set lane_period $::LANE_PERIOD
} elseif {[info exists ::env(LANE_PERIOD)]} {
    set lane_period $::env(LANE_PERIOD)
} else {
    set lane_period 6.25
}
set link_period          10.0

# ---------------------------------------------------------------- test inputs
set test_level            0

# ---------------------------------------------------------------- port budgets
set adc_budget            2.9
set trigger_budget        3.2
set link_budget           5.0
set scan_budget           3.2

source [file join [file dirname [info script]] acqmem_common.sdc]
