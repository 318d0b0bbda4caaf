# ============================================================================
# acqmem_common.sdc
# Clocks, ports and crossings of both modes
# ============================================================================

# ---------------------------------------------------------------- lane clock
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.21 [get_clocks lane_clk]
set_clock_uncertainty -hold  0.05 [get_clocks lane_clk]

# ---------------------------------------------------------------- link clock
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.30 [get_clocks link_clk]
set_clock_uncertainty -hold  0.05 [get_clocks link_clk]

# ---------------------------------------------------------------- clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- test inputs
# A layout session may set ::sdc_free_test_inputs to 1 before reading this
# file, so that repair also sees the shift paths. Sign-off and synthesis
# always hold both inputs at the mode's level.
if {![info exists ::sdc_free_test_inputs] || !$::sdc_free_test_inputs} {
    # Static in each mode: low for acquisition, high for scan shift.
    set_case_analysis $test_level [get_ports test_mode]
    # Scan enable follows the mode and never toggles during a timed mode.
    set_case_analysis $test_level [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
# The cell is named without its library, so that every corner takes its own.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ---------------------------------------------------------------- port reference
# Budgets count from the mean clock arrival at the registers, once the tree
# is built, so this file is sourced again after clock tree synthesis.
source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival lane_clk]
set link_outside [at_mean_arrival link_clk]

# ---------------------------------------------------------------- ADC lanes
set adc_ports [get_ports {adc_data[*]}]
set_input_delay  {*}$lane_outside -max $adc_budget $adc_ports
set_input_delay  {*}$lane_outside -min 0.0         $adc_ports

# ---------------------------------------------------------------- trigger
set_input_delay  {*}$lane_outside -max $trigger_budget [get_ports trig_in]
set_input_delay  {*}$lane_outside -min 0.0             [get_ports trig_in]
set_output_delay {*}$lane_outside -max $trigger_budget [get_ports trig_out]
set_output_delay {*}$lane_outside -min 0.0             [get_ports trig_out]

# ---------------------------------------------------------------- host link
set link_inputs  [get_ports {link_dn_valid link_dn_data[*] link_up_ready}]
set link_outputs [get_ports {link_dn_ready link_up_valid link_up_data[*] link_up_last}]
set_input_delay  {*}$link_outside -max $link_budget $link_inputs
set_input_delay  {*}$link_outside -min 0.0          $link_inputs
set_output_delay {*}$link_outside -max $link_budget $link_outputs
set_output_delay {*}$link_outside -min 0.0          $link_outputs

# ---------------------------------------------------------------- scan chains
# Chains 0 to 6 run on the lane clock and chain 7 on the link clock.
set lane_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set lane_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$lane_outside -max $scan_budget $lane_scan_in
set_input_delay  {*}$lane_outside -min 0.0          $lane_scan_in
set_output_delay {*}$lane_outside -max $scan_budget $lane_scan_out
set_output_delay {*}$lane_outside -min 0.0          $lane_scan_out
set_input_delay  {*}$link_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$link_outside -min 0.0          [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0          [get_ports {scan_out[7]}]

# ---------------------------------------------------------------- clock crossings
# The two clocks are asynchronous. Every path between them is a Gray pointer
# into its synchronizer or a held word captured under a toggle handshake.
# 6.0 ns is below one period of either receiving clock at both speed grades
# (6.25 ns lane, 10 ns link), so the bits of a Gray pointer and a held word
# settle within one capture edge of each other.
set crossing_bound 6.0

# Lane to link: bounded below the link period in place of a timed capture.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks lane_clk] -to [get_clocks link_clk]
# Lane to link: no common edge exists, so no hold check is meaningful.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks link_clk]
# Link to lane: bounded below the lane period in place of a timed capture.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks link_clk] -to [get_clocks lane_clk]
# Link to lane: no common edge exists, so no hold check is meaningful.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks lane_clk]

# ---------------------------------------------------------------- resets
# Both resets assert asynchronously and are released through two-stage
# synchronizers in each domain. The same bound keeps the assertion within one
# lane period of the pin. In shift, the test bypass carries the pin straight
# to the clear pins.

# Lane reset: asynchronous input, bounded instead of timed to a clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports lane_rst_n]
# Lane reset: asynchronous input, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports lane_rst_n]
# Link reset: asynchronous input, bounded instead of timed to a clock.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports link_rst_n]
# Link reset: asynchronous input, so it has no hold relation to either clock.
set_false_path -hold -from [get_ports link_rst_n]
