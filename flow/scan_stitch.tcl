# ==============================================================================
# scan_stitch.tcl
# Scan flop table, and scan chains stitched from a chain order
# ==============================================================================
# The chains are first cut by the places of the plain first placement, and
# cut again, and stitched again, by the places of the final global
# placement, which moves registers up to about 900 um from where they were.

# Walks each flop's clock back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return none
    }
    set net [$input getNet]
  }
  return none
}

# Each scan flop with its place, in um, and the clock port that drives it.
proc write_scan_flops {file} {
  set table [open $file w]
  puts $table "# instance x_um y_um clock master"
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {$scan_enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $table [format "%s %.2f %.2f %s %s" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [clock_root [$inst findITerm CLK]] [[$inst getMaster] getName]]
  }
  close $table
}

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

# Stitches the chains of a chain order file: each flop's scan input joins the
# net of the one before, and the last flop drives scan_out through a buffer
# of its own. Stitched again, a chain keeps its placed buffer and the flops
# keep their output nets.
proc scan_stitch {file} {
  set block [ord::get_db_block]
  set chains {}
  set handle [open $file]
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

  set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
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
        set net_name "scan_q_[incr stitched]"
        while {[$block findNet $net_name] ne "NULL"} {
          set net_name "scan_q_[incr stitched]"
        }
        $q connect [odb::dbNet_create $block $net_name]
      }
      set previous [$q getNet]
    }

    set port_net [[$block findBTerm $scan_out] getNet]
    set buffer_name "scan_out_buffer_[string map {[ _ ] {}} $scan_out]"
    set buffer [$block findInst $buffer_name]
    if {$buffer ne "NULL"} {
      [$buffer findITerm A] connect $previous
    } else {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          remove_dead $driver
        }
      }
      set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $port_net
    }
    puts "scan: $scan_in -> [llength $flops] flops -> $scan_out"
  }

  # new buffers take their supplies from the rules of the grid
  global_connect

  # every scan input must now be driven, and every flop's output drive one
  foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
      error "scan: [$inst getName] is on no chain"
    }
  }
}

# Total Manhattan length of the chains' hops between flops, in um.
proc scan_hop_length {file} {
  set block [ord::get_db_block]
  set total 0.0
  set previous ""
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string match "chain *" $line]} {
      set previous ""
      continue
    }
    set inst [$block findInst $line]
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set total [expr {$total + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  close $handle
  return [expr {$total / double([$block getDbUnitsPerMicron])}]
}
