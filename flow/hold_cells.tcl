# ==============================================================================
# hold_cells.tcl
# Hold and delay cells of the layout by class
# ==============================================================================
# A hold cell is one that the hold repair put in (named hold*). Its class
# follows the chain of buffers and delay cells it stands in: back to an ADC
# data port, forward to an SRAM pin, back to another port, or elsewhere.

proc hold_chain_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc hold_chain_source {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return none
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![hold_chain_cell $driver]} {
      return cell
    }
    set inst $driver
  }
  return none
}

proc hold_chain_reaches_macro {inst} {
  set queue [list $inst]
  for {set steps 0} {$steps < 256 && [llength $queue] > 0} {incr steps} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        return 1
      }
      if {[hold_chain_cell $load]} {
        lappend queue $load
      }
    }
  }
  return 0
}

proc report_hold_cells {file} {
  set classes [dict create "ADC inputs" 0 "SRAM inputs" 0 "other inputs" 0 elsewhere 0]
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set source [hold_chain_source $inst]
    if {[string match "port adc_data*" $source]} {
      set class "ADC inputs"
    } elseif {[hold_chain_reaches_macro $inst]} {
      set class "SRAM inputs"
    } elseif {[string match "port *" $source]} {
      set class "other inputs"
    } else {
      set class elsewhere
    }
    dict incr classes $class
    dict incr masters [[$inst getMaster] getName]
  }
  set report [open $file w]
  puts $report [format "%-14s %5d" "hold cells" [tcl::mathop::+ {*}[dict values $classes]]]
  dict for {class count} $classes {
    puts $report [format "  %-12s %5d" $class $count]
  }
  dict for {master count} $masters {
    puts $report [format "  %-22s %5d" $master $count]
  }
  close $report
}
