# ==============================================================================
# regions.tcl
# Repair cells join the fence they stand in or serve
# ==============================================================================

# Repair puts buffers on the nets of fenced cells where the wire needs them,
# some inside an exclusive fence. Those join its group, so that legalization
# keeps them there instead of pushing them out to the fence's edge. A cell
# that stands in a fence but shares no net with its members or macros, such
# as a scan enable buffer, goes to the centre of its nets instead. Joined,
# such cells had held their nets in the ring channels, and each crossed the
# column gap twice. A clock tree cell goes to the centre of its loads alone,
# so that its own branch keeps its shape, and a cell whose centre lies on a
# macro or in a fence stays and joins.
proc join_exclusive_regions {} {
  set block [ord::get_db_block]
  join_macro_pin_fences
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::fp_macro_halo * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list macro [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set boxes {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set group [box_group_at $boxes $x $y]
    if {$group eq ""} {
      continue
    }
    if {[serves_group $inst $group]} {
      $group addInst $inst
      incr joined
      continue
    }
    lassign [net_centre $inst] centre_x centre_y
    if {$centre_x ne "" && [box_group_at [concat $boxes $macros] $centre_x $centre_y] eq ""} {
      $inst setLocation $centre_x $centre_y
      incr moved
    } else {
      $group addInst $inst
      incr joined
    }
  }
  puts "regions: $joined repair cells joined the exclusive fences they stand in, $moved others moved out to their nets"
}

proc box_group_at {boxes x y} {
  foreach entry $boxes {
    lassign $entry group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $group
    }
  }
  return ""
}

# a net of the cell reaches a member of the group or a macro
proc serves_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([$other_inst getGroup] eq $group || [[$other_inst getMaster] isBlock])} {
        return 1
      }
    }
  }
  return 0
}

# mean place of the other pins on the cell's nets, of the loads alone for a
# cell of a clock tree
proc net_centre {inst} {
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || ($pin ne "" && [llength [get_property $pin clocks]] > 0))} {
      set clock_cell 1
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ($clock_cell && ![$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [[$other getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {"" ""}
  }
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

# ------------------------------------------------------------------ cells on macro pins
# Repair puts its buffers and new tie cells on an SRAM pin at the pin itself,
# in the halo between the macro and its capture fence. As no member of that
# exclusive fence, such a cell was legalized to the first free row beyond the
# macro and its neighbour: a FIFO output buffer and the ties of FIFO inputs
# stood 246 um above their pins, over the descriptor. Every free cell on a
# macro pin therefore joins the exclusive fence that faces the pin, at the
# point of the fence nearest to it.
proc join_macro_pin_fences {} {
  global fp_macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {2 * $fp_macro_halo * $dbu}]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set joined 0
  set moved 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set facing {}
      set nearest $reach
      foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        set distance [expr {max($x0 - $pin_x, 0, $pin_x - $x1) + max($y0 - $pin_y, 0, $pin_y - $y1)}]
        if {$distance <= $nearest} {
          set nearest $distance
          set facing $fence
        }
      }
      if {$facing eq {}} {
        continue
      }
      lassign $facing group x0 y0 x1 y1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x < $x0 || $x > $x1 - [$master getWidth] || $y < $y0 || $y > $y1 - [$master getHeight]} {
          set x [expr {min(max($pin_x - [$master getWidth] / 2, $x0), $x1 - [$master getWidth])}]
          set y [expr {min(max($pin_y - [$master getHeight] / 2, $y0), $y1 - [$master getHeight])}]
          $inst setLocation $x $y
          incr moved
        }
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "regions: $joined cells on macro pins joined the fences facing the pins, $moved of them moved"
}
