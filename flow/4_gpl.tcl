# ==============================================================================
# 4_gpl.tcl
# Scan stitching, final global placement and repair
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $results/floorplan_data.tcl
check_macros
source $::env(FLOW_DIR)/scan_stitch.tcl

set options [list -density $gpl_density -random_seed $gpl_seed -incremental]
if {$gpl_timing_driven} {
  lappend options -timing_driven
}
if {$gpl_routability} {
  lappend options -routability_driven
}
global_placement {*}$options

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
