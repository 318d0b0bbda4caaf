# ==============================================================================
# 9_1_fix.tcl
# Routing and hold repair of nets and endpoints flagged at sign-off
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_edit.tcl

# ------------------------------------------------------------------ nets to route again
set fix_nets {}
foreach name $route_fix_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route fix: no net $name in the routed database"
  }
  lappend fix_nets $net
}

set_routing_layers -signal $grt_min_layer-$grt_max_layer
eco_snapshot
global_route -start_incremental

# ------------------------------------------------------------------ hold cells at flagged endpoints
# Each endpoint that sign-off reads short of hold on the routed layout, where
# the flow's own extraction reads it met, gets a delay cell of its own beside
# its driver. The cell is named hold_fix, so the hold cell count includes it;
# only the new cells take free sites, and the nets on both sides are routed
# again.
set dbu [$block getDbUnitsPerMicron]
set hold_fixed {}
foreach pin_name $route_fix_hold_pins {
  set escaped [string map {[ \\[ ] \\]} $pin_name]
  set slash [string last / $escaped]
  set inst [$block findInst [string range $escaped 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $escaped [expr {$slash + 1}] end]] eq "NULL"} {
    error "route fix: no pin $pin_name in the routed database"
  }
  # beside the driver, which stands outside the endpoint's capture fence
  set driver [eco_driver [[$inst findITerm [string range $escaped [expr {$slash + 1}] end]] getNet]]
  if {$driver eq "NULL"} {
    error "route fix: $pin_name has no driver"
  }
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $route_fix_hold_cell -load_pins [get_pins $escaped] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name hold_fix -net_name hold_fix]
  lappend hold_fixed [get_full_name $buffer]
}
# The fill cells that the new cells displace leave gaps beside them, and a
# gap of one site between two wells breaks the kit's well spacing (NW.b), so
# the free sites are filled again.
if {[llength $hold_fixed] > 0} {
  eco_legalize $hold_fixed
  filler_placement -prefix FIX_FILLER_ $fill_cells
  global_connect
  check_placement -verbose
}
puts "route fix: [llength $hold_fixed] hold cells at flagged endpoints"

# ------------------------------------------------------------------ incremental route
# The nets lose their wires and get new guides, and the detailed router then
# routes only them around the wires that stay.
foreach net $fix_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_destroy_touched_wires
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
