// ============================================================================
// sync_2ff.sv
// Two-flop synchronizer
// ============================================================================

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage1 <= '0;
    end else begin
      stage0 <= d;
      stage1 <= stage0;
    end
  end

  assign q = stage1;

endmodule
