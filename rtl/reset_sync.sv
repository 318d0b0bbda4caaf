// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert, two-stage release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Scan test drives the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : stage1;

endmodule
