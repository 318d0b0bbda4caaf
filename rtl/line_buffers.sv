// ============================================================================
// line_buffers.sv
// Readout line buffers and 6:1 word serializer
// ============================================================================

module line_buffers #(
  parameter int LINE_BUFFERS = 4
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n_sync,
  input  logic         lane_link_reset,
  input  logic         scan_en,

  // line reservation and fill
  input  logic         line_reserve,
  output logic         line_space,
  output logic         lines_idle,
  input  logic         line_flush,
  input  logic         line_rd_valid,
  input  logic [383:0] line_rd_data,

  // control words from the scheduler
  input  logic         ctrl_valid,
  input  logic [63:0]  ctrl_data,
  input  logic         ctrl_last,
  output logic         ctrl_taken,
  output logic         data_taken,
  output logic         last_written,

  // FIFO write side
  output logic         fifo_wr_en,
  output logic [63:0]  fifo_wr_data,
  input  logic         fifo_full
);

  localparam int INDEX_BITS = $clog2(LINE_BUFFERS);
  localparam int COUNT_BITS = $clog2(LINE_BUFFERS + 1);

  logic [INDEX_BITS-1:0] fill_index;
  logic [INDEX_BITS-1:0] drain_index;
  logic [COUNT_BITS-1:0] reserved_count;
  logic [COUNT_BITS-1:0] filled_count;
  logic [2:0]            word_index;
  logic [383:0]          line_store [LINE_BUFFERS];
  logic [LINE_BUFFERS-1:0] buffer_clk;
  logic [383:0]          drain_line;
  logic [63:0]           drain_word;
  logic                  out_valid;
  logic                  out_last;
  logic                  out_free;
  logic                  line_done;
  logic                  line_drop;

  // ---------------------------------------------------------------- buffers
  for (genvar b = 0; b < LINE_BUFFERS; b++) begin : g_buffer
    clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (line_rd_valid && (fill_index == INDEX_BITS'(b))),
      .scan_en (scan_en),
      .gclk    (buffer_clk[b])
    );

    logic [383:0] line;

    always_ff @(posedge buffer_clk[b]) begin
      line <= line_rd_data;
    end

    assign line_store[b] = line;
  end

  // ---------------------------------------------------------------- occupancy
  assign line_space = (reserved_count != COUNT_BITS'(LINE_BUFFERS));
  assign lines_idle = (reserved_count == '0);

  assign out_free   = !out_valid || !fifo_full;
  assign fifo_wr_en = out_valid && !fifo_full;

  assign ctrl_taken = ctrl_valid && out_free;
  assign data_taken = !ctrl_valid && out_free && !line_flush && (filled_count != '0);
  assign line_done  = data_taken && (word_index == 3'd5);
  assign line_drop  = line_flush && (filled_count != '0);

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      fill_index     <= '0;
      drain_index    <= '0;
      reserved_count <= '0;
      filled_count   <= '0;
      word_index     <= '0;
    end else begin
      if (line_rd_valid) begin
        fill_index <= (fill_index == INDEX_BITS'(LINE_BUFFERS - 1)) ? '0 : fill_index + 1'b1;
      end
      if (line_done || line_drop) begin
        drain_index <= (drain_index == INDEX_BITS'(LINE_BUFFERS - 1)) ? '0 : drain_index + 1'b1;
      end
      reserved_count <= reserved_count + COUNT_BITS'(line_reserve) - COUNT_BITS'(line_done || line_drop);
      filled_count   <= filled_count + COUNT_BITS'(line_rd_valid) - COUNT_BITS'(line_done || line_drop);
      if (line_drop) begin
        word_index <= '0;
      end else if (data_taken) begin
        word_index <= (word_index == 3'd5) ? 3'd0 : word_index + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------- serializer
  assign drain_line = line_store[drain_index];

  always_comb begin
    drain_word = drain_line[63:0];
    for (int w = 1; w < 6; w++) begin
      if (word_index == 3'(w)) begin
        drain_word = drain_line[64*w+:64];
      end
    end
  end

  // ---------------------------------------------------------------- FIFO word register
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (lane_link_reset) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (out_free) begin
      out_valid <= ctrl_taken || data_taken;
      out_last  <= ctrl_taken && ctrl_last;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk     (lane_clk),
    .enable  (ctrl_taken || data_taken),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    fifo_wr_data <= ctrl_taken ? ctrl_data : drain_word;
  end

  assign last_written = fifo_wr_en && out_last;

endmodule
