// ============================================================================
// acqmem_body.svh
// Units and wiring of both acquisition memory tops
// ============================================================================

  // ---------------------------------------------------------------- ring widths
  localparam int LINE_BITS = $clog2(RING_LINES);
  localparam int PRE_BITS  = LINE_BITS + 5;

  // ---------------------------------------------------------------- signals
  logic                 lane_rst_n_sync;
  logic                 link_rst_n_sync;
  logic                 lane_link_reset;
  logic                 lane_side_clear;
  logic                 link_lane_reset;
  logic                 link_side_clear;

  logic [191:0]         lane_samples;
  logic [191:0]         kept_samples;
  logic [4:0]           t0_cycle;
  logic [4:0]           hist_index;
  logic                 hist_cross;
  logic [3:0]           hist_lane;
  logic [5:0]           hist_fine;

  logic [2:0]           cfg_decim;
  logic [6:0]           cfg_nseg;
  logic [LINE_BITS:0]   cfg_lines;
  logic [PRE_BITS-1:0]  cfg_pretrig;
  logic [4:0]           cfg_delay;
  logic [11:0]          cfg_level;
  logic [11:0]          cfg_hyst;
  logic                 cfg_slope;
  logic                 acq_start;
  logic                 acq_stop;

  logic                 running;
  logic                 stopped_full;
  logic                 seg_closing;
  logic [23:0]          trig_count;
  logic [6:0]           unread;
  logic [5:0]           newest_index;
  logic [23:0]          newest_number;

  logic [383:0]         line_data;
  logic                 line_ready;
  logic                 line_write;
  logic [LINE_BITS-1:0] line_write_addr;

  logic [63:0]          seg_full;
  logic                 seg_free;
  logic [5:0]           seg_free_id;
  logic                 desc_rd_req;
  logic [5:0]           desc_rd_addr;
  logic                 desc_rd_grant;
  logic                 desc_rd_valid;
  logic [63:0]          desc_rd_data;
  logic                 desc_mem_cs;
  logic                 desc_mem_we;
  logic [5:0]           desc_mem_addr;
  logic [63:0]          desc_mem_wdata;
  logic [63:0]          desc_mem_rdata;

  logic                 line_rd_req;
  logic [LINE_BITS-1:0] line_rd_addr;
  logic                 line_rd_grant;
  logic                 line_rd_valid;
  logic [383:0]         line_rd_data;

  logic                 line_reserve;
  logic                 line_space;
  logic                 lines_idle;
  logic                 line_flush;
  logic                 ctrl_valid;
  logic [63:0]          ctrl_data;
  logic                 ctrl_last;
  logic                 ctrl_taken;
  logic                 data_taken;
  logic                 last_written;
  logic                 sched_idle;

  logic                 fifo_wr_en;
  logic [63:0]          fifo_wr_data;
  logic                 fifo_full;
  logic                 fifo_rd_valid;
  logic [63:0]          fifo_rd_data;
  logic                 fifo_rd_ready;
  logic                 frame_sent;
  logic                 frame_confirm;

  logic                 cmd_valid;
  logic                 cmd_write;
  logic [7:0]           cmd_addr;
  logic [7:0]           cmd_tag;
  logic [31:0]          cmd_data;
  logic                 cmd_ready;
  logic                 bad_opcode;
  logic                 resp_valid;
  logic [63:0]          resp_data;
  logic                 resp_ready;

  logic [7:0]           unused_scan_in;

  // ---------------------------------------------------------------- resets
  reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n_sync)
  );

  reset_sync u_link_reset_sync (
    .clk       (link_clk),
    .rst_n_in  (link_rst_n),
    .test_mode (test_mode),
    .rst_n_out (link_rst_n_sync)
  );

  // Each domain sees the other's reset as a synchronous level, and clears its
  // side of the FIFO and of the handshakes synchronously.
  reset_bridge u_reset_bridge (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .lane_link_reset (lane_link_reset),
    .lane_side_clear (lane_side_clear),
    .link_lane_reset (link_lane_reset),
    .link_side_clear (link_side_clear)
  );

  // ---------------------------------------------------------------- scan ports
  // Chains are stitched after placement.
  assign scan_out       = 8'd0;
  assign unused_scan_in = scan_in;

  // ---------------------------------------------------------------- lane input and trigger
  lane_input u_lane_input (
    .lane_clk     (lane_clk),
    .adc_data     (adc_data),
    .lane_samples (lane_samples)
  );

  trigger u_trigger (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .scan_en         (scan_en),
    .lane_samples    (lane_samples),
    .t0_cycle        (t0_cycle),
    .cfg_level       (cfg_level),
    .cfg_hyst        (cfg_hyst),
    .cfg_slope       (cfg_slope),
    .acq_start       (acq_start),
    .running         (running),
    .trig_out        (trig_out),
    .hist_index      (hist_index),
    .hist_cross      (hist_cross),
    .hist_lane       (hist_lane),
    .hist_fine       (hist_fine)
  );

  // ---------------------------------------------------------------- sample path
  decimator u_decimator (
    .lane_clk     (lane_clk),
    .cfg_decim    (cfg_decim),
    .lane_samples (lane_samples),
    .kept_samples (kept_samples)
  );

  packer u_packer (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_decim       (cfg_decim),
    .acq_start       (acq_start),
    .running         (running),
    .kept_samples    (kept_samples),
    .line_data       (line_data),
    .line_ready      (line_ready)
  );

  ring #(
    .RING_LINES (RING_LINES)
  ) u_ring (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .scan_en         (scan_en),
    .line_data       (line_data),
    .line_write      (line_write),
    .line_write_addr (line_write_addr),
    .line_rd_req     (line_rd_req),
    .line_rd_addr    (line_rd_addr),
    .line_rd_grant   (line_rd_grant),
    .line_rd_valid   (line_rd_valid),
    .line_rd_data    (line_rd_data)
  );

  // ---------------------------------------------------------------- segments and descriptors
  segment_manager #(
    .RING_LINES (RING_LINES)
  ) u_segment_manager (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .scan_en         (scan_en),
    .cfg_decim       (cfg_decim),
    .cfg_nseg        (cfg_nseg),
    .cfg_lines       (cfg_lines),
    .cfg_pretrig     (cfg_pretrig),
    .cfg_delay       (cfg_delay),
    .acq_start       (acq_start),
    .acq_stop        (acq_stop),
    .trig_in         (trig_in),
    .t0_cycle        (t0_cycle),
    .hist_index      (hist_index),
    .hist_cross      (hist_cross),
    .hist_lane       (hist_lane),
    .hist_fine       (hist_fine),
    .line_ready      (line_ready),
    .line_write      (line_write),
    .line_write_addr (line_write_addr),
    .running         (running),
    .stopped_full    (stopped_full),
    .seg_closing     (seg_closing),
    .trig_count      (trig_count),
    .unread          (unread),
    .newest_index    (newest_index),
    .newest_number   (newest_number),
    .seg_full        (seg_full),
    .seg_free        (seg_free),
    .seg_free_id     (seg_free_id),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_addr    (desc_rd_addr),
    .desc_rd_grant   (desc_rd_grant),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .desc_mem_cs     (desc_mem_cs),
    .desc_mem_we     (desc_mem_we),
    .desc_mem_addr   (desc_mem_addr),
    .desc_mem_wdata  (desc_mem_wdata),
    .desc_mem_rdata  (desc_mem_rdata)
  );

  sram_sp_64x64 u_desc (
    .clk   (lane_clk),
    .cs    (desc_mem_cs),
    .we    (desc_mem_we),
    .addr  (desc_mem_addr),
    .wdata (desc_mem_wdata),
    .rdata (desc_mem_rdata)
  );

  // ---------------------------------------------------------------- readout
  // The frame cut serves a later revision that overwrites segments in readout.
  burst_scheduler #(
    .RING_LINES (RING_LINES)
  ) u_burst_scheduler (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .lane_link_reset (lane_link_reset),
    .cfg_decim       (cfg_decim),
    .cfg_nseg        (cfg_nseg),
    .cfg_lines       (cfg_lines),
    .cfg_pretrig     (cfg_pretrig),
    .acq_start       (acq_start),
    .seg_full        (seg_full),
    .seg_free        (seg_free),
    .seg_free_id     (seg_free_id),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_addr    (desc_rd_addr),
    .desc_rd_grant   (desc_rd_grant),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .frame_cut       (1'b0),
    .newest_index    (newest_index),
    .newest_number   (newest_number),
    .frame_confirm   (frame_confirm),
    .line_rd_req     (line_rd_req),
    .line_rd_addr    (line_rd_addr),
    .line_rd_grant   (line_rd_grant),
    .line_reserve    (line_reserve),
    .line_space      (line_space),
    .lines_idle      (lines_idle),
    .line_flush      (line_flush),
    .ctrl_valid      (ctrl_valid),
    .ctrl_data       (ctrl_data),
    .ctrl_last       (ctrl_last),
    .ctrl_taken      (ctrl_taken),
    .data_taken      (data_taken),
    .last_written    (last_written),
    .sched_idle      (sched_idle)
  );

  line_buffers #(
    .LINE_BUFFERS (LINE_BUFFERS)
  ) u_line_buffers (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .lane_link_reset (lane_link_reset),
    .scan_en         (scan_en),
    .line_reserve    (line_reserve),
    .line_space      (line_space),
    .lines_idle      (lines_idle),
    .line_flush      (line_flush),
    .line_rd_valid   (line_rd_valid),
    .line_rd_data    (line_rd_data),
    .ctrl_valid      (ctrl_valid),
    .ctrl_data       (ctrl_data),
    .ctrl_last       (ctrl_last),
    .ctrl_taken      (ctrl_taken),
    .data_taken      (data_taken),
    .last_written    (last_written),
    .fifo_wr_en      (fifo_wr_en),
    .fifo_wr_data    (fifo_wr_data),
    .fifo_full       (fifo_full)
  );

  cdc_fifo u_fifo (
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .lane_side_clear (lane_side_clear),
    .wr_en           (fifo_wr_en),
    .wr_data         (fifo_wr_data),
    .wr_full         (fifo_full),
    .frame_confirm   (frame_confirm),
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .link_side_clear (link_side_clear),
    .rd_valid        (fifo_rd_valid),
    .rd_data         (fifo_rd_data),
    .rd_ready        (fifo_rd_ready),
    .frame_sent      (frame_sent),
    .scan_en         (scan_en)
  );

  // ---------------------------------------------------------------- host link
  link_rx u_link_rx (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .scan_en         (scan_en),
    .link_dn_valid   (link_dn_valid),
    .link_dn_ready   (link_dn_ready),
    .link_dn_data    (link_dn_data),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_tag         (cmd_tag),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .bad_opcode      (bad_opcode)
  );

  reg_file #(
    .RING_LINES (RING_LINES)
  ) u_reg_file (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .link_lane_reset (link_lane_reset),
    .link_side_clear (link_side_clear),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_tag         (cmd_tag),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .bad_opcode      (bad_opcode),
    .resp_valid      (resp_valid),
    .resp_data       (resp_data),
    .resp_ready      (resp_ready),
    .lane_clk        (lane_clk),
    .lane_rst_n_sync (lane_rst_n_sync),
    .lane_link_reset (lane_link_reset),
    .lane_side_clear (lane_side_clear),
    .scan_en         (scan_en),
    .running         (running),
    .stopped_full    (stopped_full),
    .seg_closing     (seg_closing),
    .trig_count      (trig_count),
    .unread          (unread),
    .sched_idle      (sched_idle),
    .cfg_decim       (cfg_decim),
    .cfg_nseg        (cfg_nseg),
    .cfg_lines       (cfg_lines),
    .cfg_pretrig     (cfg_pretrig),
    .cfg_delay       (cfg_delay),
    .cfg_level       (cfg_level),
    .cfg_hyst        (cfg_hyst),
    .cfg_slope       (cfg_slope),
    .acq_start       (acq_start),
    .acq_stop        (acq_stop)
  );

  link_tx #(
    .RING_LINES (RING_LINES)
  ) u_link_tx (
    .link_clk        (link_clk),
    .link_rst_n_sync (link_rst_n_sync),
    .link_lane_reset (link_lane_reset),
    .scan_en         (scan_en),
    .fifo_valid      (fifo_rd_valid),
    .fifo_data       (fifo_rd_data),
    .fifo_ready      (fifo_rd_ready),
    .resp_valid      (resp_valid),
    .resp_data       (resp_data),
    .resp_ready      (resp_ready),
    .link_up_valid   (link_up_valid),
    .link_up_ready   (link_up_ready),
    .link_up_data    (link_up_data),
    .link_up_last    (link_up_last),
    .frame_sent      (frame_sent)
  );
