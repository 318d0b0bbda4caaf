// ============================================================================
// ring.sv
// Six line banks, write-first slot arbiter, read capture
// ============================================================================
module ring #(
  parameter int RING_LINES = 256
) (
  input  logic                          lane_clk,
  input  logic                          lane_rst_n_sync,
  input  logic                          scan_en,
  input  logic [383:0]                  line_data,
  input  logic                          line_write,
  input  logic [$clog2(RING_LINES)-1:0] line_write_addr,
  input  logic                          line_rd_req,
  input  logic [$clog2(RING_LINES)-1:0] line_rd_addr,
  output logic                          line_rd_grant,
  output logic                          line_rd_valid,
  output logic [383:0]                  line_rd_data
);

  localparam int LINE_BITS = $clog2(RING_LINES);

  // ---------------------------------------------------------------- slot arbiter
  logic                 bank_select;
  logic [LINE_BITS-1:0] bank_addr;
  logic                 read_issued;

  assign line_rd_grant = line_rd_req & !line_write;
  assign bank_select   = line_write | line_rd_req;
  assign bank_addr     = line_write ? line_write_addr : line_rd_addr;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      read_issued   <= 1'b0;
      line_rd_valid <= 1'b0;
    end else begin
      read_issued   <= line_rd_grant;
      line_rd_valid <= read_issued;
    end
  end

  // ---------------------------------------------------------------- banks
  logic [383:0] bank_data;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    sram_sp_ring #(
      .LINES (RING_LINES)
    ) u_sram (
      .clk   (lane_clk),
      .cs    (bank_select),
      .we    (line_write),
      .addr  (bank_addr),
      .wdata (line_data[64*bank +: 64]),
      .rdata (bank_data[64*bank +: 64])
    );
  end

  // ---------------------------------------------------------------- read capture
  // The capture is gated, so no enable stands between the pins and the flops.
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (lane_clk),
    .enable  (read_issued),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    line_rd_data <= bank_data;
  end

endmodule
