# ==============================================================================
# 11_eco_metal.tcl
# Metal-only functional ECO on the base's spare pool
# ==============================================================================

# The changed nets are routed in a second session of this script, read from
# DEF with every other net held (eco_route_held).
if {[info exists ::env(ECO_HELD_ROUTE)]} {
  source $::env(FLOW_DIR)/settings.tcl
  if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
    source $::env(PART_SETTINGS)
  }
  source $::env(FLOW_DIR)/eco_edit.tcl
  eco_route_held {*}$::env(ECO_HELD_ROUTE)
  exit
}

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
source $::env(ECO_PATCH)
source $::env(ECO_SPARES)

if {[llength $eco_registers] > 0 || [llength $eco_removed_registers] > 0} {
  error "eco: the patch adds or removes registers, which a metal-only change cannot"
}

# ------------------------------------------------------------------ base state
file delete {*}[glob -nocomplain $reports/11_eco_drc_*.rpt $reports/11_eco_route_*.log]
eco_snapshot
set base_cells [eco_cell_state]
puts "eco: base holds [dict size $base_cells] instances"

# ------------------------------------------------------------------ patch nets
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name is in the base already"
  }
  odb::dbNet_create $block $name
}

# ------------------------------------------------------------------ patch gates on their spares
array set spare_of {}
foreach pair $eco_spares {
  lassign $pair gate spare
  set spare_of($gate) $spare
}
set used_spares {}
set constants {}
foreach cell $eco_cells {
  lassign $cell name master connections
  if {$master in {sg13g2_tiehi sg13g2_tielo}} {
    lappend constants $cell
    continue
  }
  if {![info exists spare_of($name)]} {
    error "eco: patch gate $name ($master) has no spare"
  }
  eco_use_spare $spare_of($name) $master $connections
  lappend used_spares [list $spare_of($name) $master]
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
eco_choose_candidates {} $cts_max_fanout
foreach entry $used_spares {
  [$block findInst [lindex $entry 0]] setDoNotTouch 1
}

# ------------------------------------------------------------------ constants of the patch
# Their loads go to the nearest tie net of their value, and the patch net
# that a tie cell would have driven goes.
set constant_report {}
foreach cell $constants {
  lassign $cell name master connections
  set net [$block findNet [lindex $connections 0 1 1 0]]
  set kind [expr {$master eq "sg13g2_tiehi" ? "hi" : "lo"}]
  foreach iterm [$net getITerms] {
    set tie [eco_nearest_tie [$iterm getInst] $kind $eco_tie_loads $eco_tie_load_cost]
    eco_attach $iterm $tie
    lappend constant_report [list $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$tie getName]]
  }
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------ base gates freed by the change
set freed [eco_free_gates $old_nets $eco_freed_tie $eco_tie_loads $eco_tie_load_cost]
puts "eco: [llength $freed] base gates freed, inputs tied $eco_freed_tie"

set changes [eco_cell_changes $base_cells]
if {[llength $changes] > 0} {
  error "eco: the edit changed cells, such as [lindex $changes 0]"
}

# ------------------------------------------------------------------ route of the changed nets alone
proc eco_nets_to_route {} {
  set block [ord::get_db_block]
  set names {}
  foreach name [lsort [dict keys $::eco_rerouted]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names $name
    }
  }
  return $names
}

eco_destroy_touched_wires
set routed [eco_nets_to_route]
eco_route_apart $routed $grt_min_layer changed $eco_trial_route_iterations
set last_route changed

# What the route leaves comes mostly from pins that the router cannot reach
# past what it must not move. A held wire in the way is released: its net
# is routed again with the changed nets, the rest still held. Where a
# neighbour's pin or a rail is in the way, the spare nearest the violation
# hands its gate to another free spare of its type. Violations among the
# changed nets alone get a route with the full count of rounds.
set released {}
set swaps {}
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < 3} {incr round} {
  set held_nets {}
  set moved {}
  set retry 0
  set used [lmap gate [array names spare_of] { set spare_of($gate) }]
  foreach violation [eco_drc_violations $reports/11_eco_drc_$last_route.rpt] {
    lassign $violation sources box
    set own {}
    set blocking {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {$name in $routed} {
        lappend own $net
      } else {
        lappend blocking $name
      }
    }
    if {[llength $blocking] > 0} {
      lappend held_nets {*}$blocking
      continue
    }
    if {[llength $own] == [llength [regexp -all -inline {net:\S+|inst:\S+} $sources]]} {
      set retry 1
      continue
    }
    lassign $box x1 y1 x2 y2
    set x [expr {round(($x1 + $x2) / 2.0 * $dbu)}]
    set y [expr {round(($y1 + $y2) / 2.0 * $dbu)}]
    set best ""
    set best_distance 1e18
    foreach net $own {
      foreach iterm [$net getITerms] {
        set spare [[$iterm getInst] getName]
        if {$spare in $used && $spare ni $moved} {
          lassign [eco_center [$iterm getInst]] u v
          set distance [expr {abs($u - $x) + abs($v - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $spare
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    set replacement [eco_swap_spare $best $eco_freed_tie $eco_tie_loads $eco_tie_load_cost]
    foreach gate [array names spare_of] {
      if {$spare_of($gate) eq $best} {
        set spare_of($gate) $replacement
      }
    }
    lappend swaps [list $best $replacement [lindex $sources 0] [lindex $sources 1]]
    lappend moved $best $replacement
  }
  set held_nets [lsort -unique $held_nets]
  if {[llength $held_nets] == 0 && [llength $moved] == 0 && !($retry && $last_route eq "changed")} {
    break
  }
  puts "eco: round $round releases [llength $held_nets] held nets and swaps [expr {[llength $moved] / 2}] spares"
  set released [concat $released $held_nets]
  eco_destroy_touched_wires
  set routed [lsort -unique [concat $routed $held_nets [eco_nets_to_route]]]
  eco_route_apart $routed $grt_min_layer fix$round
  set last_route fix$round
}

# ------------------------------------------------------------------ antennas
# A net that breaks the rule is routed again from a higher layer, and one
# that still breaks it gets the free spare diode nearest to its loads.
proc eco_antenna_nets {names} {
  set violating {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  return $violating
}

set antenna_first [eco_antenna_nets $routed]
set layer_changes {}
set diodes {}
set antenna_left {}
if {[llength $antenna_first] > 0} {
  eco_route_apart $antenna_first $eco_antenna_layer layer
  set last_route layer
  set layer_changes $antenna_first
  set antenna_left [eco_antenna_nets $antenna_first]
}
if {[llength $antenna_left] > 0} {
  foreach name $antenna_left {
    set net [$block findNet $name]
    set load NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    set diode [eco_free_diode $load]
    eco_attach [$diode findITerm DIODE] $net
    lappend diodes [list $name [$diode getName]]
  }
  eco_destroy_touched_wires
  eco_route_apart $antenna_left $grt_min_layer diode
  set last_route diode
  set antenna_left [eco_antenna_nets $antenna_left]
}

# ------------------------------------------------------------------ held cells and wires
set changes [eco_cell_changes $base_cells]
set counts [dict create added 0 removed 0 resized 0 moved 0]
foreach change $changes {
  dict incr counts [lindex $change 0]
}
set unwired {}
foreach name [dict keys $::eco_rerouted] {
  if {$name ni $routed && [$block findNet $name] ne "NULL"} {
    lappend unwired $name
  }
}
set unrouted {}
foreach name $routed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
# The router checks the whole design, held wires too, so the last route's
# report counts.
set violations [eco_drc_count $reports/11_eco_drc_$last_route.rpt]

# ------------------------------------------------------------------ scan chains, as in the base
eco_read_chains $::env(ECO_BASE_CHAINS)
eco_write_chains $results/scan_chains.txt

# ------------------------------------------------------------------ ECO report
set used_spares {}
foreach cell $eco_cells {
  lassign $cell name master
  if {[info exists spare_of($name)]} {
    lappend used_spares [list $spare_of($name) $master]
  }
}
set by_master [dict create]
set by_cluster [dict create]
foreach entry $used_spares {
  lassign $entry spare master
  dict incr by_master $master
  dict incr by_cluster [lindex [split $spare _] 1]
}
set report [open $reports/11_eco_changes.txt w]
puts $report [format "%-32s %6d" "spares used" [llength $used_spares]]
foreach master [lsort [dict keys $by_master]] {
  puts $report [format "  %-30s %6d" $master [dict get $by_master $master]]
}
foreach cluster [lsort [dict keys $by_cluster]] {
  puts $report [format "  %-30s %6d" "cluster $cluster" [dict get $by_cluster $cluster]]
}
puts $report [format "%-32s %6d" "cells added" [dict get $counts added]]
puts $report [format "%-32s %6d" "cells removed" [dict get $counts removed]]
puts $report [format "%-32s %6d" "cells moved" [dict get $counts moved]]
puts $report [format "%-32s %6d" "cells resized" [dict get $counts resized]]
puts $report [format "%-32s %6d" "pins reconnected" [llength $eco_reconnect]]
puts $report [format "%-32s %6d" "constants bound to tie nets" [llength $constant_report]]
puts $report [format "%-32s %6d" "base gates freed" [llength $freed]]
puts $report [format "%-32s %6d" "nets rerouted" [llength $routed]]
puts $report [format "%-32s %6d" "  held nets released" [llength $released]]
puts $report [format "%-32s %6d" "spares swapped for pin access" [llength $swaps]]
puts $report [format "%-32s %6d" "nets left with one pin, unwired" [llength $unwired]]
puts $report [format "%-32s %6d" "nets left without wire" [llength $unrouted]]
puts $report [format "%-32s %6d" "router violations" $violations]
puts $report [format "%-32s %6d" "antenna nets after the route" [llength $antenna_first]]
puts $report [format "%-32s %6d" "  routed from $eco_antenna_layer up" [llength $layer_changes]]
puts $report [format "%-32s %6d" "  given a spare diode" [llength $diodes]]
puts $report [format "%-32s %6d" "antenna nets left" [llength $antenna_left]]
puts $report ""
puts $report "cell changes"
foreach change $changes {
  puts $report "  [join $change {  }]"
}
puts $report ""
puts $report "patch gate, spare"
foreach cell $eco_cells {
  set name [lindex $cell 0]
  if {[info exists spare_of($name)]} {
    puts $report "  $name  $spare_of($name)"
  }
}
puts $report ""
puts $report "spare given up, spare taken, what shut its pin in"
foreach entry $swaps {
  puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "freed base gate, master, pins and the tie nets they got"
foreach entry $freed {
  puts $report "  [join [concat [lrange $entry 0 1] [lindex $entry 2]] {  }]"
}
puts $report ""
puts $report "constant, load pin, tie net"
foreach entry $constant_report {
  puts $report "  [join $entry {  }]"
}
puts $report ""
puts $report "antenna repair, net, layer or spare diode"
foreach name $layer_changes {
  puts $report "  layer  $name  $eco_antenna_layer"
}
foreach entry $diodes {
  puts $report "  diode  [join $entry {  }]"
}
puts $report ""
puts $report "held net released for a shut-in pin"
foreach name $released {
  puts $report "  $name"
}
puts $report ""
puts $report "net left with one pin, its wire removed"
foreach name $unwired {
  puts $report "  $name"
}
puts $report ""
puts $report "rerouted net"
foreach name $routed {
  puts $report "  $name"
}
close $report
set handle [open $reports/11_eco_changes.txt]
puts -nonewline [read $handle]
close $handle

source $::env(FLOW_DIR)/save.tcl

if {[llength $changes] > 0} {
  error "eco: [llength $changes] cells added, removed, resized or moved in a metal-only change"
}
if {[llength $unrouted] > 0 || $violations > 0} {
  error "eco: [llength $unrouted] nets left without wire and $violations router violations"
}
if {[llength $antenna_left] > 0} {
  error "eco: [llength $antenna_left] nets still break the antenna rule: $antenna_left"
}
