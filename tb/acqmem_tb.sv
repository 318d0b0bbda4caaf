// ============================================================================
// acqmem_tb.sv
// Self-checking top-level testbench of acqmem
// ============================================================================

`timescale 1ns/1ps

module acqmem_tb;

  import acqmem_tb_pkg::*;

  // Lane cycles are counted by the rising edge that captures them. Inputs are
  // driven on the falling edge and outputs are read there, so each output
  // value read at a falling edge is the one left by the rising edge before it.
  // START and STOP take effect at an unknown cycle within their windows.
  localparam int MAXC         = (1 << 18) * RING_SCALE;
  localparam int NO_CROSSING  = 16;
  localparam int START_WINDOW = 100;
  localparam int STOP_WINDOW  = 100;
  localparam int MAX_FRAME    = 6 * RING_LINES + 3;
  localparam real CLOCK_START = 0.3;

  // Segment 1's trigger after segment 0's, in ns, and the host release of a
  // probe run, for the sweep of frame 0's trailer across segment 1's
  // terminal line
`ifdef ACQMEM_16K
  localparam real FREE_SEGMENT1_NS   = 16030.0;
  localparam int  FREE_RELEASE_PROBE = 430;
`else
  localparam real FREE_SEGMENT1_NS   = 8271.0;
  localparam int  FREE_RELEASE_PROBE = 240;
`endif
  localparam int  FREE_RELEASE_SPAN  = 1;
  localparam int  FREE_LINE_SPAN     = 2;
  localparam int  FREE_TOP_UP        = 15;

  // Lane edges per sweep step, at this many offsets of the link clock
  localparam int PHASES = 5;

  localparam int WAVE_QUIET = 0;
  localparam int WAVE_RAMP  = 1;
  localparam int WAVE_CASE  = 2;
  localparam int WAVE_DENSE = 3;
  localparam int WAVE_SAW   = 4;
  localparam int WAVE_PULSE = 5;
  localparam int WAVE_PAIRS = 6;

  localparam int READY_FULL   = 0;
  localparam int READY_STALL  = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_UNTIL  = 4;

  // ---------------------------------------------------------------- ports
  logic         lane_clk = 1'b0;
  logic         lane_rst_n;
  logic [191:0] adc_data;
  wire          trig_out;
  logic         trig_in;
  logic         link_clk = 1'b0;
  logic         link_rst_n;
  logic         link_dn_valid;
  wire          link_dn_ready;
  logic [31:0]  link_dn_data;
  wire          link_up_valid;
  logic         link_up_ready;
  wire  [63:0]  link_up_data;
  wire          link_up_last;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

`ifdef ACQMEM_16K
  acqmem_16k dut (
`else
  acqmem dut (
`endif
    .lane_clk      (lane_clk),
    .lane_rst_n    (lane_rst_n),
    .adc_data      (adc_data),
    .trig_out      (trig_out),
    .trig_in       (trig_in),
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .link_dn_valid (link_dn_valid),
    .link_dn_ready (link_dn_ready),
    .link_dn_data  (link_dn_data),
    .link_up_valid (link_up_valid),
    .link_up_ready (link_up_ready),
    .link_up_data  (link_up_data),
    .link_up_last  (link_up_last),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- bench state
  localparam string TEST_NAMES [12] = '{"workload", "decimation", "segments", "trigger_align", "held_set",
                                        "registers", "backpressure", "lane_reset", "link_reset",
                                        "start_refused", "reset_parity", "trigger_count"};

  string test_name;
  int    test_index = -1;
  bit    test_done = 1'b0;
  bit    verbose;
  bit    trace;
  real   lane_half;
  real   link_half;
  int    errors;
  int    printed;
  bit    bench_ready = 1'b0;
  bit    checks_on = 1'b0;
  bit    finished = 1'b0;

  int lane_cyc = 0;
  int link_cyc = 0;
  realtime lane_edge_time = 0;
  real     lane_period_seen = 0;

  bit [191:0] wave     [0:MAXC-1];
  byte        xlane    [0:MAXC-1];
  byte        xfine    [0:MAXC-1];
  bit         trig_drv [0:MAXC-1];
  bit         tout     [0:MAXC-1];
  bit         runp     [0:MAXC-1];

  // lane stimulus
  int wave_mode;
  int ramp_a;
  int ramp_b;
  int case_w0;
  int case_first;
  int case_len;
  int saw_low;
  int saw_high;
  int saw_period;
  int pulse_cycle;
  int pulse_lane;
  int tl_level;
  int tl_hyst;
  int tl_slope;
  bit tl_armed;
  int tl_prev;
  bit comb_on;
  int comb_delay;
  bit trig_hold;
  bit run_possible;
  bit lane_rst_req;
  int lane_rst_low;
  int lane_rel_edge;
  realtime lane_fall_time;
  realtime lane_rise_time;
  bit lane_rst_in_cycle;

  // link stimulus
  bit link_rst_req;
  int link_rst_low;
  int link_rel_edge;
  bit link_rel_check;
  bit link_cut_due;
  bit link_rst_in_cycle;
  bit link_rst_event;
  int link_fall_edge;
  int up_mode;
  int up_stop_word;
  int up_random_pct;
  bit [31:0] lfsr;
  bit up_hold;
  bit [63:0] up_hold_data;
  bit up_hold_last;
  bit [31:0] dn_q [$];
  bit dn_cur_valid;
  bit [31:0] dn_cur_data;
  bit dn_expect_data;
  bit [7:0] dn_addr;
  int dn_accept_edge;
  int dn_words_sent;

  // register shadow
  bit [31:0] shadow [0:15];
  bit [31:0] err_shadow;
  bit [31:0] err_unknown;
  int ctrl_busy_expect;
  int ctrl_edge;
  realtime link_edge_time;
  bit ctrl_waiting;
  bit ctrl_window;
  bit [31:0] ctrl_waiting_data;
  bit dn_hold;
  int ctrl_window_count;
  int ctrl_waited_count;
  int cmd_cycle;
  int ctrl_cmd_cycle;

  // read responses
  bit [7:0]  rexp_tag  [$];
  bit [7:0]  rexp_addr [$];
  bit        rexp_bad  [$];
  bit [31:0] rexp_mask [$];
  bit [31:0] rexp_data [$];
  bit [31:0] rd_data   [0:4095];
  int        rd_edge   [0:4095];
  int reads_issued;
  int reads_done;
  bit [7:0] next_tag;

  // upstream parser
  bit [63:0] fb [0:MAX_FRAME];
  int  fn;
  bit  in_frame;
  bit  cut_allowed;
  int  words_up;
  int  frames_total;
  int  filler_seen;
  int  last_up_edge;
  bit  must_cut;
  bit  discard_words;
  bit  discard_in_frame;
  int  cut_word;
  int  trailer_edge;
  int  trailer_cycle;
  realtime trailer_time;
  realtime header_time;

  // frames kept for comparison with a copy sent again after a link reset
  localparam int KEEP = 16;
  localparam int RESEND_AGE = 8;
  bit [63:0] kept_word [0:KEEP-1][0:MAX_FRAME];
  int  kept_tc   [0:KEEP-1];
  int  kept_edge [0:KEEP-1];
  bit  resend_open;
  int  resend_from;
  int  resend_next;
  int  resend_count;
  bit  link_cut;
  int  cut_tc;
  int  cut_len;
  bit [63:0] cut_copy [0:MAX_FRAME];
  bit [63:0] last_h0;

  // acquisition under check
  bit acq_on;
  bit acq_new_ok;
  int acq_decim;
  int acq_k;
  int acq_d;
  int acq_nseg;
  int acq_lines;
  int acq_pre;
  int acq_delay;
  int acq_level;
  int acq_hyst;
  int acq_slope;
  int acq_q;
  int acq_start_lo;
  int acq_start_hi;
  int acq_stop;
  bit acq_lane_reset;
  bit acq_gap;
  int acq_frames;
  int acq_last_tc;
  bit acq_c0_known;
  int acq_c0_next;
  bit acq_c0_first_known;
  int acq_c0_first;
  int acq_last_end;
  bit restart_pending;
  bit restart_armed;
  bit epoch_known;
  longint epoch;
  int epoch_lo;
  int epoch_hi;
  int epoch_next_lo;
  int epoch_next_hi;
  bit epoch_renew;

  // figures
  longint run_first;
  longint run_last;
  longint run_samples;
  int     run_frames;
  int     run_tc;
  real    best_spc;
  int     best_run_frames;
  bit     lw_on;
  int     lw_first;
  int     lw_last;
  int     lw_words;
  int     lat_max;
  int     lat_count;

  // model comparison
  bit        mcmp_on;
  int        mcmp_acq;
  int        mcmp_phase;
  int        mcmp_phases;
  bit [191:0] case_wave   [0:16383];
  bit [31:0]  case_table  [0:4095];
  bit [63:0]  case_frames [0:65535];
  bit [31:0]  case_limits [0:1023];

  // ---------------------------------------------------------------- case files
  // The model writes the 16k part's cases beside the 8k ones, with a prefix.
`ifdef ACQMEM_16K
  localparam string CASE_PREFIX = "acqmem_16k_";
`else
  localparam string CASE_PREFIX = "";
`endif

  function automatic string case_file(string name);
    return {"tests/cases/", CASE_PREFIX, name};
  endfunction

  // ---------------------------------------------------------------- reporting
  function automatic void fail(string msg);
    errors++;
    if (printed < 40) begin
      $display("BENCH FAIL %0d ns lane %0d link %0d: %s", $time, lane_cyc, link_cyc, msg);
      printed++;
    end
  endfunction

  function automatic void note(string msg);
    $display("NOTE %0d ns lane %0d link %0d: %s", $time, lane_cyc, link_cyc, msg);
  endfunction

  // ---------------------------------------------------------------- clocks
  initial begin
    real period;

    if (!$value$plusargs("period_ns=%f", period))
      period = 7.1428;
    lane_half = period / 2.0;
    link_half = 5.0;
    #(CLOCK_START);
    fork
      forever #(lane_half) lane_clk = ~lane_clk;
      forever #(link_half) link_clk = ~link_clk;
    join_none
  end

  // ---------------------------------------------------------------- rising edges
  // Transfers are counted at the rising edge itself, from the values that the
  // edge samples, so that a reset falling between two edges cancels a
  // transfer in the bench as it does in the design. An output flop that a
  // reset cleared since the previous edge must still be low at the edge.
  always @(posedge lane_clk) begin
    lane_cyc = lane_cyc + 1;
    lane_period_seen = $realtime - lane_edge_time;
    lane_edge_time = $realtime;
    if (bench_ready && checks_on && !finished && (lane_rst_in_cycle || lane_rst_n !== 1'b1) && trig_out !== 1'b0)
      fail($sformatf("trig_out is %b at edge %0d with lane_rst_n low since the edge before", trig_out, lane_cyc));
    lane_rst_in_cycle = (lane_rst_n !== 1'b1);
  end

  always @(posedge link_clk) begin
    link_cyc = link_cyc + 1;
    link_edge_time = $realtime;
    if (bench_ready) begin
      if (link_rst_in_cycle || link_rst_n !== 1'b1) begin
        if (checks_on && !finished && (link_up_valid === 1'b1 || link_dn_ready === 1'b1))
          fail($sformatf("link_up_valid %b and link_dn_ready %b at edge %0d with link_rst_n low since the edge before",
                         link_up_valid, link_dn_ready, link_cyc));
      end else begin
        if (dn_cur_valid && link_dn_valid === 1'b1 && link_dn_ready === 1'b1) begin
          dn_word(dn_cur_data, link_cyc);
          dn_cur_valid = 0;
        end
        if (checks_on && !finished && link_up_valid === 1'b1 && link_up_ready === 1'b1)
          up_word(link_up_data, link_up_last, link_cyc);
      end
    end
    link_rst_in_cycle = (link_rst_n !== 1'b1);
  end

`ifdef ACQMEM_STATUS_MONITOR
  // ---------------------------------------------------------------- status snapshot monitor
  // The simulator resolves the snapshot's crossing cleanly, so its protocol
  // is checked instead. The link side may capture only a snapshot that the
  // lane side acknowledged for the request then pending and held unchanged
  // since, and while it is cleared it may only return to the reset values.
  // Each side is sampled at its clock edge and again just after it.
  // This reaches inside the design, which sign-off's bench must not do, so
  // it is built only with ACQMEM_STATUS_MONITOR defined.
  localparam real MONITOR_SETTLE = 0.001;

  typedef struct packed {
    logic        running;
    logic        stopped_full;
    logic        all_read;
    logic [6:0]  unread;
    logic [23:0] trig_count;
  } status_fields_t;

  localparam status_fields_t STATUS_FIELDS_RESET = '{running: 1'b0, stopped_full: 1'b0, all_read: 1'b1,
                                                      unread: 7'd0, trig_count: 24'd0};

  logic           ack_given = 1'b0;
  status_fields_t snap_given = STATUS_FIELDS_RESET;
  status_fields_t snap_last = STATUS_FIELDS_RESET;
  bit             snap_moved = 1'b0;
  int             status_captures = 0;

  function automatic status_fields_t snapshot_fields();
    return {dut.u_reg_file.snapshot_running, dut.u_reg_file.snapshot_stopped_full, dut.u_reg_file.snapshot_all_read,
            dut.u_reg_file.snapshot_unread, dut.u_reg_file.snapshot_trig_count};
  endfunction

  function automatic status_fields_t status_fields();
    return {dut.u_reg_file.status_running, dut.u_reg_file.status_stopped_full, dut.u_reg_file.status_all_read,
            dut.u_reg_file.status_unread, dut.u_reg_file.status_trig_count};
  endfunction

  function automatic string fields_text(status_fields_t f);
    return $sformatf("RUNNING %b STOPPED_FULL %b ALL_READ %b UNREAD %0d TRIG_COUNT %0d",
                     f.running, f.stopped_full, f.all_read, f.unread, f.trig_count);
  endfunction

  // lane side: acknowledges and any other change of the snapshot
  always @(posedge lane_clk) begin
    logic ack_before;
    logic reset_before;
    status_fields_t snap_before;
    status_fields_t snap_after;
    ack_before = dut.u_reg_file.status_ack;
    reset_before = dut.u_reg_file.lane_rst_n_sync;
    snap_before = snapshot_fields();
    if (snap_before !== snap_last)
      snap_moved = 1;
    #(MONITOR_SETTLE);
    snap_after = snapshot_fields();
    if (reset_before === 1'b1 && dut.u_reg_file.status_ack !== ack_before) begin
      ack_given = dut.u_reg_file.status_ack;
      snap_given = snap_after;
      snap_moved = 0;
    end else if (snap_after !== snap_before) begin
      snap_moved = 1;
    end
    snap_last = snap_after;
  end

  // link side: every capture outside a reset or side clear
  always @(posedge link_clk) begin
    logic req_before;
    logic reset_before;
    logic clear_before;
    status_fields_t status_before;
    status_fields_t status_after;
    logic ack_seen;
    status_fields_t snap_seen;
    bit moved_seen;
    req_before = dut.u_reg_file.status_req;
    reset_before = dut.u_reg_file.link_rst_n_sync;
    clear_before = dut.u_reg_file.link_side_clear;
    status_before = status_fields();
    if (snapshot_fields() !== snap_last) begin
      snap_moved = 1;
      snap_last = snapshot_fields();
    end
    ack_seen = ack_given;
    snap_seen = snap_given;
    moved_seen = snap_moved;
    #(MONITOR_SETTLE);
    status_after = status_fields();
    // While the link side is cleared the handshake is realigned, so no
    // acknowledge can be trusted and the fields may only return to reset.
    if (bench_ready && checks_on && !finished && status_after !== status_before && reset_before === 1'b1 &&
        clear_before === 1'b1 && status_after !== STATUS_FIELDS_RESET)
      fail($sformatf("status capture at link edge %0d while the link side is cleared took %s, expected the reset values",
                     link_cyc, fields_text(status_after)));
    if (bench_ready && checks_on && !finished && status_after !== status_before && reset_before === 1'b1 &&
        clear_before === 1'b0) begin
      status_captures++;
      if (ack_seen !== req_before)
        fail($sformatf("status capture at link edge %0d without a returned acknowledge: request %b, last acknowledge %b",
                       link_cyc, req_before, ack_seen));
      if (moved_seen)
        fail($sformatf("status capture at link edge %0d of a snapshot that changed after its acknowledge: %s",
                       link_cyc, fields_text(status_after)));
      if (status_after !== snap_seen)
        fail($sformatf("status capture at link edge %0d took %s, the acknowledged snapshot holds %s",
                       link_cyc, fields_text(status_after), fields_text(snap_seen)));
    end
  end
`endif

  // ---------------------------------------------------------------- reset pins
  // The bookkeeping of a reset follows its pin, whoever drives it.
  always @(negedge lane_rst_n) if (bench_ready) begin
    lane_fall_time = $realtime;
    lane_rst_in_cycle = 1;
    if (acq_on) begin
      acq_stop = lane_cyc;
      acq_lane_reset = 1;
      acq_new_ok = 0;
      cut_allowed = 1;
    end
    // Frames of the acquisition that still complete keep their flag, and
    // the next acquisition starts with RESTART.
    run_possible = 0;
    if (acq_on)
      restart_armed = 1;
    else
      restart_pending = 1;
    resend_open = 0;
    cut_tc = -1;
  end

  // Frames of an acquisition cut by the reset can still arrive after the
  // release, with the old time base, so the new one waits for the next START.
  always @(posedge lane_rst_n) if (bench_ready) begin
    lane_rise_time = $realtime;
    lane_rel_edge = lane_cyc + 1;
    epoch_next_lo = lane_rel_edge - 2;
    epoch_next_hi = lane_rel_edge + 12;
    epoch_renew = 1;
    if (!(acq_on && acq_lane_reset))
      renew_epoch();
  end

  function automatic void renew_epoch();
    if (epoch_renew) begin
      epoch_known = 0;
      epoch_lo = epoch_next_lo;
      epoch_hi = epoch_next_hi;
    end
    epoch_renew = 0;
  endfunction

  always @(negedge link_rst_n) if (bench_ready) begin
    link_fall_edge = link_cyc;
    link_rst_in_cycle = 1;
    link_rst_event = 1;
    link_cut_due = 1;
    up_hold = 0;
    if (acq_on) begin
      if (acq_stop == MAXC)
        acq_stop = lane_cyc;
      open_resend();
    end
    dn_q.delete();
    dn_cur_valid = 0;
    dn_expect_data = 0;
    dn_hold = 0;
    ctrl_waiting = 0;
    rexp_tag.delete();
    rexp_addr.delete();
    rexp_bad.delete();
    rexp_mask.delete();
    rexp_data.delete();
    reads_done = reads_issued;
    shadow_reset();
  end

  always @(posedge link_rst_n) if (bench_ready) begin
    link_rel_edge = link_cyc + 1;
    link_rel_check = (dn_q.size() > 0);
  end

  // Frames whose trailer was accepted within RESEND_AGE link cycles before
  // the reset may come once more, because their confirmation can still be
  // on its way to the lane domain.
  function automatic void open_resend();
    resend_open = 1;
    resend_next = -1;
    resend_from = acq_last_tc + 1;
    for (int i = 0; i < KEEP; i++)
      if (kept_tc[i] > 0 && kept_tc[i] <= acq_last_tc && link_fall_edge - kept_edge[i] < RESEND_AGE &&
          kept_tc[i] < resend_from)
        resend_from = kept_tc[i];
  endfunction

  // ---------------------------------------------------------------- lane stimulus
  function automatic int quiet_sample(longint idx);
    int low;
    low = int'(idx % 1000);
    return tl_slope ? 4095 - low : low;
  endfunction

  // A crossing in every cycle, at lane 1 to 15, every third cycle with a
  // second one two lanes later. Lane 0 and the lanes before the crossing stay low.
  function automatic int dense_sample(int c, int n);
    int lp;
    int first;
    int xp;
    lp = tl_slope ? 4095 - tl_level : tl_level;
    first = 1 + (c * 7) % 15;
    if (n < first - 1)
      xp = int'((16 * longint'(c) + n) % 1000);
    else if (n == first - 1)
      xp = lp - 1 - (c * 13) % (tl_hyst + 90);
    else if (n == first)
      xp = lp + (c * 29) % 200;
    else if (first <= 12 && c % 3 == 0 && n == first + 1)
      xp = int'((16 * longint'(c) + n) % 1000);
    else
      xp = lp + 250 + n;
    if (xp > 4095)
      xp = 4095;
    if (xp < 0)
      xp = 0;
    return tl_slope ? 4095 - xp : xp;
  endfunction

  function automatic int gen_sample(int c, int n);
    longint idx;
    longint v;
    idx = 16 * longint'(c) + n;
    case (wave_mode)
      WAVE_RAMP: begin
        v = (longint'(ramp_a) * idx + ramp_b) % 4096;
        if (v < 0) v += 4096;
        return int'(v);
      end
      WAVE_DENSE: return dense_sample(c, n);
      WAVE_SAW:   return saw_low + int'((idx % saw_period) * (saw_high - saw_low) / saw_period);
      WAVE_PAIRS: begin
        if (c % 2 == 1)
          return (n == 5) ? 12'h300 : 12'h500;
        return (n == 8) ? 12'h900 : 12'h700;
      end
      WAVE_PULSE: begin
        if (c == pulse_cycle && n >= pulse_lane)
          return tl_slope ? tl_level - 400 - 7 * n : tl_level + 400 + 7 * n;
        return quiet_sample(idx);
      end
      WAVE_CASE: begin
        if (c - case_w0 >= case_first && c - case_w0 < case_first + case_len)
          return int'(case_wave[c - case_w0][12*n +: 12]);
        return quiet_sample(idx);
      end
      default: return quiet_sample(idx);
    endcase
  endfunction

  // Hysteresis trigger of one lane cycle, first crossing and its fine position
  task automatic trigger_model(int c);
    int first;
    int fine;
    int x;
    int xp;
    int lp;
    first = NO_CROSSING;
    fine = 0;
    lp = tl_slope ? 4095 - tl_level : tl_level;
    for (int n = 0; n < 16; n++) begin
      x = int'(wave[c][12*n +: 12]);
      xp = tl_slope ? 4095 - x : x;
      if (tl_armed && xp >= lp) begin
        if (first == NO_CROSSING) begin
          first = n;
          fine = fine_position(tl_prev, xp, lp);
        end
        tl_armed = 0;
      end else if (xp < lp - tl_hyst) begin
        tl_armed = 1;
      end
      tl_prev = xp;
    end
    xlane[c] = byte'(first);
    xfine[c] = byte'(fine);
  endtask

  always @(negedge lane_clk) if (bench_ready) begin
    int c;
    int nc;
    c = lane_cyc;

    // outputs left by edge c
    if (c < MAXC)
      tout[c] = (trig_out === 1'b1);
    if (checks_on && !finished) begin
      if (lane_rst_low >= 1) begin
        if (trig_out !== 1'b0)
          fail("trig_out is not low while lane_rst_n is low");
      end else if (trig_out !== 1'b0 && trig_out !== 1'b1) begin
        fail("trig_out is unknown");
      end else if (trig_out === 1'b1) begin
        if (c < 4 || xlane[c-4] == NO_CROSSING)
          fail($sformatf("trig_out high after edge %0d, but edge %0d captured no crossing", c, c - 4));
        else if (!runp[c-4])
          fail($sformatf("trig_out high after edge %0d for a crossing at edge %0d while acquisition was stopped", c, c - 4));
      end
    end
    lane_rst_low = (lane_rst_n === 1'b0) ? lane_rst_low + 1 : 0;

    // reset request
    if (lane_rst_n !== lane_rst_req) begin
      lane_rst_n = lane_rst_req;
      if (lane_rst_req && ctrl_waiting && !ctrl_window) begin
        ctrl_waiting = 0;
        ctrl_exec(ctrl_waiting_data);
      end
    end

    // sample and trigger for the next edge
    nc = c + 1;
    if (nc < MAXC) begin
      for (int n = 0; n < 16; n++)
        wave[nc][12*n +: 12] = 12'(gen_sample(nc, n));
      trigger_model(nc);
      runp[nc] = run_possible;
      if (comb_on && xlane[nc] != NO_CROSSING && nc + comb_delay < MAXC)
        trig_drv[nc + comb_delay] = 1;
      if (trig_hold)
        trig_drv[nc] = 1;
      adc_data = wave[nc];
      trig_in = trig_drv[nc];
    end else begin
      trig_in = 0;
    end
  end

  // ---------------------------------------------------------------- link stimulus
  function automatic bit next_random();
    lfsr ^= lfsr << 13;
    lfsr ^= lfsr >> 17;
    lfsr ^= lfsr << 5;
    return (lfsr % 100) < up_random_pct;
  endfunction

  always @(negedge link_clk) if (bench_ready) begin
    int e;
    bit ready_next;
    e = link_cyc;

    // reset request
    if (link_rst_n !== link_rst_req)
      link_rst_n = link_rst_req;

    // frame cut by a link reset
    if (link_cut_due) begin
      if (in_frame) begin
        note($sformatf("link reset cuts frame at word %0d", fn));
        in_frame = 0;
        link_cut = 1;
        check_frame(0, fn);
        link_cut = 0;
      end
      must_cut = 0;
      link_cut_due = 0;
    end

    // ready for edge e + 1
    case (up_mode)
      READY_STALL:  ready_next = 0;
      READY_RANDOM: ready_next = next_random();
      READY_TOGGLE: ready_next = e[0];
      READY_UNTIL:  ready_next = !(in_frame && fn >= up_stop_word);
      default:      ready_next = 1;
    endcase
    if (link_rst_event) begin
      up_hold = 0;
      link_rst_event = 0;
    end

    if (checks_on && !finished) begin
      if (link_rst_low >= 1) begin
        if (link_dn_ready !== 1'b0)
          fail("link_dn_ready is not low while link_rst_n is low");
        if (link_up_valid !== 1'b0)
          fail("link_up_valid is not low while link_rst_n is low");
        up_hold = 0;
      end else if (link_rst_n === 1'b1) begin
        if (link_up_valid !== 1'b0 && link_up_valid !== 1'b1)
          fail("link_up_valid is unknown");
        if (link_dn_ready !== 1'b0 && link_dn_ready !== 1'b1)
          fail("link_dn_ready is unknown");
        if (up_hold) begin
          if (link_up_valid !== 1'b1)
            fail("link_up_valid fell before the word was transferred");
          else if (link_up_data !== up_hold_data || link_up_last !== up_hold_last)
            fail($sformatf("upstream word changed while stalled: %h/%0d became %h/%0d",
                           up_hold_data, up_hold_last, link_up_data, link_up_last));
        end
        if (link_up_valid === 1'b1) begin
          if (^link_up_data === 1'bx || link_up_last === 1'bx)
            fail("upstream word has unknown bits");
          up_hold = !ready_next;
          up_hold_data = link_up_data;
          up_hold_last = link_up_last;
        end else begin
          up_hold = 0;
        end
      end
    end
    link_rst_low = (link_rst_n === 1'b0) ? link_rst_low + 1 : 0;

    // downstream word for edge e + 1
    if (link_rst_n === 1'b1 && !dn_cur_valid && dn_q.size() > 0) begin
      dn_cur_data = dn_q.pop_front();
      dn_cur_valid = 1;
    end
    link_dn_valid = dn_cur_valid;
    link_dn_data = dn_cur_data;
    link_up_ready = ready_next;
  end

  // ---------------------------------------------------------------- register shadow
  function automatic void shadow_reset();
    for (int a = 0; a < 16; a++)
      shadow[a] = reg_reset(8'(a));
    err_shadow = 0;
    err_unknown = 0;
  endfunction

  function automatic bit shadow_legal();
    return set_legal(int'(shadow[A_DECIM]), int'(shadow[A_NSEG]), int'(shadow[A_PRETRIG]),
                     int'(shadow[A_TRIG_DELAY]));
  endfunction

  function automatic void dn_word(bit [31:0] w, int edge_no);
    dn_words_sent++;
    if (trace)
      note($sformatf("downstream word %h at edge %0d", w, edge_no));
    if (link_rel_check) begin
      if (edge_no > link_rel_edge + 3)
        fail($sformatf("first access after the link reset was accepted at edge %0d, %0d edges after release",
                       edge_no, edge_no - link_rel_edge + 1));
      link_rel_check = 0;
    end
    dn_accept_edge = edge_no;
    if (dn_hold) begin
      if (lane_reset_at(link_edge_time) || lane_rise_time > link_edge_time - 30.0)
        fail($sformatf("word %h accepted at edge %0d while a CTRL write waited for the end of the lane reset", w, edge_no));
      dn_hold = 0;
    end
    if (dn_expect_data) begin
      dn_expect_data = 0;
      reg_exec_write(dn_addr, w);
    end else begin
      cmd_cycle = lane_cyc;
      case (w[31:28])
        4'h1: begin
          dn_expect_data = 1;
          dn_addr = w[7:0];
        end
        4'h2: reg_exec_read(w[15:8], w[7:0]);
        default: err_shadow |= ERR_BAD_OPCODE;
      endcase
    end
  endfunction

  function automatic bit lane_reset_at(realtime t);
    return lane_fall_time < t && (lane_rise_time < lane_fall_time || lane_rise_time > t);
  endfunction

  function automatic void reg_exec_write(bit [7:0] addr, bit [31:0] data);
    if (addr > A_SCRATCH || addr == A_ID || addr == A_STATUS || addr == A_TRIG_COUNT) begin
      err_shadow |= ERR_BAD_ADDRESS;
    end else if (addr == A_CTRL) begin
      ctrl_edge = dn_accept_edge;
      ctrl_cmd_cycle = cmd_cycle;
      if (lane_reset_at(link_edge_time)) begin
        ctrl_waiting = 1;
        ctrl_waiting_data = data;
        ctrl_window = (link_edge_time - lane_fall_time <= 30.0);
        dn_hold = !ctrl_window;
        if (ctrl_window)
          ctrl_window_count++;
        else
          ctrl_waited_count++;
        note($sformatf("CTRL write %h taken at edge %0d, %0.1f ns after lane_rst_n fell", data, dn_accept_edge,
                       link_edge_time - lane_fall_time));
      end else begin
        ctrl_exec(data);
      end
    end else if (addr == A_ERROR) begin
      err_shadow &= ~data;
      err_unknown &= ~data;
    end else begin
      shadow[addr] = data & reg_mask(addr);
    end
  endfunction

  // CTRL command as the register file executes it
  function automatic void ctrl_exec(bit [31:0] data);
    begin
      if (data[1]) begin
        if (acq_on && acq_stop == MAXC)
          acq_stop = lane_cyc;
      end else if (data[0]) begin
        if (!shadow_legal()) begin
          err_shadow |= ERR_START_ILLEGAL;
        end else if (ctrl_busy_expect == 1) begin
          err_shadow |= ERR_START_BUSY;
        end else if (ctrl_busy_expect == 2) begin
          err_unknown |= ERR_START_BUSY;
        end else begin
          acq_begin();
        end
      end
    end
  endfunction

  function automatic void reg_exec_read(bit [7:0] tag, bit [7:0] addr);
    bit bad;
    bit [31:0] mask;
    bit [31:0] value;
    bad = 0;
    mask = 32'hFFFF_FFFF;
    value = 0;
    if (addr > A_SCRATCH) begin
      bad = 1;
    end else begin
      case (addr)
        A_ID:         value = ID_VALUE;
        A_CTRL:       value = 0;
        A_STATUS:     mask = 0;
        A_TRIG_COUNT: mask = 0;
        A_ERROR: begin
          value = err_shadow;
          mask = ~err_unknown;
        end
        default:      value = shadow[addr];
      endcase
    end
    rd_edge[(reads_done + rexp_tag.size()) % 4096] = dn_accept_edge;
    rexp_tag.push_back(tag);
    rexp_addr.push_back(addr);
    rexp_bad.push_back(bad);
    rexp_mask.push_back(mask);
    rexp_data.push_back(value);
    if (bad)
      err_shadow |= ERR_BAD_ADDRESS;
  endfunction

  function automatic void read_response(bit [63:0] w);
    bit [7:0] tag;
    bit [7:0] addr;
    bit bad;
    bit [31:0] mask;
    bit [31:0] value;
    if (rexp_tag.size() == 0) begin
      fail($sformatf("read response %h without a read", w));
      return;
    end
    tag = rexp_tag.pop_front();
    addr = rexp_addr.pop_front();
    bad = rexp_bad.pop_front();
    mask = rexp_mask.pop_front();
    value = rexp_data.pop_front();
    if (w[59:57] != 0 || w[39:32] != 0)
      fail($sformatf("read response %h has reserved bits set", w));
    if (w[56] != bad)
      fail($sformatf("read response of address %h has BAD_ADDRESS %0d, expected %0d", addr, w[56], bad));
    if (w[55:48] != tag)
      fail($sformatf("read response TAG %h, expected %h", w[55:48], tag));
    if (w[47:40] != addr)
      fail($sformatf("read response ADDR %h, expected %h", w[47:40], addr));
    if (((w[31:0] ^ value) & mask) != 0)
      fail($sformatf("read of address %h returned %h, expected %h (mask %h)", addr, w[31:0], value, mask));
    rd_data[reads_done % 4096] = w[31:0];
    reads_done++;
  endfunction

  // ---------------------------------------------------------------- upstream parser
  function automatic int frame_length();
    return 6 * acq_lines + 3;
  endfunction

  function automatic void up_word(bit [63:0] w, bit last, int edge_no);
    bit complete;
    int words;
    words_up++;
    last_up_edge = edge_no;
    if (discard_words) begin
      in_frame = 0;
      if (w[63:60] == 4'hC && last && !discard_in_frame)
        read_response(w);
      else
        discard_in_frame = !last;
      return;
    end
    if (trace && (!in_frame || last || fn < 2))
      note($sformatf("upstream word %h last %0d at edge %0d", w, last, edge_no));
    if (!in_frame) begin
      if (w[63:60] == 4'hA && !last) begin
        if (!acq_on || !(acq_new_ok || cut_allowed))
          fail($sformatf("frame header %h with no acquisition running", w));
        must_cut = acq_on && !acq_new_ok;
        in_frame = 1;
        fb[0] = w;
        fn = 1;
        header_time = $realtime;
        if (lw_on) begin
          if (lw_words == 0)
            lw_first = edge_no;
        end
        if (lw_on) lw_words++;
      end else if (w[63:60] == 4'hC && last) begin
        read_response(w);
      end else if (w == FILLER && last && cut_allowed) begin
        fail("filler word with link_up_last outside a frame");
      end else begin
        fail($sformatf("upstream word %h (last %0d) between frames is neither a header nor a read response", w, last));
      end
      return;
    end

    if (fn <= MAX_FRAME)
      fb[fn] = w;
    fn++;
    complete = 0;
    words = fn;
    if (lw_on) begin
      lw_words++;
      lw_last = edge_no;
    end
    if (last) begin
      in_frame = 0;
      if (w == FILLER && cut_allowed) begin
        filler_seen++;
        cut_allowed = 0;
        words = fn - 1;
        cut_word = words;
      end else if (fn == frame_length()) begin
        complete = 1;
        trailer_edge = edge_no;
        trailer_cycle = lane_cyc;
        trailer_time = $realtime;
        if (must_cut)
          fail("a frame that the port began after the lane reset ended on its trailer, not on a filler word");
      end else begin
        fail($sformatf("link_up_last on word %0d of a frame of %0d words (%h)", fn - 1, frame_length(), w));
        words = fn - 1;
      end
    end else if (fn >= frame_length()) begin
      fail($sformatf("trailer %h of a frame without link_up_last", w));
      in_frame = 0;
    end
    if (!in_frame) begin
      must_cut = 0;
      check_frame(complete, words);
    end
  endfunction

  // ---------------------------------------------------------------- frame checks
  function automatic int frame_sample(int j);
    bit [383:0] line;
    int base;
    base = 2 + 6 * (j / 32);
    for (int w = 0; w < 6; w++)
      line[64*w +: 64] = fb[base + w];
    return int'(line[12*(j % 32) +: 12]);
  endfunction

  function automatic int wave_sample(longint idx);
    longint c;
    c = idx >>> 4;
    if (idx < 0 || c >= MAXC)
      return -1;
    return int'(wave[c][12*(idx & 15) +: 12]);
  endfunction

  function automatic int data_mismatches(longint ep, int pre, bit [39:0] tag, int nsamp,
                                         output int first_bad, output int seen, output int want);
    longint t;
    longint tsi;
    longint idx;
    int count;
    int lane;
    int s;
    int x;
    count = 0;
    first_bad = -1;
    seen = 0;
    want = 0;
    t = ep + longint'(tag >> 4);
    lane = int'(tag[3:0]);
    tsi = 16 * t + acq_d * (lane / acq_d);
    for (int j = 0; j < nsamp; j++) begin
      idx = tsi + longint'(j - pre) * acq_d;
      s = frame_sample(j);
      x = wave_sample(idx);
      if (s != x) begin
        if (count == 0) begin
          first_bad = j;
          seen = s;
          want = x;
        end
        count++;
      end
    end
    return count;
  endfunction

  // Words of the last, partial line of a cut frame against the samples that
  // belong there. Returns the first word that differs, or -1.
  function automatic int partial_line_mismatch(longint ep, int pre, bit [39:0] tag, int nw, output bit [63:0] want);
    bit [383:0] line;
    longint tsi;
    int whole;
    int lane;
    int x;
    whole = (nw - 2) / 6;
    lane = int'(tag[3:0]);
    tsi = 16 * (ep + longint'(tag >> 4)) + acq_d * (lane / acq_d);
    for (int j = 0; j < 32; j++) begin
      x = wave_sample(tsi + longint'(32 * whole + j - pre) * acq_d);
      line[12*j +: 12] = 12'(x);
    end
    want = 0;
    for (int w = 0; w < (nw - 2) % 6; w++)
      if (fb[2 + 6 * whole + w] !== line[64*w +: 64]) begin
        want = line[64*w +: 64];
        return 2 + 6 * whole + w;
      end
    return -1;
  endfunction

  // Replays trigger acceptance for a segment armed at c0 and returns 1 when
  // the first accepted trigger is the one in the frame.
  function automatic bit accept_ok(int c0, longint t, int kept, int first_cycle, int pre, bit report);
    int tt;
    int ll;
    int p;
    int b;
    for (longint e = c0; e <= t + acq_delay && e < MAXC; e++) begin
      if (!trig_drv[e])
        continue;
      tt = int'(e) - acq_delay;
      if (tt < c0)
        continue;
      ll = (xlane[tt] != NO_CROSSING) ? int'(xlane[tt]) / acq_d : 0;
      p = acq_k * (tt - c0) + ll;
      if (p < acq_pre)
        continue;
      if (e != t + acq_delay) begin
        if (report)
          fail($sformatf("segment armed at %0d: trig_in at edge %0d (trigger cycle %0d) should have been accepted, frame has cycle %0d",
                         c0, e, tt, t));
        return 0;
      end
      b = 32 * ((p + acq_q + 31) / 32);
      if (first_cycle != c0 + (b - 32 * acq_lines) / acq_k || pre != p - (b - 32 * acq_lines)) begin
        if (report)
          fail($sformatf("segment armed at %0d, trigger at position %0d: expected first cycle %0d and PRE %0d, frame has %0d and %0d",
                         c0, p, c0 + (b - 32 * acq_lines) / acq_k, p - (b - 32 * acq_lines), first_cycle, pre));
        return 0;
      end
      if (e >= longint'(acq_stop) + STOP_WINDOW) begin
        if (report)
          fail($sformatf("trigger at edge %0d accepted after the stop at %0d", e, acq_stop));
        return 0;
      end
      return 1;
    end
    if (report)
      fail($sformatf("segment armed at %0d: trigger cycle %0d (kept sample %0d) is not acceptable",
                     c0, t, kept));
    return 0;
  endfunction

  function automatic void keep_frame(int tc, int nw);
    int slot;
    slot = tc % KEEP;
    kept_tc[slot] = tc;
    kept_edge[slot] = trailer_edge;
    for (int w = 0; w < nw; w++)
      kept_word[slot][w] = fb[w];
    last_h0 = fb[0];
  endfunction

  // A frame with a TRIG_COUNT already seen must be a copy sent again after a
  // link reset, in order, and equal to its first copy word for word.
  function automatic void resend_check(bit complete, int nw, int tc);
    int slot;
    int age;
    slot = tc % KEEP;
    age = link_fall_edge - kept_edge[slot];
    if (!resend_open) begin
      fail($sformatf("frame TRIG_COUNT %0d arrived again with no link reset since its first copy", tc));
      return;
    end
    if (kept_tc[slot] != tc) begin
      fail($sformatf("bench error: no copy kept of frame TRIG_COUNT %0d", tc));
      return;
    end
    if (tc < resend_from)
      fail($sformatf("frame TRIG_COUNT %0d sent again, but its trailer was accepted %0d link cycles before the link reset",
                     tc, age));
    if (resend_next >= 0 && tc != resend_next)
      fail($sformatf("frame TRIG_COUNT %0d sent again after TRIG_COUNT %0d", tc, resend_next - 1));
    for (int w = 0; w < nw; w++)
      if (fb[w] !== kept_word[slot][w]) begin
        fail($sformatf("frame TRIG_COUNT %0d sent again differs from its first copy at word %0d: %h, first copy %h",
                       tc, w, fb[w], kept_word[slot][w]));
        break;
      end
    if (!complete)
      return;
    note($sformatf("frame TRIG_COUNT %0d sent again, its trailer had been accepted %0d link cycles before the link reset",
                   tc, age));
    resend_count++;
    resend_next = tc + 1;
    keep_frame(tc, nw);
  endfunction

  function automatic void check_frame(bit complete, int nw);
    bit [63:0] h0;
    bit [63:0] h1;
    bit [63:0] tr;
    bit [63:0] expected;
    int seg;
    int fine;
    bit rst;
    bit ext;
    bit [39:0] tag;
    int tc;
    int pre;
    int lines;
    int nsamp;
    int fits;
    longint found;
    int first_bad;
    int seen;
    int want;
    int bad;
    longint t;
    int lane;
    int kept;
    longint tsi;
    longint first_idx;
    int first_cycle;
    int end_cycle;
    bit ok;
    string what;

    what = complete ? "frame" : "cut frame";
    if (!acq_on) begin
      fail($sformatf("%s received with no acquisition to check it against", what));
      return;
    end
    if (complete)
      frames_total++;
    h0 = fb[0];
    h1 = fb[1];
    seg = int'(h0[59:54]);
    fine = int'(h0[53:48]);
    rst = h0[47];
    ext = h0[45];
    tag = h0[39:0];
    if (h0[63:60] != 4'hA)
      fail($sformatf("header 0 %h has TYPE %h", h0, h0[63:60]));
    if (h0[46] != 0)
      fail($sformatf("header 0 %h has OVERRUN set", h0));
    if (h0[44:40] != 0)
      fail($sformatf("header 0 %h has bits 44..40 set", h0));
    if (nw < 2)
      return;

    tc = int'(h1[COUNT_LSB +: COUNT_BITS]);
    pre = int'(h1[PRE_LSB +: PRE_BITS]);
    lines = int'(h1[LINES_LSB +: LINES_BITS]);
    if (h1[63:60] != 4'hB)
      fail($sformatf("header 1 %h has TYPE %h", h1, h1[63:60]));
    if (lines != acq_lines)
      fail($sformatf("header 1 LINES %0d, expected %0d", lines, acq_lines));
    if (int'(h1[DECIM_LSB +: 3]) != acq_decim)
      fail($sformatf("header 1 DECIM %0d, expected %0d", h1[DECIM_LSB +: 3], acq_decim));
    if (int'(h1[LENGTH_BITS-1:0]) != 6 * acq_lines + 3)
      fail($sformatf("header 1 LENGTH %0d, expected %0d", h1[LENGTH_BITS-1:0], 6 * acq_lines + 3));
    if (pre < acq_pre || pre > acq_pre + 31)
      fail($sformatf("PRE %0d outside [%0d, %0d]", pre, acq_pre, acq_pre + 31));

    // frames sent again after a link reset, and the copy of a cut frame
    if (tc <= acq_last_tc && !acq_gap) begin
      resend_check(complete, nw, tc);
      return;
    end
    if (resend_next >= 0 && tc != resend_next)
      fail($sformatf("frames sent again after the link reset end at TRIG_COUNT %0d, next frame has %0d",
                     resend_next - 1, tc));
    if (complete) begin
      if (cut_tc == tc) begin
        for (int w = 0; w < cut_len; w++)
          if (fb[w] !== cut_copy[w]) begin
            fail($sformatf("frame TRIG_COUNT %0d sent again after the link reset: word %0d is %h, the cut copy had %h",
                           tc, w, fb[w], cut_copy[w]));
            break;
          end
        cut_tc = -1;
      end
      keep_frame(tc, nw);
      resend_open = 0;
      resend_next = -1;
    end else if (link_cut) begin
      cut_tc = tc;
      cut_len = nw;
      for (int w = 0; w < nw; w++)
        cut_copy[w] = fb[w];
    end
    if (acq_gap ? (tc < acq_last_tc + 1) : (tc != acq_last_tc + 1))
      fail($sformatf("TRIG_COUNT %0d after %0d", tc, acq_last_tc));
    if (tc >= 1 && seg != (tc - 1) % acq_nseg)
      fail($sformatf("SEGMENT %0d with TRIG_COUNT %0d and %0d segments", seg, tc, acq_nseg));
    if (complete && rst != restart_pending)
      fail($sformatf("RESTART %0d, expected %0d (TRIG_COUNT %0d)", rst, restart_pending, tc));

    // time tag epoch
    nsamp = complete ? 32 * acq_lines : ((nw - 2) / 6) * 32;
    if (!epoch_known) begin
      if (nsamp == 0) begin
        note("cut frame too short to place the time tag epoch");
        return;
      end
      fits = 0;
      found = 0;
      for (longint ep = epoch_lo; ep <= epoch_hi; ep++) begin
        if (data_mismatches(ep, pre, tag, nsamp, first_bad, seen, want) == 0) begin
          fits++;
          found = ep;
        end
      end
      if (fits != 1) begin
        bad = data_mismatches(epoch_lo + 2, pre, tag, nsamp, first_bad, seen, want);
        fail($sformatf("%0d time tag epochs in [%0d, %0d] fit the %s data (TIME_TAG %h, PRE %0d; at epoch %0d sample %0d is %h, expected %h)",
                       fits, epoch_lo, epoch_hi, what, tag, pre, epoch_lo + 2, first_bad, seen, want));
        if (complete) begin
          acq_last_tc = tc;
          acq_frames++;
          acq_c0_known = 0;
          acq_gap = 1;
          restart_pending = 0;
        end
        return;
      end
      epoch = found;
      epoch_known = 1;
      note($sformatf("time tag epoch is lane cycle %0d (reset released before edge %0d)", epoch, lane_rel_edge));
    end

    // trigger cycle and lane
    t = epoch + longint'(tag >> 4);
    lane = int'(tag[3:0]);
    if (t < 1 || t + acq_delay >= MAXC) begin
      fail($sformatf("TIME_TAG %h lies outside the run", tag));
      return;
    end
    if (xlane[t] != NO_CROSSING) begin
      if (ext)
        fail($sformatf("EXTERNAL set for trigger cycle %0d, which has a crossing at lane %0d", t, xlane[t]));
      if (lane != xlane[t])
        fail($sformatf("TIME_TAG lane %0d, first crossing of cycle %0d is at lane %0d", lane, t, xlane[t]));
      if (fine != xfine[t])
        fail($sformatf("FINE %0d, expected %0d (cycle %0d lane %0d)", fine, xfine[t], t, xlane[t]));
    end else begin
      if (!ext)
        fail($sformatf("EXTERNAL clear for trigger cycle %0d, which has no crossing", t));
      if (lane != 0)
        fail($sformatf("TIME_TAG lane %0d for an external trigger", lane));
      if (fine != 0)
        fail($sformatf("FINE %0d for an external trigger", fine));
    end
    if (!trig_drv[t + acq_delay])
      fail($sformatf("trigger dated to cycle %0d, but trig_in was low at edge %0d", t, t + acq_delay));

    // samples
    bad = data_mismatches(epoch, pre, tag, nsamp, first_bad, seen, want);
    if (bad != 0)
      fail($sformatf("%s TRIG_COUNT %0d: %0d of %0d samples differ, first is sample %0d (word %0d): %h, expected %h",
                     what, tc, bad, nsamp, first_bad, 2 + 6 * (first_bad / 32) + (12 * (first_bad % 32)) / 64, seen, want));

    if (!complete) begin
      bad = partial_line_mismatch(epoch, pre, tag, nw, expected);
      if (bad >= 0)
        fail($sformatf("cut frame TRIG_COUNT %0d: word %0d is %h, expected %h", tc, bad, fb[bad], expected));
      note($sformatf("cut frame TRIG_COUNT %0d ended after %0d words", tc, nw));
      return;
    end

    // trailer
    tr = fb[nw - 1];
    if (tr[63:60] != 4'hE || tr[59:58] != 0 || tr[57:54] != 0 || (tr[47:0] >> VALID_BITS) != 0)
      fail($sformatf("trailer %h is not a complete-frame trailer", tr));
    if (int'(tr[53:48]) != seg)
      fail($sformatf("trailer SEGMENT %0d, header SEGMENT %0d", tr[53:48], seg));
    if (int'(tr[VALID_BITS-1:0]) != 6 * acq_lines)
      fail($sformatf("trailer VALID %0d, expected %0d", tr[VALID_BITS-1:0], 6 * acq_lines));

    // segment boundaries and trigger acceptance
    kept = (ext ? 0 : lane) / acq_d;
    tsi = 16 * t + acq_d * kept;
    first_idx = tsi - longint'(pre) * acq_d;
    if (first_idx % 16 != 0)
      fail($sformatf("frame TRIG_COUNT %0d does not start at lane 0", tc));
    first_cycle = int'(first_idx / 16);
    end_cycle = first_cycle + 32 * acq_lines / acq_k;
    if (acq_c0_known) begin
      void'(accept_ok(acq_c0_next, t, kept, first_cycle, pre, 1));
    end else if (acq_frames == 0 && !acq_gap) begin
      ok = 0;
      for (int c0 = acq_start_lo; c0 <= acq_start_hi && !ok; c0++) begin
        if (accept_ok(c0, t, kept, first_cycle, pre, 0)) begin
          ok = 1;
          acq_c0_first = c0;
          acq_c0_first_known = 1;
        end
      end
      if (!ok) begin
        fail($sformatf("no arming cycle in [%0d, %0d] after the START explains the first frame", acq_start_lo, acq_start_hi));
        void'(accept_ok(acq_start_lo + 20, t, kept, first_cycle, pre, 1));
      end
    end
    acq_c0_next = end_cycle;
    acq_c0_known = 1;
    acq_last_end = end_cycle;
    acq_last_tc = tc;
    acq_frames++;
    restart_pending = 0;

    // back-to-back segments
    if (run_frames > 0 && tc == run_tc + 1 && first_idx == run_last + acq_d) begin
      run_frames++;
      run_samples += 32 * acq_lines;
      run_last = first_idx + longint'(32 * acq_lines - 1) * acq_d;
    end else begin
      run_frames = 1;
      run_first = first_idx;
      run_samples = 32 * acq_lines;
      run_last = first_idx + longint'(32 * acq_lines - 1) * acq_d;
    end
    run_tc = tc;
    if (run_frames > best_run_frames) begin
      best_run_frames = run_frames;
      best_spc = real'(run_samples) * 16.0 / real'(run_last - run_first + acq_d);
    end

    if (verbose)
      note($sformatf("frame TRIG_COUNT %0d SEGMENT %0d trigger cycle %0d lane %0d%s FINE %0d PRE %0d first cycle %0d",
                     tc, seg, t, lane, ext ? " external" : "", fine, pre, first_cycle));
    if (mcmp_on)
      model_compare(tc);
  endfunction

  // ---------------------------------------------------------------- model frames
  function automatic int table_word(int i);
    return int'(case_table[i]);
  endfunction

  function automatic bit model_frame_equal(int phase, int index, bit report);
    int base;
    int start;
    int count;
    int len;
    bit [63:0] want;
    longint shift;
    base = table_word(1 + 16 * mcmp_acq + 15) + 3 * phase;
    start = table_word(base);
    count = table_word(base + 1);
    len = table_word(base + 2);
    if (index >= count) begin
      if (report)
        fail($sformatf("frame %0d beyond the %0d frames of the model", index + 1, count));
      return 0;
    end
    if (len != 6 * acq_lines + 3) begin
      if (report)
        fail("model frame length differs from the acquisition");
      return 0;
    end
    shift = 16 * (longint'(case_w0) - epoch);
    for (int w = 0; w < len; w++) begin
      want = case_frames[start + index * len + w];
      if (w == 0)
        want[39:0] = 40'(longint'(want[39:0]) + shift);
      if (fb[w] !== want) begin
        if (report)
          fail($sformatf("frame %0d word %0d is %h, the model has %h (phase %0d)", index + 1, w, fb[w], want, phase));
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void model_compare(int tc);
    int hits;
    if (mcmp_phase < 0) begin
      hits = 0;
      for (int ph = 0; ph < mcmp_phases; ph++) begin
        if (model_frame_equal(ph, tc - 1, 0)) begin
          if (hits == 0)
            mcmp_phase = ph;
          hits++;
        end
      end
      if (hits == 0) begin
        fail("first frame fits the model at no arming phase");
        void'(model_frame_equal(0, tc - 1, 1));
        mcmp_on = 0;
      end else begin
        note($sformatf("model arming phase %0d", mcmp_phase));
      end
      return;
    end
    void'(model_frame_equal(mcmp_phase, tc - 1, 1));
  endfunction

  // ---------------------------------------------------------------- acquisition bookkeeping
  function automatic void acq_begin();
    acq_on = 1;
    acq_new_ok = 1;
    acq_decim = int'(shadow[A_DECIM]);
    acq_k = 16 >> acq_decim;
    acq_d = 1 << acq_decim;
    acq_nseg = int'(shadow[A_NSEG]);
    acq_lines = lines_per_segment(acq_nseg);
    acq_pre = int'(shadow[A_PRETRIG]);
    acq_delay = int'(shadow[A_TRIG_DELAY]);
    acq_level = int'(shadow[A_LEVEL]);
    acq_hyst = int'(shadow[A_HYST]);
    acq_slope = int'(shadow[A_SLOPE]);
    acq_q = 32 * acq_lines - acq_pre - 31;
    acq_start_lo = lane_cyc;
    acq_start_hi = lane_cyc + START_WINDOW;
    acq_stop = MAXC;
    acq_lane_reset = 0;
    acq_gap = 0;
    acq_frames = 0;
    acq_last_tc = 0;
    acq_c0_known = 0;
    acq_c0_first_known = 0;
    acq_last_end = 0;
    run_possible = 1;
    resend_open = 0;
    resend_next = -1;
    cut_tc = -1;
    for (int i = 0; i < KEEP; i++)
      kept_tc[i] = 0;
    if (restart_armed)
      restart_pending = 1;
    restart_armed = 0;
    renew_epoch();
    if (tl_level != acq_level || tl_hyst != acq_hyst || tl_slope != acq_slope)
      fail("bench error: trigger model set differs from the started set");
  endfunction

  // trig_out over the acquisition, now that its extent is known
  function automatic void trig_out_review(bit full);
    int lo;
    int hi;
    int quiet_from;
    int now;
    int lat;
    now = lane_cyc - 6;
    if (now >= MAXC - 8)
      now = MAXC - 8;
    lo = (acq_c0_first_known ? acq_c0_first : acq_start_hi) + 8;
    hi = acq_stop;
    if (full && acq_frames > 0 && acq_last_end < hi)
      hi = acq_last_end;
    hi = hi - 8;
    if (hi > now)
      hi = now;
    for (int c = lo; c < hi; c++) begin
      if (tout[c+4] != (xlane[c] != NO_CROSSING))
        fail($sformatf("trig_out after edge %0d is %0d, edge %0d captured %s", c + 4, tout[c+4], c,
                       (xlane[c] != NO_CROSSING) ? "a crossing" : "no crossing"));
      if (xlane[c] != NO_CROSSING) begin
        bit isolated;
        isolated = 1;
        for (int b = c - 8; b < c; b++)
          if (xlane[b] != NO_CROSSING)
            isolated = 0;
        if (isolated) begin
          lat = 0;
          for (int e = c; e < c + 12; e++) begin
            if (tout[e]) begin
              lat = e - c + 1;
              break;
            end
          end
          if (lat == 0)
            lat = 99;
          if (lat > lat_max)
            lat_max = lat;
          lat_count++;
        end
      end
    end
    if (acq_lane_reset)
      quiet_from = acq_stop + 1;
    else if (full && acq_frames > 0 && acq_last_end < acq_stop)
      quiet_from = acq_last_end + 8;
    else
      quiet_from = acq_stop + STOP_WINDOW;
    if (acq_frames > 0 && !full && acq_last_end + 8 > quiet_from)
      quiet_from = acq_last_end + 8;
    for (int c = quiet_from; c < now; c++) begin
      if (tout[c+4])
        fail($sformatf("trig_out after edge %0d with acquisition stopped", c + 4));
      runp[c] = 0;
    end
  endfunction

  // A trigger that the running acquisition had to accept, but whose frame never came
  function automatic void missing_frame_review(bit full);
    int c0;
    int tt;
    int ll;
    int p;
    int last;
    // segments lost to a lane reset
    if (acq_lane_reset)
      return;
    c0 = acq_c0_known ? acq_c0_next : acq_start_hi;
    last = acq_stop;
    if (last > lane_cyc)
      last = lane_cyc;
    for (int e = c0; e < last && e < MAXC; e++) begin
      if (!trig_drv[e])
        continue;
      tt = e - acq_delay;
      if (tt < c0)
        continue;
      ll = (xlane[tt] != NO_CROSSING) ? int'(xlane[tt]) / acq_d : 0;
      p = acq_k * (tt - c0) + ll;
      if (p >= acq_pre) begin
        if (!full)
          fail($sformatf("no frame after TRIG_COUNT %0d, but trig_in at edge %0d met an armed segment (arming at %0d, stop at %0d)",
                         acq_last_tc, e, c0, acq_stop));
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------- sequencing helpers
  task automatic lane_wait(int n);
    repeat (n) @(negedge lane_clk);
  endtask

  task automatic link_wait(int n);
    repeat (n) @(negedge link_clk);
  endtask

  // ---------------------------------------------------------------- clock phases
  // Time from the rising lane edge of cycle n to the next rising link edge
  function automatic real link_lag(int n);
    real d;
    d = link_edge_time - (lane_edge_time + real'(n - lane_cyc) * lane_period_seen);
    return d - 2.0 * link_half * $floor(d / (2.0 * link_half));
  endfunction

  // The lane cycle from 'first' on, within one common beat of the two clocks
  // at 160 and 140 MHz, whose link lag lies nearest to the target
  function automatic int lag_cycle(int first, real target);
    real best;
    real distance;
    int cycle;
    best = 1.0e9;
    cycle = first;
    for (int n = first; n < first + 40; n++) begin
      distance = link_lag(n) - target;
      if (distance < 0.0)
        distance = -distance;
      if (distance > link_half)
        distance = 2.0 * link_half - distance;
      if (distance < best) begin
        best = distance;
        cycle = n;
      end
    end
    return cycle;
  endfunction

  // Offset k of PHASES, or half-way to the next one. The targets sit off the
  // lags that either grade can give, so none ties.
  function automatic real phase_target(int k, bit half = 0);
    return 2.0 * link_half * (real'(k) + (half ? 0.9 : 0.4)) / real'(PHASES);
  endfunction

  // Link edges counted up to the rising lane edge of the present cycle, from
  // its falling edge
  function automatic int link_edges_at_lane_edge();
    return (link_edge_time > lane_edge_time) ? link_cyc - 1 : link_cyc;
  endfunction

  task automatic push_word(bit [31:0] w);
    dn_q.push_back(w);
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] data);
    push_word({4'h1, 12'h000, 8'h00, addr});
    push_word(data);
  endtask

  task automatic reg_read(bit [7:0] addr);
    push_word({4'h2, 12'h000, next_tag, addr});
    next_tag++;
    reads_issued++;
  endtask

  task automatic dn_idle();
    int guard;
    guard = 0;
    while ((dn_q.size() > 0 || dn_cur_valid || dn_expect_data) && guard < 200000) begin
      @(negedge link_clk);
      guard++;
    end
    if (guard >= 200000)
      fail("downstream words were not accepted");
  endtask

  task automatic read_sync(bit [7:0] addr, output bit [31:0] data);
    int seq;
    int guard;
    seq = reads_issued;
    reg_read(addr);
    guard = 0;
    while (reads_done <= seq && guard < 20000) begin
      @(negedge link_clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("no read response for address %h", addr));
      data = 0;
      return;
    end
    data = rd_data[seq % 4096];
  endtask

  task automatic wait_reads();
    int guard;
    guard = 0;
    while (reads_done < reads_issued && guard < 20000) begin
      @(negedge link_clk);
      guard++;
    end
    if (guard >= 20000) begin
      fail($sformatf("%0d read responses missing", reads_issued - reads_done));
      reads_done = reads_issued;
      rexp_tag.delete();
      rexp_addr.delete();
      rexp_bad.delete();
      rexp_mask.delete();
      rexp_data.delete();
    end
  endtask

  task automatic check_reg(bit [7:0] addr, bit [31:0] want, string why);
    bit [31:0] got;
    read_sync(addr, got);
    if (got !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", why, addr, got, want));
  endtask

  task automatic configure(int decim, int nseg, int pretrig, int delay, int level, int hyst, int slope);
    reg_write(A_DECIM, decim);
    reg_write(A_NSEG, nseg);
    reg_write(A_PRETRIG, pretrig);
    reg_write(A_TRIG_DELAY, delay);
    reg_write(A_LEVEL, level);
    reg_write(A_HYST, hyst);
    reg_write(A_SLOPE, slope);
    dn_idle();
  endtask

  task automatic wait_not_busy(string why);
    bit [31:0] st;
    int guard;
    guard = 0;
    do begin
      read_sync(A_STATUS, st);
      guard++;
    end while ((st & (ST_BUSY | ST_LANE_RESET)) != 0 && guard < 200);
    if (guard >= 200)
      fail($sformatf("%s: STATUS stays %h", why, st));
  endtask

  // With HYST above the transformed LEVEL no sample is low, so the trigger
  // stays disarmed from the START on.
  task automatic set_trigger_model();
    int lp;
    tl_level = int'(shadow[A_LEVEL]);
    tl_hyst = int'(shadow[A_HYST]);
    tl_slope = int'(shadow[A_SLOPE]);
    lp = tl_slope ? 4095 - tl_level : tl_level;
    if (lp - tl_hyst <= 0)
      tl_armed = 0;
    else if (lp - tl_hyst <= 1000)
      fail("bench error: quiet samples would not be low for this level");
  endtask

  // Samples are held low from the START until the arming has surely happened,
  // so that the hysteresis state is known whatever the START latency.
  task automatic do_start(int busy_expect, bit keep_wave = 0);
    if (!keep_wave)
      wave_mode = WAVE_QUIET;
    set_trigger_model();
    comb_delay = int'(shadow[A_TRIG_DELAY]);
    ctrl_busy_expect = busy_expect;
    reg_write(A_CTRL, 32'h1);
    dn_idle();
    lane_wait(START_WINDOW + 4);
    ctrl_busy_expect = 0;
  endtask

  task automatic do_stop();
    reg_write(A_CTRL, 32'h2);
    dn_idle();
  endtask

  task automatic wait_frames(int n, int limit_link_cycles);
    int guard;
    guard = 0;
    while (acq_frames < n && guard < limit_link_cycles) begin
      @(negedge link_clk);
      guard++;
    end
    if (acq_frames < n)
      fail($sformatf("only %0d of %0d frames arrived", acq_frames, n));
  endtask

  task automatic wait_in_frame(int word_index, int limit_link_cycles);
    int guard;
    guard = 0;
    while (!(in_frame && fn >= word_index) && guard < limit_link_cycles) begin
      @(negedge link_clk);
      guard++;
    end
    if (guard >= limit_link_cycles)
      fail($sformatf("no frame reached word %0d", word_index));
  endtask

  // Waits for the end of acquisition and readout, then reviews the whole
  // acquisition. full_expect: 0 never full, 1 must be full, 2 either.
  task automatic close_acq(int full_expect);
    bit [31:0] st;
    bit [31:0] count;
    int guard;
    bit full;
    guard = 0;
    do begin
      link_wait(40);
      read_sync(A_STATUS, st);
      guard++;
      if (verbose && guard % 50 == 0)
        note($sformatf("waiting for the end of acquisition, STATUS %h", st));
    end while (((st & ST_RUNNING) != 0 || (st & ST_ALL_READ) == 0) && guard < 500);
    if (guard >= 500)
      fail($sformatf("acquisition does not end: STATUS %h", st));
    guard = 0;
    while ((in_frame || link_cyc - last_up_edge < 150) && guard < 100000) begin
      @(negedge link_clk);
      guard++;
    end
    read_sync(A_STATUS, st);
    read_sync(A_TRIG_COUNT, count);
    full = st[1];
    if (st[0] || !st[2] || st[3] || st[4] || st[14:8] != 0 || st[31:15] != 0 || st[7:5] != 0)
      fail($sformatf("STATUS %h after readout, expected RUNNING 0, ALL_READ 1, LANE_RESET 0, BUSY 0, UNREAD 0", st));
    if (full_expect == 0 && full)
      fail("STATUS.STOPPED_FULL set, though the readout keeps pace");
    if (full_expect == 1 && !full)
      fail("STATUS.STOPPED_FULL clear, though the ring must have filled");
    if (count != acq_last_tc)
      fail($sformatf("TRIG_COUNT reads %0d, last frame has %0d", count, acq_last_tc));
    if (in_frame)
      fail("a frame is still open after readout");
    missing_frame_review(full);
    trig_out_review(full);
    note($sformatf("acquisition closed: %0d frames, TRIG_COUNT %0d, STATUS %h", acq_frames, count, st));
    acq_on = 0;
    run_possible = 0;
    comb_on = 0;
    trig_hold = 0;
  endtask

  task automatic power_on_reset();
    lane_rst_n = 1;
    link_rst_n = 1;
    lane_rst_req = 1;
    link_rst_req = 1;
    #1;
    lane_rst_n = 0;
    link_rst_n = 0;
    lane_rst_req = 0;
    link_rst_req = 0;
    link_wait(3);
    checks_on = 1;
    link_wait(12);
    link_rst_req = 1;
    lane_wait(3);
    lane_rst_req = 1;
    @(posedge lane_rst_n);
    link_wait(10);
    wait_not_busy("after power-on reset");
  endtask

  // Lane reset alone. The reset starts at a lane falling edge.
  task automatic lane_reset_pulse(int cycles);
    wave_mode = WAVE_QUIET;
    lane_rst_req = 0;
    @(negedge lane_rst_n);
    lane_wait(cycles);
    lane_rst_req = 1;
    @(posedge lane_rst_n);
  endtask

  // Lane reset review: the cut frame has ended, then the old acquisition is
  // closed. The link side sees a lane reset a few link cycles late, so a
  // header that it took meanwhile may still come, and its frame must end on
  // the filler too.
  task automatic lane_reset_review();
    int guard;
    guard = 0;
    while ($realtime < lane_fall_time + 8.0 * 2.0 * link_half)
      @(negedge link_clk);
    while ((in_frame || (link_up_valid === 1'b1 && link_up_data[63:60] == 4'hA)) && guard < 2000) begin
      @(negedge link_clk);
      guard++;
    end
    if (in_frame)
      fail("the frame in flight at the lane reset did not end within 2000 link cycles");
    cut_allowed = 0;
    trig_out_review(1);
    acq_on = 0;
    comb_on = 0;
    trig_hold = 0;
  endtask

  // Link reset alone. Returns with the reset released and word w presented in
  // the first link cycle after the release, or present_after cycles later.
  task automatic link_reset_pulse(int cycles, bit [31:0] w, int present_after = 0);
    int release_edge;
    link_rst_req = 0;
    @(negedge link_rst_n);
    link_wait(cycles);
    if (present_after == 0)
      dn_q.push_back(w);
    if (w[31:28] == 4'h2)
      reads_issued++;
    link_rst_req = 1;
    @(posedge link_rst_n);
    release_edge = link_cyc + 1;
    if (present_after > 0) begin
      link_wait(present_after);
      dn_q.push_back(w);
    end
    note($sformatf("link reset released before edge %0d, %h presented %0d cycles later", release_edge, w, present_after));
  endtask

  // ---------------------------------------------------------------- scan capture mode
  // test_mode bypasses the reset synchronizers. It is changed only with both
  // resets released and settled, where every synchronizer output equals its pin.
  task automatic set_test_mode(bit on);
    lane_wait(4);
    link_wait(4);
    @(negedge lane_clk);
    test_mode = on;
  endtask

  // No link edge, rising or falling, lies in [lo, hi]
  function automatic bit link_edge_free(realtime lo, realtime hi);
    realtime e;
    e = link_edge_time;
    while (e < lo)
      e += link_half;
    return e > hi;
  endfunction

  // Lane reset of 1 ns between two lane edges and clear of every link edge
  task automatic lane_reset_glitch();
    realtime t;
    realtime at;
    at = 0;
    while (at == 0) begin
      @(posedge lane_clk or negedge lane_clk);
      t = $realtime;
      for (realtime a = t + 0.4; a + 1.4 < t + lane_half && at == 0; a += 0.2)
        if (link_edge_free(a - 0.3, a + 1.3))
          at = a;
    end
    #(at - t);
    lane_pin(0);
    #1.0;
    lane_pin(1);
  endtask

  // Link reset of 3 ns around one lane rising edge and clear of every link
  // edge, so the lane domain sees it at exactly one edge
  task automatic link_reset_glitch();
    realtime t;
    realtime at;
    at = 0;
    while (at == 0) begin
      @(posedge lane_clk);
      t = $realtime;
      if (link_edge_free(t + 2.0 * lane_half - 1.8, t + 2.0 * lane_half + 1.8))
        at = t + 2.0 * lane_half - 1.5;
    end
    #(at - t);
    link_pin(0);
    #3.0;
    link_pin(1);

    // the link block checks the cut frame at its next falling edge
    wait (!link_cut_due);
  endtask

  // Both the request and the pin, so that the falling-edge blocks leave the pin alone
  task automatic lane_pin(bit v);
    lane_rst_req = v;
    lane_rst_n = v;
  endtask

  task automatic link_pin(bit v);
    link_rst_req = v;
    link_rst_n = v;
  endtask

  // ---------------------------------------------------------------- tests
  task automatic set_ramp(int a, int b);
    ramp_a = a;
    ramp_b = b;
    wave_mode = WAVE_RAMP;
  endtask

  task automatic wait_upstream_quiet(int n, int limit_link_cycles);
    int guard;
    guard = 0;
    while ((in_frame || link_cyc - last_up_edge < n) && guard < limit_link_cycles) begin
      @(negedge link_clk);
      guard++;
    end
    if (guard >= limit_link_cycles)
      fail("upstream stream does not go quiet");
  endtask

  task automatic check_held_readback(string why);
    dn_idle();
    for (int a = A_DECIM; a <= A_SLOPE; a++)
      check_reg(8'(a), shadow[a], why);
    check_reg(A_SCRATCH, shadow[A_SCRATCH], why);
  endtask

  // Acquisition that triggers as soon as the pre-fill allows, then stops.
  // With hold_early, trig_in is high from before the START.
  task automatic short_acquisition(int hold_cycles, int full_expect, bit hold_early = 0);
    trig_hold = hold_early;
    do_start(0);
    set_ramp(1, 700);
    trig_hold = 1;
    lane_wait(hold_cycles);
    trig_hold = 0;
    lane_wait(8);
    do_stop();
    close_acq(full_expect);
  endtask

  // Limits from the reference model against the bench's own arithmetic
  task automatic check_limits_table();
    int i;
    int nseg;
    int decim;
    int delay;
    $readmemh(case_file("limits.hex"), case_limits);
    i = 1;
    for (int r = 0; r < int'(case_limits[0]); r++) begin
      nseg = int'(case_limits[i]);
      decim = int'(case_limits[i+1]);
      delay = int'(case_limits[i+2]);
      if (int'(case_limits[i+3]) != lines_per_segment(nseg) ||
          int'(signed'(case_limits[i+4])) != pretrig_max(nseg, decim, delay))
        fail($sformatf("model limits differ for N %0d DECIM %0d R %0d: model S %0d max %0d",
                       nseg, decim, delay, case_limits[i+3], int'(signed'(case_limits[i+4]))));
      i += 5;
    end
  endtask

  // ---------------------------------------------------------------- workload
  task automatic test_workload();
    real spc;
    real lwpc;

    // back-to-back segments at full rate, every segment triggered at once
    configure(0, 8, 256, 6, 12'h800, 12'h010, 0);
    up_mode = READY_FULL;
    do_start(0);
    set_ramp(1, 1200);
    trig_hold = 1;
    lw_on = 1;
    lw_words = 0;
    wait_frames(8, 100000);
    wait_upstream_quiet(300, 200000);
    lw_on = 0;
    trig_hold = 0;
    close_acq(1);
    spc = best_spc;
    lwpc = (lw_last > lw_first) ? real'(lw_words) / real'(lw_last - lw_first + 1) : 0.0;
    note($sformatf("longest run of contiguous segments: %0d frames", best_run_frames));
    if (best_run_frames < 8) begin
      fail($sformatf("only %0d back-to-back segments are contiguous", best_run_frames));
      spc = 0.0;
    end

    // sustained crossing triggers at full rate with readout
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(3, 5);
    comb_on = 1;
    wait_frames(60, 200000);
    comb_on = 0;
    lane_wait(20);
    do_stop();
    close_acq(0);

    // the shortest segments, triggered back to back until the ring is full
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(3, 17);
    trig_hold = 1;
    lane_wait(700 * RING_SCALE);
    trig_hold = 0;
    lane_wait(8);
    do_stop();
    close_acq(2);

    $display("FIGURE samples_per_cycle %0.2f", spc);
    $display("FIGURE link_words_per_cycle %0.3f", lwpc);
    $display("FIGURE trigger_latency_cycles %0d", lat_max);
    if (spc < 16.0)
      fail($sformatf("samples_per_cycle %0.2f below 16.0", spc));
    if (lwpc < 0.9)
      fail($sformatf("link_words_per_cycle %0.3f below 0.9", lwpc));
    if (lat_count == 0)
      fail("no isolated crossing measured the trigger latency");
    else if (lat_max > 5)
      fail($sformatf("trigger_latency_cycles %0d above 5", lat_max));
  endtask

  // ---------------------------------------------------------------- decimation
  task automatic test_decimation();
    int k;
    for (int decim = 0; decim <= 4; decim++) begin
      configure(decim, 8, 37, 6, 12'h800, 12'h010, 0);
      do_start(0);
      set_ramp(3, 77 * decim);
      comb_on = 1;
      wait_frames(decim == 4 ? 2 : 3, 400000);
      comb_on = 0;
      lane_wait(40);
      do_stop();
      close_acq(2);

      // a crossing in every cycle and trig_in held, so that the crossing lane
      // decides in which cycle the pre-fill is complete
      k = 16 >> decim;
      configure(decim, 16, k + 1, 6, 12'h800, 12'h010, 0);
      do_start(0);
      wave_mode = WAVE_DENSE;
      trig_hold = 1;
      lane_wait((decim == 4 ? 4 : 12) * 32 * lines_per_segment(16) / k + 20);
      trig_hold = 0;
      lane_wait(8);
      do_stop();
      close_acq(2);
    end
  endtask

  // ---------------------------------------------------------------- segments
  task automatic test_segments();
    int nseg_list [3] = '{1, 8, 64};
    int nseg;
    int k;
    int pmax;
    check_limits_table();
    for (int s = 0; s < 3; s++) begin
      nseg = nseg_list[s];
      for (int decim = 0; decim <= 4; decim++) begin
        k = 16 >> decim;
        pmax = pretrig_max(nseg, decim, 6);
        configure(decim, nseg, 0, 6, 12'h800, 12'h010, 0);
        short_acquisition(12, 2, 1);
        if (acq_frames < 1)
          fail($sformatf("no frame for N %0d DECIM %0d PRETRIG 0", nseg, decim));
        // at N 8 and 64 trig_in stays high into the next segment, whose
        // first line follows a terminal line decided by the trigger itself
        configure(decim, nseg, pmax, 6, 12'h800, 12'h010, 0);
        short_acquisition((pmax + k - 1) / k + 14 + (nseg > 1 ? 32 * lines_per_segment(nseg) / k + 8 : 0), 2);
        if (acq_frames < 1)
          fail($sformatf("no frame for N %0d DECIM %0d PRETRIG %0d", nseg, decim, pmax));
      end
    end

    single_segment_stops();

    // PRETRIG at its maximum for R of 5 to 9 at full rate. The trigger is
    // then decided up to three cycles after its terminal line is written.
    for (int delay = 5; delay <= 9; delay++) begin
      for (int n = 0; n < 2; n++) begin
        nseg = (n == 0) ? 8 : 64;
        pmax = pretrig_max(nseg, 0, delay);
        if (pmax < 0)
          continue;
        configure(0, nseg, pmax, delay, 12'h800, 12'h010, 0);
        short_acquisition(pmax / 16 + delay + 8 + 3 * 2 * lines_per_segment(nseg), 2);
        if (acq_frames < 3)
          fail($sformatf("N %0d R %0d PRETRIG %0d: %0d frames, expected 3 or more", nseg, delay, pmax, acq_frames));
      end
    end

    // re-arm one cycle after the terminal line
    // A held trig_in is always decided in the same phase of the line, so four
    // single pulses an odd number of cycles apart are used instead. With R of 5
    // every other one is decided a cycle after its terminal line, and the next
    // line is then written in the re-arm cycle, into the new segment's first line.
    for (int n = 0; n < 2; n++) begin
      int spacing;
      nseg = (n == 0) ? 8 : 64;
      spacing = (n == 0) ? 2 * lines_per_segment(8) + 37 : 41;
      pmax = pretrig_max(nseg, 0, 5);
      configure(0, nseg, pmax, 5, 12'h800, 12'h010, 0);
      do_start(0);
      set_ramp(1, 700);
      for (int pulse = 0; pulse < 4; pulse++)
        trig_drv[lane_cyc + 100 + pulse * spacing] = 1;
      lane_wait(100 + 4 * spacing);
      do_stop();
      close_acq(2);
      if (acq_frames != 4)
        fail($sformatf("N %0d R 5 PRETRIG %0d with four trigger pulses: %0d frames, expected 4",
                       nseg, pmax, acq_frames));
    end

    // segments that do not fill the ring, past the wrap to segment 0
    configure(2, 3, 0, 6, 12'h800, 12'h010, 0);
    short_acquisition(4 * 8 * lines_per_segment(3) + 40, 2);
    if (acq_frames < 4)
      fail($sformatf("N 3: %0d frames, expected 4 or more", acq_frames));

    // a late trigger ends a segment mid-way, then the next one is triggered at once
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 333);
    trig_drv[lane_cyc + 300] = 1;
    lane_wait(330);
    trig_hold = 1;
    lane_wait(150);
    trig_hold = 0;
    lane_wait(8);
    do_stop();
    close_acq(2);
    if (acq_frames < 2)
      fail($sformatf("late trigger then held trig_in: %0d frames", acq_frames));
  endtask

  // One segment: STOPPED_FULL after each segment and a single frame
  task automatic single_segment_stops();
    bit [31:0] st;
    int words;
    for (int pass = 0; pass < 3; pass++) begin
      configure(pass == 2 ? 2 : 0, 1, pass == 1 ? pretrig_max(1, 0, 6) : 0, 6, 12'h800, 12'h010, 0);
      do_start(0);
      set_ramp(1, 400 + 300 * pass);
      trig_hold = 1;
      wait_frames(1, 200000);
      words = words_up;
      link_wait(400);
      read_sync(A_STATUS, st);
      if (st[0] || !st[1] || !st[2] || st[14:8] != 0)
        fail($sformatf("N 1 pass %0d: STATUS %h with trig_in high after the frame, expected RUNNING 0, STOPPED_FULL 1, ALL_READ 1, UNREAD 0",
                       pass, st));
      if (words_up != words + 1)
        fail($sformatf("N 1 pass %0d: %0d upstream words after the frame, expected only the read response", pass, words_up - words - 1));
      check_reg(A_TRIG_COUNT, 1, "N 1 with trig_in held");
      trig_hold = 0;
      close_acq(1);
      if (acq_frames != 1 || frames_total == 0)
        fail($sformatf("N 1 pass %0d: %0d frames, expected exactly 1", pass, acq_frames));
    end
  endtask

  // ---------------------------------------------------------------- trigger alignment
  task automatic test_trigger_align();
    int acqs;
    int base;
    int wave_start;
    int wave_len;
    int start_at;
    int ncross;
    int cross_off;
    int npulse;
    int pulse_off;
    int cnt;
    int model_frames;
    int frame_base;

    $readmemh(case_file("trigger_align_wave.hex"), case_wave);
    $readmemh(case_file("trigger_align_table.hex"), case_table);
    $readmemh(case_file("trigger_align_frames.hex"), case_frames);
    acqs = table_word(0);
    if (acqs < 1 || acqs > 8)
      fail("trigger alignment table is unreadable");
    for (int a = 0; a < acqs; a++) begin
      base = 1 + 16 * a;
      configure(table_word(base), table_word(base + 1), table_word(base + 2), table_word(base + 3),
                table_word(base + 4), table_word(base + 5), table_word(base + 6));
      set_trigger_model();
      wave_start = table_word(base + 7);
      wave_len = table_word(base + 8);
      start_at = table_word(base + 9);
      ncross = table_word(base + 10);
      cross_off = table_word(base + 11);
      npulse = table_word(base + 12);
      pulse_off = table_word(base + 13);
      mcmp_phases = table_word(base + 14);

      // place the case section a little ahead of now
      case_w0 = lane_cyc + 40 - wave_start;
      case_first = wave_start;
      case_len = wave_len;
      wave_mode = WAVE_CASE;
      for (int p = 0; p < npulse; p++)
        trig_drv[case_w0 + table_word(pulse_off + p)] = 1;
      mcmp_acq = a;
      mcmp_phase = -1;
      mcmp_on = 1;
      while (lane_cyc < case_w0 + start_at)
        @(negedge lane_clk);
      do_start(0, 1);
      comb_on = 1;
      while (lane_cyc < case_w0 + wave_start + wave_len + 2)
        @(negedge lane_clk);
      comb_on = 0;
      wave_mode = WAVE_QUIET;
      do_stop();
      close_acq(0);
      mcmp_on = 0;

      // crossings of the bench against the model
      cnt = 0;
      for (int c = case_w0 + wave_start; c < case_w0 + wave_start + wave_len; c++)
        if (xlane[c] != NO_CROSSING)
          cnt++;
      if (cnt != ncross)
        fail($sformatf("acquisition %0d: bench finds %0d crossing cycles, the model %0d", a, cnt, ncross));
      for (int x = 0; x < ncross; x++) begin
        int wc;
        int lane_fine;
        wc = table_word(cross_off + 2 * x);
        lane_fine = table_word(cross_off + 2 * x + 1);
        if (xlane[case_w0 + wc] != (lane_fine >> 8) || xfine[case_w0 + wc] != (lane_fine & 255))
          fail($sformatf("acquisition %0d: crossing at case cycle %0d is lane %0d fine %0d in the bench, lane %0d fine %0d in the model",
                         a, wc, xlane[case_w0 + wc], xfine[case_w0 + wc], lane_fine >> 8, lane_fine & 255));
      end
      if (mcmp_phase >= 0) begin
        frame_base = table_word(base + 15) + 3 * mcmp_phase;
        model_frames = table_word(frame_base + 1);
        if (acq_frames != model_frames)
          fail($sformatf("acquisition %0d: %0d frames, the model has %0d", a, acq_frames, model_frames));
      end else begin
        fail($sformatf("acquisition %0d: no frame was compared with the model", a));
      end
    end

    // HYST above LEVEL, rising and falling: nothing is low, so no crossing
    for (int slope = 0; slope < 2; slope++) begin
      configure(0, 32, 40, 6, slope ? 12'hFF0 : 12'h010, 12'h020, slope);
      do_start(0);
      set_ramp(5, 100);
      trig_hold = 1;
      lane_wait(200);
      trig_hold = 0;
      lane_wait(8);
      do_stop();
      close_acq(2);
      if (acq_frames < 1)
        fail("no frame with HYST above LEVEL");
    end

    external_matches_crossing();
    start_takes_trigger_set();
  endtask

  // The same schedule twice after identical lane resets, so that cycle t is
  // the same in both: a crossing at lane n of cycle t answered R cycles later,
  // then the signal below LEVEL with trig_in at the same edge. The time tags
  // must differ by n samples.
  task automatic external_matches_crossing();
    int lanes [3] = '{11, 3, 15};
    int delays [3] = '{6, 13, 9};
    int nsegs [3] = '{64, 8, 8};
    bit [63:0] h0 [2];
    int t;
    int n;
    int r;
    bit [39:0] tag_cross;
    bit [39:0] tag_ext;
    for (int i = 0; i < 3; i++) begin
      n = lanes[i];
      r = delays[i];
      for (int pass = 0; pass < 2; pass++) begin
        lane_reset_pulse(8);
        t = lane_cyc + 701;
        wait_not_busy("before the trigger dating pair");
        configure(0, nsegs[i], 0, r, 12'h800, 12'h010, 0);
        do_start(0);
        if (lane_cyc > t - 100)
          fail("bench error: the START of the trigger dating pair came too late");
        pulse_cycle = (pass == 0) ? t : -1;
        pulse_lane = n;
        wave_mode = WAVE_PULSE;
        if (pass == 0)
          comb_on = 1;
        else
          trig_drv[t + r] = 1;
        while (lane_cyc < t + r + 80)
          @(negedge lane_clk);
        comb_on = 0;
        wave_mode = WAVE_QUIET;
        do_stop();
        close_acq(0);
        if (acq_frames != 1)
          fail($sformatf("trigger dating pair, lane %0d R %0d pass %0d: %0d frames, expected 1", n, r, pass, acq_frames));
        h0[pass] = last_h0;
        if (pass == 0 && (xlane[t] != n || !tout[t + 4] || tout[t + 3] || tout[t + 5]))
          fail($sformatf("crossing at lane %0d of cycle %0d (bench lane %0d): trig_out after edges t+3, t+4, t+5 is %0d%0d%0d, expected 010",
                         n, t, xlane[t], tout[t + 3], tout[t + 4], tout[t + 5]));
      end
      tag_cross = h0[0][39:0];
      tag_ext = h0[1][39:0];
      if (h0[0][45] !== 1'b0 || h0[1][45] !== 1'b1)
        fail($sformatf("EXTERNAL %0d with the crossing and %0d without it, expected 0 and 1", h0[0][45], h0[1][45]));
      if (tag_cross[3:0] != 4'(n) || tag_ext[3:0] != 0 || tag_cross != tag_ext + 40'(n))
        fail($sformatf("TIME_TAG %h with the crossing at lane %0d, %h without it at the same trig_in edge, expected 16*t + %0d and 16*t",
                       tag_cross, n, tag_ext, n));
      else
        note($sformatf("lane %0d, R %0d: TIME_TAG %h with the crossing and %h without it", n, r, tag_cross, tag_ext));
    end
  endtask

  // The falling set below is started and stopped, so the lane domain holds
  // it when the rising set is started with trig_in high. The samples alternate
  // between two patterns: under the falling set only odd cycles cross (lane
  // 5), under the rising set only even ones (lane 8), each armed within its
  // own cycle. The first trigger is the first cycle written, so frame 1's
  // header shows which set judged it. The START is written at successive
  // phases of the link clock until that cycle has been odd and even.
  task automatic start_takes_trigger_set();
    bit seen [2];
    bit [63:0] h0;
    bit [63:0] h1;
    int pre;
    longint first_idx;
    int t;
    int lane;
    bit want_ext;
    int want_fine;
    bit [39:0] want_tag;
    string parity;
    int start_cycle;
    seen = '{0, 0};
    for (int pass = 0; pass < 6 && !(seen[0] && seen[1]); pass++) begin
      configure(0, 64, 0, 6, 12'h400, 12'h040, 1);
      do_start(0);
      set_ramp(1, 2600 + 90 * pass);
      trig_drv[lane_cyc + 10] = 1;
      wait_frames(1, 20000);
      lane_wait(20);
      do_stop();
      close_acq(0);

      // rising set, alternating samples, trig_in high from before the START
      reg_write(A_LEVEL, 12'h800);
      reg_write(A_HYST, 12'h010);
      reg_write(A_SLOPE, 0);
      wait_not_busy("before the START with the rising set");
      set_trigger_model();
      wave_mode = WAVE_PAIRS;
      trig_hold = 1;
      start_cycle = lag_cycle(lane_cyc + 4, phase_target(pass % PHASES));
      while (lane_cyc < start_cycle)
        @(negedge lane_clk);
      do_start(0, 1);
      trig_hold = 0;
      wait_frames(1, 20000);
      lane_wait(20);
      wave_mode = WAVE_QUIET;
      do_stop();
      close_acq(0);
      if (kept_tc[1 % KEEP] != 1 || !epoch_known) begin
        fail("bench error: frame 1 of the rising set was not kept, or the time tag epoch is unknown");
        continue;
      end

      // the first cycle written, from the frame's own start
      h0 = kept_word[1 % KEEP][0];
      h1 = kept_word[1 % KEEP][1];
      pre = int'(h1[PRE_LSB +: PRE_BITS]);
      first_idx = 16 * (epoch + longint'(h0[39:4])) + longint'(h0[3:0]) - pre;
      t = int'(first_idx / 16);
      lane = (t % 2 == 1) ? NO_CROSSING : 8;
      if (first_idx % 16 != 0 || xlane[t] != lane) begin
        fail($sformatf("bench error: frame 1 starts at sample %0d, and the model has lane %0d crossing in cycle %0d",
                       first_idx, xlane[t], t));
        continue;
      end
      parity = (t % 2 == 1) ? "odd" : "even";
      want_ext = (xlane[t] == NO_CROSSING);
      want_fine = want_ext ? 0 : int'(xfine[t]);
      want_tag = 40'(16 * (longint'(t) - epoch) + (want_ext ? 0 : xlane[t]));
      if (h0[45] != want_ext || int'(h0[53:48]) != want_fine || h0[39:0] != want_tag)
        fail($sformatf("first cycle written after the START (%0d, %s): header word 0 %h has EXTERNAL %0d FINE %0d TIME_TAG %h, the started set gives EXTERNAL %0d FINE %0d TIME_TAG %h",
                       t, parity, h0, h0[45], h0[53:48], h0[39:0], want_ext, want_fine, want_tag));
      else
        note($sformatf("first cycle written after the START is %0d (%s), judged by the started set", t, parity));
      seen[t % 2] = 1;
    end
    if (!(seen[0] && seen[1]))
      fail($sformatf("the STARTs with the rising set began on odd cycles %0d and on even cycles %0d times, expected both",
                     seen[1], seen[0]));
  endtask

  // ---------------------------------------------------------------- held set
  task automatic test_held_set();
    configure(1, 4, 100, 6, 12'h800, 12'h010, 0);
    reg_write(A_SCRATCH, 32'hC0DE_0001);
    do_start(0);
    set_ramp(3, 11);
    comb_on = 1;
    wait_frames(1, 200000);

    // new set while running
    reg_write(A_NSEG, 8);
    reg_write(A_PRETRIG, 300);
    reg_write(A_DECIM, 3);
    reg_write(A_TRIG_DELAY, 9);
    reg_write(A_LEVEL, 12'h700);
    reg_write(A_HYST, 12'h020);
    check_held_readback("held set written during acquisition");
    wait_frames(4, 300000);
    reg_write(A_NSEG, 2);
    reg_write(A_DECIM, 2);
    reg_write(A_PRETRIG, 1000);
    check_held_readback("held set written again during acquisition");
    wait_frames(5, 300000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    close_acq(2);

    // the last set written takes effect at the next start; with two segments
    // the ring is full after the second frame
    do_start(0);
    set_ramp(3, 900);
    comb_on = 1;
    wait_frames(2, 100000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    close_acq(2);
  endtask

  // ---------------------------------------------------------------- registers
  task automatic test_registers();

    // reset values
    check_reg(A_ID, ID_VALUE, "reset value");
    check_reg(A_CTRL, 0, "reset value");
    check_reg(A_ERROR, 0, "reset value");
    for (int a = A_DECIM; a <= A_SLOPE; a++)
      check_reg(8'(a), reg_reset(8'(a)), "reset value");
    check_reg(A_TRIG_COUNT, 0, "reset value");
    check_reg(A_SCRATCH, 0, "reset value");
    check_reg(A_STATUS, ST_ALL_READ, "STATUS after reset");

    // field widths
    for (int a = A_DECIM; a <= A_SCRATCH; a++) begin
      if (a == A_TRIG_COUNT)
        continue;
      reg_write(8'(a), 32'hFFFF_FFFF);
      check_reg(8'(a), reg_mask(8'(a)), "all ones written");
      reg_write(8'(a), 32'h0);
      check_reg(8'(a), 32'h0, "zero written");
    end
    reg_write(A_SCRATCH, 32'hA5A5_5A5A);
    check_reg(A_SCRATCH, 32'hA5A5_5A5A, "pattern");

    // commands run in arrival order
    reg_write(A_SCRATCH, 32'h1111_1111);
    reg_read(A_SCRATCH);
    reg_write(A_SCRATCH, 32'h2222_2222);
    reg_read(A_SCRATCH);
    reg_write(A_LEVEL, 12'h123);
    reg_read(A_LEVEL);
    reg_write(A_LEVEL, 12'h800);
    reg_read(A_LEVEL);
    reg_read(A_ID);
    reg_read(A_SCRATCH);
    wait_reads();

    // tag and ignored bits of the command word
    for (int t = 0; t < 4; t++) begin
      push_word({4'h2, 12'hABC ^ 12'(t * 517), 8'(8'h5A + t * 67), A_SCRATCH});
      reads_issued++;
      wait_reads();
    end

    // read-only registers and addresses above the map
    check_reg(A_ERROR, 0, "before bad addresses");
    reg_write(A_ID, 32'h0);
    check_reg(A_ERROR, ERR_BAD_ADDRESS, "write to ID");
    check_reg(A_ID, ID_VALUE, "write to ID");
    reg_write(A_ERROR, ERR_BAD_ADDRESS);
    check_reg(A_ERROR, 0, "BAD_ADDRESS cleared");
    reg_write(A_STATUS, 32'hFFFF_FFFF);
    check_reg(A_ERROR, ERR_BAD_ADDRESS, "write to STATUS");
    check_reg(A_STATUS, ST_ALL_READ, "write to STATUS");
    reg_write(A_ERROR, 32'hFFFF_FFFF);
    reg_write(A_TRIG_COUNT, 32'h0000_00FF);
    check_reg(A_ERROR, ERR_BAD_ADDRESS, "write to TRIG_COUNT");
    check_reg(A_TRIG_COUNT, 0, "write to TRIG_COUNT");
    reg_write(A_ERROR, 32'h0);
    check_reg(A_ERROR, ERR_BAD_ADDRESS, "write of zero to ERROR");
    reg_write(A_ERROR, 32'hF);
    reg_write(A_SCRATCH, 32'h600D_F00D);
    for (int i = 0; i < 5; i++) begin
      bit [7:0] addr;
      addr = (i == 0) ? 8'h0D : (i == 1) ? 8'h1C : (i == 2) ? 8'h8C : (i == 3) ? 8'hFF : 8'h45;
      reg_write(addr, 32'hDEAD_BEEF);
      check_reg(A_ERROR, ERR_BAD_ADDRESS, "write above the map");
      check_reg(A_SCRATCH, 32'h600D_F00D, "write above the map");
      check_reg(A_LEVEL, shadow[A_LEVEL], "write above the map");
      check_reg(A_HYST, shadow[A_HYST], "write above the map");
      reg_write(A_ERROR, ERR_BAD_ADDRESS);
      check_reg(addr, 0, "read above the map");
      check_reg(A_ERROR, ERR_BAD_ADDRESS, "read above the map");
      reg_write(A_ERROR, ERR_BAD_ADDRESS);
    end
    check_reg(A_ERROR, 0, "bad addresses cleared");

    // malformed command words
    push_word(32'h0000_000C);
    reg_write(A_SCRATCH, 32'h1234_5678);
    check_reg(A_SCRATCH, 32'h1234_5678, "write after a malformed word");
    check_reg(A_ERROR, ERR_BAD_OPCODE, "malformed opcode 0");
    push_word(32'h3000_000C);
    push_word(32'hF000_0000);
    reg_read(A_SCRATCH);
    push_word(32'h7FFF_FF0C);
    wait_reads();
    check_reg(A_ERROR, ERR_BAD_OPCODE, "malformed opcodes 3, 7 and F");
    reg_write(A_ERROR, ERR_BAD_ADDRESS);
    check_reg(A_ERROR, ERR_BAD_OPCODE, "clearing another bit");
    reg_write(A_ERROR, ERR_BAD_OPCODE);
    check_reg(A_ERROR, 0, "BAD_OPCODE cleared");

    // a write's data word is data whatever it holds
    reg_write(A_SCRATCH, 32'h2000_000C);
    reg_write(A_HYST, 32'h1000_0003);
    check_reg(A_SCRATCH, 32'h2000_000C, "data word that looks like a read");
    check_reg(A_HYST, 32'h0000_0003, "data word that looks like a write");
    check_reg(A_ERROR, 0, "data words are not commands");
    reg_write(A_HYST, 12'h010);
    check_reg(A_CTRL, 0, "CTRL reads zero");

    // reads while frames stream; each read waits for the trailer of the frame in flight
    configure(2, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    check_reg(A_STATUS, ST_RUNNING | ST_ALL_READ, "STATUS while running and empty");
    set_ramp(1, 300);
    trig_hold = 1;
    for (int f = 0; f < 3; f++) begin
      wait_in_frame(40 + 50 * f, 100000);
      reg_read(A_SCRATCH);
      reg_write(A_SCRATCH, 32'h0F0F_0000 + f);
      reg_read(A_SCRATCH);
      reg_read(8'hE0);
      if (!in_frame)
        fail("bench error: reads were not issued during a frame");
      wait_reads();
    end
    reg_write(A_ERROR, 32'hF);
    trig_hold = 0;
    lane_wait(20);
    do_stop();
    close_acq(2);
    check_reg(A_ERROR, 0, "after reads during frames");
  endtask

  // ---------------------------------------------------------------- backpressure
  task automatic test_backpressure();
    int seq;
    bit [31:0] st;
    configure(1, 8, 64, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 2500);
    trig_hold = 1;
    wait_in_frame(60, 100000);

    // finished segments wait while the first frames are read out
    seq = reads_issued;
    reg_read(A_STATUS);
    up_mode = READY_STALL;
    link_wait(3000);
    up_mode = READY_RANDOM;
    up_random_pct = 30;
    link_wait(1500);
    up_mode = READY_TOGGLE;
    link_wait(500);
    up_mode = READY_FULL;
    wait_reads();
    st = rd_data[seq % 4096];
    if (st[2] || st[14:8] == 0 || st[14:8] > 8)
      fail($sformatf("STATUS %h with finished segments unread, expected ALL_READ 0 and UNREAD 1 to 8", st));
    wait_frames(acq_frames + 1, 100000);
    wait_in_frame(150, 100000);
    up_mode = READY_STALL;
    link_wait(5000);
    up_mode = READY_RANDOM;
    up_random_pct = 70;
    link_wait(800);
    up_mode = READY_FULL;
    trig_hold = 0;
    close_acq(1);

    // random host ready over many small frames
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_RANDOM;
    up_random_pct = 45;
    do_start(0);
    set_ramp(3, 40);
    comb_on = 1;
    wait_frames(40, 300000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    up_mode = READY_FULL;
    close_acq(2);

    free_before_terminal();
  endtask

  // The host releases frame 0 one link cycle later in each run, so that its
  // trailer is accepted at the port in successive lane cycles around segment
  // 1's terminal line. Segment 0 is freed when that confirmation reaches the
  // lane domain, a fixed delay after the port, so the port cycle orders the
  // runs. Every run that goes on must precede every run that stops full, and
  // the closest two must be one lane cycle apart. Every lane cycle from two
  // after the line to one before it must be seen, so that a run also takes
  // the trailer one cycle before the latest that goes on, where the free
  // reaches the re-arm through the registered flag (decision D2), and a line
  // moved by a cycle shows as a gap.
  //
  // Segment 1's trigger is set in ns, and a probe run finds the release that
  // brings the trailer to the line at this lane period. The sweep then takes
  // releases around it, each at PHASES offsets of the link clock against the
  // trigger, about a fifth of a lane cycle apart, and the release counts
  // link edges from the trigger's edge, so the offsets follow in time. The
  // terminal line moves with the line grid against the trigger, so runs
  // half-way between the offsets, at the line's release and one earlier or
  // later, are added until those lane cycles are seen. Steps that fine need
  // the trailer's lane cycle at the very link edge that accepts it.
  int free_seg1;
  int free_runs;
  int free_line_release;
  int free_release [0:63];
  int free_trailer [0:63];
  int free_terminal [0:63];
  bit free_went_on [0:63];

  task automatic free_run(int r, real target);
    bit [31:0] st;
    int t0;
    int ref_link;
    configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, 900 + 53 * free_runs);
    t0 = lag_cycle(lane_cyc + 4, target);
    trig_drv[t0] = 1;
    trig_drv[t0 + free_seg1] = 1;
    while (lane_cyc < t0)
      @(negedge lane_clk);
    ref_link = link_edges_at_lane_edge();
    while (link_cyc < ref_link + r)
      @(negedge link_clk);
    up_mode = READY_FULL;
    wait_frames(1, 20000);
    free_release[free_runs] = r;
    free_trailer[free_runs] = trailer_cycle;
    wait_frames(2, 20000);
    free_terminal[free_runs] = acq_c0_next - 1;
    link_wait(60);
    read_sync(A_STATUS, st);
    free_went_on[free_runs] = st[0];
    if (st[0] == st[1])
      fail($sformatf("STATUS %h after segment 1, expected either RUNNING or STOPPED_FULL", st));
    note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, acquisition %s",
                   r, link_lag(t0), free_trailer[free_runs], free_terminal[free_runs], st[0] ? "goes on" : "stopped full"));
    do_stop();
    close_acq(st[0] ? 0 : 1);
    free_runs++;
  endtask

  // Lane cycles from the trailer to the terminal line of the latest run that
  // goes on and of the earliest that stops, and the first lane cycle from
  // FREE_LINE_SPAN after the line to one before it that no run has seen
  task automatic free_line(output int on_least, output int full_most, output int unseen);
    bit seen;
    on_least = 1 << 30;
    full_most = -(1 << 30);
    for (int i = 0; i < free_runs; i++) begin
      if (free_went_on[i] && free_terminal[i] - free_trailer[i] < on_least)
        on_least = free_terminal[i] - free_trailer[i];
      if (!free_went_on[i] && free_terminal[i] - free_trailer[i] > full_most)
        full_most = free_terminal[i] - free_trailer[i];
    end
    free_line_release = 1 << 30;
    for (int i = 0; i < free_runs; i++)
      if (free_went_on[i] && free_terminal[i] - free_trailer[i] == on_least && free_release[i] < free_line_release)
        free_line_release = free_release[i];
    unseen = 1 << 30;
    for (int d = on_least - FREE_LINE_SPAN; d <= on_least + 1 && unseen == (1 << 30); d++) begin
      seen = 0;
      for (int i = 0; i < free_runs; i++)
        if (free_terminal[i] - free_trailer[i] == d)
          seen = 1;
      if (!seen)
        unseen = d;
    end
  endtask

  task automatic free_before_terminal();
    int centre;
    int first;
    int last;
    int extra;
    int line_release;
    int on_least;
    int full_most;
    int unseen;
    free_seg1 = int'(FREE_SEGMENT1_NS / (2.0 * lane_half));
    free_runs = 0;
    free_run(FREE_RELEASE_PROBE, phase_target(0));
    centre = FREE_RELEASE_PROBE + int'($floor(real'(free_terminal[0] - free_trailer[0]) * lane_half / link_half + 0.5));
    first = centre - FREE_RELEASE_SPAN;
    last = centre + FREE_RELEASE_SPAN;
    note($sformatf("probe: segment 1's trigger %0d lane cycles after segment 0's, releases %0d to %0d link cycles",
                   free_seg1, first, last));
    for (int i = 0; i < (last - first + 1) * PHASES; i++)
      free_run(first + i / PHASES, phase_target(i % PHASES));
    free_line(on_least, full_most, unseen);
    extra = 0;
    line_release = free_line_release;
    while (extra < FREE_TOP_UP && on_least != (1 << 30) && unseen != (1 << 30)) begin
      int r;
      r = line_release + ((extra / PHASES) % 3 == 2 ? -1 : (extra / PHASES) % 3);
      free_run(r, phase_target(extra % PHASES, 1));
      extra++;
      free_line(on_least, full_most, unseen);
    end
    if (on_least == (1 << 30) || full_most == -(1 << 30))
      fail("the release sweep did not cross the terminal line of segment 1");
    else if (on_least <= full_most)
      fail($sformatf("a run whose trailer left the port %0d lane cycles after the terminal line stopped full, one at %0d went on",
                     -full_most, -on_least));
    else if (on_least > full_most + 1)
      fail($sformatf("the release sweep left a gap of %0d lane cycles at the terminal line", on_least - full_most));
    else if (unseen != (1 << 30))
      fail($sformatf("no run took the trailer %0d lane cycles after the terminal line, near the latest run that goes on at %0d",
                     -unseen, -on_least));
    else
      note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that goes on, %0d in the earliest that stops, %0d runs",
                     -on_least, -full_most, free_runs));
  endtask

  // ---------------------------------------------------------------- lane reset
  task automatic test_lane_reset();
    bit [31:0] st;
    int release_link;
    int waited;

    configure(0, 4, 500, 6, 12'h800, 12'h010, 0);
    reg_write(A_SCRATCH, 32'h0BAD_CAFE);
    do_start(0);
    set_ramp(1, 3000);
    trig_hold = 1;
    wait_frames(1, 100000);
    wait_in_frame(100, 100000);

    // reset the lane domain alone in mid-frame
    wave_mode = WAVE_QUIET;
    lane_rst_req = 0;
    @(negedge lane_rst_n);
    trig_hold = 0;
    lane_reset_review();
    if (filler_seen != 1)
      fail("the frame cut by the lane reset did not end on a filler word");
    read_sync(A_STATUS, st);
    if (!st[3])
      fail($sformatf("STATUS %h during the lane reset has LANE_RESET clear", st));

    // START taken in the reset, read behind it
    set_trigger_model();
    comb_delay = int'(shadow[A_TRIG_DELAY]);
    ctrl_busy_expect = 0;
    waited = ctrl_waited_count;
    reg_write(A_CTRL, 32'h1);
    reg_read(A_ERROR);
    link_wait(10);
    lane_wait(20);
    if (ctrl_waited_count != waited + 1)
      fail("the START written during the lane reset was not taken");
    if (dn_q.size() == 0 && !dn_cur_valid)
      fail("a read behind the START was taken while the lane domain was in reset");
    lane_rst_req = 1;
    @(posedge lane_rst_n);
    release_link = link_cyc;
    dn_idle();
    note($sformatf("read behind the waiting START taken %0d link cycles after the release", dn_accept_edge - release_link));
    wait_reads();
    lane_wait(START_WINDOW + 4);
    check_held_readback("after the lane reset");
    set_ramp(1, 100);
    trig_hold = 1;
    wait_frames(2, 100000);
    trig_hold = 0;
    lane_wait(10);
    do_stop();
    close_acq(2);
    if (acq_frames < 2)
      fail("no acquisition after the lane reset");

    // lane resets at many points of a readout of short frames
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    for (int i = 0; i < 6; i++) begin
      do_start(0);
      set_ramp(1, 500 + 97 * i);
      trig_hold = 1;
      lane_wait(60);
      trig_hold = 0;
      wait_frames(1, 100000);
      link_wait(5 + 9 * i);
      lane_reset_pulse(6);
      lane_reset_review();
      wait_not_busy("after a lane reset during readout");
    end
    check_reg(A_STATUS, ST_ALL_READ, "after lane resets during readout");

    lane_reset_cut_points();
    lane_reset_sweep();
    ctrl_at_lane_reset();
    restart_after_link_reset();
    trailer_after_lane_reset();
  endtask

  // A first frame after a lane reset, which must carry RESTART
  task automatic restart_frame(int seed);
    wait_not_busy("after the lane reset that cut a frame");
    do_start(0);
    set_ramp(1, seed);
    trig_drv[lane_cyc + 10] = 1;
    wait_frames(1, 20000);
    if (last_h0[47] !== 1'b1)
      fail($sformatf("first frame after the lane reset has RESTART %0d", last_h0[47]));
    lane_wait(20);
    do_stop();
    close_acq(0);
  endtask

  // Lane reset after data word 10 of a short frame was taken, and right
  // after header word 0. The host stops at that word, so the word after it
  // waits at the port through the reset and must not change.
  task automatic lane_reset_cut_points();
    int stops [2] = '{13, 1};
    int fillers;
    for (int i = 0; i < 2; i++) begin
      configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
      do_start(0);
      set_ramp(1, 700 + 300 * i);
      up_stop_word = stops[i];
      up_mode = READY_UNTIL;
      for (int t = 0; t < 4; t++)
        trig_drv[lane_cyc + 10 + 24 * t] = 1;
      wait_in_frame(stops[i], 20000);
      link_wait(20);
      if (fn != stops[i] || link_up_valid !== 1'b1)
        fail($sformatf("bench error: host stopped at word %0d with link_up_valid %b", fn, link_up_valid));
      fillers = filler_seen;
      lane_reset_pulse(10);
      link_wait(20);
      up_mode = READY_FULL;
      lane_reset_review();
      if (filler_seen != fillers + 1)
        fail($sformatf("the frame cut by the lane reset after frame word %0d did not end on a filler word", stops[i] - 1));
      else
        note($sformatf("lane reset after frame word %0d: the frame ended on a filler word after %0d words", stops[i] - 1, cut_word));
      restart_frame(1100 + 200 * i);
    end
  endtask

  // Lane reset swept in 2.5 ns steps across the start of a frame at the
  // port, so that the cut falls at every word of the frame head, right
  // after header word 0 included. The sweep is repeated with the trigger at
  // PHASES offsets of the link clock, and each repeat first measures its own
  // header time, at the link lag that its runs then keep, so that no ratio
  // of the two periods aliases the steps. Some runs reset the lane domain
  // before the frame head reaches the port.
  task automatic lane_reset_sweep();
    realtime t0;
    realtime lead;
    real target;
    int trigger;
    int fillers;
    int before_head;
    int after_header0;
    int deepest;
    int cut_count [0:63];
    string cuts;
    before_head = 0;
    after_header0 = 0;
    deepest = 0;
    for (int w = 0; w < 64; w++)
      cut_count[w] = 0;
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_FULL;
    for (int k = 0; k < PHASES; k++) begin
      cuts = "";
      lead = 0;
      for (int i = -1; i < 32; i++) begin
        do_start(0);
        set_ramp(1, 1300 + 17 * (33 * k + i));
        trigger = lag_cycle(lane_cyc + 10, (i < 0) ? phase_target(k) : target);
        trig_drv[trigger] = 1;
        t0 = lane_edge_time + real'(trigger - lane_cyc) * lane_period_seen;
        if (i < 0) begin
          wait_frames(1, 20000);
          lead = header_time - t0;
          target = link_lag(trigger);
          note($sformatf("header word 0 at the port %0.1f ns after the trigger edge, link lag %0.2f ns",
                         lead, link_lag(trigger)));
          lane_wait(20);
          do_stop();
          close_acq(0);
          continue;
        end
        fillers = filler_seen;
        #(off_edges(t0 + lead - 45.0 + 2.5 * i) - $realtime);
        lane_pin(0);
        #(7.0 * lane_half);
        lane_pin(1);
        lane_reset_review();
        if (filler_seen != fillers) begin
          cuts = {cuts, $sformatf(" %0d", cut_word)};
          if (cut_word == 1)
            after_header0++;
          if (cut_word < 64)
            cut_count[cut_word]++;
          if (cut_word > deepest)
            deepest = cut_word;
        end else begin
          cuts = {cuts, (acq_frames > 0) ? " whole" : " none"};
          if (acq_frames == 0)
            before_head++;
        end
        wait_not_busy("in the lane reset sweep");
      end
      note($sformatf("lane reset sweep at link lag %0.2f ns, words before the filler:%s", link_lag(trigger), cuts));
    end
    if (after_header0 == 0)
      fail("the lane reset sweep never cut a frame right after header word 0");
    if (before_head == 0)
      fail("the lane reset sweep never reset the lane domain before the frame head reached the port");
    for (int w = 1; w <= deepest && w < 64; w++)
      if (cut_count[w] == 0)
        fail($sformatf("the lane reset sweep cut frames after up to %0d words, but never after %0d", deepest, w));
  endtask

  // RESTART frame dropped by a link reset
  task automatic restart_after_link_reset();
    lane_reset_pulse(8);
    wait_not_busy("before the RESTART frame");
    configure(0, 1, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 77);
    trig_drv[lane_cyc + 12] = 1;
    wait_in_frame(60, 100000);
    if (!restart_pending || fb[0][47] !== 1'b1)
      fail("the first frame after the lane reset does not carry RESTART");
    link_reset_pulse(4, {4'h2, 12'h000, 8'h5C, A_ID});
    wait_reads();
    close_acq(2);
    if (acq_frames != 1 || acq_last_tc != 1)
      fail($sformatf("RESTART frame cut by a link reset: %0d frames, last TRIG_COUNT %0d, expected it once more with TRIG_COUNT 1",
                     acq_frames, acq_last_tc));

    // RESTART frame whole in the FIFO at a link reset: sent again with the
    // flag, later frames without it
    lane_reset_pulse(8);
    wait_not_busy("before the RESTART frame in the FIFO");
    configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, 177);
    trig_drv[lane_cyc + 12] = 1;
    lane_wait(100);
    do_stop();
    lane_wait(1200);
    link_reset_pulse(4, {4'h2, 12'h000, 8'h5D, A_ID}, 2);
    up_mode = READY_FULL;
    wait_reads();
    close_acq(2);
    if (acq_frames != 1 || acq_last_tc != 1 || last_h0[47] !== 1'b1)
      fail($sformatf("RESTART frame whole in the FIFO at the link reset: %0d frames, last TRIG_COUNT %0d, RESTART %0d, expected it once with the flag",
                     acq_frames, acq_last_tc, last_h0[47]));
    configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
    short_acquisition(120, 2);
    if (acq_frames < 2)
      fail($sformatf("after the RESTART frame sent again: %0d frames, expected 2 or more", acq_frames));
  endtask

  // START whose data word is taken 0 to 6 link cycles into a lane reset.
  // Inside three link cycles it may be dropped without an error flag.
  // Later ones wait for the end of the reset and then start.
  task automatic ctrl_at_lane_reset();
    bit [31:0] st;
    bit window;
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    reg_write(A_ERROR, 32'hF);
    dn_idle();
    set_trigger_model();
    comb_delay = 6;
    wave_mode = WAVE_QUIET;
    for (int off = 0; off <= 6; off++) begin
      push_word({4'h1, 12'h000, 8'h00, A_CTRL});
      while (!dn_expect_data)
        @(negedge link_clk);
      lane_rst_req = 0;
      @(negedge lane_rst_n);
      link_wait(off);
      push_word(32'h1);
      dn_idle();
      window = ctrl_window;
      if (!ctrl_waiting)
        fail($sformatf("START %0d link cycles into the lane reset was not seen as waiting", off));
      lane_wait(12);
      lane_rst_req = 1;
      @(posedge lane_rst_n);
      wait_not_busy("after a START taken in the lane reset");
      link_wait(30);
      read_sync(A_STATUS, st);
      if (window && ctrl_waiting) begin
        ctrl_waiting = 0;
        if (st[0])
          ctrl_exec(32'h1);
        note($sformatf("START taken in the first three link cycles of the lane reset: %s",
                       st[0] ? "waited and ran" : "dropped"));
      end
      if (!st[0] && !window)
        fail($sformatf("STATUS %h: the START taken %0d link cycles into the lane reset did not run after it", st, off));
      if (st[0] && !acq_on)
        fail($sformatf("STATUS %h: acquisition runs after a START that was dropped", st));
      check_reg(A_ERROR, 0, "START taken during the lane reset");
      if (acq_on) begin
        do_stop();
        close_acq(0);
      end
    end
    if (ctrl_window_count == 0 || ctrl_waited_count < 2)
      fail($sformatf("the sweep took %0d START writes inside three link cycles of the fall and %0d after",
                     ctrl_window_count, ctrl_waited_count));
  endtask

  // The host takes a segment's frame up to its trailer, or up to the data
  // word before it so that two words wait at the port, and stalls there. The
  // lane domain is reset under the stall, and the held words are taken 30 to
  // 130 link cycles after the release. The segment went with the reset, so
  // the late trailer must free nothing: STATUS then shows every segment
  // read, and the next START runs.
  task automatic trailer_after_lane_reset();
    int widths [4] = '{3, 12, 7, 5};
    int delays [4] = '{30, 130, 60, 90};
    int held [4] = '{1, 1, 2, 1};
    int release_edge;
    int seq;
    bit [31:0] st;
    bit [31:0] err;
    string where;
    for (int i = 0; i < 4; i++) begin
      where = (held[i] == 1) ? "the trailer alone" : "the last data word and the trailer";
      configure(0, 1, 0, 6, 12'h800, 12'h010, 0);
      reg_write(A_ERROR, 32'hF);
      up_stop_word = 6 * lines_per_segment(1) + 3 - held[i];
      up_mode = READY_UNTIL;
      trig_hold = 1;
      do_start(0);
      set_ramp(1, 2200 + 150 * i);
      wait_in_frame(up_stop_word, 100000);
      trig_hold = 0;
      link_wait(20);
      if (fn != up_stop_word || link_up_valid !== 1'b1 || link_up_last !== (held[i] == 1))
        fail($sformatf("bench error: host stalled at frame word %0d with link_up_valid %b and word %h (last %b) at the port",
                       fn, link_up_valid, link_up_data, link_up_last));

      // reset under the stall, then a STATUS read before the host goes on
      lane_reset_pulse(widths[i]);
      release_edge = link_cyc;
      link_wait(delays[i] - 20);
      seq = reads_issued;
      reg_read(A_STATUS);
      link_wait(20);
      up_mode = READY_FULL;
      lane_reset_review();
      wait_reads();
      st = rd_data[seq % 4096];
      if (rd_edge[seq % 4096] >= trailer_edge || st[3])
        fail($sformatf("bench error: STATUS %h read at link edge %0d, the trailer taken at edge %0d, so not after the lane reset had ended",
                       st, rd_edge[seq % 4096], trailer_edge));
      note($sformatf("lane reset of %0d lane cycles with %s held at the port, trailer taken %0d link cycles after the release",
                     widths[i], where, trailer_edge - release_edge));

      link_wait(30);
      read_sync(A_STATUS, st);
      if (st != ST_ALL_READ)
        fail($sformatf("STATUS %h after a trailer taken %0d link cycles after a lane reset of %0d lane cycles (%s held), expected %h",
                       st, delays[i], widths[i], where, ST_ALL_READ));

      // the next START runs
      do_start(0);
      err_unknown |= ERR_START_BUSY;
      read_sync(A_ERROR, err);
      err_unknown &= ~ERR_START_BUSY;
      if (err[1]) begin
        fail($sformatf("START after a trailer taken after a lane reset (%s held) refused: ERROR %h", where, err));
        acq_on = 0;
        run_possible = 0;
        reg_write(A_ERROR, 32'hF);
        lane_reset_pulse(8);
        wait_not_busy("after a START refused for a trailer taken after a lane reset");
      end else begin
        do_stop();
        close_acq(0);
      end
    end
  endtask

  // ---------------------------------------------------------------- link reset
  task automatic test_link_reset();
    int frames_before;
    int tc_before;

    configure(1, 4, 200, 6, 12'h800, 12'h010, 0);
    reg_write(A_SCRATCH, 32'h5A5A_1234);
    reg_write(A_ERROR, 32'hF);
    push_word(32'h5000_0000);
    do_start(0);
    set_ramp(1, 1900);
    trig_hold = 1;
    wait_frames(1, 100000);
    wait_in_frame(120, 100000);
    frames_before = acq_frames;
    tc_before = acq_last_tc;

    // reset the link domain alone in mid-frame, then read in its first cycle
    trig_hold = 0;
    link_reset_pulse(6, {4'h2, 12'h000, 8'hA7, A_ID});
    wait_reads();
    check_reg(A_ERROR, 0, "after the link reset");
    for (int a = A_DECIM; a <= A_SLOPE; a++)
      check_reg(8'(a), reg_reset(8'(a)), "after the link reset");
    check_reg(A_SCRATCH, 0, "after the link reset");

    // the cut segment and the rest come again
    close_acq(2);
    if (acq_last_tc <= tc_before)
      fail($sformatf("no frame after the link reset (last TRIG_COUNT %0d)", acq_last_tc));
    note($sformatf("frames before the link reset %0d (TRIG_COUNT %0d), after %0d (TRIG_COUNT %0d)",
                   frames_before, tc_before, acq_frames - frames_before, acq_last_tc));

    // a new acquisition
    configure(2, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(3, 60);
    comb_on = 1;
    wait_frames(3, 300000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    close_acq(2);

    // link resets at many points of a readout of short frames
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 1000);
    trig_hold = 1;
    lane_wait(600);
    trig_hold = 0;
    wave_mode = WAVE_QUIET;
    for (int i = 0; i < 12; i++) begin
      link_wait(13 + 7 * i);
      link_reset_pulse(3, {4'h2, 12'h000, 8'(8'hC0 + i), A_ID}, 6);
      wait_reads();
    end
    close_acq(2);

    start_after_resent_frames();
    link_reset_full_fifo();
    link_reset_after_trailer();
    start_waits_for_confirmation();

    // short link reset in scan capture mode, host stalled in mid-frame
    set_test_mode(1);
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 1300);
    trig_hold = 1;
    wait_in_frame(40, 100000);
    up_mode = READY_STALL;
    link_wait(20);
    trig_hold = 0;
    link_reset_glitch();
    link_wait(2);
    up_mode = READY_FULL;
    reg_read(A_ID);
    wait_reads();
    close_acq(2);
    if (acq_frames < 1)
      fail("no frame after the link reset in scan capture mode");
    set_test_mode(0);
  endtask

  // START after frames that were whole in the FIFO at a link reset and were
  // sent again
  task automatic start_after_resent_frames();
    for (int pass = 0; pass < 2; pass++) begin
      configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
      up_mode = READY_STALL;
      do_start(0);
      set_ramp(1, 250 + 100 * pass);
      for (int t = 0; t <= pass; t++)
        trig_drv[lane_cyc + 10 + 80 * t] = 1;
      lane_wait(100 + 80 * pass);
      do_stop();
      lane_wait(1200);
      if (in_frame)
        fail("bench error: a frame left while the host stalled");
      link_reset_pulse(4, {4'h2, 12'h000, 8'h4D, A_TRIG_COUNT}, 2);
      up_mode = READY_FULL;
      wait_reads();
      close_acq(2);

      // frame 1 whole in the FIFO, frame 2 in part or still in the ring
      if (acq_frames != pass + 1 || acq_last_tc != pass + 1)
        fail($sformatf("link reset with %0d frames waiting: %0d frames arrived, last TRIG_COUNT %0d",
                       pass + 1, acq_frames, acq_last_tc));
      check_reg(A_TRIG_COUNT, pass + 1, "triggers before the link reset");

      // three segments from segment 0
      configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
      do_start(0);
      check_reg(A_ERROR, 0, "START after frames sent again after a link reset");
      set_ramp(1, 600);
      for (int t = 0; t < 3; t++)
        trig_drv[lane_cyc + 10 + 80 * t] = 1;
      wait_frames(3, 20000);
      lane_wait(20);
      do_stop();
      close_acq(0);
      if (acq_frames != 3)
        fail($sformatf("START after frames sent again after a link reset: %0d frames, expected 3 from segment 0", acq_frames));
      do_start(0);
      check_reg(A_ERROR, 0, "third START after frames sent again after a link reset");
      do_stop();
      close_acq(0);
    end
  endtask

  // Fourteen short frames for a stalled host: the first ones whole in the
  // FIFO (nine in the 8k part, five in the 16k part), the next in part, the
  // rest in the ring
  task automatic short_frames_stalled(int seed);
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, seed);
    for (int t = 0; t < 14; t++)
      trig_drv[lane_cyc + 10 + 24 * t] = 1;
    lane_wait(10 + 24 * 14 + 20);
    do_stop();
    lane_wait(400);
  endtask

  // Link reset alone with the FIFO full and nothing confirmed: every frame
  // then arrives exactly once, in order.
  task automatic link_reset_full_fifo();
    int words;
    int sent_again;
    short_frames_stalled(1700);
    words = words_up;
    sent_again = resend_count;
    link_reset_pulse(4, {4'h2, 12'h000, 8'h4E, A_ID});
    if (words_up != words)
      fail("bench error: words left while the host stalled");
    up_mode = READY_FULL;
    wait_reads();
    close_acq(0);
    if (acq_frames != 14 || acq_last_tc != 14 || resend_count != sent_again)
      fail($sformatf("link reset with the FIFO full: %0d frames, last TRIG_COUNT %0d, %0d sent twice, expected 14, 14 and 0",
                     acq_frames, acq_last_tc, resend_count - sent_again));
  endtask

  // Link reset driven at any instant: low for the given time, then released
  // with word w queued for the first link cycle after the release
  task automatic link_reset_width(realtime width, bit [31:0] w);
    link_pin(0);
    #(width);
    dn_q.push_back(w);
    if (w[31:28] == 4'h2)
      reads_issued++;
    link_pin(1);
  endtask

  // The host takes three frames, and the link reset falls 0.6 to 9.6 link
  // cycles after the third trailer was accepted, in 2.6 ns steps over the
  // first three cycles. Only frames in that short window may come twice,
  // right after the reset, and nothing may be missing.
  task automatic link_reset_after_trailer();
    int sent_again;
    realtime delay;
    string twice;
    twice = "";
    for (int d = 0; d < 16; d++) begin
      delay = (d < 10) ? 6.0 + 2.6 * d : 6.0 + 15.0 * (d - 8);
      short_frames_stalled(500 + 31 * d);
      up_mode = READY_FULL;
      wait_frames(3, 20000);
      sent_again = resend_count;
      #(off_edges(trailer_time + delay) - $realtime);
      note($sformatf("link reset %0.1f ns after the trailer of TRIG_COUNT %0d was accepted", $realtime - trailer_time, acq_last_tc));
      link_reset_width(30.0, {4'h2, 12'h000, 8'(8'h60 + d), A_ID});
      wait_reads();
      close_acq(0);
      if (acq_frames != 14 || acq_last_tc != 14)
        fail($sformatf("link reset after a trailer: %0d frames, last TRIG_COUNT %0d, expected 14", acq_frames, acq_last_tc));
      twice = {twice, $sformatf(" %0.1f:%0d", delay, resend_count - sent_again)};
    end
    note($sformatf("frames sent twice for the reset the given ns after the trailer:%s", twice));
  endtask

  // START is refused while finished frames wait unconfirmed in the FIFO. A
  // read response leaves only when the host takes it, but its value is taken
  // when the read executes, so STATUS shows the state during the stall.
  task automatic start_waits_for_confirmation();
    int seq;
    int words;
    bit [31:0] st;
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    reg_write(A_ERROR, 32'hF);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, 2100);
    for (int t = 0; t < 3; t++)
      trig_drv[lane_cyc + 10 + 24 * t] = 1;
    lane_wait(100);
    do_stop();
    lane_wait(600);
    words = words_up;
    seq = reads_issued;
    reg_read(A_STATUS);
    ctrl_busy_expect = 1;
    reg_write(A_CTRL, 32'h1);
    reg_read(A_ERROR);
    link_wait(300);
    ctrl_busy_expect = 0;
    if (words_up != words)
      fail("bench error: words left while the host stalled");
    up_mode = READY_FULL;
    wait_reads();
    st = rd_data[seq % 4096];
    if (st[0] || st[2] || st[14:8] != 3)
      fail($sformatf("STATUS %h with three frames whole in the FIFO and the host stalled, expected RUNNING 0, ALL_READ 0, UNREAD 3",
                     st));
    close_acq(0);
    if (acq_frames != 3)
      fail($sformatf("START refused with frames in the FIFO: %0d frames, expected 3", acq_frames));

    // accepted once every frame is confirmed
    reg_write(A_ERROR, 32'hF);
    do_start(0);
    check_reg(A_ERROR, 0, "START after every frame was confirmed");
    set_ramp(1, 2300);
    trig_drv[lane_cyc + 10] = 1;
    wait_frames(1, 20000);
    lane_wait(20);
    do_stop();
    close_acq(0);
  endtask

  // ---------------------------------------------------------------- refused starts
  task automatic start_illegal(int decim, int nseg, int pretrig, int delay);
    bit [31:0] st;
    configure(decim, nseg, pretrig, delay, 12'h800, 12'h010, 0);
    if (shadow_legal())
      fail("bench error: set meant to be illegal is legal");
    reg_write(A_CTRL, 32'h1);
    check_reg(A_ERROR, ERR_START_ILLEGAL, $sformatf("START with DECIM %0d N %0d PRETRIG %0d R %0d", decim, nseg, pretrig, delay));
    link_wait(30);
    read_sync(A_STATUS, st);
    if (st[0])
      fail("acquisition runs after a refused START");
    reg_write(A_ERROR, ERR_START_ILLEGAL);
  endtask

  // Polls ERROR after a refused START, to tell a late flag from a missing one
  task automatic late_error_note(string why, bit [31:0] flag);
    bit [31:0] v;
    int polls;
    err_unknown |= ERR_START_BUSY | ERR_START_ILLEGAL;
    polls = 0;
    do begin
      read_sync(A_ERROR, v);
      polls++;
    end while ((v & flag) == 0 && polls < 100);
    err_unknown &= ~(ERR_START_BUSY | ERR_START_ILLEGAL);
    if ((v & flag) == 0)
      note($sformatf("%s: ERROR still %h after %0d reads", why, v, polls));
    else
      note($sformatf("%s: ERROR shows %h by link edge %0d, %0d edges after the START was taken",
                     why, v, link_cyc, link_cyc - ctrl_edge));
  endtask

  // One segment kept at one sample a cycle, where PRETRIG reaches its largest
  // legal values, for R of 5 and of 31. One above the bound is refused, and
  // at the bound the frame's PRE lies near the top of its field.
  task automatic largest_pretrig_frames();
    int delays [2] = '{5, 31};
    int pmax;
    for (int i = 0; i < 2; i++) begin
      pmax = pretrig_max(1, 4, delays[i]);
      start_illegal(4, 1, pmax + 1, delays[i]);
      configure(4, 1, pmax, delays[i], 12'h800, 12'h010, 0);
      do_start(0);
      check_reg(A_ERROR, 0, "START at the largest PRETRIG");
      set_ramp(1, 2900 + 100 * i);
      trig_hold = 1;
      wait_frames(1, 400000);
      trig_hold = 0;
      close_acq(1);
      if (acq_frames != 1 || fb[1][PRE_LSB +: PRE_BITS] < pmax)
        fail($sformatf("PRETRIG %0d with R %0d: %0d frames, PRE %0d", pmax, delays[i], acq_frames,
                       fb[1][PRE_LSB +: PRE_BITS]));
      else
        note($sformatf("PRETRIG %0d with R %0d: PRE %0d of at most %0d", pmax, delays[i], fb[1][PRE_LSB +: PRE_BITS],
                       (1 << PRE_BITS) - 1));
    end
  endtask

  // One trig_in pulse swept in lane cycles across the cycle in which a STOP
  // takes effect, with the STOP written at one phase of both clocks. A
  // trigger that counts must give a complete frame.
  task automatic stop_meets_trigger();
    int base;
    int flip;
    bit got [0:23];
    configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
    for (int j = 0; j < 24; j++) begin
      do_start(0);
      set_ramp(1, 100 + 37 * j);
      while (link_cyc % 5 != 0)
        @(negedge link_clk);
      base = lane_cyc + 2;
      trig_drv[base + j] = 1;
      do_stop();
      close_acq(0);
      got[j] = (acq_frames != 0);
      if (acq_frames > 1)
        fail($sformatf("STOP with trig_in at offset %0d: %0d frames", j, acq_frames));
    end
    flip = -1;
    for (int j = 0; j < 24; j++)
      if (!got[j] && flip < 0)
        flip = j;
    note($sformatf("STOP against trig_in: frames for offsets 0 to %0d of 23", flip - 1));
    if (flip < 1)
      fail("no trigger before the STOP gave a frame");
    for (int j = flip; j < 24; j++)
      if (got[j])
        fail($sformatf("trig_in at offset %0d after the STOP gave a frame, offset %0d did not", j, flip));
  endtask

  task automatic test_start_refused();
    bit [31:0] st;
    int frames;

    check_limits_table();

    // illegal sets
    start_illegal(0, 1, pretrig_max(1, 0, 6) + 1, 6);
    start_illegal(0, 64, pretrig_max(64, 0, 6) + 1, 6);
    start_illegal(0, 64, 0, 2 * lines_per_segment(64) - 1);
    start_illegal(4, 64, pretrig_max(64, 4, 31) + 1, 31);
    start_illegal(2, 8, pretrig_max(8, 2, 6) + 1, 6);
    start_illegal(5, 1, 0, 6);
    start_illegal(7, 1, 0, 6);
    start_illegal(0, 0, 0, 6);
    start_illegal(0, 65, 0, 6);
    start_illegal(0, 127, 0, 6);
    start_illegal(0, 1, 0, 4);
    start_illegal(0, 1, 0, 0);
    check_reg(A_ERROR, 0, "after illegal starts");

    // legal limits start, and STOP before any trigger leaves no frame
    configure(0, 64, pretrig_max(64, 0, 6), 6, 12'h800, 12'h010, 0);
    do_start(0);
    check_reg(A_ERROR, 0, "START at the limit");
    do_stop();
    close_acq(0);
    configure(4, 64, pretrig_max(64, 4, 31), 31, 12'h800, 12'h010, 0);
    do_start(0);
    check_reg(A_ERROR, 0, "START at the limit");
    set_ramp(1, 0);
    lane_wait(300);
    do_stop();
    close_acq(0);
`ifdef ACQMEM_16K
    largest_pretrig_frames();
`endif

    // START while running
    configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    read_sync(A_STATUS, st);
    if (!st[0])
      fail($sformatf("STATUS %h: not running after START", st));
    ctrl_busy_expect = 1;
    reg_write(A_CTRL, 32'h1);
    check_reg(A_ERROR, ERR_START_BUSY, "START while running");
    late_error_note("START while running", ERR_START_BUSY);
    reg_write(A_ERROR, 32'hF);
    reg_write(A_PRETRIG, pretrig_max(2, 0, 6) + 1);
    reg_write(A_CTRL, 32'h1);
    check_reg(A_ERROR, ERR_START_ILLEGAL, "illegal START while running");
    late_error_note("illegal START while running", ERR_START_ILLEGAL);
    ctrl_busy_expect = 0;
    reg_write(A_ERROR, 32'hF);
    reg_write(A_PRETRIG, 0);
    read_sync(A_STATUS, st);
    if (!st[0])
      fail($sformatf("STATUS %h: a refused START stopped the acquisition", st));
    set_ramp(1, 0);
    comb_on = 1;
    wait_frames(2, 200000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    close_acq(2);

    // STOP with the segment triggered: it completes and is sent
    configure(0, 1, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 0);
    trig_drv[lane_cyc + 30] = 1;
    lane_wait(60);
    do_stop();
    close_acq(2);
    if (acq_frames != 1)
      fail($sformatf("STOP after the trigger: %0d frames, expected 1", acq_frames));
    check_reg(A_TRIG_COUNT, 1, "after one trigger");

    // STOP while stopped, and STOP with START
    reg_write(A_CTRL, 32'h2);
    check_reg(A_ERROR, 0, "STOP while stopped");
    read_sync(A_STATUS, st);
    if (st[0] || !st[2])
      fail($sformatf("STATUS %h after STOP while stopped", st));
    set_ramp(1, 0);
    trig_hold = 1;
    reg_write(A_CTRL, 32'h3);
    lane_wait(400);
    read_sync(A_STATUS, st);
    if (st[0])
      fail("START with STOP in one write started the acquisition");
    check_reg(A_ERROR, 0, "START with STOP");
    check_reg(A_TRIG_COUNT, 1, "START with STOP");
    trig_hold = 0;
    wave_mode = WAVE_QUIET;

    // START with unread segments
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, 0);
    trig_hold = 1;
    lane_wait(2000);
    trig_hold = 0;
    ctrl_busy_expect = 1;
    reg_write(A_CTRL, 32'h1);
    dn_idle();
    ctrl_busy_expect = 0;
    up_mode = READY_FULL;
    check_reg(A_ERROR, ERR_START_BUSY, "START with unread segments");
    late_error_note("START with unread segments", ERR_START_BUSY);
    reg_write(A_ERROR, 32'hF);
    close_acq(1);
    frames = acq_frames;

    // a refused START changes nothing else
    reg_write(A_PRETRIG, 8000);
    reg_write(A_CTRL, 32'h1);
    check_reg(A_ERROR, ERR_START_ILLEGAL, "illegal START after an acquisition");
    check_reg(A_TRIG_COUNT, frames, "TRIG_COUNT after a refused START");
    read_sync(A_STATUS, st);
    if (!st[1] || st[0])
      fail($sformatf("STATUS %h after a refused START, expected STOPPED_FULL kept", st));

    stop_meets_trigger();
    stop_without_trigger();
    stop_with_waiting_segments();
    start_at_segment_end();
  endtask

  task automatic set_saw(int low, int high, int period);
    saw_low = low;
    saw_high = high;
    saw_period = period;
    wave_mode = WAVE_SAW;
  endtask

  // LEVEL above the peak of a sawtooth, so the acquisition runs without a
  // trigger. A lower LEVEL written meanwhile reads back at once and takes
  // effect only at the START after the STOP.
  task automatic stop_without_trigger();
    bit [31:0] st;
    configure(0, 8, 64, 6, 12'hC00, 12'h010, 0);
    reg_write(A_ERROR, 32'hF);
    do_start(0);
    set_saw(200, 12'hA00, 300);
    comb_on = 1;
    lane_wait(3000);
    read_sync(A_STATUS, st);
    if (!st[0] || !st[2] || acq_frames != 0)
      fail($sformatf("STATUS %h and %0d frames with LEVEL above the peak, expected RUNNING 1, ALL_READ 1 and no frame",
                     st, acq_frames));
    check_reg(A_TRIG_COUNT, 0, "LEVEL above the peak");
    reg_write(A_LEVEL, 12'h900);
    check_reg(A_LEVEL, 12'h900, "LEVEL written during acquisition");
    lane_wait(3000);
    read_sync(A_STATUS, st);
    if (!st[0] || acq_frames != 0)
      fail($sformatf("STATUS %h and %0d frames after LEVEL was lowered during acquisition, expected RUNNING 1 and no frame",
                     st, acq_frames));
    check_reg(A_TRIG_COUNT, 0, "LEVEL lowered during acquisition");
    do_stop();
    link_wait(60);
    read_sync(A_STATUS, st);
    if (st[0] || st[1] || !st[2] || st[14:8] != 0)
      fail($sformatf("STATUS %h after the STOP, expected RUNNING 0, STOPPED_FULL 0, ALL_READ 1, UNREAD 0", st));
    close_acq(0);
    if (acq_frames != 0)
      fail($sformatf("%0d frames from an acquisition stopped without a trigger", acq_frames));

    // the lowered LEVEL from the next START on
    do_start(0);
    check_reg(A_ERROR, 0, "START after a STOP without a trigger");
    set_saw(200, 12'hA00, 300);
    comb_on = 1;
    wait_frames(3, 100000);
    comb_on = 0;
    lane_wait(40);
    do_stop();
    close_acq(2);
  endtask

  // STOP while finished segments wait for a stalled host: they are still
  // delivered, and a START before they are confirmed is refused.
  task automatic stop_with_waiting_segments();
    int seq;
    bit [31:0] st;
    configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
    reg_write(A_ERROR, 32'hF);
    up_mode = READY_STALL;
    do_start(0);
    set_ramp(1, 900);
    for (int t = 0; t < 3; t++)
      trig_drv[lane_cyc + 10 + 100 * t] = 1;
    lane_wait(400);
    do_stop();
    link_wait(50);
    seq = reads_issued;
    reg_read(A_STATUS);
    ctrl_busy_expect = 1;
    reg_write(A_CTRL, 32'h1);
    reg_read(A_ERROR);
    link_wait(300);
    ctrl_busy_expect = 0;
    up_mode = READY_FULL;
    wait_reads();
    st = rd_data[seq % 4096];
    if (st[0] || st[2] || st[14:8] == 0)
      fail($sformatf("STATUS %h after a STOP with three frames waiting, expected RUNNING 0, ALL_READ 0, UNREAD above 0", st));
    close_acq(0);
    if (acq_frames != 3)
      fail($sformatf("STOP with finished segments waiting: %0d frames, expected 3", acq_frames));
    reg_write(A_ERROR, 32'hF);
    do_start(0);
    check_reg(A_ERROR, 0, "START after the waiting segments were read");
    set_ramp(1, 1900);
    trig_drv[lane_cyc + 10] = 1;
    wait_frames(1, 40000);
    lane_wait(20);
    do_stop();
    close_acq(0);
  endtask

  // ---------------------------------------------------------------- START at the end of a segment
  // One segment and one trig_in pulse per run, with a START whose command
  // word is taken a given number of lane cycles before the cycle that
  // captures the segment's last sample. Every such START must be refused,
  // since the segment is finished but unread when it arrives. STATUS is read
  // around the end, and no read taken before the trailer may show the
  // acquisition stopped with nothing unread.
  //
  // The first START of each run is written at one phase of the link clock,
  // so its arming cycle keeps one parity against the write, which the runs
  // learn from their frames. The segment's last sample then follows from the
  // trigger, and the trigger is placed so that a chosen link edge, which
  // takes the command word, falls the wanted number of cycles before it.
  localparam int END_OFFSET_FIRST = -2;
  localparam int END_OFFSET_LAST  = 12;

  bit    end_seen [END_OFFSET_FIRST:END_OFFSET_LAST];
  int    end_runs;
  int    end_arm_parity;
  string end_accepted;

  // Each offset at the first link edge that fits, the middle of the window
  // again at the next one, then any offset that was missed
  task automatic start_at_segment_end();
    string unseen;
    end_accepted = "";
    end_runs = 0;
    end_arm_parity = 0;
    for (int o = END_OFFSET_FIRST; o <= END_OFFSET_LAST; o++)
      end_seen[o] = 0;
    configure(0, 1, 0, 6, 12'h800, 12'h010, 0);
    up_mode = READY_FULL;
    for (int o = END_OFFSET_FIRST; o <= END_OFFSET_LAST; o++)
      segment_end_run(o, 0);
    for (int o = 3; o <= 9; o++)
      segment_end_run(o, 1);
    for (int o = END_OFFSET_FIRST; o <= END_OFFSET_LAST; o++)
      if (!end_seen[o])
        segment_end_run(o, 2);

    unseen = "";
    for (int o = END_OFFSET_FIRST; o <= END_OFFSET_LAST; o++)
      if (!end_seen[o])
        unseen = {unseen, $sformatf(" %0d", o)};
    if (unseen != "")
      fail($sformatf("no START's command word was taken at%s lane cycles before the segment's last sample, in %0d runs",
                     unseen, end_runs));
    if (end_accepted == "")
      end_accepted = " none";
    note($sformatf("STARTs at the end of a segment, %0d runs: accepted at offsets%s", end_runs, end_accepted));

    // accepted once the trailer is taken
    reg_write(A_ERROR, 32'hF);
    do_start(0);
    check_reg(A_ERROR, 0, "START after the frame of a segment that met a START");
    do_stop();
    close_acq(0);
  endtask

  // Lane cycle whose rising edge is the last one at or before time t
  function automatic int lane_cycle_at(realtime t);
    return lane_cyc + int'($floor((t - lane_edge_time) / lane_period_seen));
  endfunction

  // The command word is aimed at 'aim' lane cycles before the last sample,
  // at the link edge numbered 'choice' among those that fit.
  task automatic segment_end_run(int aim, int choice);
    int start_cycle;
    int last_cycle;
    int take_cycle;
    int found;
    realtime take_time;
    int offset;
    bit refused;
    int status_first;
    int status_last;
    int error_seq;
    bit [31:0] st;
    bit [31:0] err;
    string outcome;
    reg_write(A_ERROR, 32'hF);
    dn_idle();
    start_cycle = lag_cycle(lane_cyc + 4, phase_target(0));
    while (lane_cyc < start_cycle)
      @(negedge lane_clk);
    do_start(0);

    // the link edge that takes the command word, and the trigger for it
    take_time = link_edge_time + 2.0 * link_half * $ceil((lane_edge_time + real'(32 * acq_lines / acq_k + 40) * lane_period_seen
                                                          - link_edge_time) / (2.0 * link_half));
    found = 0;
    while (1) begin
      take_cycle = lane_cycle_at(take_time);
      if ((take_cycle + aim - start_cycle - end_arm_parity) % 2 != 0) begin
        if (found == choice)
          break;
        found++;
      end
      take_time += 2.0 * link_half;
    end
    last_cycle = take_cycle + aim;
    trig_drv[last_cycle + 1 - 32 * acq_lines / acq_k + acq_delay] = 1;

    // STATUS before the START, the START and ERROR, then STATUS up to the frame
    status_first = reads_issued;
    while ($realtime < take_time - 2.0 * link_half - 0.5) begin
      @(posedge link_clk);
      if ($realtime < take_time - 4.0 * link_half - 0.5 && lane_cyc > last_cycle - 40 &&
          dn_q.size() == 0 && !dn_cur_valid && reads_done == reads_issued)
        reg_read(A_STATUS);
    end
    ctrl_busy_expect = 2;
    reg_write(A_CTRL, 32'h1);
    error_seq = reads_issued;
    reg_read(A_ERROR);
    dn_idle();
    ctrl_busy_expect = 0;
    while (lane_cyc < last_cycle + 40 && !in_frame) begin
      @(negedge link_clk);
      if (dn_q.size() == 0 && !dn_cur_valid && reads_done == reads_issued)
        reg_read(A_STATUS);
    end
    status_last = reads_issued;
    wait_frames(1, 40000);
    wait_reads();

    err = rd_data[error_seq % 4096];
    refused = err[1];
    offset = END_OFFSET_LAST + 100;
    if (acq_frames != 1) begin
      fail($sformatf("START aimed at %0d lane cycles before the segment's last sample: %0d frames, expected 1", aim, acq_frames));
    end else begin
      offset = acq_c0_next - 1 - ctrl_cmd_cycle;
      if (acq_c0_first_known)
        end_arm_parity = (acq_c0_first - start_cycle) & 1;
    end
    for (int s = status_first; s < status_last; s++) begin
      st = rd_data[s % 4096];
      if (s != error_seq && rd_edge[s % 4096] < trailer_edge && !st[0] && (st[2] || st[14:8] == 0))
        fail($sformatf("STATUS %h read at link edge %0d, before the trailer was taken at edge %0d: stopped with no segment unread (last sample in lane cycle %0d)",
                       st, rd_edge[s % 4096], trailer_edge, acq_c0_next - 1));
    end
    outcome = refused ? "refused" : "accepted";
    note($sformatf("START aimed at %0d lane cycles before the segment's last sample (link lag %0.2f ns), taken at %0d: %s",
                   aim, link_lag(ctrl_cmd_cycle), offset, outcome));
    end_runs++;
    if (offset >= END_OFFSET_FIRST && offset <= END_OFFSET_LAST)
      end_seen[offset] = 1;
    if (!refused)
      end_accepted = {end_accepted, $sformatf(" %0d", offset)};
    if (refused) begin
      close_acq(1);
    end else begin
      fail($sformatf("START whose command word was taken %0d lane cycles before the segment's last sample (lane cycle %0d) was accepted: ERROR %h",
                     offset, acq_c0_next - 1, err));
      recover_acquisition();
      acq_on = 0;
      run_possible = 0;
    end
  endtask

  // ---------------------------------------------------------------- reset parity
  task automatic test_reset_parity();
    for (int step = 0; step < 4; step++) begin
      case (step)
        0: reg_write(A_DECIM, 1);
        1: begin
          reg_write(A_NSEG, 8);
          reg_write(A_PRETRIG, 200);
        end
        2: reg_write(A_TRIG_DELAY, 9);
        default: reg_write(A_LEVEL, 12'h880);
      endcase
      reg_write(A_SCRATCH, 32'h7000_0000 + step);
      dn_idle();

      // the last step resets the lane domain while the transfer is in flight
      if (step < 3)
        wait_not_busy("before the lane reset");
      lane_reset_pulse(12);
      wait_not_busy("after the lane reset");
      check_held_readback("after the lane reset");
      short_acquisition(40 + int'(shadow[A_PRETRIG]) / (16 >> shadow[A_DECIM]), 2);
      if (acq_frames < 1)
        fail($sformatf("no frame after lane reset %0d", step));
    end

    // lane reset while running; afterwards nothing runs until a START
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 40);
    trig_hold = 1;
    lane_wait(30);
    lane_reset_pulse(12);
    lane_reset_review();
    set_ramp(1, 40);
    trig_hold = 1;
    lane_wait(600);
    trig_hold = 0;
    wave_mode = WAVE_QUIET;
    wait_not_busy("after the lane reset while running");
    check_reg(A_STATUS, ST_ALL_READ, "after the lane reset while running");
    check_held_readback("after the lane reset while running");

    // link reset alone, in mid-frame while the host stalls
    configure(1, 4, 0, 6, 12'h900, 12'h010, 0);
    reg_write(A_SCRATCH, 32'hFACE_0000);
    do_start(0);
    set_ramp(1, 900);
    trig_hold = 1;
    wait_in_frame(50, 100000);
    up_mode = READY_STALL;
    link_wait(30);
    trig_hold = 0;
    link_reset_pulse(5, {4'h2, 12'h000, 8'h33, A_NSEG}, 8);
    up_mode = READY_FULL;
    wait_reads();
    wait_not_busy("after the link reset");
    for (int a = A_DECIM; a <= A_SLOPE; a++)
      check_reg(8'(a), reg_reset(8'(a)), "after the link reset");
    check_reg(A_SCRATCH, 0, "after the link reset");
    close_acq(2);
    configure(2, 16, 64, 7, 12'h800, 12'h010, 0);
    short_acquisition(60, 2);
    if (acq_frames < 1)
      fail("no frame after the link reset");

    // short lane resets in scan capture mode, odd and even transfers
    set_test_mode(1);
    for (int pass = 0; pass < 2; pass++) begin
      bit [31:0] st;
      configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
      if (pass == 1)
        reg_write(A_HYST, 12'h010);
      do_start(0);
      lane_reset_glitch();
      lane_reset_review();
      link_wait(40);
      read_sync(A_STATUS, st);
      if (st[0])
        fail($sformatf("STATUS %h after a lane reset in scan capture mode: acquisition runs", st));
      set_ramp(1, 300 + 200 * pass);
      trig_hold = 1;
      lane_wait(500);
      trig_hold = 0;
      wave_mode = WAVE_QUIET;
      wait_not_busy("after a lane reset in scan capture mode");
      check_reg(A_STATUS, ST_ALL_READ, "after a lane reset in scan capture mode");
      check_reg(A_ERROR, 0, "after a lane reset in scan capture mode");
    end
    set_test_mode(0);
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    short_acquisition(40, 2);
    if (acq_frames < 1)
      fail("no frame after the lane resets in scan capture mode");

    reset_crossings();
`ifdef ACQMEM_STATUS_MONITOR
    status_snapshot_resets();
`endif
  endtask

  // ---------------------------------------------------------------- reset crossings
  // Each seed gives four cases, one of each kind: lane alone, link alone,
  // lane then link and link then lane. The seed and the kind draw the segment
  // count, host stalls, widths and phases.
  localparam int CROSSING_SEEDS [16] = '{32'h1F2E3D4C, 32'h00C0FFEE, 32'h5EED0003, 32'h13579BDF,
                                          32'h2468ACE0, 32'h7A7A0101, 32'h0BADF00D, 32'h600DCAFE,
                                          32'h31415926, 32'h27182818, 32'h16180339, 32'h14142135,
                                          32'h17320508, 32'h22360679, 32'h05772156, 32'h69314718};

  bit [31:0] crossing_state;
  string     stray_cases;
  bit [31:0] traffic_state;
  bit        traffic_on;

  function automatic int draw(inout bit [31:0] state, input int n);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return int'(state % n);
  endfunction

  function automatic int pick(int n);
    return draw(crossing_state, n);
  endfunction

  function automatic real pick_real(real lo, real hi);
    return lo + (hi - lo) * real'(pick(10000)) / 10000.0;
  endfunction

  // A fraction of a cycle in a third of the draws, else 1 to 41 cycles
  function automatic real pulse_width(real period);
    if (pick(3) == 0)
      return pick_real(0.3, period - 0.3);
    return period * real'(1 + pick(40)) + pick_real(0.0, period);
  endfunction

  function automatic bit near_edge(realtime t, real half);
    real r;
    r = (t - CLOCK_START) - half * $floor((t - CLOCK_START) / half);
    return r < 0.1 || r > half - 0.1;
  endfunction

  // Moves an instant at least 0.1 ns away from every edge of both clocks,
  // because a reset edge in the same instant as a clock edge has no defined
  // outcome in simulation
  function automatic realtime off_edges(realtime t);
    realtime x;
    x = t;
    for (int i = 0; i < 8 && (near_edge(x, lane_half) || near_edge(x, link_half)); i++)
      x += 0.13;
    return x;
  endfunction

  // Register accesses at random gaps while traffic_on is set
  initial begin
    int gap;
    gap = 0;
    wait (bench_ready);
    forever begin
      @(negedge link_clk);
      if (traffic_on && link_rst_n === 1'b1 && dn_q.size() == 0 && !dn_cur_valid) begin
        if (gap > 0) begin
          gap--;
        end else begin
          case (draw(traffic_state, 4))
            0: reg_read(A_SCRATCH);
            1: reg_write(A_SCRATCH, traffic_state);
            2: reg_read(A_STATUS);
            default: reg_read(A_LEVEL);
          endcase
          gap = 5 + draw(traffic_state, 60);
        end
      end
    end
  end

  task automatic reset_crossing_case(int number, int kind, int seed);
    int nseg;
    bit lane_used;
    bit link_used;
    realtime start;
    realtime lane_fall;
    realtime lane_rise;
    realtime link_fall;
    realtime link_rise;
    real lane_width;
    real link_width;
    string what;
    bit [31:0] st;

    crossing_state = seed ^ (32'h9E37_79B9 * kind);
    traffic_state = ~crossing_state;
    lane_used = (kind != 1);
    link_used = (kind != 0);
    nseg = (pick(3) == 0) ? 32 : 64;
    configure(0, nseg, 0, 6, 12'h800, 12'h010, 0);
    reg_write(A_SCRATCH, seed);
    reg_write(A_ERROR, 32'hF);
    dn_idle();
    up_mode = READY_RANDOM;
    up_random_pct = 35 + pick(55);
    do_start(0);
    set_ramp(3, pick(1000));
    comb_on = 1;
    traffic_on = 1;
    wait_frames(1 + pick(5), 200000);
    link_wait(pick(40));

    // pulse times, the second pulse of a pair falling while the first is low
    lane_width = pulse_width(2.0 * lane_half);
    link_width = pulse_width(2.0 * link_half);
    start = $realtime + pick_real(0.0, 20.0);
    lane_fall = start;
    link_fall = start;
    if (kind == 2)
      link_fall = start + pick_real(0.05, lane_width - 0.05);
    if (kind == 3)
      lane_fall = start + pick_real(0.05, link_width - 0.05);
    lane_fall = off_edges(lane_fall);
    link_fall = off_edges(link_fall);
    lane_rise = off_edges(lane_fall + lane_width);
    link_rise = off_edges(link_fall + link_width);
    what = "";
    if (lane_used)
      what = {what, $sformatf(" lane %0.2f ns wide at %0.2f ns", lane_rise - lane_fall, lane_fall)};
    if (link_used)
      what = {what, $sformatf(" link %0.2f ns wide at %0.2f ns", link_rise - link_fall, link_fall)};
    note($sformatf("reset crossing case %0d seed %h kind %0d, N %0d, host ready %0d%%:%s", number, seed, kind, nseg,
                   up_random_pct, what));

    // Each release queues a read for the first link cycle after it.
    fork
      if (lane_used) begin
        #(lane_fall - $realtime);
        lane_pin(0);
        #(lane_rise - $realtime);
        if (link_rst_n === 1'b1)
          reg_read(A_ID);
        lane_pin(1);
      end
      if (link_used) begin
        #(link_fall - $realtime);
        link_pin(0);
        #(link_rise - $realtime);
        reg_read(A_ID);
        link_pin(1);
      end
    join
    comb_on = 0;
    link_wait(300);
    traffic_on = 0;
    wait_reads();

    // a lane reset loses the acquisition, a link reset alone loses no frame
    if (lane_used)
      lane_reset_review();
    else
      close_acq(2);
    wait_reads();
    wait_not_busy("after a reset crossing case");
    read_sync(A_STATUS, st);
    if (st != ST_ALL_READ) begin
      fail($sformatf("STATUS %h after reset crossing case %0d, expected %h (stopped, all read)", st, number, ST_ALL_READ));
      stray_cases = {stray_cases, $sformatf(" %0d", number)};
      recover_acquisition();
    end
    check_reg(A_ERROR, 0, "after a reset crossing case");
    check_reg(A_SCRATCH, shadow[A_SCRATCH], "after a reset crossing case");
    up_mode = READY_FULL;
  endtask

  // After a failure that left the design running on its own, stop it and
  // drop its frames, so that the next cases start clean
  task automatic recover_acquisition();
    int dropped;
    dropped = words_up;
    discard_words = 1;
    discard_in_frame = in_frame;
    do_stop();
    wait_upstream_quiet(500, 200000);
    wait_not_busy("stopping a stray acquisition");
    discard_words = 0;
    note($sformatf("stray acquisition stopped, %0d upstream words dropped", words_up - dropped));
  endtask

  task automatic reset_crossings();
    stray_cases = "";
    for (int i = 0; i < 64; i++)
      reset_crossing_case(i, i % 4, CROSSING_SEEDS[i / 4]);
    if (stray_cases != "") begin
      note($sformatf("reset crossing cases that left acquisition running:%s", stray_cases));
      fail($sformatf("reset crossing cases that left acquisition running:%s", stray_cases));
    end

    // an acquisition after the last case
    configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
    short_acquisition(120, 2);
    if (acq_frames < 2)
      fail($sformatf("after the reset crossing cases: %0d frames, expected 2 or more", acq_frames));
  endtask

`ifdef ACQMEM_STATUS_MONITOR
  // ---------------------------------------------------------------- status snapshot resets
  // Resets against the status handshake, each with TRIG_COUNT above 0 so
  // that the snapshot differs from its reset values: a lane reset falling
  // just before a link edge at which the link side captures, and a link
  // reset shorter than a link cycle while the lane side's acknowledge is 1.
  // The monitor judges the captures that follow.
  task automatic one_trigger_acquisition(int seed);
    configure(0, 8, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, seed);
    trig_drv[lane_cyc + 10] = 1;
    wait_frames(1, 20000);
    lane_wait(20);
    do_stop();
    close_acq(0);
    check_reg(A_TRIG_COUNT, 1, "one trigger before a reset against the status handshake");
  endtask

  task automatic status_snapshot_resets();
    realtime at;
    int guard;
    int captures;
    int errors_before;

    // lane reset before a capturing link edge
    one_trigger_acquisition(3900);
    captures = status_captures;
    guard = 0;
    do begin
      @(posedge link_clk);
      #(0.2);
      guard++;
    end while (dut.u_reg_file.status_turn !== 1'b1 && guard < 100);
    if (guard >= 100)
      fail("bench error: the status handshake took no turn in 100 link cycles");
    at = off_edges(link_edge_time + 2.0 * link_half - 2.5);
    #(at - $realtime);
    errors_before = errors;
    lane_pin(0);
    note($sformatf("lane reset %0.2f ns before a link edge with status_turn %b", link_edge_time + 2.0 * link_half - $realtime,
                   dut.u_reg_file.status_turn));
    lane_wait(6);
    lane_pin(1);
    wait_not_busy("after a lane reset against the status handshake");
    note($sformatf("%0d monitor failures after the lane reset against the status handshake", errors - errors_before));
    check_reg(A_STATUS, ST_ALL_READ, "after a lane reset against the status handshake");
    check_reg(A_TRIG_COUNT, 0, "after a lane reset against the status handshake");

    // short link reset with the acknowledge at 1
    one_trigger_acquisition(4100);
    guard = 0;
    while (dut.u_reg_file.status_ack !== 1'b1 && guard < 100) begin
      @(negedge lane_clk);
      guard++;
    end
    if (guard >= 100)
      fail("bench error: the status acknowledge stayed 0 for 100 lane cycles");
    at = off_edges($realtime + 1.0);
    #(at - $realtime);
    note($sformatf("link reset of 4 ns with status_ack %b", dut.u_reg_file.status_ack));
    errors_before = errors;
    link_pin(0);
    #(4.0);
    link_pin(1);
    link_wait(4);
    wait_not_busy("after a short link reset against the status handshake");
    note($sformatf("%0d monitor failures after the short link reset against the status handshake", errors - errors_before));

    // TRIG_COUNT reads 0 until the first snapshot after the side's clear
    link_wait(10);
    check_reg(A_TRIG_COUNT, 1, "after a short link reset against the status handshake");
    check_reg(A_STATUS, ST_ALL_READ, "after a short link reset against the status handshake");
    if (status_captures == captures)
      fail("the status monitor saw no capture after the resets against the handshake");
  endtask
`endif

  // ---------------------------------------------------------------- trigger count
  task automatic test_trigger_count();
    configure(3, 64, 0, 6, 12'h800, 12'h010, 0);
    do_start(0);
    set_ramp(1, 1500);
    trig_hold = 1;
    wait_frames(205, 400000);
    trig_hold = 0;
    lane_wait(20);
    do_stop();
    close_acq(0);
    if (acq_last_tc < 200)
      fail($sformatf("only %0d triggers counted", acq_last_tc));
  endtask

  // ---------------------------------------------------------------- main
  initial begin
    for (int c = 0; c < MAXC; c++) begin
      wave[c] = '0;
      xlane[c] = byte'(NO_CROSSING);
      xfine[c] = 0;
      trig_drv[c] = 0;
      tout[c] = 0;
      runp[c] = 0;
    end
    errors = 0;
    printed = 0;
    checks_on = 0;
    finished = 0;
    lane_cyc = 0;
    link_cyc = 0;
    wave_mode = WAVE_QUIET;
    ramp_a = 1;
    ramp_b = 0;
    case_w0 = 0;
    case_first = 0;
    case_len = 0;
    saw_low = 0;
    saw_high = 0;
    saw_period = 1;
    pulse_cycle = -1;
    pulse_lane = 0;
    tl_level = 32'h800;
    tl_hyst = 32'h10;
    tl_slope = 0;
    tl_armed = 0;
    tl_prev = 0;
    comb_on = 0;
    comb_delay = 6;
    trig_hold = 0;
    run_possible = 0;
    lane_rst_req = 1;
    lane_rst_low = 0;
    lane_rel_edge = 0;
    link_rst_req = 1;
    link_rst_low = 0;
    link_rel_edge = 0;
    link_rel_check = 0;
    link_cut_due = 0;
    up_mode = READY_FULL;
    up_random_pct = 50;
    lfsr = 32'h1234_5678;
    up_hold = 0;
    up_hold_data = 0;
    up_hold_last = 0;
    dn_cur_valid = 0;
    dn_cur_data = 0;
    lane_rst_in_cycle = 0;
    link_rst_in_cycle = 0;
    link_rst_event = 0;
    link_fall_edge = 0;
    up_stop_word = 0;
    must_cut = 0;
    discard_words = 0;
    discard_in_frame = 0;
    cut_word = 0;
    trailer_edge = 0;
    trailer_cycle = 0;
    trailer_time = 0;
    header_time = 0;
    resend_open = 0;
    resend_from = 0;
    resend_next = -1;
    resend_count = 0;
    link_cut = 0;
    cut_tc = -1;
    cut_len = 0;
    last_h0 = 0;
    crossing_state = 1;
    traffic_state = 1;
    traffic_on = 0;
    stray_cases = "";
    for (int i = 0; i < KEEP; i++) begin
      kept_tc[i] = 0;
      kept_edge[i] = 0;
    end
    dn_expect_data = 0;
    dn_addr = 0;
    dn_accept_edge = 0;
    dn_words_sent = 0;
    shadow_reset();
    ctrl_busy_expect = 0;
    ctrl_edge = 0;
    link_edge_time = 0;
    ctrl_waiting = 0;
    ctrl_window = 0;
    ctrl_waiting_data = 0;
    dn_hold = 0;
    ctrl_window_count = 0;
    ctrl_waited_count = 0;
    cmd_cycle = 0;
    ctrl_cmd_cycle = 0;
    lane_fall_time = 0;
    lane_rise_time = 0;
    reads_issued = 0;
    reads_done = 0;
    next_tag = 8'h10;
    fn = 0;
    in_frame = 0;
    cut_allowed = 0;
    words_up = 0;
    frames_total = 0;
    filler_seen = 0;
    last_up_edge = 0;
    acq_on = 0;
    acq_new_ok = 0;
    acq_stop = MAXC;
    acq_frames = 0;
    acq_last_tc = 0;
    acq_gap = 0;
    acq_lane_reset = 0;
    acq_c0_known = 0;
    acq_c0_first_known = 0;
    restart_pending = 1;
    restart_armed = 0;
    epoch_known = 0;
    epoch = 0;
    epoch_lo = 0;
    epoch_hi = 0;
    epoch_next_lo = 0;
    epoch_next_hi = 0;
    epoch_renew = 0;
    run_first = 0;
    run_last = 0;
    run_samples = 0;
    run_frames = 0;
    run_tc = 0;
    best_spc = 0.0;
    best_run_frames = 0;
    lw_on = 0;
    lw_first = 0;
    lw_last = 0;
    lw_words = 0;
    lat_max = 0;
    lat_count = 0;
    mcmp_on = 0;
    mcmp_acq = 0;
    mcmp_phase = -1;
    mcmp_phases = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    adc_data = 0;
    trig_in = 0;
    link_dn_valid = 0;
    link_dn_data = 0;
    link_up_ready = 0;
    bench_ready = 1;

    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("acqmem_tb: test %s, %0d ring lines, lane period %0.4f ns", test_name, RING_LINES, 2.0 * lane_half);
    if (COUNT_LSB + COUNT_BITS != 60 || PRE_LSB + PRE_BITS != COUNT_LSB || LINES_LSB + LINES_BITS != PRE_LSB ||
        DECIM_LSB + 3 != LINES_LSB || LENGTH_BITS != DECIM_LSB)
      fail("bench error: the fields of header word 1 do not fill bits 59..0");

    power_on_reset();
    test_index = -1;
    for (int i = 0; i < 12; i++)
      if (test_name == TEST_NAMES[i])
        test_index = i;
    if (test_index < 0)
      fail($sformatf("unknown test %s", test_name));
    else
      wait (test_done);

    link_wait(20);
`ifdef ACQMEM_STATUS_MONITOR
    if (status_captures == 0)
      fail("the status monitor saw no capture");
    note($sformatf("status monitor: %0d captures checked", status_captures));
`endif
    finished = 1;
    $display("FIGURE cycles %0d", lane_cyc);
    $display("acqmem_tb: %0d frames, %0d upstream words, %0d errors", frames_total, words_up, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // ---------------------------------------------------------------- test processes
  // Each test runs in a process of its own, which keeps the simulator's code
  // for one process small and the bench quick to compile.
  initial begin wait (test_index == 0);  test_workload();      test_done = 1; end
  initial begin wait (test_index == 1);  test_decimation();    test_done = 1; end
  initial begin wait (test_index == 2);  test_segments();      test_done = 1; end
  initial begin wait (test_index == 3);  test_trigger_align(); test_done = 1; end
  initial begin wait (test_index == 4);  test_held_set();      test_done = 1; end
  initial begin wait (test_index == 5);  test_registers();     test_done = 1; end
  initial begin wait (test_index == 6);  test_backpressure();  test_done = 1; end
  initial begin wait (test_index == 7);  test_lane_reset();    test_done = 1; end
  initial begin wait (test_index == 8);  test_link_reset();    test_done = 1; end
  initial begin wait (test_index == 9);  test_start_refused(); test_done = 1; end
  initial begin wait (test_index == 10); test_reset_parity();  test_done = 1; end
  initial begin wait (test_index == 11); test_trigger_count(); test_done = 1; end

  // ---------------------------------------------------------------- watchdog
  initial begin
    #(1_600_000 * RING_SCALE);
    $display("BENCH FAIL watchdog at %0d ns in test %s: frame open %0d at word %0d, %0d frames, %0d words queued, %0d of %0d reads answered",
             $time, test_name, in_frame, fn, acq_frames, dn_q.size(), reads_done, reads_issued);
    $finish;
  end

endmodule
