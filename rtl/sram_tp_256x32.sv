// ============================================================================
// sram_tp_256x32.sv
// Two-port 256 x 32 SRAM wrapper, port A writes, port B reads
// ============================================================================

module sram_tp_256x32 (
  input  logic        wclk,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [31:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] unused_port_a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wclk),
    .A_MEN       (we),
    .A_WEN       (we),
    .A_REN       (1'b0),
    .A_ADDR      (waddr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (rclk),
    .B_MEN       (re),
    .B_WEN       (1'b0),
    .B_REN       (re),
    .B_ADDR      (raddr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
