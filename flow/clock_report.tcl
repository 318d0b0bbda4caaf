# ==============================================================================
# clock_report.tcl
# Skew, insertion delay and leaf sizes of clock trees
# ==============================================================================

# Latencies are the timer's clock arrivals with the tree propagated: the late
# arrival at the slow corner and the early one at the fast corner, both with
# OCV. Macros are reported apart from the registers, against their mean. The
# report fails on a clock without a tree, a leaf over the sink limit, an
# unclocked SRAM clock pin, and a scan enable without buffers.

# {net loads sinks ports} of every net of the tree, through buffers, inverters
# and clock gates; a leaf is a net with a register or macro among its loads.
proc clock_tree_nets {root_net} {
  set leaves {}
  set seen [dict create]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output NULL
      if {![$master isBlock]} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set output $candidate
          }
        }
      }
      set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$output ne "NULL" && $cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter] \
          || [string match *slgcp* [$master getName]])} {
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        incr sinks
      }
    }
    lappend leaves [list [$net getName] $loads $sinks [llength [$net getBTerms]]]
  }
  return $leaves
}

proc clock_tree_stats {values} {
  set count [llength $values]
  set sum [tcl::mathop::+ {*}$values]
  list [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]
}

proc report_clock_trees {file max_leaf_sinks max_fanout} {
  set block [ord::get_db_block]
  set out [open $file w]
  set faults {}

  foreach clock {lane_clk link_clk} {
    set registers {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm GCLK] eq "NULL"} {
        lappend registers $pin
      }
    }
    if {[llength $registers] == 0} {
      lappend faults "$clock reaches no register"
      continue
    }

    # latency at each corner
    set late {}
    set early {}
    set slews {}
    foreach pin $registers {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
      lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    lassign [clock_tree_stats $late] slow_min slow_mean slow_max
    lassign [clock_tree_stats $early] fast_min fast_mean fast_max
    set root [$block findNet $clock]
    set root_loads {}
    foreach iterm [$root getITerms] {
      lappend root_loads [[[$iterm getInst] getMaster] getName]
    }
    puts $out [format "clock %s: %d registers, port drives %s" $clock [llength $registers] $root_loads]
    puts $out [format "  slow late   insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $slow_min $slow_mean $slow_max [expr {$slow_max - $slow_min}]]
    puts $out [format "  fast early  insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $fast_min $fast_mean $fast_max [expr {$fast_max - $fast_min}]]
    set slews [lsort -real -decreasing -index 0 $slews]
    puts $out [format "  worst register clock slew %.3f ns at %s" {*}[lindex $slews 0]]

    # macro clock pins against the register mean
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach port {A_CLK B_CLK} {
        set iterm [$inst findITerm $port]
        if {$iterm eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        set pin [get_pins "[$inst getName]/$port"]
        if {$net eq "NULL" || [llength [get_property $pin clocks]] == 0} {
          if {$clock eq "lane_clk"} {
            lappend faults "[$inst getName]/$port has no clock"
          }
          continue
        }
        if {[get_name [lindex [get_property $pin clocks] 0]] ne $clock} {
          continue
        }
        set slow_lead [expr {$slow_mean - [get_property $pin arrival_max_rise]}]
        set fast_lead [expr {$fast_mean - [get_property $pin arrival_min_rise]}]
        set floor ""
        if {$::cts_ring_lead_min > 0 && [[$inst getMaster] getName] eq $::fp_ring_master} {
          set floor [format ", ring floor %.2f %s" $::cts_ring_lead_min \
            [expr {$slow_lead >= $::cts_ring_lead_min ? "met" : "BELOW"}]]
        }
        puts $out [format "  macro %-40s %s lead slow %.3f fast %.3f ns, slew %.3f ns%s" [$inst getName] $port \
          $slow_lead $fast_lead [get_property $pin slew_max] $floor]
      }
    }

    # leaves and fanout
    set histogram [dict create]
    set widest 0
    set leaf_count 0
    foreach tree_net [clock_tree_nets [$block findNet $clock]] {
      lassign $tree_net name loads sinks ports
      if {$loads > $max_fanout} {
        lappend faults "$clock: net $name drives $loads loads, over $max_fanout"
      }
      if {$sinks == 0} {
        continue
      }
      incr leaf_count
      dict incr histogram $loads
      set widest [expr {max($widest, $loads)}]
      if {$ports > 0} {
        lappend faults "$clock: the port net drives $sinks sinks directly, without a tree"
      } elseif {$loads > $max_leaf_sinks} {
        lappend faults "$clock: leaf net $name drives $loads loads, over $max_leaf_sinks"
      }
    }
    set spread {}
    foreach loads [lsort -integer [dict keys $histogram]] {
      lappend spread "$loads:[dict get $histogram $loads]"
    }
    puts $out [format "  leaf nets %d, widest %d loads, loads:nets %s" $leaf_count $widest $spread]
  }

  # scan enable tree
  set buffers 0
  set widest 0
  set queue [list [$block findNet scan_en]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts $out [format "scan_en: %d buffers and inverters, widest net %d loads" $buffers $widest]
  if {$buffers == 0} {
    lappend faults "scan_en has no buffer tree"
  }
  if {$widest > $max_fanout} {
    lappend faults "scan_en: a net of its tree drives $widest loads, over $max_fanout"
  }

  foreach fault $faults {
    puts $out "fault: $fault"
  }
  close $out
  set handle [open $file]
  puts -nonewline [read $handle]
  close $handle
  if {[llength $faults] > 0} {
    error "clock report: [llength $faults] faults, listed in $file"
  }
}
