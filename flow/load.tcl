# ==============================================================================
# load.tcl
# Libraries, settings and constraints for every stage
# ==============================================================================

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $thread_count
set results $::env(RESULTS)
set reports $::env(REPORTS)

# ------------------------------------------------------------------ libraries
read_liberty $cell_lib_slow
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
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
read_checked_sdc $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
