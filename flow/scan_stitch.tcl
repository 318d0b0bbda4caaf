# ==============================================================================
# scan_stitch.tcl
# Scan chains from scan_chains.txt, ports to the ends
# ==============================================================================

set db [ord::get_db]
set chains {}
set handle [open $results/scan_chains.txt]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[string match "chain *" $line]} {
    lappend chains [list [lindex $line 3] [lindex $line 4] {}]
    continue
  }
  lset chains end 2 [concat [lindex $chains end 2] [list $line]]
}
close $handle

# Removes a cell whose outputs no longer drive anything, and the cells before
# it that only fed it (the tie and buffer that held scan_out low).
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  puts "scan: removing [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads == 0} {
          remove_dead $driver
        }
      }
    }
  }
}

set buffer_master [$db findMaster sg13g2_buf_2]
set stitched 0
foreach chain $chains {
  lassign $chain scan_in scan_out flops
  set previous [[$block findBTerm $scan_in] getNet]
  foreach name $flops {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no instance $name"
    }
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[incr stitched]"]
    }
    set previous [$q getNet]
  }

  # the last flop drives scan_out through a buffer of its own
  set port_net [[$block findBTerm $scan_out] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_dead $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[string map {[ _ ] {}} $scan_out]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  puts "scan: $scan_in -> [llength $flops] flops -> $scan_out"
}

# the new buffers take their supplies from the rules of the grid
global_connect

# every scan input must now be driven
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "scan: [$inst getName] is on no chain"
  }
}
