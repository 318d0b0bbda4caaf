# ==============================================================================
# 4_gpl.tcl
# Scan stitching, final global placement and repair
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $results/floorplan_data.tcl
check_macros
source $::env(FLOW_DIR)/scan_stitch.tcl
scan_stitch $results/scan_chains_first.txt

# ------------------------------------------------------------------ scheduler fence
set unit_cells {}
set unit_xs {}
set unit_ys {}
set unit_area 0.0
foreach inst [$block getInsts] {
  if {![string match "$gpl_fence_unit.*" [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend unit_cells $inst
  lappend unit_xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend unit_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  set unit_area [expr {$unit_area + [$box getDX] * double([$box getDY])}]
}
if {[llength $unit_cells] == 0} {
  error "gpl: no cells of $gpl_fence_unit"
}
set side [expr {round(sqrt($unit_area / $gpl_fence_density))}]
set middle_x [lindex [lsort -integer $unit_xs] [expr {[llength $unit_xs] / 2}]]
set middle_y [lindex [lsort -integer $unit_ys] [expr {[llength $unit_ys] / 2}]]
set core [$block getCoreArea]
set x0 [expr {max([$core xMin], min([$core xMax] - $side, $middle_x - $side / 2))}]
set y0 [expr {max([$core yMin], min([$core yMax] - $side, $middle_y - $side / 2))}]

# The square keeps clear of other fences, full blockages and the macros'
# halos: it is pushed out of each, along the shorter way, until none is left.
set halo [expr {round($fp_macro_halo * [$block getDbUnitsPerMicron])}]
set obstacles {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set pushed 0
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 >= $ox1 || $x0 + $side <= $ox0 || $y0 >= $oy1 || $y0 + $side <= $oy0} {
      continue
    }
    set moves [list [list [expr {$ox1 - $x0}] 0] [list [expr {$ox0 - $x0 - $side}] 0] \
      [list 0 [expr {$oy1 - $y0}]] [list 0 [expr {$oy0 - $y0 - $side}]]]
    set best [lindex [lsort -integer -index 2 [lmap move $moves {
      list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
    }]] 0]
    set x0 [expr {$x0 + [lindex $best 0]}]
    set y0 [expr {$y0 + [lindex $best 1]}]
    set pushed 1
  }
  if {!$pushed} {
    break
  }
}
if {$pushed} {
  error "gpl: no place for the $gpl_fence_unit fence clear of fences and macros"
}

set region [odb::dbRegion_create $block scheduler]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
set group [odb::dbGroup_create $region scheduler]
foreach inst $unit_cells {
  $group addInst $inst
}
set dbu [$block getDbUnitsPerMicron]
puts [format "fence scheduler INCLUSIVE %4d cells in %.1f %.1f %.1f %.1f um" [llength $unit_cells] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {($x0 + $side) / double($dbu)}] [expr {($y0 + $side) / double($dbu)}]]

set options [list -density $gpl_density -random_seed $gpl_seed -incremental]
if {$gpl_timing_driven} {
  lappend options -timing_driven
}
if {$gpl_routability} {
  lappend options -routability_driven
}
# Soft blockages keep this placement's cells off the boxes of
# gpl_soft_blockages, and go once it is done: detailed placement, the tree
# and repair may still use the boxes.
set soft_blockages {}
foreach box $gpl_soft_blockages {
  lassign [lmap value $box {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
  set blockage [odb::dbBlockage_create $block $bx0 $by0 $bx1 $by1]
  $blockage setSoft
  lappend soft_blockages $blockage
  puts [format "soft blockage %.2f %.2f %.2f %.2f um" {*}$box]
}
global_placement {*}$options
foreach blockage $soft_blockages {
  odb::dbBlockage_destroy $blockage
}

# ------------------------------------------------------------------ scan chains again
# The chains are cut again by the final places and stitched again, so that no
# register that this placement moved away keeps a hop of hundreds of um on
# its output: ECO 2 reads such registers, and the hop's wire loads them.
puts [format "scan: hops of the first order %.0f um" [scan_hop_length $results/scan_chains_first.txt]]
if {$scan_restitch} {
  write_scan_flops $results/scan_flops_placed.txt
  exec {*}$::env(SCAN_ORDER) --flops $results/scan_flops_placed.txt --chains $results/scan_chains.txt >@ stdout
  scan_stitch $results/scan_chains.txt
  puts [format "scan: hops of the placed order %.0f um" [scan_hop_length $results/scan_chains.txt]]
} else {
  file copy -force $results/scan_chains_first.txt $results/scan_chains.txt
}

# ------------------------------------------------------------------ design repair
# scan_en is held by case analysis in func, so its tree needs -case_ports
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $gpl_setup_margin
source $::env(FLOW_DIR)/regions.tcl
join_exclusive_regions

# ------------------------------------------------------------------ checks
check_supplies
check_endpoints $reports/4_gpl_unconstrained.txt

source $::env(FLOW_DIR)/save.tcl
