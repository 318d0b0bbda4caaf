# ==============================================================================
# 9_1_fix.tcl
# Routing repair of nets flagged at sign-off
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# ------------------------------------------------------------------ nets to route again
set fix_nets {}
foreach name $route_fix_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route fix: no net $name in the routed database"
  }
  lappend fix_nets $net
}

# ------------------------------------------------------------------ incremental route
# The nets lose their wires and get new guides, and the detailed router then
# routes only them around the wires that stay.
set_routing_layers -signal $grt_min_layer-$grt_max_layer
global_route -start_incremental
foreach net $fix_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $drt_bottom_layer -top_routing_layer $drt_top_layer \
  -droute_end_iter $drt_end_iteration -output_drc $reports/9_1_fix_drc.rpt -verbose 1

foreach net $fix_nets {
  if {[$net getWire] eq "NULL"} {
    error "route fix: [$net getName] was not routed again"
  }
}
puts "route fix: [llength $fix_nets] nets routed again"

# ------------------------------------------------------------------ antennas
check_antennas -report_file $reports/9_1_fix_antenna.rpt

source $::env(FLOW_DIR)/save.tcl
