# ==============================================================================
# views.tcl
# Abstract, timing models, parasitics and constraints for hand-off
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
set results $::env(RESULTS)
set views   $::env(VIEWS)
set logs    $::env(VIEWS_LOGS)
set step    $::env(VIEW_STEP)
set name    $design_top

proc read_libraries {corners} {
  global cell_lib_slow cell_lib_fast sram_dir sram_masters sram_lib_slow sram_lib_fast
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [set cell_lib_$corner]
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[set sram_lib_$corner].lib
    }
  }
}

proc worst_slack {kind args} {
  set slacks [lmap path [find_timing_paths -path_delay $kind {*}$args] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Rectangles whose union is the die polygon: horizontal slabs between the
# polygon's y values, merged where neighbouring slabs have the same spans.
proc die_rectangles {block} {
  set dbu [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set edges {}
  set ys {}
  foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
    lassign $point x1 y1
    lassign $next x2 y2
    lappend ys $y1
    if {$x1 == $x2 && $y1 != $y2} {
      lappend edges [list $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
  }
  set ys [lsort -integer -unique $ys]
  set slabs {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set xs {}
    foreach edge $edges {
      lassign $edge x bottom top
      if {$bottom <= $low && $top >= $high} {
        lappend xs $x
      }
    }
    set spans [lsort -integer $xs]
    if {[llength $slabs] > 0 && [lindex $slabs end 2] eq $spans} {
      lset slabs end 1 $high
    } else {
      lappend slabs [list $low $high $spans]
    }
  }
  set rectangles {}
  foreach slab $slabs {
    lassign $slab low high spans
    foreach {x0 x1} $spans {
      lappend rectangles [lmap value [list $x0 $low $x1 $high] {expr {double($value) / $dbu}}]
    }
  }
  return $rectangles
}

# ------------------------------------------------------------------ abstract
if {$step eq "abstract"} {
  read_db $results/final.odb
  set block [ord::get_db_block]
  set raw $logs/${name}_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw

  # The writer blocks every occupied layer over the whole bounding box,
  # notch included, and counts the notch's own keep-outs as occupied
  # (TopMetal2). The obstructions are written again as the L on each layer
  # up to the highest one the block draws on, and the L goes on OVERLAP, so
  # that the chip can place and route in the notch.
  set top_level 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set rectangles [die_rectangles $block]
  set shape_lines [lmap box $rectangles {format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box}]

  set tech [ord::get_db_tech]
  set lines {}
  set dropped {}
  set in_obs 0
  foreach line [split [read_file $raw] "\n"] {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obs 1
      lappend lines $line
      continue
    }
    if {$in_obs && [regexp {^  END\s*$} $line]} {
      lappend lines "    LAYER OVERLAP ;" {*}$shape_lines $line
      set in_obs 0
      continue
    }
    if {!$in_obs} {
      lappend lines $line
      continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set level [[$tech findLayer $layer_name] getRoutingLevel]
      if {$level > $top_level} {
        lappend dropped $layer_name
      } else {
        lappend lines $line {*}$shape_lines
      }
    } elseif {![regexp {^\s*(RECT|POLYGON)\s} $line]} {
      error "views: unexpected line in the abstract's obstructions: $line"
    }
  }
  write_file $views/$name.lef [join $lines "\n"]
  puts "views: abstract with [llength $rectangles] rectangles a layer, dropped [join $dropped { }] above level $top_level"
}

# ------------------------------------------------------------------ abstract as a reader sees it
if {$step eq "readback"} {
  read_lef $tech_lef
  read_lef $views/$name.lef
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "views: no macro $name in $views/$name.lef"
  }
  set out [open $logs/lef_readback.txt w]
  puts $out [format "size %.3f %.3f" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
  foreach obstruction [$master getObstructions] {
    puts $out [format "obs %s %.3f %.3f %.3f %.3f" [[$obstruction getTechLayer] getName] \
      [expr {[$obstruction xMin] / 1000.0}] [expr {[$obstruction yMin] / 1000.0}] \
      [expr {[$obstruction xMax] / 1000.0}] [expr {[$obstruction yMax] / 1000.0}]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getSigType] \
          [[$box getTechLayer] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
          [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
      }
    }
  }
  close $out
}

# ------------------------------------------------------------------ constraints of one mode
# Read with both corners and the final parasitics, as the final stage does,
# so that the port delays count from the mean arrival of the built tree.
# The driving cell comes out naming the slow library, which would put slow
# drivers on the fast corner, so the library is taken off again.
if {$step eq "sdc"} {
  set mode $::env(VIEW_MODE)
  read_libraries {slow fast}
  read_db $results/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
  }
  set ::clock_tree_built 1
  read_checked_sdc $::env(VIEW_SDC)
  set written $logs/${name}_${mode}_written.sdc
  write_sdc $written
  set handoff {}
  set model {}
  foreach line [split [read_file $written] "\n"] {
    if {[string match "set_driving_cell *" $line]} {
      lappend handoff [regsub { -library \S+} $line {}]
    } else {
      lappend handoff $line
      lappend model $line
    }
  }
  write_file $views/${name}_${mode}.sdc [join $handoff "\n"]
  write_file $logs/${name}_${mode}_model.sdc [join $model "\n"]
}

# ------------------------------------------------------------------ constraints as the chip reads them
if {$step eq "sdc_readback"} {
  set mode $::env(VIEW_MODE)
  read_libraries {slow fast}
  read_db $results/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $results/final.spef
  }
  read_checked_sdc $views/${name}_${mode}.sdc
  foreach corner {slow fast} {
    foreach kind {max min} {
      puts [format "views: %s %s %s worst slack %.3f ns" $mode $corner $kind [worst_slack $kind -scenes $corner]]
    }
  }
}

# ------------------------------------------------------------------ parasitics and timing model of one corner
# One corner a session, because with both loaded the fast model takes slow
# figures (here the slow minimum period). The model reads the func
# constraints of the grade at which the layout is closed, without driving cells, which would count into every arc from
# the clock port.
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  read_libraries $corner
  read_db $results/final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${name}_$corner.spef
  read_spef -corner $corner $views/${name}_$corner.spef
  set ::clock_tree_built 1
  read_checked_sdc $logs/${name}_$::env(VIEW_MODEL_SDC)_model.sdc
  write_timing_model -corner $corner -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

  foreach kind {max min} {
    puts [format "views: model %s %s worst slack %.3f ns" $corner $kind [worst_slack $kind]]
  }
}
