// ============================================================================
// trigger_interp.sv
// Fine position of the first crossing in a lane cycle
// ============================================================================

module trigger_interp (
  input  logic         lane_clk,
  input  logic         lane_rst_n_sync,
  input  logic [191:0] lane_samples,
  input  logic [15:0]  sample_high,
  input  logic [15:0]  sample_low,
  input  logic         armed_before,
  input  logic [11:0]  level_transformed,
  input  logic         slope_held,
  output logic         fine_valid,
  output logic [3:0]   fine_lane,
  output logic [5:0]   fine_position
);

  typedef struct packed {
    logic        found;
    logic [3:0]  lane;
    logic [11:0] earlier;
    logic [11:0] later;
  } crossing_pair_t;

  // ---------------------------------------------------------------- helpers
  function automatic logic [15:0] lowest_set(input logic [15:0] vector);
    logic [15:0] lower_lanes;
    for (int lane = 0; lane < 16; lane++) begin
      lower_lanes = (16'd1 << lane) - 16'd1;
      lowest_set[lane] = vector[lane] & ~|(vector & lower_lanes);
    end
  endfunction

  function automatic crossing_pair_t select_pair(input logic [15:0] first, input logic [191:0] samples,
                                                 input logic [191:0] earlier_samples);
    select_pair = '0;
    select_pair.found = |first;
    for (int lane = 0; lane < 16; lane++) begin
      select_pair.lane = select_pair.lane | ({4{first[lane]}} & 4'(lane));
      select_pair.earlier = select_pair.earlier | ({12{first[lane]}} & earlier_samples[12*lane +: 12]);
      select_pair.later = select_pair.later | ({12{first[lane]}} & samples[12*lane +: 12]);
    end
  endfunction

  // One restoring step on a remainder that never exceeds the divisor.
  // Returns the quotient bit above the new remainder.
  function automatic logic [12:0] restoring_step(input logic [11:0] remainder, input logic [11:0] divisor);
    logic [12:0] doubled;
    logic [13:0] difference;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b00, divisor};
    if (difference[13]) begin
      restoring_step = {1'b0, doubled[11:0]};
    end else begin
      restoring_step = {1'b1, difference[11:0]};
    end
  endfunction

  // ---------------------------------------------------------------- T1 samples
  logic [191:0] samples_t1;
  logic [11:0]  previous_lane15;

  always_ff @(posedge lane_clk) begin
    samples_t1 <= lane_samples;
    previous_lane15 <= samples_t1[191:180];
  end

  // ---------------------------------------------------------------- candidate pairs
  // The state before lane 0 is known only in T3, so both outcomes are
  // prepared here. When armed, the first crossing is the first high sample.
  // When disarmed, it is the first high sample after the first low sample.
  logic [191:0]   earlier_samples;
  logic [15:0]    low_seen;
  logic [15:0]    first_high;
  logic [15:0]    first_high_after_low;
  crossing_pair_t pair_if_armed;
  crossing_pair_t pair_if_disarmed;

  assign earlier_samples = {samples_t1[179:0], previous_lane15};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      low_seen[lane] = |(sample_low & ((16'd1 << lane) - 16'd1));
    end
  end

  assign first_high = lowest_set(sample_high);
  assign first_high_after_low = lowest_set(sample_high & low_seen);

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      pair_if_armed <= '0;
      pair_if_disarmed <= '0;
    end else begin
      pair_if_armed <= select_pair(first_high, samples_t1, earlier_samples);
      pair_if_disarmed <= select_pair(first_high_after_low, samples_t1, earlier_samples);
    end
  end

  // ---------------------------------------------------------------- operands
  crossing_pair_t pair;
  logic [11:0]    earlier_transformed;
  logic [11:0]    later_transformed;
  logic [11:0]    numerator;
  logic [11:0]    denominator;

  assign pair = armed_before ? pair_if_armed : pair_if_disarmed;
  assign earlier_transformed = pair.earlier ^ {12{slope_held}};
  assign later_transformed = pair.later ^ {12{slope_held}};
  assign numerator = level_transformed - earlier_transformed;
  assign denominator = later_transformed - earlier_transformed;

  logic        operand_valid;
  logic [3:0]  operand_lane;
  logic [11:0] operand_numerator;
  logic [11:0] operand_denominator;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      operand_valid <= 1'b0;
      operand_lane <= 4'd0;
      operand_numerator <= 12'd0;
      operand_denominator <= 12'd0;
    end else begin
      operand_valid <= pair.found;
      operand_lane <= pair.lane;
      operand_numerator <= numerator;
      operand_denominator <= denominator;
    end
  end

  // ---------------------------------------------------------------- divider
  // Three stages of two restoring steps, most significant quotient bit first.
  // Quotient bits are cleared without a crossing, so the position reads 0.
  for (genvar stage = 1; stage <= 3; stage++) begin : g_divide
    logic               previous_valid;
    logic [3:0]         previous_lane;
    logic [11:0]        previous_remainder;
    logic [11:0]        previous_divisor;
    logic [12:0]        first_step;
    logic [12:0]        second_step;
    logic [1:0]         step_bits;
    logic               valid;
    logic [3:0]         lane;
    logic [2*stage-1:0] next_quotient;
    logic [2*stage-1:0] quotient;
    logic [11:0]        remainder;
    logic [11:0]        divisor;

    if (stage == 1) begin : g_first
      assign previous_valid = operand_valid;
      assign previous_lane = operand_lane;
      assign previous_remainder = operand_numerator;
      assign previous_divisor = operand_denominator;
      assign next_quotient = step_bits;
    end else begin : g_next
      assign previous_valid = g_divide[stage-1].valid;
      assign previous_lane = g_divide[stage-1].lane;
      assign previous_remainder = g_divide[stage-1].remainder;
      assign previous_divisor = g_divide[stage-1].divisor;
      assign next_quotient = {g_divide[stage-1].quotient, step_bits};
    end

    assign first_step = restoring_step(previous_remainder, previous_divisor);
    assign second_step = restoring_step(first_step[11:0], previous_divisor);
    assign step_bits = {first_step[12], second_step[12]} & {2{previous_valid}};

    always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
      if (!lane_rst_n_sync) begin
        valid <= 1'b0;
        lane <= 4'd0;
        quotient <= '0;
        remainder <= 12'd0;
        divisor <= 12'd0;
      end else begin
        valid <= previous_valid;
        lane <= previous_lane;
        quotient <= next_quotient;
        remainder <= second_step[11:0];
        divisor <= previous_divisor;
      end
    end
  end

  // ---------------------------------------------------------------- result
  // The result stage has no logic of its own. The remainder and divisor of
  // the last divider stage are registered for a later rounding step and have
  // no load here.
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      fine_valid <= 1'b0;
      fine_lane <= 4'd0;
      fine_position <= 6'd0;
    end else begin
      fine_valid <= g_divide[3].valid;
      fine_lane <= g_divide[3].lane;
      fine_position <= g_divide[3].quotient;
    end
  end

endmodule
