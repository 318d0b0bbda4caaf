# ==============================================================================
# checks.tcl
# Stage checks on macros, supplies and constraints
# ==============================================================================
# Each check stops the stage with an error, so that make fails there.

# ------------------------------------------------------------------ macros
# Every macro must be placed and fixed, inside the L die, on the manufacturing
# grid, in an allowed orientation and clear of every other macro.
proc check_macros {} {
  global fp_die_polygon fp_notch_box fp_macro_orients
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$grid <= 0} {
    set grid 1
  }
  set die_x0 0.0
  set die_y0 0.0
  set die_x1 0.0
  set die_y1 0.0
  foreach {x y} $fp_die_polygon {
    set die_x1 [expr {max($die_x1, $x)}]
    set die_y1 [expr {max($die_y1, $y)}]
  }
  lassign $fp_notch_box notch_x0 notch_y0 notch_x1 notch_y1

  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
      lappend faults [format "%s at (%.3f %.3f %.3f %.3f) leaves the die" $name $x0 $y0 $x1 $y1]
    } elseif {$x0 < $notch_x1 && $y0 < $notch_y1} {
      lappend faults [format "%s at (%.3f %.3f) reaches into the notch" $name $x0 $y0]
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
      lappend faults [format "%s origin (%.4f %.4f) is off the %.3f um grid" $name \
        [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] [expr {$grid / double($dbu)}]]
    }
    if {[$inst getOrient] ni $fp_macro_orients} {
      lappend faults "$name is in orientation [$inst getOrient], not one of $fp_macro_orients"
    }
    foreach {other other_box} $boxes {
      lassign $other_box ox0 oy0 ox1 oy1
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
  if {[llength $boxes] == 0} {
    lappend faults "no macro found"
  }
  foreach fault $faults {
    puts "check: macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] macro faults"
  }
  puts "check: [expr {[llength $boxes] / 2}] macros placed, legal and apart"
}

# ------------------------------------------------------------------ supplies
# Every supply pin of every instance, macros included, must be on a supply net.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open < 20} {
          puts "check: supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "check: $open of $pins supply pins are not connected"
  }
  puts "check: all $pins supply pins connected"
}

# ------------------------------------------------------------------ constraints
# The object queries of the SDC are watched while it is read: one that
# matches nothing, without -quiet, is a fault. The tool only warns.
proc read_checked_sdc {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks}
  set ::sdc_unmatched {}
  foreach command $commands {
    rename ::$command ::sdc_plain_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set found [uplevel 1 [list ::sdc_plain_@COMMAND@ {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "@COMMAND@ $args"
      }
      return $found
    }]
  }
  set status [catch {uplevel #0 [list read_sdc $file]} result]
  foreach command $commands {
    rename ::$command {}
    rename ::sdc_plain_$command ::$command
  }
  if {$status} {
    error $result
  }
  foreach query $::sdc_unmatched {
    puts "check: constraint: $query matches nothing"
  }
  if {[llength $::sdc_unmatched] > 0} {
    error "check: [llength $::sdc_unmatched] constraint queries in $file match nothing"
  }
  puts "check: every object query of $file matched"
}

# Endpoints without a timing check: register data pins and output ports.
proc check_endpoints {report} {
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {(\d+) unconstrained endpoint} $text -> count]} {
    puts [string trim $text]
    error "check: $count unconstrained endpoints, listed in $report"
  }
  if {[string trim $text] ne ""} {
    puts [string trim $text]
    error "check: unread output of check_setup in $report"
  }
  puts "check: no unconstrained endpoint"
}

# ------------------------------------------------------------------ congestion report of the last route
# The router writes its report only when a route leaves markers, and a clean
# route keeps the markers of an earlier one in the database (GRT-1279), which
# then reach the report. Before the last route of a stage, the old report and
# markers are removed, and a clean route leaves an empty report.
proc clear_congestion_report {file} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
  file delete -force $file
}

proc finish_congestion_report {file} {
  if {![file exists $file]} {
    close [open $file w]
  }
  set report [open $file r]
  set text [read $report]
  close $report
  set tracks 0
  set edges 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr tracks [expr {$usage - $capacity}]
      incr edges
    }
  }
  puts "congestion: last route leaves $edges gcells over capacity by $tracks tracks ($file)"
}
