# ==============================================================================
# spares.tcl
# Spare cell pool for metal-only changes
# ==============================================================================
# Sourced after the first global placement. Each cluster is a block of fixed
# cells on legal sites, so the placer and the legalizer work round it and no
# later stage moves it.

set spare_dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------ geometry
proc spare_um {value} {
  return [expr {$value / double($::spare_dbu)}]
}

proc spare_overlaps {box other {margin 0.0}} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  expr {$x1 < $u2 + $margin && $u1 < $x2 + $margin && $y1 < $v2 + $margin && $v1 < $y2 + $margin}
}

proc spare_inside_core {box} {
  lassign $box x1 y1 x2 y2
  lassign $::fp_core_polygon left bottom right - - top
  lassign $::fp_notch_box - - notch_x notch_y
  set core_left [lindex $::fp_core_polygon 8]
  set core_step_y [lindex $::fp_core_polygon 9]
  if {$x1 < $core_left || $x2 > $right || $y1 < $bottom || $y2 > $top} {
    return 0
  }
  # the lower-left notch
  expr {!($x1 < $left && $y1 < $core_step_y)}
}

# Obstacles: macros with their clearance, placement blockages of any kind
# (the density caps mark the crowded mouths), fences and the pool so far.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin $::spare_macro_clearance
      lappend boxes [list [expr {[spare_um [$box xMin]] - $margin}] [expr {[spare_um [$box yMin]] - $margin}] \
                          [expr {[spare_um [$box xMax]] + $margin}] [expr {[spare_um [$box yMax]] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  foreach box $::fp_sliver_boxes {
    lappend boxes $box
  }
  # The ADC nets cross the lane strips from the notch's pins into the hub, so
  # clusters keep clear of the strips.
  set margin $::spare_lane_clearance
  foreach entry $::fp_lane_boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  return $boxes
}

proc spare_near_corner {box} {
  lassign $box x1 y1 x2 y2
  foreach point $::spare_corner_points {
    lassign $point x y
    set dx [expr {max($x1 - $x, 0.0, $x - $x2)}]
    set dy [expr {max($y1 - $y, 0.0, $y - $y2)}]
    if {hypot($dx, $dy) < $::spare_corner_keepout} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------ rows
# Row lines by y, each a list of {x_min x_max orient} segments in um.
proc spare_rows {} {
  set rows [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict lappend rows $y [list [spare_um [$box xMin]] [spare_um [$box xMax]] [$row getOrient]]
  }
  return $rows
}

proc spare_row_orient {rows y_dbu x1 x2} {
  if {![dict exists $rows $y_dbu]} {
    return ""
  }
  foreach segment [dict get $rows $y_dbu] {
    lassign $segment left right orient
    if {$x1 >= $left && $x2 <= $right} {
      return $orient
    }
  }
  return ""
}

# ------------------------------------------------------------------ cluster layout
# Cells go left to right in rows of at most width um, from the origin up.
# Returns {box places} with places as {master x_dbu y_dbu orient}, or "" where
# a row is missing.
proc spare_layout {masters origin_x origin_y width rows} {
  set db [ord::get_db]
  set dbu $::spare_dbu
  set site [expr {round($::spare_site_width * $dbu)}]
  set height [expr {round($::spare_row_height * $dbu)}]
  set x0 [expr {round($origin_x * $dbu / $site) * $site}]
  set first_row [lindex [lsort -integer [dict keys $rows]] 0]
  set y0 [expr {$first_row + round(($origin_y * $dbu - $first_row) / $height) * $height}]
  set limit [expr {round($width * $dbu)}]
  set x $x0
  set y $y0
  set places {}
  set x_max $x0
  foreach master $masters {
    set cell_width [[$db findMaster $master] getWidth]
    if {$x > $x0 && $x + $cell_width > $x0 + $limit} {
      set x $x0
      incr y $height
    }
    lappend places [list $master $x $y]
    incr x $cell_width
    set x_max [expr {max($x_max, $x)}]
  }
  set box [list [spare_um $x0] [spare_um $y0] [spare_um $x_max] [spare_um [expr {$y + $height}]]]
  set placed {}
  for {set line $y0} {$line <= $y} {incr line $height} {
    set orient [spare_row_orient $rows $line [spare_um $x0] [spare_um $x_max]]
    if {$orient eq ""} {
      return ""
    }
    dict set placed $line $orient
  }
  set result {}
  foreach place $places {
    lassign $place master x y
    lappend result [list $master $x $y [dict get $placed $y]]
  }
  return [list $box $result]
}

# The nearest legal spot to a target, searched on rings of growing size.
proc spare_find_spot {masters target width rows obstacles} {
  lassign $target target_x target_y
  set step $::spare_search_step
  for {set ring 0} {$ring * $step <= $::spare_search_reach} {incr ring} {
    set offsets {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) == $ring} {
          lappend offsets [list [expr {hypot($i, $j)}] $i $j]
        }
      }
    }
    foreach offset [lsort -real -index 0 $offsets] {
      lassign $offset - i j
      set layout [spare_layout $masters [expr {$target_x + $i * $step}] [expr {$target_y + $j * $step}] $width $rows]
      if {$layout eq ""} {
        continue
      }
      set box [lindex $layout 0]
      if {![spare_inside_core $box] || [spare_near_corner $box]} {
        continue
      }
      set clear 1
      foreach obstacle $obstacles {
        if {[spare_overlaps $box $obstacle $::spare_cluster_spacing]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $layout
      }
    }
  }
  return ""
}

# ------------------------------------------------------------------ targets
proc spare_centroid {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no instance matches $patterns"
  }
  list [spare_um [expr {$sum_x / $count}]] [spare_um [expr {$sum_y / $count}]]
}

proc spare_expand {recipe} {
  set masters {}
  foreach {master count} $recipe {
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# ------------------------------------------------------------------ domain of a spare flop
# The nearest flop whose reset is a real net gives the clock port and reset.
proc spare_flop_domain {x y} {
  set block [ord::get_db_block]
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm RESET_B] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      continue
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL" || ![info exists ::spare_reset_nets([$reset getName])]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [llength [$clock getBTerms]] == 0} {
      continue
    }
    lassign [$inst getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $clock $reset]
    }
  }
  if {$best eq ""} {
    error "spares: no flop on an ungated clock with a synchronized reset"
  }
  return $best
}

# Synchronized resets: nets on flop reset pins that a cell drives, the reset
# synchronizers' buffer trees, and not a tie cell or a port.
proc spare_find_reset_nets {} {
  array unset ::spare_reset_nets
  foreach net [[ord::get_db_block] getNets] {
    set resets 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$resets > 0 && $driver ne "" && ![string match sg13g2_tie* $driver]} {
      set ::spare_reset_nets([$net getName]) $resets
    }
  }
  if {[array size ::spare_reset_nets] == 0} {
    error "spares: no synchronized reset net found"
  }
  puts "spares: reset nets [lsort [array names ::spare_reset_nets]]"
}

# ------------------------------------------------------------------ one cluster
proc spare_insert_cluster {cluster layout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $layout box places
  set gates {}
  set flops {}
  set ties {}
  set counters [dict create g 0 f 0 d 0 hi 0 lo 0]
  set inputs {}
  foreach place $places {
    lassign $place master x y orient
    switch -glob $master {
      sg13g2_tiehi { set kind hi }
      sg13g2_tielo { set kind lo }
      sg13g2_antenna* { set kind d }
      sg13g2_sdf* { set kind f }
      default { set kind g }
    }
    set name "spare_${cluster}_$kind[dict get $counters $kind]"
    dict incr counters $kind
    if {[$block findInst $name] ne "NULL"} {
      error "spares: $name exists already"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    switch $kind {
      hi - lo { lappend ties [list $kind $inst] }
      f { lappend flops $inst }
      g {
        lappend gates $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend inputs $iterm
          }
        }
      }
    }
  }

  # tie nets, flop data pins first on the low ones
  set tie_nets {hi {} lo {}}
  foreach tie $ties {
    lassign $tie kind inst
    set net [odb::dbNet_create $block "spare_${cluster}_tie$kind[llength [dict get $tie_nets $kind]]"]
    [$inst findITerm [expr {$kind eq "hi" ? "L_HI" : "L_LO"}]] connect $net
    dict lappend tie_nets $kind $net
  }
  set loads [dict create]
  foreach net [concat [dict get $tie_nets hi] [dict get $tie_nets lo]] {
    dict set loads $net 0
  }
  set flop_data [lmap inst $flops { $inst findITerm D }]
  set order [concat [lmap iterm $flop_data { list lo $iterm }] [lmap iterm $inputs { list any $iterm }]]
  set turn 0
  foreach entry $order {
    lassign $entry wanted iterm
    set kinds [expr {$wanted eq "lo" ? {lo} : ($turn % 2 ? {hi lo} : {lo hi})}]
    incr turn
    set chosen ""
    foreach kind $kinds {
      foreach net [dict get $tie_nets $kind] {
        if {[dict get $loads $net] < $::spare_tie_loads} {
          set chosen $net
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      error "spares: cluster $cluster has too few tie cells for [llength $order] inputs"
    }
    $iterm connect $chosen
    dict incr loads $chosen
  }

  # flops: ungated clock, synchronized reset and scan enable of their domain
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lassign [spare_flop_domain $x $y] clock reset
    [$inst findITerm CLK] connect $clock
    [$inst findITerm RESET_B] connect $reset
    [$inst findITerm SCE] connect $scan_enable
  }
  return [list [llength $gates] [llength $flops] [llength $ties]]
}

# ------------------------------------------------------------------ result stage
# The divider's last stage and the result registers are the fixed ends of
# ECO 2's cones. Left free, the timing-driven placement put the two 1.2 mm
# apart, across the notch, and the cone mapped onto spares missed 6.25 ns by
# 2.1 ns, so both stand in a fence round the result-stage cluster.
proc spare_result_fence {box} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $::spare_result_registers {
      if {[regexp $pattern $name] && [$inst findITerm CLK] ne "NULL"} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    error "spares: no register of the result stage found"
  }
  lassign $box x1 y1 x2 y2
  set margin $::spare_result_margin
  set x1 [expr {$x1 - $margin}]
  set y1 [expr {$y1 - $margin}]
  set x2 [expr {$x2 + $margin}]
  set y2 [expr {$y2 + $margin}]

  # A fence that overlaps another fence or a full placement blockage fails
  # detailed placement (DPL-0036), as the lane strips beside the notch did,
  # so each such overlap is cut off along the side that keeps the most of it.
  set dbu [$block getDbUnitsPerMicron]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend obstacles {*}[$region getBoundaries]
  }
  foreach bbox $obstacles {
    set bx1 [expr {[$bbox xMin] / double($dbu)}]
    set by1 [expr {[$bbox yMin] / double($dbu)}]
    set bx2 [expr {[$bbox xMax] / double($dbu)}]
    set by2 [expr {[$bbox yMax] / double($dbu)}]
    if {$bx1 >= $x2 || $bx2 <= $x1 || $by1 >= $y2 || $by2 <= $y1} {
      continue
    }
    set cuts [list [list [expr {max($x1, $bx2)}] $y1 $x2 $y2] [list $x1 $y1 [expr {min($x2, $bx1)}] $y2] \
      [list $x1 [expr {max($y1, $by2)}] $x2 $y2] [list $x1 $y1 $x2 [expr {min($y2, $by1)}]]]
    set kept [lindex [lsort -real -decreasing -index 4 [lmap cut $cuts {
      lassign $cut cx1 cy1 cx2 cy2
      list $cx1 $cy1 $cx2 $cy2 [expr {max(0.0, $cx2 - $cx1) * max(0.0, $cy2 - $cy1)}]
    }]] 0]
    lassign $kept x1 y1 x2 y2
  }
  fence result_stage INCLUSIVE [list $x1 $y1 $x2 $y2] $members
}

# ------------------------------------------------------------------ pool
proc spare_cluster_masters {recipe} {
  set diodes [expr {[dict exists $recipe diodes] ? [dict get $recipe diodes] : 0}]
  set masters [spare_expand [dict remove $recipe diodes]]
  set inputs 0
  set db [ord::get_db]
  foreach master $masters {
    if {[string match sg13g2_sdf* $master]} {
      incr inputs
      continue
    }
    foreach mterm [[$db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $::spare_tie_loads - 1) / $::spare_tie_loads}]
  set low [expr {($ties + 1) / 2}]
  concat $masters [lrepeat $diodes $::spare_diode] [lrepeat $low sg13g2_tielo] [lrepeat [expr {$ties - $low}] sg13g2_tiehi]
}

proc insert_spare_pool {} {
  set block [ord::get_db_block]
  set rows [spare_rows]
  set obstacles [spare_obstacles]
  spare_find_reset_nets
  set site [[lindex [$block getRows] 0] getSite]
  set ::spare_site_width [spare_um [$site getWidth]]
  set ::spare_row_height [spare_um [$site getHeight]]
  set ::spare_clusters {}

  # congested corners: the notch's inner corner, the descriptor SRAM's
  # upper-left corner and the foot of the column gap
  set ::spare_corner_points [list [lrange $::fp_notch_box 2 3]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::fp_desc_master} {
      set box [$inst getBBox]
      lappend ::spare_corner_points [list [spare_um [$box xMin]] [spare_um [$box yMax]]]
    }
  }
  lassign $::fp_gap_box gap_left gap_bottom gap_right
  lappend ::spare_corner_points [list $gap_left $gap_bottom] [list $gap_right $gap_bottom]

  # result stage first, then the units, then the grid
  set targets [list [list rs [spare_centroid $::spare_result_stage] $::spare_result_recipe $::spare_result_width]]
  foreach unit $::spare_units {
    lappend targets [list unit [spare_centroid [list $unit.*]] $::spare_recipe $::spare_cluster_width]
  }
  lassign $::fp_core_polygon - bottom right - - top left
  lassign $::spare_grid_pitch pitch_x pitch_y
  for {set y [expr {$bottom + $pitch_y / 2.0}]} {$y < $top} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$left + $pitch_x / 2.0}]} {$x < $right} {set x [expr {$x + $pitch_x}]} {
      lappend targets [list grid [list $x $y] $::spare_recipe $::spare_cluster_width]
    }
  }

  set index 0
  set skipped 0
  foreach target $targets {
    lassign $target kind point recipe width
    set masters [spare_cluster_masters $recipe]
    # grid points are kept only where a cluster fits close by
    set reach $::spare_search_reach
    if {$kind eq "grid"} {
      set ::spare_search_reach $::spare_grid_reach
    }
    set layout [spare_find_spot $masters $point $width $rows $obstacles]
    set ::spare_search_reach $reach
    if {$layout eq ""} {
      if {$kind ne "grid"} {
        error "spares: no room for the $kind cluster near $point"
      }
      incr skipped
      continue
    }
    set cluster [expr {$kind eq "rs" ? "rs" : [format c%02d $index]}]
    if {$kind ne "rs"} {
      incr index
    }
    lassign [spare_insert_cluster $cluster $layout] gates flops ties
    lappend obstacles [lindex $layout 0]
    if {$kind eq "rs"} {
      spare_result_fence [lindex $layout 0]
    }
    lappend ::spare_clusters [list $cluster $kind [lindex $layout 0]]
    puts [format "spares: cluster %-4s %-5s at %s, %d gates, %d flops, %d tie cells" $cluster $kind \
      [lmap value [lindex $layout 0] { format %.1f $value }] $gates $flops $ties]
  }
  puts "spares: [llength $::spare_clusters] clusters, $skipped grid points without room"

  # gates, ties and diodes kept from sizing and removal; flops stay free for
  # the tree builder, which stops on a dont-touch sink
  set kept {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      if {[$inst findITerm CLK] eq "NULL"} {
        lappend kept [$inst getName]
      }
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets spare_*]
  global_connect
}

# ------------------------------------------------------------------ pool report
proc report_spare_pool {file} {
  set block [ord::get_db_block]
  set by_master [dict create]
  set by_cluster [dict create]
  set area 0.0
  set widest 0
  set widest_net ""
  set flops {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    dict incr by_master [$master getName]
    dict incr by_cluster [lindex [split $name _] 1]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie* [$net getName]]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $by_master]]
  set placed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![[$inst getMaster] isBlock]} {
      incr placed
    }
  }
  set core_area 0.0
  set points [concat $::fp_core_polygon [lrange $::fp_core_polygon 0 1]]
  for {set index 0} {$index < [llength $::fp_core_polygon]} {incr index 2} {
    lassign [lrange $points $index [expr {$index + 3}]] x1 y1 x2 y2
    set core_area [expr {$core_area + $x1 * $y2 - $x2 * $y1}]
  }
  set core_area [expr {abs($core_area) / 2.0}]

  set report [open $file w]
  puts $report [format "spare cells          %d of %d placed cells (%.2f %%)" $total $placed [expr {100.0 * $total / $placed}]]
  puts $report [format "spare area           %.0f um2, %.3f %% of the L core" $area [expr {100.0 * $area / $core_area}]]
  puts $report [format "widest tie net       %d loads (%s)" $widest $widest_net]
  puts $report ""
  puts $report "by type"
  foreach master [lsort [dict keys $by_master]] {
    puts $report [format "  %-24s %4d" $master [dict get $by_master $master]]
  }
  puts $report ""
  puts $report "by cluster"
  foreach cluster [lsort [dict keys $by_cluster]] {
    puts $report [format "  %-6s %4d" $cluster [dict get $by_cluster $cluster]]
  }
  puts $report ""
  # chain and place of each spare flop, where the chains are stitched
  set chain_of [dict create]
  if {[file exists $::results/scan_chains.txt]} {
    set handle [open $::results/scan_chains.txt]
    set chain ""
    set place 0
    while {[gets $handle line] >= 0} {
      set line [string trim $line]
      if {[string match "chain *" $line]} {
        set chain [lindex $line 1]
        set place 0
      } elseif {$line ne "" && [string index $line 0] ne "#"} {
        dict set chain_of $line "$chain/[incr place]"
      }
    }
    close $handle
  }
  puts $report "spare flop, clock net, its loads, reset net, chain/place, scan input net, scan output net"
  foreach inst $flops {
    set values {}
    foreach pin {CLK RESET_B SCD Q} {
      set net [[$inst findITerm $pin] getNet]
      lappend values [expr {$net eq "NULL" ? "open" : [$net getName]}]
    }
    lassign $values clock reset scan_in scan_out
    set loads [expr {$clock eq "open" ? 0 : [llength [[$block findNet $clock] getITerms]] - 1}]
    set place [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : "none"}]
    puts $report "  [$inst getName]  $clock  $loads  $reset  $place  $scan_in  $scan_out"
  }
  close $report
  if {$widest > $::spare_tie_loads} {
    error "spares: tie net $widest_net has $widest loads, over $::spare_tie_loads"
  }
}
