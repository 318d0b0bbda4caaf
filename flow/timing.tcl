# ==============================================================================
# timing.tcl
# Constraints against the tree and slack at both corners
# ==============================================================================

# ------------------------------------------------------------------ constraints against the tree
# The port budgets count from the mean register arrival, which the SDC reads
# off the timer, so it is read again once parasitics of the current wires
# are estimated or extracted. Repair reads it with the test inputs free, so
# that it also sees the shift paths, such as the reset pins' bypass from the
# reset ports; reports read it as sign-off does.
proc read_tree_constraints {{free_test_inputs 0}} {
  set ::clock_tree_built 1
  set ::sdc_free_test_inputs $free_test_inputs
  # A second read adds to the first, so the held test inputs are let go here.
  if {$free_test_inputs} {
    unset_case_analysis [get_ports {test_mode scan_en}]
  }
  read_checked_sdc $::env(SDC_FUNC)
}

# ------------------------------------------------------------------ hold margin into the SRAMs
# The SRAMs' hold need is about 1 ns at the slow corner and their models are
# estimates, so their inputs are repaired to a margin over the hold
# uncertainty. It is set as a pin uncertainty on the macro clock pins for the
# repair alone; 0 restores the clock's own value.
proc set_sram_hold_margin {margin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach port {A_CLK B_CLK} {
      if {[$inst findITerm $port] ne "NULL"} {
        lappend pins [get_pins "[$inst getName]/$port"]
      }
    }
  }
  if {$margin > 0} {
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# ------------------------------------------------------------------ hold margin at the data inputs
# Sign-off reads the hold of the data inputs' capture registers up to
# port_hold_margin closer than the flow does, so those registers are repaired
# to that much more, as a pin uncertainty on their clock pins for the repair
# alone. It adds to the repair's own margin, and 0 restores the clock's value.
proc set_port_hold_margin {margin} {
  set inputs [get_ports {adc_data[*] trig_in link_dn_valid link_dn_data[*] link_up_ready}]
  set pins {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend pins $clock_pin
    }
  }
  if {[llength $pins] == 0} {
    error "timing: no register captures the data inputs"
  }
  if {$margin > 0} {
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $pins
  } else {
    unset_clock_uncertainty -hold $pins
  }
}

# ------------------------------------------------------------------ slack at each corner
proc report_corners {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {kind check} {max setup min hold} {
      foreach group {lane_clk link_clk} {
        set paths [find_timing_paths -path_group $group -path_delay $kind -group_path_count 1 -scenes $corner]
        if {[llength $paths] == 0} {
          puts $out [format "%-4s %-5s %-8s none" $corner $check $group]
          continue
        }
        set path [lindex $paths 0]
        puts $out [format "%-4s %-5s %-8s slack %7.3f ns  %s" $corner $check $group [get_property $path slack] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
  foreach corner {slow fast} {
    foreach kind {max min} {
      report_checks -scenes $corner -path_delay $kind -group_path_count 1 -fields {fanout capacitance slew} \
        -digits 3 >> [file rootname $file]_paths.txt
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file rootname $file]_electrical.txt
  set handle [open $file]
  puts -nonewline [read $handle]
  close $handle
}
