// ============================================================================
// slot_decoder.sv
// One-hot decode of a segment slot under an enable
// ============================================================================

module slot_decoder (
  input  logic        enable,
  input  logic [5:0]  index,
  output logic [63:0] select
);

  always_comb begin
    select        = '0;
    select[index] = enable;
  end

endmodule
