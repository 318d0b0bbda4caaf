# ==============================================================================
# 11_1_eco_final.tcl
# Final views and reports of an ECO revision
# ==============================================================================
# The base's final stage holds clock leaves to the tree builder's sink count.
# New flops may fill a leaf up to the fanout limit, so the reports here hold
# leaves to that limit, and the stage is otherwise the base's own.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing.tcl

# ------------------------------------------------------------------ final views
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
check_antennas -report_file $reports/final_antenna.rpt

# ------------------------------------------------------------------ extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_tree_constraints

# ------------------------------------------------------------------ reports
report_clock_trees $reports/final_clocks.txt $cts_max_fanout $cts_max_fanout
report_corners $reports/final_timing.txt
