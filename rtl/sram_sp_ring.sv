// ============================================================================
// sram_sp_ring.sv
// Single-port ring bank SRAM wrapper, 256 or 512 x 64
// ============================================================================

module sram_sp_ring #(
  parameter int LINES = 256
) (
  input  logic                     clk,
  input  logic                     cs,
  input  logic                     we,
  input  logic [$clog2(LINES)-1:0] addr,
  input  logic [63:0]              wdata,
  output logic [63:0]              rdata
);

  // ---------------------------------------------------------------- macro
  if (LINES == 512) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (cs),
      .A_WEN       (we),
      .A_REN       (~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end else begin : g_macro
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (cs),
      .A_WEN       (we),
      .A_REN       (~we),
      .A_ADDR      (addr),
      .A_DIN       (wdata),
      .A_DLY       (1'b1),
      .A_DOUT      (rdata),
      .A_BM        ({64{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (64'd0),
      .A_BIST_BM   (64'd0)
    );
  end

endmodule
