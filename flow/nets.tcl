# ==============================================================================
# nets.tcl
# Port buffers, reset buffer chains and clock net splits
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

# ------------------------------------------------------------------ clock net splits
# A tree net over its limit (leaf_limit loads where it reaches a sink, else
# fanout_limit) is cut into groups by place, and each further group gets a
# copy of the net's driver fed from the driver's own inputs. A copy adds a
# load to the net above, so the walk repeats until every net is within its
# limit. Copies keep the level count, so the tree's balance is kept. A leaf
# with a sink whose name starts with one of narrow_prefixes takes
# narrow_limit, which keeps free slots for ECO flops in those units.
proc split_clock_nets {clocks leaf_limit fanout_limit {narrow_prefixes {}} {narrow_limit 0}} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 0} {$pass < 10} {incr pass} {
    set split 0
    foreach clock $clocks {
      foreach tree_net [clock_tree_nets [$block findNet $clock]] {
        lassign $tree_net name loads sinks ports
        set limit [expr {$sinks > 0 ? $leaf_limit : $fanout_limit}]
        set net [$block findNet $name]
        if {$sinks > 0 && [llength $narrow_prefixes] > 0} {
          foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            foreach prefix $narrow_prefixes {
              if {[string first $prefix $inst_name] == 0} {
                set limit [expr {min($limit, $narrow_limit)}]
              }
            }
          }
        }
        if {$loads <= $limit} {
          continue
        }
        set driver NULL
        set members {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          } else {
            set box [$iterm getBBox]
            lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
        if {$ports > 0 || $driver eq "NULL"} {
          puts "nets: clock net $name drives $loads loads from a port, left as it is"
          continue
        }

        # groups along the wider spread of the loads
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set members [lsort -integer -index $axis $members]
        set groups [expr {($loads + $limit - 1) / $limit}]
        set source [$driver getInst]
        for {set group 1} {$group < $groups} {incr group} {
          set first [expr {$group * $loads / $groups}]
          set last [expr {($group + 1) * $loads / $groups - 1}]
          set part [lrange $members $first $last]

          set index 0
          while {[$block findInst "[$source getName]_split_$index"] ne "NULL" \
                 || [$block findNet "${name}_split_$index"] ne "NULL"} {
            incr index
          }
          set copy [odb::dbInst_create $block [$source getMaster] "[$source getName]_split_$index"]
          set copy_net [odb::dbNet_create $block "${name}_split_$index"]
          $copy_net setSigType [$net getSigType]
          if {[$net getNonDefaultRule] ne "NULL"} {
            $copy_net setNonDefaultRule [$net getNonDefaultRule]
          }
          foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
          }
          [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
          set sum_x 0
          set sum_y 0
          foreach member $part {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $copy_net
            incr sum_x $x
            incr sum_y $y
          }
          $copy setOrient [$source getOrient]
          $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
          $copy setPlacementStatus PLACED
          incr copies
        }
        puts "nets: clock net $name drove $loads loads, now $groups nets of at most $limit"
        incr split
      }
    }
    if {$split == 0} {
      break
    }
  }
  if {$copies > 0} {
    global_connect
  }
  puts "nets: $copies clock drivers copied to split nets over their limit"
  return $copies
}
