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

# ------------------------------------------------------------------ spare pool
# The result-stage cluster is sized from ECO 2 mapped onto the pool's types
# on the 16k netlist (57 gates in R19: inv_1 12, a21oi 11, o21ai 11, nor2 8,
# nand2 5, and2 5, or2 4, xor2 1). Each of those types holds the mapping's
# count plus a quarter, rounded up, and no fewer than the cluster of release
# 1.5; the other types are that cluster's. Its three or2 and two and2 sent
# four of R19's gates to grid clusters up to 450 um away.
set spare_result_recipe   {sg13g2_inv_1 16 sg13g2_nand2_1 14 sg13g2_nor2_1 12 sg13g2_a21oi_1 14 sg13g2_o21ai_1 14 sg13g2_xor2_1 3 sg13g2_xnor2_1 2 sg13g2_or2_1 5 sg13g2_and2_1 7 sg13g2_mux2_1 2 sg13g2_buf_1 2 sg13g2_buf_2 2 sg13g2_dlygate4sd3_1 4 diodes 6}
# The result-stage cluster stands 150 um from the lane strips here, and the
# pool keeps the places it had without the 8k part's clearance. With it the
# grid clusters moved, and ECO 1 then missed 7.1428 ns by 0.05 ns at sign-off
# on a long patched net whose wire the ECO stage's global routes underrate.
set spare_lane_clearance  0.0


# ------------------------------------------------------------------ placement
# No box is kept empty here: the 16k part's global route stays within
# capacity beside the notch's inner corner.
set gpl_soft_blockages    {}

# ------------------------------------------------------------------ routing repair
# No endpoint of the 16k layout is flagged for a hold cell.
set route_fix_hold_pins   {}

# ------------------------------------------------------------------ ECO
# Sign-off read the 16k ECO 1's path from rearm_due through its new gates to
# line_rd_addr[1] at -0.011 ns, below the stage's own figure by more than the
# margin of 0.35 ns, where two new gates drove 57 and 79 fF of wire. With a
# margin of 0.5 ns the stage sizes them up, and the level meets 7.1428 ns at
# sign-off (run record R24).
set eco_setup_margin      0.5
