# ==============================================================================
# load.tcl
# Libraries, settings and constraints for every stage
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(PART_SETTINGS)] && $::env(PART_SETTINGS) ne ""} {
  source $::env(PART_SETTINGS)
}
source $::env(FLOW_DIR)/checks.tcl
if {[info exists ::env(THREADS)]} {
  set thread_count $::env(THREADS)
}
set_thread_count $thread_count
set results $::env(RESULTS)
set reports $::env(REPORTS)

# ------------------------------------------------------------------ libraries
# Stages up to global route time the slow corner alone. From the clock tree on,
# CORNERS names both, and each library is read under its own corner.
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option [set cell_lib_$corner]
  foreach master $sram_masters {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_[set sram_lib_$corner].lib
  }
}

# ------------------------------------------------------------------ design
if {$::env(STAGE_INPUT) eq "netlist"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design $design_top
} else {
  read_db $results/$::env(STAGE_INPUT).odb
}
# Once the tree is built, the port budgets count from the registers' mean
# clock arrival, so the constraints are read with the tree flag set.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
