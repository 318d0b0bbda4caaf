// ============================================================================
// acqmem.sv
// Segmented acquisition memory, 8,192 samples, top level
// ============================================================================

module acqmem #(
  parameter int LINE_BUFFERS = 8
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [191:0] adc_data,
  output logic         trig_out,
  input  logic         trig_in,

  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         link_dn_valid,
  output logic         link_dn_ready,
  input  logic [31:0]  link_dn_data,
  output logic         link_up_valid,
  input  logic         link_up_ready,
  output logic [63:0]  link_up_data,
  output logic         link_up_last,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int RING_LINES = 256;

`include "acqmem_body.svh"

endmodule
