# ==============================================================================
# eco_edit.tcl
# Netlist, placement, chain and wire edits of the ECO stages
# ==============================================================================

# ------------------------------------------------------------------ base state
# Each instance's master and place, and each net's pins, so that the stage
# can count its changes and find the nets whose wires must go.
proc eco_inst_state {inst} {
  lassign [$inst getLocation] x y
  list [[$inst getMaster] getName] $x $y [$inst getOrient] [[$inst getMaster] isFiller]
}

proc eco_net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_base_insts [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_base_insts [$inst getName] [eco_inst_state $inst]
  }
  set ::eco_route_state [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_route_state [$net getName] [eco_net_state $net]
    }
  }
  set ::eco_created {}
  set ::eco_candidates [dict create]
  set ::eco_rerouted [dict create]
  set ::eco_fill_removed 0
  set ::eco_leaf_cache [dict create]
  set ::eco_held {}
  set ::eco_split_cells {}
}

# ------------------------------------------------------------------ netlist edits
proc eco_create_inst {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name is in the base already"
  }
  odb::dbInst_create $block $master $name
  lappend ::eco_created $name
  return $name
}

proc eco_iterm {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

# A spec is {new {net}} or {old {net ...}}: a net made by the patch, or base
# nets of the same function, of which the nearest is chosen once placed.
proc eco_connect {iterm spec} {
  set block [ord::get_db_block]
  lassign $spec kind names
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend nets $net
  }
  # SRAM input nets and buffers are dont_touch in the base: the hold is
  # lifted for the edit and put back on the buffer and on the net that the
  # pin then has.
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set held 0
  if {[$iterm getNet] ne "NULL"} {
    set held [[$iterm getNet] isDoNotTouch]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  set target [lindex $nets 0]
  set held [expr {$held || [$target isDoNotTouch]}]
  $target setDoNotTouch 0
  $iterm connect $target
  if {$held} {
    $target setDoNotTouch 1
  }
  if {$inst_held} {
    $inst setDoNotTouch 1
  }
  if {[llength $nets] > 1} {
    dict set ::eco_candidates $iterm $nets
  }
}

proc eco_connect_list {name connections} {
  foreach connection $connections {
    lassign $connection pin spec
    eco_connect [eco_iterm $name $pin] $spec
  }
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no connected input"
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  expr {$count + [llength [$net getBTerms]]}
}

# ------------------------------------------------------------------ places
proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {inst other} {
  if {$other eq "NULL"} {
    return 0
  }
  lassign [eco_center $inst] x y
  lassign [eco_center $other] other_x other_y
  expr {abs($x - $other_x) + abs($y - $other_y)}
}

# Each new cell goes to the mean place of the cells it connects to, new ones
# once they have a place and with a greater weight, which keeps chains of new
# gates short; nets of more than 16 pins (resets, enables) pull only cells
# that nothing else places. Before the candidate nets are chosen, a pin that
# has several leaves its first candidate out, or a far leaf of a buffered net
# pulls the cell towards itself and is then chosen as the nearest.
proc eco_place_new {names {new_weight 4} {skip_candidates 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set created [dict create]
  foreach name $names {
    dict set created $name 1
  }
  set places [dict create]
  for {set round 0} {$round < 30} {incr round} {
    set next [dict create]
    foreach name $names {
      set inst [$block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        if {$skip_candidates && [dict exists $::eco_candidates $iterm]} {
          continue
        }
        if {[llength [$net getITerms]] > 16 && ($round < 15 || [dict exists $places $name])} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_name eq $name} {
            continue
          }
          set weight 1
          if {[dict exists $created $other_name]} {
            if {![dict exists $places $other_name]} {
              continue
            }
            lassign [dict get $places $other_name] x y
            set weight $new_weight
          } else {
            lassign [eco_center $other_inst] x y
          }
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          incr count $weight
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count > 0} {
        dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      } elseif {[dict exists $places $name]} {
        dict set next $name [dict get $places $name]
      }
    }
    set places $next
  }
  foreach name $names {
    if {![dict exists $places $name]} {
      error "eco: $name connects to no placed cell"
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    lassign [dict get $places $name] x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Pins with several base nets of their function take the nearest one that
# has room under the fanout limit.
proc eco_choose_candidates {names limit} {
  dict for {iterm nets} $::eco_candidates {
    set inst [$iterm getInst]
    set best NULL
    set best_cost 1e18
    foreach net $nets {
      set loads [eco_loads $net]
      if {[$iterm getNet] eq $net} {
        incr loads -1
      }
      set cost [eco_distance $inst [eco_driver $net]]
      if {$loads >= $limit} {
        set cost [expr {$cost + 1e12}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
      }
    }
    if {$best ne [$iterm getNet]} {
      $iterm disconnect
      $iterm connect $best
    }
  }
  set ::eco_candidates [dict create]
}

# Nets that the patch touched and that drive more loads than limit keep
# their nearest loads, and the rest go in groups to new buffers placed at
# each group's mean place. Clock, scan enable and special nets are left out.
proc eco_split_fanout {limit master} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $::eco_route_state $name] && [dict get $::eco_route_state $name] eq [eco_net_state $net]} {
      continue
    }
    set driver [eco_driver $net]
    set loads [eco_loads $net]
    if {$driver eq "NULL" || $loads <= $limit || [llength [$net getBTerms]] > 0} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend pins [list [eco_distance [$iterm getInst] $driver] $iterm]
      }
    }
    set pins [lsort -real -index 0 $pins]
    set groups [expr {($loads - $limit + $limit - 2) / ($limit - 1)}]
    set moved [lrange $pins [expr {$limit - $groups}] end]
    for {set group 0} {$group < $groups} {incr group} {
      set chunk [lrange $moved [expr {$group * $limit}] [expr {$group * $limit + $limit - 1}]]
      if {[llength $chunk] == 0} {
        break
      }
      set buffer [eco_create_inst "eco_fanout_buffer_[llength $::eco_split_cells]" $master]
      set inst [$block findInst $buffer]
      set out [odb::dbNet_create $block "eco_fanout_net_[llength $::eco_split_cells]"]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      set sum_x 0.0
      set sum_y 0.0
      foreach entry $chunk {
        set iterm [lindex $entry 1]
        lassign [eco_center [$iterm getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $iterm disconnect
        $iterm connect $out
      }
      $inst setLocation [expr {round($sum_x / [llength $chunk])}] [expr {round($sum_y / [llength $chunk])}]
      $inst setPlacementStatus PLACED
      lappend ::eco_split_cells $buffer
      incr added
    }
  }
  return $added
}

# ------------------------------------------------------------------ clock leaves
proc eco_is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Leaf nets below a port or a clock gate, not through another gate, that
# drive registers only: SRAM branches and dont_touch drivers are left out.
proc eco_leaves {clock} {
  set block [ord::get_db_block]
  lassign $clock kind name
  if {$kind eq "port"} {
    set root [[$block findBTerm $name] getNet]
  } else {
    set root [[[$block findInst $name] findITerm GCLK] getNet]
  }
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    set blocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[[$iterm getInst] isDoNotTouch]} {
          set blocked 1
        }
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set blocked 1
      } elseif {[eco_is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$inst findITerm GCLK] eq "NULL"} {
        incr sinks
      }
    }
    if {$sinks > 0 && !$blocked && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_nearest_leaf {inst clock limit} {
  if {![dict exists $::eco_leaf_cache $clock]} {
    dict set ::eco_leaf_cache $clock [eco_leaves $clock]
  }
  set best NULL
  set best_distance 1e18
  foreach net [dict get $::eco_leaf_cache $clock] {
    if {[eco_loads $net] >= $limit} {
      continue
    }
    set distance [eco_distance $inst [eco_driver $net]]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco: no leaf of $clock has room for [$inst getName]"
  }
  return $best
}

# ------------------------------------------------------------------ scan chains
proc eco_read_chains {path} {
  set ::eco_chains {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string match "chain *" $line]} {
      lappend ::eco_chains [list [lindex $line 1] [lindex $line 2] [lindex $line 3] [lindex $line 4] {}]
      continue
    }
    lset ::eco_chains end 4 [concat [lindex $::eco_chains end 4] [list $line]]
  }
  close $handle
}

proc eco_write_chains {path} {
  set handle [open $path w]
  puts $handle "# chain index clock scan_in scan_out length, then its flops from scan_in on"
  foreach chain $::eco_chains {
    lassign $chain index clock scan_in scan_out flops
    puts $handle "chain $index $clock $scan_in $scan_out [llength $flops]"
    foreach flop $flops {
      puts $handle "  $flop"
    }
  }
  close $handle
}

# Input pin that takes the chain's last flop onward to scan_out: the first
# cell behind it on the way to the port.
proc eco_chain_tail_pin {scan_out last} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $scan_out] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [eco_input $driver]
    if {[$input getNet] eq [[[$block findInst $last] findITerm Q] getNet]} {
      return $input
    }
    set net [$input getNet]
  }
  error "eco: no path from $last to $scan_out"
}

proc eco_chain_remove {name} {
  set block [ord::get_db_block]
  for {set chain_index 0} {$chain_index < [llength $::eco_chains]} {incr chain_index} {
    lassign [lindex $::eco_chains $chain_index] index clock scan_in scan_out flops
    set position [lsearch -exact $flops $name]
    if {$position < 0} {
      continue
    }
    set inst [$block findInst $name]
    set feed [[$inst findITerm SCD] getNet]
    if {$position == [llength $flops] - 1} {
      set follower [eco_chain_tail_pin $scan_out $name]
    } else {
      set follower [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SCD]
    }
    $follower disconnect
    $follower connect $feed
    lset ::eco_chains $chain_index 4 [lreplace $flops $position $position]
    return
  }
  error "eco: register $name is on no chain"
}

proc eco_clock_domain {clock} {
  set block [ord::get_db_block]
  lassign $clock kind name
  if {$kind eq "port"} {
    return $name
  }
  set net [[[$block findInst $name] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set net [[eco_input [eco_driver $net]] getNet]
  }
  error "eco: clock gate $name has no clock port"
}

# New flops go into chains of their clock with quotas that keep the chains
# of a domain within one flop of each other, each flop beside its nearest
# chain member that the quotas allow.
proc eco_chain_insert {entries limit} {
  set block [ord::get_db_block]
  set report {}
  set domains [dict create]
  foreach entry $entries {
    lassign $entry name clock
    dict lappend domains [eco_clock_domain $clock] $name
  }
  dict for {domain names} $domains {
    set members {}
    set total [llength $names]
    foreach chain_index [lsearch -all -index 1 -exact $::eco_chains $domain] {
      lappend members $chain_index
      incr total [llength [lindex $::eco_chains $chain_index 4]]
    }
    if {[llength $members] == 0} {
      error "eco: no chain of clock $domain"
    }
    set floor [expr {$total / [llength $members]}]
    set extra [expr {$total % [llength $members]}]

    # Nearest link of each chain to each new flop. The flop drives the next
    # member's scan input and loads the one before it, so a link counts the
    # distance to both, which keeps a long hop of the base chain off the new
    # flop's output.
    set options {}
    foreach name $names {
      set inst [$block findInst $name]
      foreach chain_index $members {
        set flops [lindex $::eco_chains $chain_index 4]
        set last [expr {[llength $flops] - 1}]
        set distances {}
        foreach flop $flops {
          lappend distances [eco_distance $inst [$block findInst $flop]]
        }
        set best -1
        set best_distance 1e18
        for {set position 0} {$position <= $last} {incr position} {
          if {$position < $last} {
            set distance [expr {[lindex $distances $position] + [lindex $distances $position+1]}]
          } elseif {$last > 0} {
            set distance [expr {[lindex $distances $position-1] + [lindex $distances $position]}]
          } else {
            set distance [expr {2 * [lindex $distances $position]}]
          }
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $position
          }
        }
        lappend options [list $best_distance $name $chain_index [lindex $flops $best]]
      }
    }
    set lengths [dict create]
    foreach chain_index $members {
      dict set lengths $chain_index [llength [lindex $::eco_chains $chain_index 4]]
    }
    set long 0
    dict for {chain_index length} $lengths {
      if {$length > $floor + 1 || ($length == $floor + 1 && [incr long] > $extra)} {
        error "eco: chain $chain_index of $length flops is too long to balance"
      }
    }
    set placed [dict create]
    foreach option [lsort -real -index 0 $options] {
      lassign $option distance name chain_index anchor
      if {[dict exists $placed $name]} {
        continue
      }
      set length [dict get $lengths $chain_index]
      if {$length >= $floor + 1 || ($length == $floor && $long >= $extra)} {
        continue
      }
      if {$length == $floor} {
        incr long
      }
      dict set lengths $chain_index [expr {$length + 1}]
      dict set placed $name 1
      lappend report [eco_chain_link $name $chain_index $anchor $limit]
    }
    if {[dict size $placed] != [llength $names]} {
      error "eco: [expr {[llength $names] - [dict size $placed]}] flops of $domain found no chain"
    }
  }
  return $report
}

# The new flop goes in ahead of the anchor's successor, or ahead of the
# anchor where that ends the chain, so that no chain gets a new last flop.
proc eco_chain_link {name chain_index anchor limit} {
  set block [ord::get_db_block]
  set flops [lindex $::eco_chains $chain_index 4]
  set position [lsearch -exact $flops $anchor]
  if {$position < [llength $flops] - 1} {
    incr position
  }
  set follower [$block findInst [lindex $flops $position]]
  set inst [$block findInst $name]
  set scan_data [$follower findITerm SCD]
  set feed [$scan_data getNet]
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $q connect $net
  }
  $scan_data disconnect
  $scan_data connect [$q getNet]
  [$inst findITerm SCD] connect $feed
  lset ::eco_chains $chain_index 4 [linsert $flops $position $name]

  # scan enable from the nearest flop whose enable net has room
  set best NULL
  set best_distance 1e18
  foreach chain $::eco_chains {
    foreach other_name [lindex $chain 4] {
      set other [$block findInst $other_name]
      set enable [$other findITerm SCE]
      if {$enable eq "NULL" || [$enable getNet] eq "NULL" || $other eq $inst} {
        continue
      }
      set distance [eco_distance $inst $other]
      if {$distance < $best_distance && [eco_loads [$enable getNet]] < $limit} {
        set best_distance $distance
        set best [$enable getNet]
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan enable net has room for $name"
  }
  [$inst findITerm SCE] connect $best
  list $name [lindex $::eco_chains $chain_index 0] [lindex $flops [expr {$position - 1}]]
}

# ------------------------------------------------------------------ dead gates
proc eco_remove_inst {inst} {
  odb::dbInst_destroy $inst
}

# Gates whose outputs drive nothing go, and the gates before them that then
# drive nothing too. Registers, macros, clock gates and dont_touch cells stay.
proc eco_sweep {net_names} {
  set block [ord::get_db_block]
  set removed 0
  set queue $net_names
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$driver isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    set queue [concat $queue $inputs]
  }
  return $removed
}

# ------------------------------------------------------------------ placement
# The given cells go, one after the other, to the nearest free stretch of a
# row that holds them, where free means empty or filled only with fill
# cells. Base cells keep their places, the fill cells under a new cell go,
# and filler_placement fills what is left over. Stretches under blockages
# are left out.
proc eco_legalize {names} {
  set block [ord::get_db_block]

  # base cells that repair moved but kept in size go back home first
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_base_insts $name]} {
      continue
    }
    lassign [dict get $::eco_base_insts $name] master x y orient filler
    if {$master eq [[$inst getMaster] getName] && [lrange [eco_inst_state $inst] 1 3] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }

  set moving [dict create]
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      dict set moving $name 1
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # occupied stretches by row
  set taken [dict create]
  set fillers [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [dict exists $moving [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$master isFiller]} {
      dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set free [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set height [expr {[$box yMax] - $y}]
    set site [[$row getSite] getWidth]
    set start [$box xMin]
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
    lappend intervals [list [$box xMax] [$box xMax]]
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax] + 1} {
        continue
      }
      set end [expr {min($x0, [$box xMax])}]
      if {$end > $start} {
        foreach piece [eco_unblocked $start $end $y [expr {$y + $height}] $blockages] {
          dict lappend free $y [list $y $height [lindex $piece 0] [lindex $piece 1] $site [$box xMin] [$row getOrient]]
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }

  # widest cells first, each to the nearest stretch that holds it
  set order [lsort -integer -decreasing -index 1 [lmap name [dict keys $moving] {
    list $name [[[$block findInst $name] getMaster] getWidth] }]]
  set removed 0
  foreach entry $order {
    set inst [$block findInst [lindex $entry 0]]
    set width [lindex $entry 1]
    lassign [$inst getLocation] want_x want_y
    set best ""
    set best_cost 1e18
    foreach y [lsort -integer -command [list eco_nearer $want_y] [dict keys $free]] {
      if {abs($y - $want_y) >= $best_cost} {
        break
      }
      set index 0
      foreach stretch [dict get $free $y] {
        lassign $stretch y height x0 x1 site origin orient
        if {$x1 - $x0 >= $width && [[$inst getMaster] getHeight] == $height} {
          set x [expr {max($x0, min($x1 - $width, $want_x))}]
          set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
          if {$x + $width > $x1} {
            set x [expr {$origin + (($x1 - $width - $origin) / $site) * $site}]
          }
          set cost [expr {abs($y - $want_y) + abs($x - $want_x)}]
          if {$x >= $x0 && $cost < $best_cost} {
            set best_cost $cost
            set best [list $y $index $x]
          }
        }
        incr index
      }
    }
    if {$best eq ""} {
      error "eco: no free row stretch holds [$inst getName]"
    }
    lassign $best y index best_x
    lassign [lindex [dict get $free $y] $index] y height x0 x1 site origin orient
    $inst setOrient $orient
    $inst setLocation $best_x $y
    $inst setPlacementStatus PLACED
    set pieces {}
    if {$best_x > $x0} {
      lappend pieces [list $y $height $x0 $best_x $site $origin $orient]
    }
    if {$best_x + $width < $x1} {
      lappend pieces [list $y $height [expr {$best_x + $width}] $x1 $site $origin $orient]
    }
    dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]

    # fill cells under the new place
    if {[dict exists $fillers $y]} {
      set kept {}
      foreach filler [dict get $fillers $y] {
        lassign $filler f0 f1 filler_inst
        if {$f1 > $best_x && $f0 < $best_x + $width} {
          odb::dbInst_destroy $filler_inst
          incr removed
        } else {
          lappend kept $filler
        }
      }
      dict set fillers $y $kept
    }
  }
  incr ::eco_fill_removed $removed

  # A new cell inside an exclusive fence joins its group, since the fence
  # keeps out every other cell.
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE" || [llength [$region getGroups]] == 0} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach entry $order {
        set inst [$block findInst [lindex $entry 0]]
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
  puts "eco: [llength $order] cells placed, $removed fill cells removed under them"
}

proc eco_nearer {target a b} {
  expr {abs($a - $target) - abs($b - $target)}
}

proc eco_unblocked {x0 x1 y0 y1 blockages} {
  set pieces [list [list $x0 $x1]]
  foreach blockage $blockages {
    lassign $blockage b0 c0 b1 c1
    if {$c1 <= $y0 || $c0 >= $y1} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$b1 <= $p0 || $b0 >= $p1} {
        lappend next $piece
        continue
      }
      if {$b0 > $p0} {
        lappend next [list $p0 $b0]
      }
      if {$b1 < $p1} {
        lappend next [list $b1 $p1]
      }
    }
    set pieces $next
  }
  return $pieces
}

# Repair may size base logic but never the clock trees, the clock gates or
# the macros, which are held by dont_touch meanwhile.
proc eco_hold_clocks {hold} {
  set block [ord::get_db_block]
  if {!$hold} {
    foreach inst $::eco_held {
      $inst setDoNotTouch 0
    }
    set ::eco_held {}
    return
  }
  set ::eco_held {}
  set queue [list [$block findNet lane_clk] [$block findNet link_clk]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || (![eco_is_buffer $inst] && [$inst findITerm GCLK] eq "NULL")} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::eco_held $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::eco_held $inst
    }
  }
}

# ------------------------------------------------------------------ cells on patched paths
# The fan-in and fan-out cones of the new cells and of the reconnected base
# pins, each bounded by registers, macros and ports. Cells held by dont_touch,
# the clock trees among them, are neither taken nor crossed.
proc eco_patch_path_cells {names pins} {
  set block [ord::get_db_block]
  set found [dict create]
  set forward {}
  set backward {}
  foreach name $names {
    dict set found $name 1
    lappend forward $name
    lappend backward $name
  }
  foreach entry $pins {
    lassign $entry name pin
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    dict set found $name 1
    lappend forward $name
    set net [[eco_iterm $name $pin] getNet]
    if {$net ne "NULL" && [set inst [eco_driver $net]] ne "NULL"} {
      if {![$inst isDoNotTouch] && ![dict exists $found [$inst getName]]} {
        dict set found [$inst getName] 1
        lappend backward [$inst getName]
      }
    }
  }

  foreach direction {forward backward} {
    set queue [set $direction]
    while {[llength $queue] > 0} {
      set inst [$block findInst [lindex $queue end]]
      set queue [lrange $queue 0 end-1]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set nexts {}
        if {$direction eq "forward" && [$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {$load ne $iterm} {
              lappend nexts [$load getInst]
            }
          }
        } elseif {$direction eq "backward" && [$iterm isInputSignal]} {
          set nexts [eco_driver $net]
        }
        foreach next $nexts {
          if {$next eq "NULL"} {
            continue
          }
          set name [$next getName]
          if {[$next isDoNotTouch] || [dict exists $found $name] || [[$next getMaster] isFiller]} {
            continue
          }
          dict set found $name 1
          if {![[$next getMaster] isSequential] && ![[$next getMaster] isBlock]} {
            lappend queue $name
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Every other cell, and every net that such a cell drives, is held by
# dont_touch while setup is repaired; eco_hold_outside 0 releases them.
proc eco_hold_outside {hold {names {}}} {
  set block [ord::get_db_block]
  if {!$hold} {
    foreach object $::eco_outside_held {
      $object setDoNotTouch 0
    }
    set ::eco_outside_held {}
    return
  }
  set ::eco_outside_held {}
  set inside [dict create]
  foreach name $names {
    dict set inside $name 1
  }
  foreach inst [$block getInsts] {
    if {[dict exists $inside [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isFiller]} {
      continue
    }
    $inst setDoNotTouch 1
    lappend ::eco_outside_held $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend ::eco_outside_held $net
      }
    }
  }
}

# Cells to place: new ones and base cells of another size.
proc eco_changed_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    if {![dict exists $::eco_base_insts $name] || [lindex [dict get $::eco_base_insts $name] 0] ne [[$inst getMaster] getName]} {
      lappend names $name
    }
  }
  return $names
}

proc eco_new_since_base {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::eco_base_insts [$inst getName]] && ![[$inst getMaster] isFiller]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# ------------------------------------------------------------------ wires
# Nets whose pins changed or moved since the last route lose their wires.
proc eco_destroy_touched_wires {} {
  set block [ord::get_db_block]
  set destroyed 0
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set state [eco_net_state $net]
    if {[dict exists $::eco_route_state $name] && [dict get $::eco_route_state $name] eq $state} {
      continue
    }
    dict set ::eco_route_state $name $state
    dict set ::eco_rerouted $name 1
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $touched nets touched, $destroyed wires destroyed"
}

# ------------------------------------------------------------------ figures
proc eco_worst_slack {kind} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach group {lane_clk link_clk} {
      set paths [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1 -scenes $corner]
      if {[llength $paths] > 0} {
        set worst [expr {min($worst, [get_property [lindex $paths 0] slack])}]
      }
    }
  }
  return $worst
}

proc eco_counts {} {
  set block [ord::get_db_block]
  set counts [dict create added 0 repair 0 resized 0 removed 0 moved 0 fill $::eco_fill_removed]
  set present [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [eco_inst_state $inst]
    if {[lindex $state 4]} {
      continue
    }
    if {![dict exists $::eco_base_insts $name]} {
      dict incr counts added
      if {$name ni $::eco_created} {
        dict incr counts repair
      }
      continue
    }
    set base [dict get $::eco_base_insts $name]
    if {[lindex $base 0] ne [lindex $state 0]} {
      dict incr counts resized
    }
    if {[lrange $base 1 3] ne [lrange $state 1 3]} {
      dict incr counts moved
    }
  }
  dict for {name base} $::eco_base_insts {
    if {![lindex $base 4] && ![dict exists $present $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

proc eco_drc_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

# Violations of a router report, each as its sources (net:NAME, inst:NAME)
# and its box in um.
proc eco_drc_violations {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set violations {}
  set number {(-?[0-9.]+)}
  foreach {- sources x1 y1 x2 y2} [regexp -all -inline \
      "srcs:\\s*(\[^\n\]*)\\s*bbox = \\($number, $number\\) - \\($number, $number\\)" $text] {
    lappend violations [list $sources [list $x1 $y1 $x2 $y2]]
  }
  return $violations
}

# ------------------------------------------------------------------ metal-only edits
# Every instance, fill included, with its master, place, orientation and
# placement status.
proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# Cells added, removed, resized or moved since the state given, as
# {kind name} pairs.
proc eco_cell_changes {before} {
  set after [eco_cell_state]
  set changes {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changes [list added $name]
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
      lappend changes [list resized $name]
    }
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
      lappend changes [list moved $name]
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changes [list removed $name]
    }
  }
  return $changes
}

# Pin edits on dont_touch nets and cells, which odb refuses, with the hold
# lifted for the edit and put back after it.
proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

proc eco_attach {iterm net} {
  eco_disconnect $iterm
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}

# ------------------------------------------------------------------ spare pool
proc eco_is_tie_net {net} {
  regexp {^spare_[A-Za-z0-9]+_tie(hi|lo)[0-9]+$} [$net getName]
}

# A spare gate takes a patch gate's place: its inputs leave the pool's tie
# nets and its pins join the patch nets, while it keeps its name and place.
# Its dont_touch is lifted until the patch's nets are chosen.
proc eco_use_spare {spare master connections} {
  set inst [[ord::get_db_block] findInst $spare]
  if {$inst eq "NULL"} {
    error "eco: no spare $spare in the base"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: spare $spare is a [[$inst getMaster] getName], not a $master"
  }
  if {![eco_spare_is_free $inst]} {
    error "eco: spare $spare is not free: an output drives a net or an input is off the pool's tie nets"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      eco_disconnect $iterm
    }
  }
  $inst setDoNotTouch 0
  eco_connect_list $spare $connections
}

proc eco_spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![eco_is_tie_net $net])} {
      return 0
    }
  }
  return 1
}

# A used spare whose pin the router cannot reach beside a neighbour's pin
# hands its connections to the nearest free spare of its type, and goes
# back to the pool with its inputs on tie nets of the given kind. A spare
# given up so is not taken again: the router met the same pins round after
# round where a later swap took it back.
set ::eco_given_up {}
proc eco_swap_spare {spare kind limit cost} {
  set block [ord::get_db_block]
  set inst [$block findInst $spare]
  set master [$inst getMaster]
  set best NULL
  set best_distance 1e18
  lappend ::eco_given_up $spare
  foreach other [$block getInsts] {
    if {[$other getMaster] ne $master || $other eq $inst || ![regexp {^spare_[A-Za-z0-9]+_g[0-9]+$} [$other getName]]} {
      continue
    }
    if {[$other getName] in $::eco_given_up} {
      continue
    }
    set distance [eco_distance $inst $other]
    if {$distance < $best_distance && [eco_spare_is_free $other]} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free [$master getName] to take the place of $spare"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [list [[$iterm getMTerm] getName] $net]
      eco_disconnect $iterm
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      eco_disconnect $iterm
    }
  }
  foreach connection $connections {
    lassign $connection pin net
    eco_attach [$best findITerm $pin] $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      eco_attach $iterm [eco_nearest_tie $inst $kind $limit $cost]
    }
  }
  return [$best getName]
}

# The tie net of a kind (hi or lo) nearest to a cell that has room for one
# more load; each load that a net holds adds cost um to its distance.
proc eco_nearest_tie {inst kind limit cost} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists ::eco_tie_nets]} {
    set ::eco_tie_nets [dict create hi {} lo {}]
    foreach net [$block getNets] {
      if {[regexp {^spare_[A-Za-z0-9]+_tie(hi|lo)[0-9]+$} [$net getName] - net_kind]} {
        dict lappend ::eco_tie_nets $net_kind $net
      }
    }
  }
  set best NULL
  set best_cost 1e18
  foreach net [dict get $::eco_tie_nets $kind] {
    set loads [eco_loads $net]
    if {$loads >= $limit} {
      continue
    }
    set value [expr {[eco_distance $inst [eco_driver $net]] / double($dbu) + $cost * $loads}]
    if {$value < $best_cost} {
      set best_cost $value
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco: no tie-$kind net of the pool has room for [$inst getName]"
  }
  return $best
}

# Base gates that drive nothing once the patch is in stay where they are:
# their inputs go to tie nets and their outputs lose their nets. The gates
# before them that then drive nothing follow. Registers, macros, clock gates
# and dont_touch cells are left as they are. Returns {gate master {pin net ...}}
# for each gate freed.
proc eco_free_gates {net_names kind limit cost} {
  set block [ord::get_db_block]
  set freed {}
  set queue $net_names
  while {[llength $queue] > 0} {
    set name [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [eco_loads $net] > 0} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$driver isDoNotTouch]} {
      continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set ties {}
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        eco_disconnect $iterm
        if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
          if {[$pin_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$pin_net getWire]
          }
          odb::dbNet_destroy $pin_net
        }
      } elseif {[$iterm isInputSignal]} {
        lappend queue [$pin_net getName]
        set tie [eco_nearest_tie $driver $kind $limit $cost]
        eco_attach $iterm $tie
        lappend ties [[$iterm getMTerm] getName] [$tie getName]
      }
    }
    lappend freed [list [$driver getName] [$master getName] $ties]
  }
  return $freed
}

# The free spare diode nearest to a pin, its DIODE pin still open.
proc eco_free_diode {iterm} {
  set best NULL
  set best_distance 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[A-Za-z0-9]+_d[0-9]+$} [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm DIODE]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} {
      continue
    }
    set distance [eco_distance $inst [$iterm getInst]]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare diode for [[$iterm getInst] getName]"
  }
  return $best
}

# ------------------------------------------------------------------ wires by value
# A net's wire as a list of operations with layers, vias and pins by name,
# which eco_wire_restore writes back in another session, shape for shape.
proc eco_wire_ops {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set ops {}
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend ops [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend ops [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend ops [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend ops [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend ops [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        error "eco: the wire of [$net getName] has a non-default rule, which is not copied"
      } $::odb::dbWireDecoder_END_DECODE {
        break
      }
  }
  return $ops
}

proc eco_wire_restore {net ops} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  # junction ids of the source wire to those of the copy
  set ids [dict create]
  foreach op $ops {
    set values [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        $encoder newPath [$tech findLayer [lindex $values 0]] [lindex $values 1]
      }
      junction {
        $encoder newPath [dict get $ids [lindex $values 0]] [lindex $values 1]
      }
      short {
        $encoder newPathShort [dict get $ids [lindex $values 0]] [$tech findLayer [lindex $values 1]] [lindex $values 2]
      }
      virtual {
        $encoder newPathVirtualWire [dict get $ids [lindex $values 0]] [$tech findLayer [lindex $values 1]] \
          [lindex $values 2]
      }
      point {
        dict set ids [lindex $values 0] [$encoder addPoint {*}[lrange $values 1 end]]
      }
      via {
        dict set ids [lindex $values 0] [$encoder addVia [$block findVia [lindex $values 1]]]
      }
      tech_via {
        dict set ids [lindex $values 0] [$encoder addTechVia [$tech findVia [lindex $values 1]]]
      }
      rect {
        $encoder addRect {*}$values
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $values 0]] findITerm [lindex $values 1]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $values 0]]
      }
    }
  }
  $encoder end
}

# ------------------------------------------------------------------ route with every other net held
# The router moves other nets' wires to make way, dont_touch or not. So the
# nets to route go alone into a session read from DEF, in which every other
# net is special, with its shapes as special wires that the router only
# keeps clear of. Runs in that session: writes the new wires as a Tcl file.
proc eco_route_held {def names_file routes_file bottom_layer iterations drc_file} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  read_def $def
  set block [ord::get_db_block]
  set handle [open $names_file]
  set names [read $handle]
  close $handle
  set routed [dict create]
  foreach name $names {
    dict set routed $name 1
  }

  set held 0
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[dict exists $routed [$net getName]]} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
  }
  puts "eco: [llength $names] nets to route, $held nets held as special wires"

  set_routing_layers -signal $bottom_layer-$::grt_max_layer
  set_global_routing_layer_adjustment Metal2 $::grt_adjust_metal2
  set_global_routing_layer_adjustment Metal3 $::grt_adjust_metal3
  set_global_routing_layer_adjustment Metal4 $::grt_adjust_upper
  set_global_routing_layer_adjustment Metal5 $::grt_adjust_upper
  # A higher bottom layer bounds the guides alone: the detailed router keeps
  # its own, since pins in the crowded pool have no way in from above.
  global_route
  detailed_route -bottom_routing_layer $::drt_bottom_layer -top_routing_layer $::drt_top_layer \
    -droute_end_iter $iterations -output_drc $drc_file -verbose 1

  set handle [open $routes_file w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts $handle [list $name [eco_wire_ops $net]]
    }
  }
  close $handle
}

# In the stage's own session: the named nets lose their wires, are routed
# apart with every other net held, and take the new wires back.
proc eco_route_apart {names bottom_layer tag {iterations ""}} {
  if {$iterations eq ""} {
    set iterations $::drt_end_iteration
  }
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set stem $::results/11_eco_route_$tag
  write_def $stem.def
  set handle [open $stem.nets w]
  puts $handle [join $names \n]
  close $handle
  set ::env(ECO_HELD_ROUTE) [list $stem.def $stem.nets $stem.routes $bottom_layer $iterations \
    $::reports/11_eco_drc_$tag.rpt]
  set status [catch {exec {*}$::env(ECO_ROUTE_RUN) $::env(FLOW_DIR)/11_eco_metal.tcl > $::reports/11_eco_route_$tag.log 2>@1} message]
  unset ::env(ECO_HELD_ROUTE)
  if {$status} {
    error "eco: the route of $tag ended in error, see $::reports/11_eco_route_$tag.log ($message)"
  }
  set handle [open $stem.routes]
  while {[gets $handle line] >= 0} {
    lassign $line name ops
    eco_wire_restore [$block findNet $name] $ops
  }
  close $handle
  file delete $stem.def
}
