// ============================================================================
// cdc_fifo.sv
// 256 x 64 clock-crossing FIFO with Gray pointers
// ============================================================================

module cdc_fifo (
  // write side, lane clock
  input  logic        lane_clk,
  input  logic        lane_rst_n_sync,
  input  logic        lane_side_clear,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        wr_full,
  output logic        frame_confirm,

  // read side, link clock
  input  logic        link_clk,
  input  logic        link_rst_n_sync,
  input  logic        link_side_clear,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  input  logic        frame_sent,

  input  logic        scan_en
);

  logic        wr_full_held;
  logic [8:0]  wr_ptr;
  logic [8:0]  wr_ptr_next;
  logic [8:0]  wr_gray;
  logic [8:0]  rd_gray_sync;
  logic [8:0]  rd_ptr_lane;
  logic [8:0]  rd_ptr;
  logic [8:0]  rd_ptr_next;
  logic [8:0]  rd_gray;
  logic [8:0]  wr_gray_sync;
  logic [8:0]  wr_ptr_link;
  logic        rd_issue;
  logic        rd_empty;
  logic        sram_holds_word;
  logic        capture;
  logic [63:0] sram_rdata;
  logic [6:0]  sent_count;
  logic [6:0]  sent_count_next;
  logic [6:0]  sent_gray;
  logic [6:0]  sent_gray_sync;
  logic [6:0]  sent_count_lane;
  logic [6:0]  confirmed;

  // ---------------------------------------------------------------- storage
  for (genvar half = 0; half < 2; half++) begin : g_half
    sram_tp_256x32 u_sram (
      .wclk  (lane_clk),
      .we    (wr_en),
      .waddr (wr_ptr[7:0]),
      .wdata (wr_data[32*half+31:32*half]),
      .rclk  (link_clk),
      .re    (rd_issue),
      .raddr (rd_ptr[7:0]),
      .rdata (sram_rdata[32*half+31:32*half])
    );
  end

  // ---------------------------------------------------------------- write pointer
  // Either side clear restarts both pointers at 0. A pointer from the other
  // domain passes one register more than the reset view, so a pointer cleared
  // by the other domain's reset is never used before the clear arrives.
  assign wr_ptr_next = wr_ptr + 9'(wr_en);
  assign wr_full     = wr_full_held || lane_side_clear;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (lane_side_clear) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(9)) u_rd_gray_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Full is judged on the pointer after this cycle's write, so it is never late.
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      rd_ptr_lane  <= '0;
      wr_full_held <= 1'b1;
    end else if (lane_side_clear) begin
      rd_ptr_lane  <= '0;
      wr_full_held <= 1'b1;
    end else begin
      for (int i = 0; i < 9; i++) begin
        rd_ptr_lane[i] <= ^(rd_gray_sync >> i);
      end
      wr_full_held <= (wr_ptr_next[8] != rd_ptr_lane[8]) && (wr_ptr_next[7:0] == rd_ptr_lane[7:0]);
    end
  end

  // ---------------------------------------------------------------- frame confirmations
  // Each step of the sent-frame count is one frame whose trailer the host has
  // taken. A frame is confirmed once a cycle, and frames are far longer.
  sync_2ff #(.WIDTH(7)) u_sent_gray_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (sent_gray),
    .q     (sent_gray_sync)
  );

  assign frame_confirm = (sent_count_lane != confirmed) && !lane_side_clear;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      sent_count_lane <= '0;
      confirmed       <= '0;
    end else if (lane_side_clear) begin
      sent_count_lane <= '0;
      confirmed       <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        sent_count_lane[i] <= ^(sent_gray_sync >> i);
      end
      confirmed <= confirmed + 7'(frame_confirm);
    end
  end

  // ---------------------------------------------------------------- read pointer
  sync_2ff #(.WIDTH(9)) u_wr_gray_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      wr_ptr_link <= '0;
    end else if (link_side_clear) begin
      wr_ptr_link <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        wr_ptr_link[i] <= ^(wr_gray_sync >> i);
      end
    end
  end

  assign rd_empty = (rd_ptr == wr_ptr_link);

  // ---------------------------------------------------------------- read pipeline
  // The macro output holds the last word read, so it serves as the first
  // stage. A new read is issued only when that word moves on in the same edge.
  assign capture  = sram_holds_word && (!rd_valid || rd_ready);
  assign rd_issue = !rd_empty && !link_side_clear && (!sram_holds_word || capture);

  assign rd_ptr_next = rd_ptr + 9'(rd_issue);

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      rd_ptr          <= '0;
      rd_gray         <= '0;
      sram_holds_word <= 1'b0;
      rd_valid        <= 1'b0;
    end else if (link_side_clear) begin
      rd_ptr          <= '0;
      rd_gray         <= '0;
      sram_holds_word <= 1'b0;
      rd_valid        <= 1'b0;
    end else begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
      if (rd_issue) begin
        sram_holds_word <= 1'b1;
      end else if (capture) begin
        sram_holds_word <= 1'b0;
      end
      if (capture) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (link_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= sram_rdata;
  end

  // ---------------------------------------------------------------- sent-frame count
  assign sent_count_next = sent_count + 7'(frame_sent);

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      sent_count <= '0;
      sent_gray  <= '0;
    end else if (link_side_clear) begin
      sent_count <= '0;
      sent_gray  <= '0;
    end else begin
      sent_count <= sent_count_next;
      sent_gray  <= sent_count_next ^ (sent_count_next >> 1);
    end
  end

endmodule
