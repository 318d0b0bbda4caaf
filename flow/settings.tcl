# ==============================================================================
# settings.tcl
# Layout settings of acqmem by flow stage
# ==============================================================================
# Plain "set name value" lines only: flow/floorplan.py and the checks read them too.

# ------------------------------------------------------------------ kit and design
set design_top            acqmem
set platform_dir          $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir              $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef              $platform_dir/lef/sg13g2_tech.lef
set cell_lef              $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow         $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib_fast         $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib_slow         slow_1p08V_125C
set sram_lib_fast         fast_1p32V_m55C
set sram_masters          {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set site_name             CoreSite
set thread_count          8
set dont_use_cells        {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------ floorplan: outline
# size_source plan keeps the planned outline, frozen the outline derived at the
# RTL freeze (R08), and derived sizes it from the measured cell area and the
# utilization target. The outline stays frozen through later RTL changes,
# because the pins and the SRAM placement are frozen with it.
set fp_size_source        frozen
set fp_plan_width         2356.0
set fp_plan_height        1571.0
set fp_frozen_width       2367.0
set fp_frozen_height      1578.0
set fp_utilization        0.46
set fp_utilization_tol    0.03
set fp_aspect             1.5
# The notch holds the analog team's block, so it is a size, not a share of
# the box: 35% x 40% of the frozen 8k outline, on the site and track grid.
set fp_notch_width        828.48
set fp_notch_height       631.26
# aspect sizes the box from fp_aspect; hub sets its height from the hub band
# between the notch and the lowest ring banks, and its width from utilization.
set fp_box_rule           aspect
set fp_hub_band           397.0
set fp_core_margin        10.0
# placed over synthesized cell area, scan flops and repair included (R02.11:
# 633,599 um2 at detailed placement over 557,763 um2 synthesized)
set fp_cell_area_growth   1.136

# ------------------------------------------------------------------ floorplan: macros
set fp_ring_master        RM_IHPSG13_1P_256x64_c2_bm_bist
set fp_desc_master        RM_IHPSG13_1P_64x64_c2_bm_bist
set fp_fifo_master        RM_IHPSG13_2P_256x32_c2_bm_bist
set fp_ring_column_x      {20.0 1105.0}
set fp_ring_top_margin    40.0
set fp_ring_channel       150.0
# The backs of the lower two banks of a column face each other, and each
# macro's NWell reaches its edge, so they stand at least the kit's PWell
# width between NWells apart (NW.b1, 1.8 um), rounded up to rows.
set fp_ring_pair_gap      1.8
set fp_lower_right_margin 20.0
set fp_fifo_channel       140.0
set fp_desc_gap           1.26
set fp_macro_halo         10.0
set fp_mouth_density      30
set fp_corridor_width     100.0
set fp_gap_mouth_depth    100.0
set fp_gap_mouth_overhang 60.0
set fp_sliver_width       30.0
set fp_desc_side_width    180.0
set fp_desc_side_overhang 40.0
set fp_desc_side_density  30
set fp_corner_keepout     40.0
set fp_desc_input_depth   60.0
set fp_desc_input_width   300.0
set fp_macro_orients      {R0 MX}

# ------------------------------------------------------------------ floorplan: fences
set fp_capture_depth      30.0
set fp_capture_inset      10.0
set fp_capture_levels     2
set fp_tie_separation     1.0
set fp_input_buffer       sg13g2_buf_2
set fp_lane_strip_depth   26.46
set fp_lane_registers     {u_trigger.sample_high u_trigger.sample_low}
set fp_lane_reach         100.0

# ------------------------------------------------------------------ floorplan: pins
set fp_pin_layer_hor      Metal3
set fp_pin_layer_ver      Metal2
set fp_pin_corner_space   30.0
set fp_pin_depth          1.0
set fp_pin_width          0.2
# Notch-edge pins start 0.21 um inside the edge, the Metal2 and Metal3 spacing
# where the pin's 0.2 um end faces the notch, which the router counts as an
# obstruction.
set fp_notch_pin_inset    0.21
set fp_link_pin_pitch     5.04
set fp_test_pin_pitch     10.08
set fp_link_pin_bottom    600.0
set fp_test_pin_gap       40.0

# ------------------------------------------------------------------ floorplan: tracks
set track_pitch_x         0.48
set track_pitch_y         0.42
set track_layers          {Metal1 Metal2 Metal3 Metal4 Metal5}

# ------------------------------------------------------------------ power grid
set pdn_rail_width        0.44
set pdn_tm1_width         2.2
set pdn_tm1_pitch         75.6
set pdn_tm1_offset        13.6
set pdn_m5_width          1.6
set pdn_m5_pitch          30.24
set pdn_m5_offset         1.89
set pdn_sram_m5_width     2.0
set pdn_sram_m5_pitch     15.12
set pdn_sram_m5_offset    5.0

# ------------------------------------------------------------------ scan
set scan_flop_map         {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_enable_port      scan_en
set scan_lane_clock       lane_clk
set scan_link_clock       link_clk
set scan_lane_chains      7
set scan_link_chains      1
set scan_shift_period     40.0
# first registers of sync_2ff and reset_sync, never the last of a chain
set scan_sync_first_stage {*.stage0*}
set scan_bin_size         60.0
# 1: the final global placement cuts the chains again by its own places and
# stitches them again. The first order follows the plain first placement,
# from which the final one moves registers up to about 900 um: a register
# of the interpolator's divider kept a 900 um hop to its chain neighbour,
# whose wire made ECO 2's result path miss 6.25 ns by 0.2 ns at the final
# stage. Cut again, the 8k part's hops fall from 257 to 195 mm.
set scan_restitch         1

# ------------------------------------------------------------------ placement
set gpl_density           0.45
set gpl_seed              1
set gpl_timing_driven     1
# Routability-driven placement spreads the hub band's cells where global
# routing overflowed: 5 tracks over on 5 edges without it, above the notch
# corner and in the hub band, 2 on 1 with it, for 0.08 ns of final setup.
set gpl_routability       1
set gpl_setup_margin      0.0
# The scheduler's registers stand in one square round their median place of
# the first placement, filled to this share by their area, since ECO 1 runs
# its paths from the scheduler's counts to the line buffers and back within
# one cycle.
set gpl_fence_unit        u_burst_scheduler
set gpl_fence_density     0.40
# Boxes {x0 y0 x1 y1}, in um, that the final global placement leaves empty.
# Global routing overflowed on the vertical edges beside the notch's inner
# corner in every layout of release 1.6, where the nets of the notch's
# right-edge inputs rise past the corner through the lane registers packed
# there. The box runs six gcells along the notch's right edge and from the
# highest of those inputs to five gcells above the corner.
set gpl_soft_blockages    {{828.48 590.0 871.68 667.26}}

# ------------------------------------------------------------------ spare pool
# Inserted after the first global placement. A cluster of the plain recipe
# holds 17 gates, a scan flop, two diodes and six tie cells; the cluster
# beside the interpolator's result stage is sized from ECO 2 mapped onto the
# pool's types on the 8k netlist (58 gates: inv_1 14, o21ai 12, a21oi 10,
# nand2 9, nor2 5, or2 4, and2 3, xor2 1). Each of those types holds the
# mapping's count plus a quarter, rounded up, and no fewer than the cluster
# of release 1.5; the other types are that cluster's. With three or2 and two
# and2, three of ECO 2's gates took grid clusters 150 to 270 um away.
set spare_recipe          {sg13g2_inv_1 2 sg13g2_inv_2 1 sg13g2_buf_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1 diodes 2}
set spare_result_recipe   {sg13g2_inv_1 18 sg13g2_nand2_1 14 sg13g2_nor2_1 12 sg13g2_a21oi_1 13 sg13g2_o21ai_1 15 sg13g2_xor2_1 3 sg13g2_xnor2_1 2 sg13g2_or2_1 5 sg13g2_and2_1 4 sg13g2_mux2_1 2 sg13g2_buf_1 2 sg13g2_buf_2 2 sg13g2_dlygate4sd3_1 4 diodes 6}
set spare_result_stage    {u_trigger.u_interp.fine_*}
set spare_result_registers {{^u_trigger\.u_interp\.fine_} {^u_trigger\.u_interp\.g_divide\\?\[3\\?\]\.}}
set spare_result_margin   60.0
set spare_units           {u_segment_manager u_burst_scheduler u_reg_file}
set spare_diode           sg13g2_antennanp
set spare_tie_loads       6
set spare_cluster_width   30.0
set spare_result_width    60.0
set spare_grid_pitch      {400.0 400.0}
set spare_grid_reach      100.0
set spare_search_reach    200.0
set spare_search_step     10.0
set spare_macro_clearance 20.0
# A result-stage cluster 12 um from the strips of lanes 10 to 12 left ECO 2's
# metal-only route with Metal1 violations at the same pins in every round.
set spare_lane_clearance  60.0
set spare_cluster_spacing 5.0
set spare_corner_keepout  150.0

# ------------------------------------------------------------------ detailed placement
set dpl_max_displacement  {500 100}

# ------------------------------------------------------------------ global route
set grt_min_layer         Metal2
set grt_max_layer         Metal5
set grt_adjust_metal2     0.65
set grt_adjust_metal3     0.50
set grt_adjust_upper      0.15
set grt_iterations        100
set grt_critical_nets     0
set grt_setup_margin      0.0

# ------------------------------------------------------------------ clock tree
set port_buffer           sg13g2_buf_2
set cts_root_buffer       sg13g2_buf_16
# Leaves take up to the fanout limit, but in the units that the ECOs change,
# where new flops must find a free slot on an existing leaf.
set cts_leaf_sinks        8
set cts_eco_leaf_sinks    6
set cts_eco_units         {u_segment_manager. u_burst_scheduler. u_trigger.u_interp.fine_ spare_}
set cts_max_fanout        8
# slow corner: sign-off's clock slew limit is 0.15 ns at the typical corner,
# and 1.0 reached 0.17 ns of skew with six-sink leaves
set cts_max_sink_slew     0.15
set cts_max_skew          0.20
set cts_leaf_reach        60.0
set cts_sram_buffer       sg13g2_buf_8
# registers whose leaves are fed one tree level earlier: the ADC inputs'
# capture registers, whose hold counts from the mean register arrival
set cts_early_sinks       {u_lane_input.lane_samples*}
set cts_sram_buffer_gap   12.0
# The SRAMs hold their inputs about 1 ns at the slow corner. At a lead of
# 0.7 ns their inputs took 204 hold cells on the pool base, at 0.85 ns 72,
# and the read path gains what the inputs' setup gives up.
set cts_sram_lead         0.85
# lowest lead of a ring bank's branch that the ring read allows; 0 sets none
set cts_ring_lead_min     0.0
set cts_sram_tolerance    0.08
# A branch may start this far from its SRAM: on a tree whose trunks arrive
# later, no trunk within 900 um gave a ring bank of column A the lead.
set cts_sram_reach        1400.0
set cts_sram_feed_cells   {sg13g2_buf_8 sg13g2_buf_16}
set cts_sram_rounds       6
set cts_setup_margin      0.0
set cts_hold_margin       0.03
# added on the registers that capture data inputs: the largest flow-to-sign-off
# difference read on them at the fast corner (R16: 0.017 ns on the ADC inputs
# in release 1.1, up to 0.007 ns on the first 6.25 ns layout)
set port_hold_margin      0.02
set sram_hold_margin      0.1
# The ECO's setup repair reads global routes, and sign-off has read ECO 1's
# patched scheduler path up to 0.25 ns below the stage's own figure (R18), so
# the repair aims this far past zero.
set eco_setup_margin      0.35
# Setup repair may size any cell (design) or only cells on patched paths
# (patch). Base paths that the patch does not touch keep their sign-off
# slack, and repairing them spent ECO 1's budget on the divider (R21).
set eco_setup_scope       patch

# ------------------------------------------------------------------ antennas and detailed route
set antenna_diode         sg13g2_antennanp
set antenna_ratio_margin  10
set drt_bottom_layer      Metal1
set drt_top_layer         Metal5
set drt_end_iteration     64

# ------------------------------------------------------------------ routing repair
# Nets that sign-off's routing check flags although the router's own checker
# passes them, routed again on the routed database (R09: a same-net Metal1
# spacing and width marker at 2041.2 1446.9 um).
set route_fix_nets        {u_line_buffers.g_buffer[3].line[102]}
# Endpoints that sign-off reads at or near zero hold on the routed layout
# while the flow's extraction reads them met, each given a delay cell of this
# type. R24: sign-off read the scan hops into these six read capture
# registers of the ring at -0.0001 to +0.0025 ns at the fast corner, where the
# flow read about +0.05 ns; their capture clock's branch behind the ring's
# capture gate reads up to 0.095 ns later there.
set route_fix_hold_cell   sg13g2_dlygate4sd1_1
set route_fix_hold_pins   {
  {u_ring.line_rd_data[228]$_DFF_P_/SCD} {u_ring.line_rd_data[230]$_DFF_P_/SCD}
  {u_ring.line_rd_data[236]$_DFF_P_/SCD} {u_ring.line_rd_data[237]$_DFF_P_/SCD}
  {u_ring.line_rd_data[243]$_DFF_P_/SCD} {u_ring.line_rd_data[255]$_DFF_P_/SCD}
}
set fill_cells            {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ------------------------------------------------------------------ ECO, metal-only
# Gate types of the spare pool: the patch is mapped onto these alone, and
# each gate then takes a free spare of its type. Constants of the patch are
# bound to the pool's tie nets.
set eco_pool_masters      {sg13g2_inv_1 sg13g2_inv_2 sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd3_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_tiehi sg13g2_tielo}
# A tie net takes another load only below the fanout limit. Each load that
# it holds already counts as this many um of distance, so that of two near
# nets the one with more room is taken.
set eco_tie_loads         8
set eco_tie_load_cost     10.0
# Inputs of base gates that the change leaves driving nothing go to tie-low
# nets, which hold every gate of the library at a defined state.
set eco_freed_tie         lo
# A net that breaks the antenna rule is routed again from this layer up
# before a spare diode is spent on it.
set eco_antenna_layer     Metal3
# The first route of the changed nets stops after this many rounds. What it
# leaves comes mostly from pins that held wires or neighbouring spares shut
# in, which the stage then clears before a route with the full count.
set eco_trial_route_iterations 10
