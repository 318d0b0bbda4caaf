# ==============================================================================
# 4_1_gpl.tcl
# First global placement and the scan flop table
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/fences.tcl

# Plain placement here: the chains are cut by these places, and the final
# timing-driven pass follows once they are stitched.
global_placement -density $gpl_density -random_seed $gpl_seed

# ------------------------------------------------------------------ spare pool
source $results/floorplan_data.tcl
source $::env(FLOW_DIR)/spares.tcl
insert_spare_pool
report_spare_pool $reports/4_1_gpl_spares.txt

# ------------------------------------------------------------------ flop table
source $::env(FLOW_DIR)/scan_stitch.tcl
write_scan_flops $results/scan_flops.txt

write_db $results/4_1_gpl.odb
