# ==============================================================================
# 11_eco.tcl
# Functional ECO on the base routed database
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
source $::env(ECO_PATCH)

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $scan_flop_map

# The base's leaves in the ECO units hold at most cts_eco_leaf_sinks
# registers, so that new flops can fill them up to the fanout limit.
set eco_leaf_limit       $cts_max_fanout
set eco_fanout_limit     $cts_max_fanout
set eco_fanout_buffer    sg13g2_buf_2
set eco_cell_budget      250
set eco_move_budget      150

# ------------------------------------------------------------------ base state
eco_snapshot
puts "eco: base holds [dict size $::eco_base_insts] instances"

set_routing_layers -signal $grt_min_layer-$grt_max_layer
set_global_routing_layer_adjustment Metal2 $grt_adjust_metal2
set_global_routing_layer_adjustment Metal3 $grt_adjust_metal3
set_global_routing_layer_adjustment Metal4 $grt_adjust_upper
set_global_routing_layer_adjustment Metal5 $grt_adjust_upper
global_route -start_incremental

# ------------------------------------------------------------------ nets and gates of the new cones
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is in the base already"
  }
  odb::dbNet_create $block $name
}

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master connections
  lappend new_insts [eco_create_inst $name $master]
  eco_connect_list $name $connections
}

# ------------------------------------------------------------------ registers, swapped to their scan twins
set new_flops {}
foreach register $eco_registers {
  lassign $register name master clock connections
  if {![info exists scan_twin($master)]} {
    error "eco: no scan twin for $master ($name)"
  }
  lappend new_insts [eco_create_inst $name $scan_twin($master)]
  eco_connect_list $name $connections
  lappend new_flops [list $name $clock]
}

# ------------------------------------------------------------------ changed pins of base cells
set old_nets {}
foreach entry $eco_reconnect {
  lassign $entry name pin spec
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  eco_connect $iterm $spec
}

# ------------------------------------------------------------------ registers taken out
set removed_flops {}
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: register $name to remove is not in the base"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [$iterm isInputSignal]} {
      lappend old_nets [[$iterm getNet] getName]
    }
  }
  lappend removed_flops $name
}

# ------------------------------------------------------------------ places beside the logic
eco_place_new $new_insts 4 1
eco_choose_candidates $new_insts $eco_fanout_limit
eco_place_new $new_insts

# ------------------------------------------------------------------ clock leaves
set leaf_report {}
foreach entry $new_flops {
  lassign $entry name clock
  set inst [$block findInst $name]
  set leaf [eco_nearest_leaf $inst $clock $eco_leaf_limit]
  eco_connect [$inst findITerm CLK] [list old [list [$leaf getName]]]
  set driver [eco_driver $leaf]
  lappend leaf_report [list $name [$leaf getName] [eco_loads $leaf] \
    [format %.1f [expr {[eco_distance $inst $driver] / double($dbu)}]]]
}

# ------------------------------------------------------------------ scan chains
eco_read_chains $::env(ECO_BASE_CHAINS)
foreach name $removed_flops {
  eco_chain_remove $name
}
set chain_report [eco_chain_insert $new_flops $eco_fanout_limit]
eco_write_chains $results/scan_chains.txt

# ------------------------------------------------------------------ dead gates of the old cones
foreach name $removed_flops {
  eco_remove_inst [$block findInst $name]
}
set swept [eco_sweep $old_nets]
puts "eco: $swept dead gates removed"

# ------------------------------------------------------------------ fanout of the patched nets
# Re-driven base pins and re-used base nets can load a net past the library's
# fanout limit. The farthest loads go behind buffers of their own, which cost
# fewer cells than a general repair of the design rules.
set split [eco_split_fanout $eco_fanout_limit $eco_fanout_buffer]
set new_insts [concat $new_insts $::eco_split_cells]
puts "eco: $split fanout buffers added"

# ------------------------------------------------------------------ legal places for the new cells only
eco_legalize $new_insts
global_connect
check_placement -verbose

# ------------------------------------------------------------------ global route of the touched nets
eco_destroy_touched_wires
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

estimate_parasitics -global_routing
read_tree_constraints
report_corners $reports/11_eco_grt_timing.txt

# ------------------------------------------------------------------ repair with new cells
# Setup and hold are repaired by new cells and sizes alone: no base cell moves
# or is rebuilt, and the clock trees are held. Setup is judged on the global
# routes. Hold is judged on placement estimates, as in the base's global
# route stage, because the global routes time some leaf nets of the tree up
# to 0.38 ns later than the extracted tree, and show hold misses there that
# the extracted layout does not have.
set worst_setup [eco_worst_slack max]
estimate_parasitics -placement
read_tree_constraints
set worst_hold [eco_worst_slack min]
puts [format "eco: worst setup %.3f ns on global routes, hold %.3f ns on placement estimates" $worst_setup $worst_hold]
if {$worst_setup < $eco_setup_margin || $worst_hold < 0.0} {
  global_route -start_incremental
  read_tree_constraints 1
  eco_hold_clocks 1

  # The ECO changes no path from a data input, whose hold the base repaired
  # with its own margin, so those paths are left out of both repairs: setup
  # repair also mends hold, and here drew hold cells into the ADC capture
  # fence, which the ECO's legalizer cannot enter.
  set data_inputs [get_ports {adc_data[*] trig_in link_dn_valid link_dn_data[*] link_up_ready scan_in[*]}]
  set_false_path -hold -from $data_inputs
  if {$worst_setup < $eco_setup_margin} {
    estimate_parasitics -global_routing
    if {$eco_setup_scope eq "patch"} {
      # The new cells' sizes cost nothing of the budget, so they are repaired
      # first, and base cells on the patched paths only where that falls short.
      set patch_cells [eco_patch_path_cells [eco_new_since_base] $eco_reconnect]
      puts "eco: setup repair on the [llength [eco_new_since_base]] new cells, then the [llength $patch_cells]\
        cells of the patched paths"
      eco_hold_outside 1 [eco_new_since_base]
      repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves -skip_placing_again -skip_last_gasp \
        -skip_gate_cloning -skip_pin_swap -skip_remap
      eco_hold_outside 0
      eco_hold_outside 1 $patch_cells
    }
    repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves -skip_placing_again -skip_last_gasp \
      -skip_gate_cloning -skip_pin_swap -skip_remap
    if {$eco_setup_scope eq "patch"} {
      eco_hold_outside 0
    }
  }
  estimate_parasitics -placement
  set_sram_hold_margin $sram_hold_margin
  repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
  set_sram_hold_margin 0.0
  unset_path_exceptions -hold -from $data_inputs
  eco_hold_clocks 0
  eco_legalize [eco_changed_cells]
  global_connect
  eco_destroy_touched_wires
  global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt
  estimate_parasitics -global_routing
  read_tree_constraints
  report_corners $reports/11_eco_repair_timing.txt
}

# ------------------------------------------------------------------ fill and detailed route
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose
detailed_route -bottom_routing_layer $drt_bottom_layer -top_routing_layer $drt_top_layer \
  -droute_end_iter $drt_end_iteration -output_drc $reports/11_eco_drc.rpt -verbose 1

# ------------------------------------------------------------------ antennas
# A rerouted long net can break the antenna rule again, so diodes go in and
# the router runs once more, a few times at most.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $reports/11_eco_antenna.rpt]
  puts "eco: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
  eco_legalize [eco_changed_cells]
  filler_placement -prefix ECO_FILLER_ $fill_cells
  global_connect
  eco_destroy_touched_wires
  global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt
  detailed_route -bottom_routing_layer $drt_bottom_layer -top_routing_layer $drt_top_layer \
    -droute_end_iter $drt_end_iteration -output_drc $reports/11_eco_drc.rpt -verbose 1
}

# ------------------------------------------------------------------ ECO report
set counts [eco_counts]
set report [open $reports/11_eco_changes.txt w]
puts $report [format "%-28s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-28s %6d" "  of them registers" [llength $new_flops]]
puts $report [format "%-28s %6d" "  of them repair cells" [dict get $counts repair]]
puts $report [format "%-28s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-28s %6d" "cells removed" [dict get $counts removed]]
puts $report [format "%-28s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-28s %6d" "fill cells replaced" [dict get $counts fill]]
puts $report [format "%-28s %6d" "pins reconnected" [llength $eco_reconnect]]
puts $report [format "%-28s %6d" "router violations" [eco_drc_count $reports/11_eco_drc.rpt]]
puts $report ""
puts $report "new flop, clock leaf, leaf loads, distance to leaf driver (um)"
foreach entry $leaf_report {
  puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "new flop, chain, previous flop"
foreach entry $chain_report {
  puts $report "  [join $entry {  }]"
}
close $report
set handle [open $reports/11_eco_changes.txt]
puts -nonewline [read $handle]
close $handle

source $::env(FLOW_DIR)/save.tcl

set spent [expr {[dict get $counts added] + [dict get $counts resized]}]
if {$spent > $eco_cell_budget || [dict get $counts moved] > $eco_move_budget} {
  error "eco: $spent cells added or resized and [dict get $counts moved] moved, over the budget of\
    $eco_cell_budget and $eco_move_budget"
}
