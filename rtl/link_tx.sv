// ============================================================================
// link_tx.sv
// Upstream merge of frames and read responses
// ============================================================================

module link_tx #(
  parameter int RING_LINES = 256
) (
  input  logic        link_clk,
  input  logic        link_rst_n_sync,
  input  logic        link_lane_reset,
  input  logic        scan_en,

  // frame words from the FIFO
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,

  // read responses
  input  logic        resp_valid,
  input  logic [63:0] resp_data,
  output logic        resp_ready,

  // upstream stream
  output logic        link_up_valid,
  input  logic        link_up_ready,
  output logic [63:0] link_up_data,
  output logic        link_up_last,

  // a trailer taken by the host
  output logic        frame_sent
);

  localparam logic [63:0] FILLER = 64'hF000_0000_0000_0000;

  // LENGTH in header word 1 is six words a line and three more
  localparam int WORD_BITS = $clog2(RING_LINES) + 3;

  typedef logic [WORD_BITS-1:0] word_t;

  logic        in_frame;
  logic        header_next;
  word_t       words_left;
  logic        cut_pending;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_trailer;
  logic        out_trailer;
  logic        take_trailer;
  logic        out_free;
  logic        take_filler;
  logic        take_resp;
  logic        take_fifo;
  logic        take;
  logic [63:0] take_data;
  logic        take_last;
  logic        frame_open;

  // ---------------------------------------------------------------- source select
  // Sources see a registered ready (no skid entry held), so link_up_ready
  // reaches only the output register.
  assign take_filler = !skid_valid && cut_pending;
  assign take_resp   = !skid_valid && !cut_pending && !in_frame && resp_valid;
  assign take_fifo   = !skid_valid && !cut_pending && !(!in_frame && resp_valid) && fifo_valid;
  assign take        = take_filler || take_resp || take_fifo;
  assign fifo_ready  = !skid_valid && !cut_pending && !(!in_frame && resp_valid);
  assign resp_ready  = take_resp;

  always_comb begin
    take_data = fifo_data;
    take_last = 1'b0;
    if (take_filler) begin
      take_data = FILLER;
      take_last = 1'b1;
    end else if (take_resp) begin
      take_data = resp_data;
      take_last = 1'b1;
    end else if (in_frame && !header_next) begin
      take_last = (words_left == word_t'(1));
    end
  end

  assign take_trailer = take_fifo && take_last;

  // ---------------------------------------------------------------- frame tracking
  always_comb begin
    frame_open = in_frame;
    if (take_filler) begin
      frame_open = 1'b0;
    end else if (take_fifo) begin
      frame_open = !take_last;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      in_frame    <= 1'b0;
      header_next <= 1'b0;
      words_left  <= '0;
      cut_pending <= 1'b0;
    end else begin
      in_frame    <= frame_open;
      cut_pending <= frame_open && (cut_pending || link_lane_reset);
      if (take_filler) begin
        header_next <= 1'b0;
      end else if (take_fifo) begin
        if (!in_frame) begin
          header_next <= 1'b1;
        end else if (header_next) begin
          header_next <= 1'b0;
          words_left  <= fifo_data[WORD_BITS-1:0] - word_t'(2);
        end else begin
          words_left  <= words_left - word_t'(1);
        end
      end
    end
  end

  // ---------------------------------------------------------------- output and skid registers
  // A trailer taken before the lane reset was seen belongs to a lost segment,
  // so its mark is dropped while the reset view is high and none is set then.
  // The frame still ends on it.
  assign out_free   = !link_up_valid || link_up_ready;
  assign frame_sent = link_up_valid && link_up_ready && out_trailer;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      link_up_valid <= 1'b0;
      link_up_last  <= 1'b0;
      out_trailer   <= 1'b0;
      skid_valid    <= 1'b0;
      skid_last     <= 1'b0;
      skid_trailer  <= 1'b0;
    end else begin
      if (out_free) begin
        link_up_valid <= skid_valid || take;
        skid_valid    <= 1'b0;
        if (skid_valid) begin
          link_up_last <= skid_last;
          out_trailer  <= skid_trailer;
        end else if (take) begin
          link_up_last <= take_last;
          out_trailer  <= take_trailer;
        end
      end else if (take) begin
        skid_valid   <= 1'b1;
        skid_last    <= take_last;
        skid_trailer <= take_trailer;
      end
      if (link_lane_reset) begin
        out_trailer  <= 1'b0;
        skid_trailer <= 1'b0;
      end
    end
  end

  logic out_clk;
  logic skid_clk;

  clock_gate u_out_gate (
    .clk     (link_clk),
    .enable  (out_free && (skid_valid || take)),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk     (link_clk),
    .enable  (take && !out_free),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    link_up_data <= skid_valid ? skid_data : take_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= take_data;
  end

endmodule
