// ============================================================================
// trigger.sv
// Level trigger with hysteresis and crossing history
// ============================================================================

module trigger (
  input  logic         lane_clk,
  input  logic         lane_rst_n_sync,
  input  logic         scan_en,
  input  logic [191:0] lane_samples,
  input  logic [4:0]   t0_cycle,
  input  logic [11:0]  cfg_level,
  input  logic [11:0]  cfg_hyst,
  input  logic         cfg_slope,
  input  logic         acq_start,
  input  logic         running,
  output logic         trig_out,
  input  logic [4:0]   hist_index,
  output logic         hist_cross,
  output logic [3:0]   hist_lane,
  output logic [5:0]   hist_fine
);

  // Suffix _tN marks a value that belongs to the lane cycle held in stage TN.

  // ---------------------------------------------------------------- thresholds
  // The slope transform is folded into the thresholds. Rising, a sample is
  // high at x >= LEVEL and low at x < LEVEL - HYST. Falling, it is high at
  // x <= LEVEL and low at x > LEVEL + HYST. A threshold of 4096 is never
  // reached and one of 0 always is, which covers a HYST beyond the range.
  logic [12:0] level_plus_slope;
  logic [12:0] level_minus_hyst;
  logic [12:0] level_plus_hyst;
  logic [12:0] rising_low_threshold;
  logic [12:0] falling_low_threshold;
  logic [12:0] high_threshold;
  logic [12:0] low_threshold;
  logic [11:0] level_transformed;
  logic        slope_held;

  assign level_plus_slope = {1'b0, cfg_level} + {12'd0, cfg_slope};
  assign level_minus_hyst = {1'b0, cfg_level} - {1'b0, cfg_hyst};
  assign level_plus_hyst = {1'b0, cfg_level} + {1'b0, cfg_hyst} + 13'd1;
  assign rising_low_threshold = level_minus_hyst[12] ? 13'd0 : level_minus_hyst;
  assign falling_low_threshold = level_plus_hyst[12] ? 13'd4096 : level_plus_hyst;

  // The active set is loaded on the edge that raises acq_start, and the cycle
  // held in T0 during that pulse is the first one written, so it is compared
  // with the set directly.
  assign high_threshold = level_plus_slope;
  assign low_threshold = cfg_slope ? falling_low_threshold : rising_low_threshold;
  assign level_transformed = cfg_level ^ {12{cfg_slope}};
  assign slope_held = cfg_slope;

  // level and slope of the cycles in T1 and T2
  logic [11:0] level_transformed_t1;
  logic [11:0] level_transformed_t2;
  logic        slope_t1;
  logic        slope_t2;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      level_transformed_t1 <= 12'd0;
      level_transformed_t2 <= 12'd0;
      slope_t1 <= 1'b0;
      slope_t2 <= 1'b0;
    end else begin
      level_transformed_t1 <= level_transformed;
      level_transformed_t2 <= level_transformed_t1;
      slope_t1 <= slope_held;
      slope_t2 <= slope_t1;
    end
  end

  // ---------------------------------------------------------------- start and run flags
  // The cycle in T0 during acq_start is the first one compared with a new
  // set. It starts disarmed, whatever the cycles before it left in the state.
  logic restart_t1;
  logic restart_t2;
  logic running_t1;
  logic running_t2;
  logic running_t3;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      restart_t1 <= 1'b0;
      restart_t2 <= 1'b0;
      running_t1 <= 1'b0;
      running_t2 <= 1'b0;
      running_t3 <= 1'b0;
    end else begin
      restart_t1 <= acq_start;
      restart_t2 <= restart_t1;
      running_t1 <= running || acq_start;
      running_t2 <= running_t1;
      running_t3 <= running_t2;
    end
  end

  // ---------------------------------------------------------------- T1 compare
  logic [15:0] reaches_high;
  logic [15:0] reaches_low;
  logic [15:0] sample_high;
  logic [15:0] sample_low;

  for (genvar lane = 0; lane < 16; lane++) begin : g_compare
    assign reaches_high[lane] = {1'b0, lane_samples[12*lane +: 12]} >= high_threshold;
    assign reaches_low[lane] = {1'b0, lane_samples[12*lane +: 12]} >= low_threshold;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      sample_high <= 16'd0;
      sample_low <= 16'd0;
    end else begin
      sample_high <= reaches_high ^ {16{slope_held}};
      sample_low <= reaches_low ^ {16{~slope_held}};
    end
  end

  // ---------------------------------------------------------------- T2 hysteresis prefix
  // A low sample generates the armed state and a sample that is not high
  // keeps it. Four levels of a parallel prefix give, for every lane n, the
  // group generate and keep of lanes 0 to n.
  logic [15:0] span_generate [5];
  logic [15:0] span_keep [5];
  logic [15:0] group_generate;
  logic [15:0] group_keep;
  logic [15:0] high_t2;

  always_comb begin
    span_generate[0] = sample_low;
    span_keep[0] = ~sample_high;
    for (int level = 0; level < 4; level++) begin
      int reach;
      reach = 1 << level;
      span_generate[level+1] = span_generate[level];
      span_keep[level+1] = span_keep[level];
      for (int lane = reach; lane < 16; lane++) begin
        span_generate[level+1][lane] = span_generate[level][lane] | span_keep[level][lane] & span_generate[level][lane-reach];
        span_keep[level+1][lane] = span_keep[level][lane] & span_keep[level][lane-reach];
      end
    end
  end

  // A restart clears every keep term, so the first cycle of an acquisition
  // starts from the disarmed state.
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      group_generate <= 16'd0;
      group_keep <= 16'd0;
      high_t2 <= 16'd0;
    end else begin
      group_generate <= span_generate[4];
      group_keep <= span_keep[4] & {16{~restart_t1}};
      high_t2 <= sample_high;
    end
  end

  // ---------------------------------------------------------------- T3 state and crossings
  logic        armed;
  logic [15:0] armed_before;
  logic [15:0] crossing;
  logic        crossing_any;

  assign armed_before[0] = armed & ~restart_t2;
  assign armed_before[15:1] = group_generate[14:0] | group_keep[14:0] & {15{armed}};
  assign crossing = high_t2 & armed_before;

  // State loop: one AO21 from the armed register back to itself
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      armed <= 1'b0;
      crossing_any <= 1'b0;
    end else begin
      armed <= group_generate[15] | group_keep[15] & armed;
      crossing_any <= |crossing;
    end
  end

  // ---------------------------------------------------------------- T4 trigger output
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      trig_out <= 1'b0;
    end else begin
      trig_out <= crossing_any & running_t3;
    end
  end

  // ---------------------------------------------------------------- fine position
  logic       fine_valid;
  logic [3:0] fine_lane;
  logic [5:0] fine_position;

  trigger_interp u_interp (
    .lane_clk          (lane_clk),
    .lane_rst_n_sync   (lane_rst_n_sync),
    .lane_samples      (lane_samples),
    .sample_high       (sample_high),
    .sample_low        (sample_low),
    .armed_before      (armed_before[0]),
    .level_transformed (level_transformed_t2),
    .slope_held        (slope_t2),
    .fine_valid        (fine_valid),
    .fine_lane         (fine_lane),
    .fine_position     (fine_position)
  );

  // ---------------------------------------------------------------- crossing history
  // The record of T0 cycle c leaves the interpolator at edge c + 7 and is
  // written at edge c + 8, when t0_cycle holds c + 7.
  logic       history_cross [32];
  logic [3:0] history_lane [32];
  logic [5:0] history_fine [32];
  logic [4:0] write_index;

  assign write_index = t0_cycle - 5'd7;

  // Each entry is written once in 32 cycles, so each has its own gate. The
  // gates stay open in reset, because a reset asserted from time zero has no
  // edge and a simulator then clears the entries only at clock edges.
  for (genvar entry = 0; entry < 32; entry++) begin : g_history
    logic       entry_clk;
    logic       entry_cross;
    logic [3:0] entry_lane;
    logic [5:0] entry_fine;

    clock_gate u_gate (
      .clk     (lane_clk),
      .enable  ((write_index == 5'(entry)) || !lane_rst_n_sync),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge lane_rst_n_sync) begin
      if (!lane_rst_n_sync) begin
        entry_cross <= 1'b0;
        entry_lane  <= 4'd0;
        entry_fine  <= 6'd0;
      end else begin
        entry_cross <= fine_valid;
        entry_lane  <= fine_lane;
        entry_fine  <= fine_position;
      end
    end

    assign history_cross[entry] = entry_cross;
    assign history_lane[entry]  = entry_lane;
    assign history_fine[entry]  = entry_fine;
  end

  assign hist_cross = history_cross[hist_index];
  assign hist_lane = history_lane[hist_index];
  assign hist_fine = history_fine[hist_index];

endmodule
