# ==============================================================================
# fences.tcl
# Tie cells and fences for capture and lane registers
# ==============================================================================

source $results/floorplan_data.tcl

# ------------------------------------------------------------------ tie cells
# One tie cell a pin, so that the ties of the SRAM pins can join their fences
# and no constant net spans the die. A separation above zero also keeps the
# later repair from merging them again.
repair_tie_fanout -separation $fp_tie_separation

# ------------------------------------------------------------------ fences
proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"}
}

proc is_tie {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  expr {$inputs == 0 && $outputs == 1}
}

# Registers whose D input is reached from the nets through at most $levels
# gates or buffers, with those gates when $gates is set.
proc registers_behind {nets levels {gates 0}} {
  set found {}
  set passed {}
  for {set level 0} {$level <= $levels && [llength $nets] > 0} {incr level} {
    set following {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        if {$level < $levels} {
          lappend passed $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $following]
  }
  if {$gates} {
    lappend found {*}$passed
  }
  lsort -unique $found
}

# Registers whose Q output reaches the nets through at most $levels gates or
# buffers.
proc registers_before {nets levels} {
  set found {}
  for {set level 0} {$level <= $levels && [llength $nets] > 0} {incr level} {
    set preceding {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [is_tie $inst]} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend preceding [$input getNet]
          }
        }
      }
    }
    set nets [lsort -unique $preceding]
  }
  lsort -unique $found
}

# A region of one or more boxes for the cells, with the ties of their inputs,
# such as those holding a register's reset.
proc fence {name type box insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [is_tie [$driver getInst]]} {
          lappend insts [$driver getInst]
        }
      }
    }
  }
  set insts [lsort -unique $insts]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  if {[llength [lindex $box 0]] == 1} {
    set box [list $box]
  }
  foreach part $box {
    lassign $part x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-22s %-9s %4d cells in %s" $name $type [llength $insts] $box]
}

# Each SRAM input driven from outside gets a buffer of its own at the pin,
# and the short net between them is kept as it is. The drivers sit out in the
# hub, and repair alone left the inputs of the channel macros above their
# 0.595 ns slew limit once the wires were routed round the columns, as it
# cannot put a buffer inside a channel.
proc buffer_inputs {inst master} {
  set block [ord::get_db_block]
  set buffers {}
  set index 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [is_tie $driver]} {
      continue
    }
    set name "[string map {\\ {} [ _ ] {} . _} [$inst getName]]_input_[incr index]"
    set buffer [odb::dbInst_create $block $master $name]
    set pin_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
    lappend buffers $buffer
  }
  return $buffers
}

# SRAM ports: the registers behind each macro's outputs, the buffers and ties
# of its inputs stand on its pin side, and macros facing each other across
# a channel share it. Other cells stay out.
set input_buffer_master [[ord::get_db] findMaster $fp_input_buffer]
set captures {}
set macro_names {}
foreach slots [list $fp_ring_slots $fp_fifo_slots $fp_desc_slots] boxes [list $fp_ring_capture $fp_fifo_capture $fp_desc_capture] {
  set master [lindex $slots 0 0]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  dict set macro_names $master $names
  foreach name $names box $boxes {
    set inst [$block findInst $name]
    set outputs {}
    set ties {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [is_tie [$driver getInst]]} {
            lappend ties [$driver getInst]
          }
        }
      }
    }
    set buffers [buffer_inputs $inst $input_buffer_master]
    dict lappend captures $box {*}[registers_behind $outputs $fp_capture_levels 1] {*}$ties {*}$buffers
  }
}
set index 0
dict for {box insts} $captures {
  fence capture_[incr index] EXCLUSIVE $box [lsort -unique $insts]
}

# Column A's channel reaches the hub through the gap alone. The registers
# that drive only its macros stand at the gap's foot, so that the gap lies
# within the span of their nets and the router spreads them over its width.
# Registers shared with other macros stay free.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set ring_names [dict get $macro_names $fp_ring_master]
set own {}
set shared {}
for {set slot 0} {$slot < [llength $ring_names]} {incr slot} {
  set drivers [registers_before [input_nets [$block findInst [lindex $ring_names $slot]]] $fp_capture_levels]
  if {$slot in $fp_gap_slots} {
    lappend own {*}$drivers
  } else {
    lappend shared {*}$drivers
  }
}
set own [lmap inst [lsort -unique $own] {
  if {$inst in $shared} continue
  set inst
}]
fence gap_foot INCLUSIVE $fp_gap_foot_box $own

# The descriptor's pins face up, and its write registers stood below it with
# the segment manager, so the whole write bus turned round its upper-left
# corner, where it overflowed the tracks. Registers that drive only its inputs
# stand above its capture fence.
if {$fp_desc_input_depth > 0} {
  set desc_inst [$block findInst [lindex [dict get $macro_names $fp_desc_master] 0]]
  set drivers [registers_before [input_nets $desc_inst] $fp_capture_levels]
  lassign [lindex $fp_desc_capture 0] x0 y0 x1 y1
  fence desc_inputs INCLUSIVE [list $x0 $y1 [expr {$x0 + $fp_desc_input_width}] [expr {$y1 + $fp_desc_input_depth}]] \
    $drivers
}

# ADC lanes: each lane's input registers, found from its port bits, and its
# compare registers stand in a strip beside its pins.
set lane_bits 12
set lane_cells {}
foreach bterm [$block getBTerms] {
  if {![regexp {^adc_data\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  if {[$bterm getNet] eq "NULL"} {
    error "fences: [$bterm getName] is not connected"
  }
  set registers [registers_behind [list [$bterm getNet]] 2]
  dict lappend lane_cells [expr {$bit / $lane_bits}] {*}$registers
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  foreach base $fp_lane_registers {
    if {[string first "$base\[" $name] == 0 && [is_register $inst]} {
      scan [string range $name [string length "$base\["] end] %d lane
      dict lappend lane_cells $lane $inst
    }
  }
}
foreach entry $fp_lane_boxes {
  lassign $entry lane box
  if {![dict exists $lane_cells $lane]} {
    error "fences: no registers found for ADC lane $lane"
  }
  fence lane_$lane INCLUSIVE $box [lsort -unique [dict get $lane_cells $lane]]
}

# supplies of the new ties and buffers
global_connect
