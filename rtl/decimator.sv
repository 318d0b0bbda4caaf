// ============================================================================
// decimator.sv
// Kept-lane select and T1 sample register
// ============================================================================
module decimator (
  input  logic         lane_clk,
  input  logic [2:0]   cfg_decim,
  input  logic [191:0] lane_samples,
  output logic [191:0] kept_samples
);

  // ---------------------------------------------------------------- lane select
  // Slot s carries lane (s mod k) * d, so the k kept samples repeat 16 / k
  // times and every slot of a line half finds its sample at its own index.
  logic [191:0] selected;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      case (cfg_decim)
        3'd0:    selected[12*slot +: 12] = lane_samples[12*slot +: 12];
        3'd1:    selected[12*slot +: 12] = lane_samples[24*(slot % 8) +: 12];
        3'd2:    selected[12*slot +: 12] = lane_samples[48*(slot % 4) +: 12];
        3'd3:    selected[12*slot +: 12] = lane_samples[96*(slot % 2) +: 12];
        default: selected[12*slot +: 12] = lane_samples[11:0];
      endcase
    end
  end

  // ---------------------------------------------------------------- T1 register
  always_ff @(posedge lane_clk) begin
    kept_samples <= selected;
  end

endmodule
