// ============================================================================
// cdc_fifo.sv
// 256 x 64 clock-crossing FIFO with Gray pointers
// ============================================================================

module cdc_fifo (
  // write side, lane clock
  input  logic        lane_clk,
  input  logic        lane_pair_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        wr_full,

  // read side, link clock
  input  logic        link_clk,
  input  logic        link_pair_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready
);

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
  assign wr_ptr_next = wr_ptr + 9'(wr_en);

  always_ff @(posedge lane_clk or negedge lane_pair_rst_n) begin
    if (!lane_pair_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(9)) u_rd_gray_sync (
    .clk   (lane_clk),
    .rst_n (lane_pair_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  // Full is judged on the pointer after this cycle's write, so it is never late.
  always_ff @(posedge lane_clk or negedge lane_pair_rst_n) begin
    if (!lane_pair_rst_n) begin
      rd_ptr_lane <= '0;
      wr_full     <= 1'b1;
    end else begin
      for (int i = 0; i < 9; i++) begin
        rd_ptr_lane[i] <= ^(rd_gray_sync >> i);
      end
      wr_full <= (wr_ptr_next[8] != rd_ptr_lane[8]) && (wr_ptr_next[7:0] == rd_ptr_lane[7:0]);
    end
  end

  // ---------------------------------------------------------------- read pointer
  sync_2ff #(.WIDTH(9)) u_wr_gray_sync (
    .clk   (link_clk),
    .rst_n (link_pair_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  always_ff @(posedge link_clk or negedge link_pair_rst_n) begin
    if (!link_pair_rst_n) begin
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
  assign rd_issue = !rd_empty && (!sram_holds_word || capture);

  assign rd_ptr_next = rd_ptr + 9'(rd_issue);

  always_ff @(posedge link_clk or negedge link_pair_rst_n) begin
    if (!link_pair_rst_n) begin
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

  always_ff @(posedge link_clk) begin
    if (capture) begin
      rd_data <= sram_rdata;
    end
  end

endmodule
