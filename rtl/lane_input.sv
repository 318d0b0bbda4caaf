// ============================================================================
// lane_input.sv
// Input registers of the sixteen ADC lanes
// ============================================================================

module lane_input (
  input  logic         lane_clk,
  input  logic [191:0] adc_data,
  output logic [191:0] lane_samples
);

  // The lanes carry data only, so the registers go without reset and can sit
  // at the notch pins as bare flops.
  always_ff @(posedge lane_clk) begin
    lane_samples <= adc_data;
  end

endmodule
