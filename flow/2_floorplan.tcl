# ==============================================================================
# 2_floorplan.tcl
# L outline, tracks, macros, pins and scan flops
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $results/floorplan_data.tcl

# ------------------------------------------------------------------ outline and rows
initialize_floorplan -die_area $fp_die_polygon -core_area $fp_core_polygon -site $site_name

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ------------------------------------------------------------------ macros
# Each role's instances are found by master and taken in name order, so ring
# bank k goes to slot k.
set macro_count 0
foreach slots [list $fp_ring_slots $fp_fifo_slots $fp_desc_slots] {
  set master [lindex $slots 0 0]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $slots]} {
    error "floorplan: [llength $names] instances of $master for [llength $slots] places"
  }
  foreach name $names slot $slots {
    lassign $slot master x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %9.3f %9.3f" $name $orient [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    incr macro_count
  }
}

# ------------------------------------------------------------------ keep-outs
cut_rows -halo_width_x $fp_macro_halo -halo_width_y $fp_macro_halo

# column gap: no cells, for the vertical channel traffic
create_blockage -region $fp_gap_box

# Rows above the ring columns are shallower than a capture fence and reach
# the channels only round the macros, so they stay empty.
create_blockage -region $fp_top_box

# A channel holds its capture fence alone, and the ends beyond the fence stay
# empty too, so that the channel's mouths carry wires only.
foreach box $fp_channel_ends {
  create_blockage -region $box
}

# the wires from the gap fan out below its mouth
if {$fp_mouth_density > 0} {
  create_blockage -region $fp_mouth_box -max_density $fp_mouth_density
}

# Left of the descriptor the hub's wires to the logic below the lower-right
# macros run together and turn round its corner, where they overflowed
# the vertical tracks.
if {$fp_desc_side_density > 0} {
  create_blockage -region $fp_desc_side_box -max_density $fp_desc_side_density
}

# crowded corners: no cells
foreach box $fp_corner_keepouts {
  create_blockage -region $box
}

# corridor right of column B: no cells, for that channel's traffic
create_blockage -region $fp_corridor_box

# slivers between SRAMs and the die edge are too narrow for channel traffic
foreach box $fp_sliver_boxes {
  foreach layer {Metal2 Metal3 Metal4} {
    create_obstruction -region $box -layer $layer
  }
}

# The notch is outside the L die already; the routing obstructions keep tools
# that work on the bounding box out of it too.  They stop short of the inner
# edges so that they never touch the pins there.
lassign $fp_notch_box notch_x0 notch_y0 notch_x1 notch_y1
set notch_obstruction [list $notch_x0 $notch_y0 [expr {$notch_x1 - 0.5}] [expr {$notch_y1 - 0.5}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -region $notch_obstruction -layer $layer
}

# ------------------------------------------------------------------ pins
foreach pin $fp_pins {
  lassign $pin name layer x y width height edge
  if {[$block findBTerm $name] eq "NULL"} {
    error "floorplan: no port $name"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin"
  }
}

check_macros

# ------------------------------------------------------------------ scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

source $::env(FLOW_DIR)/save.tcl
