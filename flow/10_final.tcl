# ==============================================================================
# 10_final.tcl
# Final database, netlist, extraction and sign-off reports
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing.tcl

# ------------------------------------------------------------------ final views
# Written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
check_antennas -report_file $reports/final_antenna.rpt

# ------------------------------------------------------------------ extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_tree_constraints

# ------------------------------------------------------------------ reports
report_clock_trees $reports/final_clocks.txt $cts_leaf_sinks $cts_max_fanout
report_corners $reports/final_timing.txt
source $results/floorplan_data.tcl
source $::env(FLOW_DIR)/spares.tcl
report_spare_pool $reports/final_spares.txt
source $::env(FLOW_DIR)/hold_cells.tcl
report_hold_cells $reports/final_hold_cells.txt

# ------------------------------------------------------------------ scan enable arrival
# Both modes hold scan_en constant, so its fall ahead of the capture edge is
# not timed. Its slowest arrival at the scan and clock-gate test pins, at the
# slow corner, must stay below one shift period.
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock lane_clk [get_ports scan_en]
set latest 0.0
set latest_pin ""
foreach pin [concat [get_pins -quiet */SCE] [get_pins -quiet */SE]] {
  set arrival [get_property $pin arrival_max_fall]
  if {$arrival ne "" && $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
set report [open $reports/final_scan_enable.txt w]
puts $report [format "scan_en latest arrival %.3f ns at %s, shift period %.1f ns" $latest $latest_pin $scan_shift_period]
close $report
if {$latest_pin eq "" || $latest >= $scan_shift_period} {
  error "final: scan_en arrives at $latest ns at '$latest_pin', not below the shift period"
}
