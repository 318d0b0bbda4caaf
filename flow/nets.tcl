# ==============================================================================
# nets.tcl
# Port buffers and reset buffer chains
# ==============================================================================

proc is_plain_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# ------------------------------------------------------------------ port buffers
# Every port that switches meets buffers alone: a port whose net holds a
# register, a gate, a delay cell or a diode gets a buffer of its own, kept
# from later repair. test_mode and scan_en are static and drive
# buffer trees already.
proc buffer_ports_at_logic {buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {lane_clk link_clk test_mode scan_en}} {
      continue
    }
    set buffered 1
    foreach iterm [$net getITerms] {
      if {![is_plain_buffer [$iterm getInst]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      continue
    }
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer -net_name port_net]
    # An output's own logic loads go back ahead of the buffer, which then
    # drives the port alone.
    if {[$bterm getIoType] eq "OUTPUT"} {
      set inst [$block findInst [get_full_name $buffer]]
      set feed [[$inst findITerm A] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $feed
        }
      }
    }
    set_dont_touch $buffer
    incr count
  }
  puts "nets: $count port buffers inserted"
}

# ------------------------------------------------------------------ reset chains
# Names of the plain buffers between each clear pin and the first cell ahead
# of it that is not one.
proc reset_buffer_chains {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  foreach inst [$block getInsts] {
    set clear [$inst findITerm RESET_B]
    if {$clear eq "NULL" || [$clear getNet] eq "NULL"} {
      continue
    }
    set net [$clear getNet]
    while {![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_plain_buffer $driver] || [$driver isDoNotTouch]} {
        break
      }
      dict set found [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  dict keys $found
}
