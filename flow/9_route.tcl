# ==============================================================================
# 9_route.tcl
# Fill cells, detailed route and antenna repair
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------ fill
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------ detailed route
read_guides $results/8_grt.guide
set_routing_layers -signal $grt_min_layer-$grt_max_layer
detailed_route -bottom_routing_layer $drt_bottom_layer -top_routing_layer $drt_top_layer \
  -droute_end_iter $drt_end_iteration -output_drc $reports/9_route_drc.rpt -verbose 1

# ------------------------------------------------------------------ antennas
check_antennas -report_file $reports/9_route_antenna.rpt

source $::env(FLOW_DIR)/save.tcl
