# ==============================================================================
# 6_grt.tcl
# Global route, repair on routed wires and congestion reports
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $grt_min_layer-$grt_max_layer
set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
set_global_routing_layer_adjustment Metal4 $grt_adjust_upper
set_global_routing_layer_adjustment Metal5 $grt_adjust_upper

# Nets are routed without timing weights: with them, the long channel nets
# kept to their shortest course and crowded the edges of the gap.
global_route -allow_congestion -verbose -congestion_iterations $grt_iterations \
  -critical_nets_percentage $grt_critical_nets -congestion_report_file $reports/6_grt_congestion.rpt

# ------------------------------------------------------------------ repair on routed wires
# Detours round the macros only show here, so slew and setup are repaired
# again and the touched nets routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $grt_setup_margin
source $::env(FLOW_DIR)/regions.tcl
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
clear_congestion_report $reports/6_grt_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion.rpt
finish_congestion_report $reports/6_grt_congestion.rpt
write_guides $results/6_grt.guide

source $::env(FLOW_DIR)/save.tcl
