# ==============================================================================
# 5_dpl.tcl
# Detailed placement
# ==============================================================================

source $::env(FLOW_DIR)/load.tcl

# The detailed placer reads a density cap as a hard blockage, so the cap
# below the gap's mouth and beside the descriptor end with global placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

detailed_placement -max_displacement $dpl_max_displacement
optimize_mirroring
check_placement -verbose

source $::env(FLOW_DIR)/save.tcl
