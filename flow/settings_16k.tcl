# ==============================================================================
# settings_16k.tcl
# Layout settings of acqmem_16k over the 8k part's
# ==============================================================================
# Plain "set name value" lines only, read after flow/settings.tcl.

# ------------------------------------------------------------------ kit and design
set design_top            acqmem_16k
set sram_masters          {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# ------------------------------------------------------------------ floorplan: outline
# The box keeps the 8k part's hub band under the taller ring columns, and its
# width follows from the utilization target over the L core. The outline was
# derived so at the RTL freeze (R19) and stays frozen with the pins and the
# SRAM placement.
set fp_size_source        frozen
set fp_box_rule           hub
set fp_frozen_width       2502.0
set fp_frozen_height      1798.0
# placed over synthesized cell area of the first pass, pool included:
# 643,972 um2 at detailed placement over 558,311 um2 synthesized
set fp_cell_area_growth   1.153

# ------------------------------------------------------------------ floorplan: macros
# The added width goes to the column gap and to the corridor right of
# column B, which the taller banks' read and vertical nets cross over a
# longer run.
set fp_ring_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set fp_ring_column_x      {20.0 1165.0}
set fp_corridor_width     140.0

# ------------------------------------------------------------------ clock tree
# The 512x64 macro's clock to A_DOUT leaves the ring read short of the
# period unless its clock leads the registers by at least this much.
set cts_ring_lead_min     0.60
