// ============================================================================
// reg_file.sv
// Registers, start check and configuration crossing
// ============================================================================

module reg_file #(
  parameter int RING_LINES = 256
) (
  // link domain
  input  logic                          link_clk,
  input  logic                          link_rst_n_sync,
  input  logic                          link_lane_reset,
  input  logic                          link_side_clear,

  input  logic                          cmd_valid,
  input  logic                          cmd_write,
  input  logic [7:0]                    cmd_addr,
  input  logic [7:0]                    cmd_tag,
  input  logic [31:0]                   cmd_data,
  output logic                          cmd_ready,
  input  logic                          bad_opcode,

  output logic                          resp_valid,
  output logic [63:0]                   resp_data,
  input  logic                          resp_ready,

  // lane domain
  input  logic                          lane_clk,
  input  logic                          lane_rst_n_sync,
  input  logic                          lane_link_reset,
  input  logic                          lane_side_clear,
  input  logic                          scan_en,

  input  logic                          running,
  input  logic                          seg_closing,
  input  logic                          stopped_full,
  input  logic [23:0]                   trig_count,
  input  logic [6:0]                    unread,
  input  logic                          sched_idle,

  output logic [2:0]                    cfg_decim,
  output logic [6:0]                    cfg_nseg,
  output logic [$clog2(RING_LINES):0]   cfg_lines,
  output logic [$clog2(RING_LINES)+4:0] cfg_pretrig,
  output logic [4:0]                    cfg_delay,
  output logic [11:0]                   cfg_level,
  output logic [11:0]                   cfg_hyst,
  output logic                          cfg_slope,
  output logic                          acq_start,
  output logic                          acq_stop
);

  // ---------------------------------------------------------------- ring widths
  localparam int LINE_BITS  = $clog2(RING_LINES);
  localparam int PRE_BITS   = LINE_BITS + 5;
  localparam int LIMIT_BITS = PRE_BITS + 3;

  typedef logic [LINE_BITS:0]  lines_t;
  typedef logic [PRE_BITS-1:0] pre_t;

  // ---------------------------------------------------------------- register map
  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_STATUS     = 8'h02;
  localparam logic [7:0]  ADDR_ERROR      = 8'h03;
  localparam logic [7:0]  ADDR_DECIM      = 8'h04;
  localparam logic [7:0]  ADDR_NSEG       = 8'h05;
  localparam logic [7:0]  ADDR_PRETRIG    = 8'h06;
  localparam logic [7:0]  ADDR_TRIG_DELAY = 8'h07;
  localparam logic [7:0]  ADDR_LEVEL      = 8'h08;
  localparam logic [7:0]  ADDR_HYST       = 8'h09;
  localparam logic [7:0]  ADDR_SLOPE      = 8'h0A;
  localparam logic [7:0]  ADDR_TRIG_COUNT = 8'h0B;
  localparam logic [7:0]  ADDR_SCRATCH    = 8'h0C;

  // "AQM1" in the 8k part, "AQ16" in the 16k part
  localparam logic [31:0] BLOCK_ID        = (RING_LINES == 512) ? 32'h4151_3136 : 32'h4151_4D31;

  // ---------------------------------------------------------------- reset values of the acquisition set
  localparam logic [2:0]  DECIM_RESET     = 3'd0;
  localparam logic [6:0]  NSEG_RESET      = 7'd1;
  localparam lines_t      LINES_RESET     = lines_t'(RING_LINES);
  localparam pre_t        PRETRIG_RESET   = pre_t'(0);
  localparam logic [4:0]  DELAY_RESET     = 5'd6;
  localparam logic [11:0] LEVEL_RESET     = 12'h800;
  localparam logic [11:0] HYST_RESET      = 12'h010;

  // Lines per segment as a table, 0 outside 1 to 64
  function automatic lines_t lines_for(input logic [6:0] nseg);
    lines_for = lines_t'(0);
    for (int n = 1; n <= 64; n++) begin
      if (nseg == 7'(n)) begin
        lines_for = lines_t'(RING_LINES / n);
      end
    end
  endfunction

  logic [2:0]  decim;
  logic [6:0]  nseg;
  pre_t        pretrig;
  logic [4:0]  trig_delay;
  logic [11:0] level;
  logic [11:0] hyst;
  logic        slope;
  logic [31:0] scratch;
  logic [3:0]  error;
  lines_t      lines;
  logic        set_legal;

  logic        cfg_req;
  logic        cfg_ack_sync;
  logic        cfg_ack_seen;
  logic        cfg_in_flight;
  logic        cfg_was_in_flight;
  logic        xfer_pending;
  logic        xfer_start;
  logic        xfer_stop;
  logic        resync_wanted;
  logic        busy;
  logic        busy_transfer;
  logic        xfer_settling;
  logic        cfg_done;
  logic        start_refused;

  logic [2:0]  carry_decim;
  logic [6:0]  carry_nseg;
  lines_t      carry_lines;
  pre_t        carry_pretrig;
  logic [4:0]  carry_delay;
  logic [11:0] carry_level;
  logic [11:0] carry_hyst;
  logic        carry_slope;
  logic        carry_start;
  logic        carry_stop;

  logic        status_req;
  logic        status_ack_sync;
  logic        status_running;
  logic        status_stopped_full;
  logic        status_all_read;
  logic [6:0]  status_unread;
  logic [23:0] status_trig_count;

  logic        write_cmd;
  logic        read_cmd;
  logic        addr_ctrl;
  logic        addr_held;
  logic        addr_bad;
  logic        write_bad;
  logic [31:0] read_value;
  logic [3:0]  error_set;
  logic [3:0]  error_clear;
  logic        ctrl_start;
  logic        ctrl_stop;
  logic [LIMIT_BITS-3:0]        delay_samples;
  logic signed [LIMIT_BITS-1:0] pretrig_limit;

  logic        cfg_req_sync;
  logic        cfg_req_seen;
  logic        cfg_ack;
  logic        cfg_capture;
  logic        cfg_evaluate;
  logic        command_start;
  logic        command_stop;
  logic        start_accept;
  logic        shadow_clk;

  logic [2:0]  shadow_decim;
  logic [6:0]  shadow_nseg;
  lines_t      shadow_lines;
  pre_t        shadow_pretrig;
  logic [4:0]  shadow_delay;
  logic [11:0] shadow_level;
  logic [11:0] shadow_hyst;
  logic        shadow_slope;

  logic        status_req_sync;
  logic        status_ack;
  logic        snapshot_running;
  logic        snapshot_stopped_full;
  logic        snapshot_all_read;
  logic [6:0]  snapshot_unread;
  logic [23:0] snapshot_trig_count;

  // ================================================================ link domain

  // ---------------------------------------------------------------- command decode
  assign addr_ctrl = (cmd_addr == ADDR_CTRL);
  assign addr_held = (cmd_addr >= ADDR_DECIM) && (cmd_addr <= ADDR_SLOPE);
  assign addr_bad  = (cmd_addr > ADDR_SCRATCH);
  assign write_bad = addr_bad || cmd_addr == ADDR_ID || cmd_addr == ADDR_STATUS || cmd_addr == ADDR_TRIG_COUNT;

  assign busy = xfer_pending || cfg_in_flight || (resync_wanted && !link_side_clear);

  // A read waits for a transfer in flight and for the edge that records its
  // outcome, so a read behind a START sees START_BUSY.
  always_comb begin
    if (!cmd_write) begin
      cmd_ready = !resp_valid && !busy && !cfg_done;
    end else if (addr_ctrl) begin
      cmd_ready = !busy && !link_side_clear;
    end else if (addr_held) begin
      cmd_ready = !busy;
    end else begin
      cmd_ready = 1'b1;
    end
  end

  assign write_cmd  = cmd_valid && cmd_ready && cmd_write;
  assign read_cmd   = cmd_valid && cmd_ready && !cmd_write;
  assign ctrl_stop  = write_cmd && addr_ctrl && cmd_data[1];
  assign ctrl_start = write_cmd && addr_ctrl && cmd_data[0] && !cmd_data[1];

  // ---------------------------------------------------------------- held acquisition set
  // Gates of cleared banks stay open in reset. A reset asserted from time zero
  // has no edge, so a simulator clears the registers only at clock edges.
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (link_clk),
    .enable  (write_cmd || !link_rst_n_sync),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      decim      <= DECIM_RESET;
      nseg       <= NSEG_RESET;
      pretrig    <= PRETRIG_RESET;
      trig_delay <= DELAY_RESET;
      level      <= LEVEL_RESET;
      hyst       <= HYST_RESET;
      slope      <= 1'b0;
      scratch    <= '0;
    end else begin
      unique case (cmd_addr)
        ADDR_DECIM:      decim      <= cmd_data[2:0];
        ADDR_NSEG:       nseg       <= cmd_data[6:0];
        ADDR_PRETRIG:    pretrig    <= cmd_data[PRE_BITS-1:0];
        ADDR_TRIG_DELAY: trig_delay <= cmd_data[4:0];
        ADDR_LEVEL:      level      <= cmd_data[11:0];
        ADDR_HYST:       hyst       <= cmd_data[11:0];
        ADDR_SLOPE:      slope      <= cmd_data[0];
        ADDR_SCRATCH:    scratch    <= cmd_data;
        default: ;
      endcase
    end
  end

  // ---------------------------------------------------------------- start legality
  // The check is two register stages behind the held set. Every held write
  // starts a transfer, and CTRL waits for it, so START never sees a stale result.
  assign delay_samples  = (LIMIT_BITS-2)'(trig_delay) << (3'd4 - decim);
  assign pretrig_limit  = LIMIT_BITS'(signed'({2'b00, lines, 5'b00000})) - LIMIT_BITS'(32) - LIMIT_BITS'(signed'({2'b00, delay_samples}));

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      lines     <= LINES_RESET;
      set_legal <= 1'b1;
    end else begin
      lines     <= lines_for(nseg);
      set_legal <= (decim <= 3'd4)
                && (nseg >= 7'd1) && (nseg <= 7'd64)
                && (trig_delay >= 5'd5)
                && !pretrig_limit[LIMIT_BITS-1]
                && (LIMIT_BITS'(pretrig) <= pretrig_limit);
    end
  end

  // ---------------------------------------------------------------- configuration request
  // The lane side realigns its acknowledge while either side is cleared.
  assign cfg_in_flight = (cfg_req != cfg_ack_seen) && !link_side_clear;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      xfer_pending  <= 1'b0;
      xfer_start    <= 1'b0;
      xfer_stop     <= 1'b0;
      resync_wanted <= 1'b1;
    end else if (link_side_clear) begin
      xfer_pending  <= 1'b0;
      resync_wanted <= 1'b1;
    end else if (write_cmd && (addr_held || ctrl_stop || (ctrl_start && set_legal))) begin
      xfer_pending <= 1'b1;
      xfer_start   <= ctrl_start;
      xfer_stop    <= ctrl_stop;
    end else if (resync_wanted && !busy_transfer) begin
      xfer_pending  <= 1'b1;
      xfer_start    <= 1'b0;
      xfer_stop     <= 1'b0;
      resync_wanted <= 1'b0;
    end else if (xfer_settling) begin
      xfer_pending <= 1'b0;
    end
  end

  // The request toggles two cycles after the held data last changed.
  assign busy_transfer = xfer_pending || cfg_in_flight;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      cfg_ack_seen <= 1'b0;
    end else begin
      cfg_ack_seen <= cfg_ack_sync;
    end
  end

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      xfer_settling     <= 1'b0;
      cfg_req           <= 1'b0;
      cfg_was_in_flight <= 1'b0;
    end else if (link_side_clear) begin
      xfer_settling     <= 1'b0;
      cfg_was_in_flight <= 1'b0;
    end else begin
      xfer_settling     <= xfer_pending && !xfer_settling && !cfg_in_flight;
      cfg_was_in_flight <= cfg_in_flight;
      if (xfer_settling) begin
        cfg_req <= !cfg_req;
      end
    end
  end

  sync_2ff u_cfg_ack_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_done = cfg_was_in_flight && !cfg_in_flight;

  // ---------------------------------------------------------------- carried set
  // The lane side captures a copy loaded with the request toggle. The copy has
  // no reset, so a link reset during the capture cannot change it.
  logic carry_clk;

  clock_gate u_carry_gate (
    .clk     (link_clk),
    .enable  (xfer_settling && !link_side_clear),
    .scan_en (scan_en),
    .gclk    (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry_decim   <= decim;
    carry_nseg    <= nseg;
    carry_lines   <= lines;
    carry_pretrig <= pretrig;
    carry_delay   <= trig_delay;
    carry_level   <= level;
    carry_hyst    <= hyst;
    carry_slope   <= slope;
    carry_start   <= xfer_start;
    carry_stop    <= xfer_stop;
  end

  // ---------------------------------------------------------------- status snapshot, link side
  // The handshake alone qualifies the snapshot. While the side is cleared the
  // request is held and STATUS reads as after a lane reset. The first turn
  // after a reset or a clear can answer a request from before it, so it only
  // renews the request, and the turn after it is captured.
  logic status_turn;
  logic status_step;
  logic status_stale;
  logic status_capture;
  logic status_clk;

  assign status_turn    = status_ack_sync == status_req;
  assign status_step    = status_turn && !link_side_clear;
  assign status_capture = status_step && !status_stale;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      status_req   <= 1'b0;
      status_stale <= 1'b1;
    end else begin
      if (status_step) begin
        status_req <= !status_req;
      end
      if (link_side_clear) begin
        status_stale <= 1'b1;
      end else if (status_turn) begin
        status_stale <= 1'b0;
      end
    end
  end

  clock_gate u_status_gate (
    .clk     (link_clk),
    .enable  (status_capture || link_side_clear || !link_rst_n_sync),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      status_running      <= 1'b0;
      status_stopped_full <= 1'b0;
      status_all_read     <= 1'b1;
      status_unread       <= '0;
      status_trig_count   <= '0;
    end else if (link_side_clear) begin
      status_running      <= 1'b0;
      status_stopped_full <= 1'b0;
      status_all_read     <= 1'b1;
      status_unread       <= '0;
      status_trig_count   <= '0;
    end else begin
      status_running      <= snapshot_running;
      status_stopped_full <= snapshot_stopped_full;
      status_all_read     <= snapshot_all_read;
      status_unread       <= snapshot_unread;
      status_trig_count   <= snapshot_trig_count;
    end
  end

  sync_2ff u_status_ack_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // ---------------------------------------------------------------- error flags
  assign error_set[0] = ctrl_start && !set_legal;
  assign error_set[1] = cfg_done && !link_side_clear && xfer_start && start_refused;
  assign error_set[2] = bad_opcode;
  assign error_set[3] = cmd_valid && cmd_ready && (cmd_write ? write_bad : addr_bad);

  assign error_clear  = (write_cmd && cmd_addr == ADDR_ERROR) ? cmd_data[3:0] : 4'd0;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // ---------------------------------------------------------------- read responses
  always_comb begin
    unique case (cmd_addr)
      ADDR_ID:         read_value = BLOCK_ID;
      ADDR_STATUS:     read_value = {17'd0, status_unread, 3'd0, busy, link_lane_reset,
                                     status_all_read, status_stopped_full, status_running};
      ADDR_ERROR:      read_value = {28'd0, error};
      ADDR_DECIM:      read_value = {29'd0, decim};
      ADDR_NSEG:       read_value = {25'd0, nseg};
      ADDR_PRETRIG:    read_value = 32'(pretrig);
      ADDR_TRIG_DELAY: read_value = {27'd0, trig_delay};
      ADDR_LEVEL:      read_value = {20'd0, level};
      ADDR_HYST:       read_value = {20'd0, hyst};
      ADDR_SLOPE:      read_value = {31'd0, slope};
      ADDR_TRIG_COUNT: read_value = {8'd0, status_trig_count};
      ADDR_SCRATCH:    read_value = scratch;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      resp_valid <= 1'b0;
    end else if (read_cmd) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  logic response_clk;

  clock_gate u_response_gate (
    .clk     (link_clk),
    .enable  (read_cmd),
    .scan_en (scan_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_data <= {4'hC, 3'd0, addr_bad, cmd_tag, cmd_addr, 8'd0, read_value};
  end

  // ================================================================ lane domain

  // ---------------------------------------------------------------- configuration capture
  sync_2ff u_cfg_req_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  assign cfg_capture = (cfg_req_seen != cfg_ack) && !cfg_evaluate && !lane_side_clear;

  clock_gate u_shadow_gate (
    .clk     (lane_clk),
    .enable  (cfg_capture),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_decim   <= carry_decim;
    shadow_nseg    <= carry_nseg;
    shadow_lines   <= carry_lines;
    shadow_pretrig <= carry_pretrig;
    shadow_delay   <= carry_delay;
    shadow_level   <= carry_level;
    shadow_hyst    <= carry_hyst;
    shadow_slope   <= carry_slope;
  end

  // ---------------------------------------------------------------- start and stop
  assign start_accept = command_start && !running && !seg_closing && (unread == '0) && sched_idle;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      cfg_req_seen <= 1'b0;
    end else begin
      cfg_req_seen <= cfg_req_sync;
    end
  end

  // While the side is cleared the acknowledge follows the request, so the
  // handshake resumes without a capture after a reset of either domain. The
  // link side stays cleared until this side's clear has ended.
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      cfg_ack       <= 1'b0;
      cfg_evaluate  <= 1'b0;
      command_start <= 1'b0;
      command_stop  <= 1'b0;
    end else if (lane_side_clear) begin
      cfg_ack       <= cfg_req_seen;
      cfg_evaluate  <= 1'b0;
      command_start <= 1'b0;
      command_stop  <= 1'b0;
    end else if (cfg_capture) begin
      cfg_evaluate  <= 1'b1;
      command_start <= carry_start;
      command_stop  <= carry_stop;
    end else if (cfg_evaluate) begin
      cfg_evaluate  <= 1'b0;
      cfg_ack       <= cfg_req_seen;
    end
  end

  // The refusal changes only with the acknowledge that the link side waits
  // for, so it has no reset.
  always_ff @(posedge lane_clk) begin
    if (cfg_evaluate && !lane_side_clear) begin
      start_refused <= command_start && !start_accept;
    end
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      acq_start <= 1'b0;
      acq_stop  <= 1'b0;
    end else begin
      acq_start <= cfg_evaluate && start_accept;
      acq_stop  <= (cfg_evaluate && command_stop) || lane_link_reset;
    end
  end

  logic set_clk;

  clock_gate u_set_gate (
    .clk     (lane_clk),
    .enable  ((cfg_evaluate && start_accept) || !lane_rst_n_sync),
    .scan_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      cfg_decim   <= DECIM_RESET;
      cfg_nseg    <= NSEG_RESET;
      cfg_lines   <= LINES_RESET;
      cfg_pretrig <= PRETRIG_RESET;
      cfg_delay   <= DELAY_RESET;
      cfg_level   <= LEVEL_RESET;
      cfg_hyst    <= HYST_RESET;
      cfg_slope   <= 1'b0;
    end else begin
      cfg_decim   <= shadow_decim;
      cfg_nseg    <= shadow_nseg;
      cfg_lines   <= shadow_lines;
      cfg_pretrig <= shadow_pretrig;
      cfg_delay   <= shadow_delay;
      cfg_level   <= shadow_level;
      cfg_hyst    <= shadow_hyst;
      cfg_slope   <= shadow_slope;
    end
  end

  // ---------------------------------------------------------------- status snapshot, lane side
  sync_2ff u_status_req_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (status_req),
    .q     (status_req_sync)
  );

  logic snapshot_turn;
  logic snapshot_clk;

  assign snapshot_turn = status_req_sync != status_ack;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      status_ack <= 1'b0;
    end else if (snapshot_turn) begin
      status_ack <= status_req_sync;
    end
  end

  // The snapshot has no reset, so that only the handshake changes it.
  clock_gate u_snapshot_gate (
    .clk     (lane_clk),
    .enable  (snapshot_turn),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_running      <= running;
    snapshot_stopped_full <= stopped_full;
    snapshot_all_read     <= (unread == '0) && !seg_closing && sched_idle;
    snapshot_unread       <= unread + 7'(seg_closing);
    snapshot_trig_count   <= trig_count;
  end

endmodule
