# ==============================================================================
# save.tcl
# Stage database, DEF and common reports
# ==============================================================================

set stage $::env(STAGE)
write_db $results/$stage.odb
write_def $results/$stage.def

# ------------------------------------------------------------------ utilization over the L core
source $results/floorplan_data.tcl
set core_area 0.0
set points [concat $fp_core_polygon [lrange $fp_core_polygon 0 1]]
for {set index 0} {$index < [llength $fp_core_polygon]} {incr index 2} {
  lassign [lrange $points $index [expr {$index + 3}]] x1 y1 x2 y2
  set core_area [expr {$core_area + $x1 * $y2 - $x2 * $y1}]
}
set core_area [expr {abs($core_area) / 2.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

set report [open $reports/$stage.txt w]
puts $report "stage $stage"
puts $report [format "cell area %.0f um2, macro area %.0f um2, L core %.0f um2, utilization %.2f %%" \
  $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report "instances [llength [$block getInsts]]"
with_output_to_variable text { report_design_area }
puts $report "bounding-box $text"

# ------------------------------------------------------------------ slack at the slow corner, func constraints
if {$stage eq "6_grt"} {
  estimate_parasitics -global_routing
} elseif {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
  estimate_parasitics -placement
}
foreach clock {lane_clk link_clk} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "worst slack %-8s none (no constrained path)" $clock]
  } else {
    puts $report [format "worst slack %-8s %.3f ns" $clock [get_property [lindex $paths 0] slack]]
  }
}
if {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
  report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3 \
    -path_group lane_clk > $reports/${stage}_paths.txt
  report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 3 \
    -path_group link_clk >> $reports/${stage}_paths.txt
}
with_output_to_variable text { report_worst_slack -max -digits 3 }
puts -nonewline $report $text
with_output_to_variable text { report_tns -max -digits 3 }
puts -nonewline $report $text
close $report
puts "report written: $reports/$stage.txt"
