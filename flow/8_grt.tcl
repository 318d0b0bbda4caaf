# ==============================================================================
# 8_grt.tcl
# Global route with the clock trees, repair and antennas
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/nets.tcl

set_routing_layers -signal $grt_min_layer-$grt_max_layer
set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
set_global_routing_layer_adjustment Metal4 $grt_adjust_upper
set_global_routing_layer_adjustment Metal5 $grt_adjust_upper

global_route -allow_congestion -verbose -congestion_iterations $grt_iterations \
  -critical_nets_percentage $grt_critical_nets -congestion_report_file $reports/8_grt_congestion.rpt

# ------------------------------------------------------------------ repair on routed wires
# Slew, load and fanout are repaired with the test inputs held, as sign-off
# checks them. With scan_en free, about 300 more buffers went into its tree.
estimate_parasitics -global_routing
read_tree_constraints
global_route -start_incremental
repair_design -case_ports
read_tree_constraints 1
repair_timing -setup -setup_margin $grt_setup_margin

# Hold is repaired on placement estimates. The global routes time some leaf
# nets of the tree up to 0.38 ns slower than the routed and extracted tree,
# and the repair padded about 650 scan shift paths for that skew.
# Placement estimates keep the tree within 0.1 ns of the extracted one and
# take data wires shorter than routed, which errs on the safe side for hold.
estimate_parasitics -placement
read_tree_constraints 1
set_sram_hold_margin $sram_hold_margin
set_port_hold_margin $port_hold_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_sram_hold_margin 0.0
set_port_hold_margin 0.0
buffer_ports_at_logic $port_buffer
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion.rpt

# ------------------------------------------------------------------ antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose
global_route -start_incremental
clear_congestion_report $reports/8_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion.rpt
finish_congestion_report $reports/8_grt_congestion.rpt
write_guides $results/8_grt.guide

# ------------------------------------------------------------------ reports
estimate_parasitics -global_routing
read_tree_constraints
report_clock_trees $reports/8_grt_clocks.txt $cts_leaf_sinks $cts_max_fanout
report_corners $reports/8_grt_timing.txt

source $::env(FLOW_DIR)/save.tcl
