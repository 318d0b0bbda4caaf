# ==============================================================================
# path_classes.tcl
# Worst setup path of each class of the lane budget on a routed database
# ==============================================================================
# Reads the final database and its extracted parasitics at the slow corner
# with the functional constraints at the lane period of LANE_PERIOD, and
# writes one line for each class of the lane budget (specification, section
# on the speed grades): slack, gate levels, start and end point. A class
# whose pattern matches no path fails the stage, so that a renamed register
# is not read as a met budget.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl

foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_tree_constraints

# {name from through to}: each field is a pin pattern or empty.
set classes {
  {"ring read capture"          {u_ring.g_bank*u_macro/A_CLK}  {}  {}}
  {"descriptor read capture"    {u_desc.u_macro/A_CLK}         {}  {}}
  {"ring SRAM controls"         {}  {}  {u_ring.g_bank*u_macro/A_MEN u_ring.g_bank*u_macro/A_WEN u_ring.g_bank*u_macro/A_REN u_ring.g_bank*u_macro/A_ADDR*}}
  {"FIFO write, port A"         {}  {}  {u_fifo.g_half*u_macro/A_*}}
  {"hysteresis loop"            {u_trigger.armed$*/CLK}        {}  {u_trigger.armed$*/D}}
  {"re-arm loop"                {}  {}  {u_segment_manager.seg_index*/D u_segment_manager.seg_base*/D}}
  {"interpolator divider"       {}  {}  {u_trigger.u_interp.g_divide*/D}}
  {"interpolator result stage"  {}  {}  {u_trigger.u_interp.fine_*/D}}
  {"segment manager"            {}  {}  {u_segment_manager.*/D}}
  {"burst scheduler"            {}  {}  {u_burst_scheduler.*/D}}
  {"line buffers"               {}  {}  {u_line_buffers.*/D}}
  {"trig_out to its pin"        {}  {}  {trig_out}}
  {"ADC inputs"                 {adc_data*}  {}  {}}
  {"trig_in"                    {trig_in}  {}  {}}
  {"clock-gate enables"         {}  {}  {*/GATE}}
  {"reset release (recovery)"   {}  {}  {*/RESET_B}}
}

proc pin_set {pattern} {
  if {$pattern eq ""} {
    return {}
  }
  set found {}
  foreach item $pattern {
    set pins [get_pins -quiet $item]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $item]
    }
    lappend found {*}$pins
  }
  if {[llength $found] == 0} {
    error "path_classes: the pattern '$pattern' matches no pin or port"
  }
  return $found
}

set out [open $reports/final_path_classes.txt w]
puts $out [format "# slow corner, lane period %s ns, extracted parasitics of the final database" $::lane_period]
puts $out [format "%-28s %9s %7s  %s" class slack levels "start -> end"]
foreach class $classes {
  lassign $class name from through to
  set options {}
  if {$from ne ""} {
    lappend options -from [pin_set $from]
  }
  if {$through ne ""} {
    lappend options -through [pin_set $through]
  }
  if {$to ne ""} {
    lappend options -to [pin_set $to]
  }
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -scenes slow]
  if {[llength $paths] == 0} {
    error "path_classes: no timed path in the class '$name'"
  }
  set path [lindex $paths 0]
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr levels
    }
  }
  puts $out [format "%-28s %+9.3f %7d  %s -> %s" $name [get_property $path slack] [expr {$levels - 1}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# ------------------------------------------------------------------ closest hold paths
# The ten closest hold endpoints at the fast corner, to set against sign-off's
# reading of the same paths.
set out [open $reports/final_hold_paths.txt w]
puts $out "# fast corner, extracted parasitics of the final database"
set lines {}
foreach path [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -scenes fast] {
  lappend lines [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach line [lsort -real -index 0 $lines] {
  puts $out [format "%+8.4f  %s -> %s" {*}$line]
}
close $out
