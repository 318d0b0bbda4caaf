# ==============================================================================
# 7_cts.tcl
# Clock trees, early SRAM clock branches and timing repair
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/regions.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/nets.tcl

# ------------------------------------------------------------------ SRAM clock pins off the trees
# The SRAM clock pins hang on early branches after the trees are built, so the
# tree builder must not balance them against the registers.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach port {A_CLK B_CLK} {
    set iterm [$inst findITerm $port]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins held off the trees"

# ------------------------------------------------------------------ reset distribution
# Repeated repair had strung the reset nets into chains of up to 40 buffers,
# 6.9 ns from lane_rst_n through the test bypass to the clear pins, which
# missed the 7.0 ns bound in shift. The buffers between each reset driver
# and the clear pins are removed, and the nets are buffered afresh.
set reset_buffers [reset_buffer_chains]
puts "cts: [llength $reset_buffers] buffers removed from the reset nets"
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}
estimate_parasitics -placement
repair_design -case_ports

# ------------------------------------------------------------------ port buffers
buffer_ports_at_logic $port_buffer
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement

# ------------------------------------------------------------------ fences lifted for the tree
# The tree builder keeps its buffers out of every region, so leaf buffers of
# fenced registers landed outside their fence, some behind a macro, with
# slews of 0.7 ns at the registers. The fences are taken off for the tree
# and put back with the same cells after it.
set fences {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [$region getRegionType] $boxes $members]
  odb::dbRegion_destroy $region
}

# ------------------------------------------------------------------ register trees
# Leaves fill up to the fanout limit where slew allows. The skew bound keeps
# the gated branches, which the builder balances coarsely, within reach of the
# free ones.
clock_tree_synthesis -root_buf $cts_root_buffer -sink_clustering_size $cts_leaf_sinks \
  -max_sink_slew $cts_max_sink_slew -max_skew $cts_max_skew

foreach fence $fences {
  lassign $fence name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    $group addInst [$block findInst $member]
  }
}
puts "cts: [llength $fences] fences put back"

# ------------------------------------------------------------------ root buffers beside their ports
# The builder puts the root buffer near the middle of its tree, which left
# link_clk's port driving 0.38 mm of wire. Beside the port, the chip's driver
# sees the buffer's input alone, and the buffer drives that wire.
set dbu [$block getDbUnitsPerMicron]
foreach clock {lane_clk link_clk} {
  set port_net [$block findNet $clock]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [$iterm getInst]
  }
  if {[llength $loads] != 1} {
    error "cts: $clock drives [llength $loads] pins at its port, not one root buffer"
  }
  set root [lindex $loads 0]
  set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  lassign [$root getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $cts_leaf_reach * $dbu} {
    continue
  }
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 5 * $dbu)}]
  $root setLocation $x $y
  puts "cts: [$root getName] placed beside the $clock port"
}

# ------------------------------------------------------------------ leaf buffers beside their sinks
# A leaf buffer far from its sinks is moved to their centre, and joins the
# fence that it then stands in.
set moved 0
foreach tree_net [concat [clock_tree_nets [$block findNet lane_clk]] [clock_tree_nets [$block findNet link_clk]]] {
  lassign $tree_net name loads sinks ports
  set net [$block findNet $name]
  if {$sinks == 0 || $ports > 0} {
    continue
  }
  set driver NULL
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$driver eq "NULL" || $count == 0} {
    continue
  }
  set center_x [expr {round($sum_x / $count)}]
  set center_y [expr {round($sum_y / $count)}]
  lassign [$driver getLocation] x y
  if {abs($x - $center_x) + abs($y - $center_y) > $cts_leaf_reach * $dbu} {
    $driver setLocation $center_x $center_y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their sinks"
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
estimate_parasitics -placement
read_tree_constraints

# ------------------------------------------------------------------ early leaves of the ADC capture registers
# The ADC inputs' hold budget counts from the mean register arrival, and their
# capture registers stood at the late end of the tree at the fast corner, up
# to 0.07 ns after the port reference, so that nearly every input took a
# delay cell. A leaf of registers alone, at least half of them such ones, is
# fed one level earlier, from the net that feeds its own driver, where that
# net has room under the fanout limit and is not the port's. The other
# registers on such a leaf are the trigger's and the decimator's, which take
# the samples. A buffer left driving nothing goes. On the 8k base of release
# 1.6 this fed 11 leaves early, and the ADC inputs took 131 hold cells, where
# a layout without it took 193.
set raised 0
set emptied {}
foreach tree_net [clock_tree_nets [$block findNet lane_clk]] {
  lassign $tree_net name loads sinks ports
  set net [$block findNet $name]
  if {$sinks == 0 || $sinks != $loads || $ports > 0} {
    continue
  }
  set driver NULL
  set matched 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set sink_name [[$iterm getInst] getName]
    foreach pattern $cts_early_sinks {
      if {[string match $pattern $sink_name]} {
        incr matched
        break
      }
    }
  }
  if {2 * $matched < $sinks || $driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    continue
  }
  set input [$driver findITerm A]
  set parent NULL
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq "NULL" || [$parent findITerm A] eq "NULL" || [[$parent findITerm A] getNet] eq "NULL"} {
    continue
  }
  set feed [[$parent findITerm A] getNet]
  if {[llength [$feed getBTerms]] > 0 || [llength [$feed getITerms]] - 1 >= $cts_max_fanout} {
    continue
  }
  set parent_net [$input getNet]
  $input disconnect
  $input connect $feed
  incr raised
  if {[llength [$parent_net getITerms]] == 1} {
    lappend emptied $parent
  }
}
foreach parent $emptied {
  set output_net [[$parent findITerm X] getNet]
  odb::dbInst_destroy $parent
  odb::dbNet_destroy $output_net
}
puts "cts: $raised leaves of [join $cts_early_sinks { }] fed one level earlier, [llength $emptied] buffers left empty removed"
estimate_parasitics -placement

# ------------------------------------------------------------------ early SRAM branches
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# ungated net of its tree whose arrival puts the pin cts_sram_lead ahead of
# the mean register arrival at the slow corner. A few rounds correct the
# estimate of the buffer and wire delay by what the timer then reads. Only
# strong tree buffers feed a branch: a weak one driving the long branch wire
# slowed its own registers by 1 ns.
# A second buffer beside the feeding tree buffer drives the branch wire, which
# runs up to cts_sram_reach. Hung on the trunk net itself, two such wires
# loaded one lane trunk with 1.2 mm and made every register below it the
# latest of the tree.
proc tree_trunk_pins {clock} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet $clock]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [string match sram_clock* [$inst getName]]} {
        continue
      }
      if {[[$inst getMaster] getName] in $::cts_sram_feed_cells} {
        lappend found [list $output [$output getNet]]
      }
      lappend queue [$output getNet]
    }
  }
  return $found
}

proc iterm_xy {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# driver pin or port of a net, in um
proc net_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_xy $iterm]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc place_at {inst xy} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $xy x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# net of the root buffer, the one load of the clock port
proc clock_root_net {clock} {
  set loads {}
  foreach iterm [[[ord::get_db_block] findNet $clock] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $clock drives [llength $loads] pins at its port, not one root buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# The branches start below the root buffer, so that the port keeps one load.
set sram_buffers {}
foreach entry $sram_clock_pins {
  lassign $entry iterm clock
  # beside the pin, in the capture fence on the channel side of the macro
  lassign [iterm_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
    set y [expr {[$box yMin] / double($dbu) - $cts_sram_buffer_gap}]
  } else {
    set y [expr {[$box yMax] / double($dbu) + $cts_sram_buffer_gap}]
  }
  set source [clock_root_net $clock]
  $iterm connect $source
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set buffer [insert_buffer -buffer_cell $cts_sram_buffer -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name sram_clock -net_name sram_clock]
  set feed [insert_buffer -buffer_cell $cts_sram_buffer -load_pins [get_pins [get_full_name $buffer]/A] \
    -location [net_source_xy $source] -buffer_name sram_clock_feed -net_name sram_clock_feed]
  lappend sram_buffers [list $iterm $clock [get_full_name $buffer] $pin_name [get_full_name $feed]]
}
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
estimate_parasitics -placement

for {set round 0} {$round < $cts_sram_rounds} {incr round} {
  set means [dict create]
  foreach clock {lane_clk link_clk} {
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {![[$inst getMaster] isBlock] && [$inst findITerm GCLK] eq "NULL"} {
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    dict set means $clock [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  }
  set moved 0
  foreach entry $sram_buffers {
    lassign $entry iterm clock buffer_name pin_name feed_name
    set feed_buffer [$block findInst $feed_name]
    set input [$feed_buffer findITerm A]
    set target [expr {[dict get $means $clock] - $cts_sram_lead}]
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set feed_net [$input getNet]
    set feed 0.0
    foreach feed_iterm [$feed_net getITerms] {
      if {[$feed_iterm isOutputSignal]} {
        set feed [get_property [get_pins "[[$feed_iterm getInst] getName]/X"] arrival_max_rise]
      }
    }
    set delay [expr {$arrival - $feed}]
    if {abs($arrival - $target) <= $cts_sram_tolerance} {
      continue
    }
    # the trunk net whose arrival plus this branch's own delay comes closest
    lassign [iterm_xy $iterm] x y
    set best ""
    set best_error 1e9
    set latest 1e9
    if {$cts_ring_lead_min > 0 && [[[$iterm getInst] getMaster] getName] eq $fp_ring_master} {
      set latest [expr {[dict get $means $clock] - $cts_ring_lead_min}]
    }
    foreach trunk [tree_trunk_pins $clock] {
      lassign $trunk output net
      lassign [iterm_xy $output] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $cts_sram_reach} {
        continue
      }
      # a ring bank's branch never ends later than its floor allows
      set estimate [expr {[get_property [get_pins [[$output getInst] getName]/X] arrival_max_rise] + $delay}]
      if {$estimate > $latest} {
        continue
      }
      set error [expr {abs($estimate - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    if {$best ne "" && $best ne [$input getNet]} {
      $input disconnect
      $input connect $best
      place_at $feed_buffer [net_source_xy $best]
      incr moved
    }
  }
  puts "cts: round $round moved $moved SRAM clock branches"
  if {$moved == 0} {
    break
  }
  detailed_placement -max_displacement $dpl_max_displacement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------ tree nets over their limit
# The SRAM branches join trunk nets, and a tree builder's leaf can exceed the
# sink limit, so such nets are split here before the tree is checked.
if {[split_clock_nets {lane_clk link_clk} $cts_leaf_sinks $cts_max_fanout $cts_eco_units $cts_eco_leaf_sinks] > 0} {
  join_exclusive_regions
  detailed_placement -max_displacement $dpl_max_displacement
  estimate_parasitics -placement
}
set_dont_touch [concat [lmap entry $sram_buffers { get_cells [lindex $entry 2] }] \
                      [lmap entry $sram_buffers { get_cells [lindex $entry 4] }]]

# ------------------------------------------------------------------ non-default rule on the tree's own trunks
# The tree builder puts its double-spacing rule on the port nets, and
# insert_buffer hands a net's rule on to the nets that it cuts from it, so the
# SRAM branches took it from the port nets too. Each such net takes two tracks
# a gcell edge: the lane_clk stub, whose pin stands in the three-track gcell
# row over the notch's top edge, ran along that row into the corner column,
# and the SRAM branch wires crowded the gap's corners. The stubs are a few um
# long and the branches have a buffer at each end, so they keep the plain
# rule.
set plain_rule 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]] > 0 || [string match sram_clock* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr plain_rule
  }
}
puts "cts: $plain_rule port and SRAM branch nets back on the plain rule"

# ------------------------------------------------------------------ constraints against the tree
read_tree_constraints
report_clock_trees $reports/7_cts_clocks_built.txt $cts_leaf_sinks $cts_max_fanout

# ------------------------------------------------------------------ repair at both corners
# Slew, load and fanout are repaired with the test inputs held, as sign-off
# checks them. With scan_en free, the repair buffers its tree again.
repair_design -case_ports

# SRAM inputs get an extra hold margin for the repair alone, as a pin
# uncertainty on the macro clock pins, and it is taken off for the reports.
# The setup repair keeps the buffers that placement and the first global route
# put in: rebuilt here, on paths that all met, the new ones could not enter the
# exclusive channel fences, so the scan enable and read data buffering of the
# channel registers landed in the hub below the lower banks, and about 120
# more wires climbed the column gap and crowded its corners.
read_tree_constraints 1
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
set_sram_hold_margin $sram_hold_margin
set_port_hold_margin $port_hold_margin
repair_timing -hold -hold_margin $cts_hold_margin
set_sram_hold_margin 0.0
set_port_hold_margin 0.0
split_clock_nets {lane_clk link_clk} $cts_leaf_sinks $cts_max_fanout $cts_eco_units $cts_eco_leaf_sinks
join_exclusive_regions
detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose

# ------------------------------------------------------------------ reports
estimate_parasitics -placement
read_tree_constraints
report_clock_trees $reports/7_cts_clocks.txt $cts_leaf_sinks $cts_max_fanout
report_corners $reports/7_cts_timing.txt

source $::env(FLOW_DIR)/save.tcl
