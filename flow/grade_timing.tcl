# ==============================================================================
# grade_timing.tcl
# Slack of a final database at one speed grade
# ==============================================================================
# Reads a revision's final database and its extracted parasitics, with the
# functional constraints at the lane period of LANE_PERIOD, and writes the
# worst setup and hold of each clock at each corner to GRADE_TIMING, in the
# form of the final stage's report.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl

foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
read_tree_constraints
report_corners $::env(GRADE_TIMING)
set out [open $::env(GRADE_TIMING) a]
puts $out [format "period lane_clk %.4f ns" [get_property [get_clocks lane_clk] period]]
close $out
