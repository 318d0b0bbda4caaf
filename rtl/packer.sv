// ============================================================================
// packer.sv
// Line register filled in time order, one gate per half
// ============================================================================
module packer (
  input  logic         lane_clk,
  input  logic         lane_rst_n_sync,
  input  logic         scan_en,
  input  logic [2:0]   cfg_decim,
  input  logic         acq_start,
  input  logic         running,
  input  logic [191:0] kept_samples,
  output logic [383:0] line_data,
  output logic         line_ready
);

  // ---------------------------------------------------------------- line phase
  // phase is the position in its line of the lane cycle held by the decimator.
  logic [4:0] phase;
  logic [4:0] phase_last;

  always_comb begin
    case (cfg_decim)
      3'd0:    phase_last = 5'd1;
      3'd1:    phase_last = 5'd3;
      3'd2:    phase_last = 5'd7;
      3'd3:    phase_last = 5'd15;
      default: phase_last = 5'd31;
    endcase
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      phase      <= '0;
      line_ready <= 1'b0;
    end else begin
      phase      <= acq_start ? 5'd0 : (phase + 5'd1) & phase_last;
      line_ready <= !acq_start && (phase == phase_last);
    end
  end

  // ---------------------------------------------------------------- slot enables
  // A cycle fills k slots of one half. slot_load selects them within the half,
  // half_load picks the half from the phase bit above them.
  logic [15:0] slot_load;
  logic [1:0]  half_load;
  logic        upper_half;

  always_comb begin
    for (int slot = 0; slot < 16; slot++) begin
      case (cfg_decim)
        3'd0:    slot_load[slot] = 1'b1;
        3'd1:    slot_load[slot] = (slot / 8) == int'(phase[0]);
        3'd2:    slot_load[slot] = (slot / 4) == int'(phase[1:0]);
        3'd3:    slot_load[slot] = (slot / 2) == int'(phase[2:0]);
        default: slot_load[slot] = slot == int'(phase[3:0]);
      endcase
    end
  end

  always_comb begin
    case (cfg_decim)
      3'd0:    upper_half = phase[0];
      3'd1:    upper_half = phase[1];
      3'd2:    upper_half = phase[2];
      3'd3:    upper_half = phase[3];
      default: upper_half = phase[4];
    endcase
  end

  assign half_load[0] = running & !upper_half;
  assign half_load[1] = running & upper_half;

  // ---------------------------------------------------------------- line register
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic         half_clk;
    logic [191:0] half_data;

    clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (half_load[half]),
      .scan_en (scan_en),
      .gclk    (half_clk)
    );

    always_ff @(posedge half_clk) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_load[slot]) begin
          half_data[12*slot +: 12] <= kept_samples[12*slot +: 12];
        end
      end
    end

    assign line_data[192*half +: 192] = half_data;
  end

endmodule
