// ============================================================================
// segment_manager.sv
// Segments, trigger acceptance, re-arm and descriptors
// ============================================================================
module segment_manager #(
  parameter int RING_LINES = 256
) (
  input  logic                          lane_clk,
  input  logic                          lane_rst_n_sync,
  input  logic                          scan_en,

  input  logic [2:0]                    cfg_decim,
  input  logic [6:0]                    cfg_nseg,
  input  logic [$clog2(RING_LINES):0]   cfg_lines,
  input  logic [$clog2(RING_LINES)+4:0] cfg_pretrig,
  input  logic [4:0]                    cfg_delay,
  input  logic                          acq_start,
  input  logic                          acq_stop,

  input  logic                          trig_in,
  output logic [4:0]                    t0_cycle,
  output logic [4:0]                    hist_index,
  input  logic                          hist_cross,
  input  logic [3:0]                    hist_lane,
  input  logic [5:0]                    hist_fine,

  input  logic                          line_ready,
  output logic                          line_write,
  output logic [$clog2(RING_LINES)-1:0] line_write_addr,

  output logic                          running,
  output logic                          stopped_full,
  output logic                          seg_closing,
  output logic [23:0]                   trig_count,
  output logic [6:0]                    unread,
  output logic [5:0]                    newest_index,
  output logic [23:0]                   newest_number,

  output logic [63:0]                   seg_full,
  input  logic                          seg_free,
  input  logic [5:0]                    seg_free_id,
  input  logic                          desc_rd_req,
  input  logic [5:0]                    desc_rd_addr,
  output logic                          desc_rd_grant,
  output logic                          desc_rd_valid,
  output logic [63:0]                   desc_rd_data,

  output logic                          desc_mem_cs,
  output logic                          desc_mem_we,
  output logic [5:0]                    desc_mem_addr,
  output logic [63:0]                   desc_mem_wdata,
  input  logic [63:0]                   desc_mem_rdata
);

  // ---------------------------------------------------------------- ring widths
  localparam int LINE_BITS = $clog2(RING_LINES);
  localparam int PRE_BITS  = LINE_BITS + 5;
  localparam int DESC_PAD  = 64 - 40 - 6 - 5 - LINE_BITS - 2;
  localparam int TRIG_BITS = 64 - 4 - PRE_BITS - (LINE_BITS + 1) - 3 - (LINE_BITS + 3);

  typedef logic        [LINE_BITS-1:0] line_t;
  typedef logic        [LINE_BITS:0]   lines_t;
  typedef logic        [PRE_BITS:0]    span_t;
  typedef logic signed [PRE_BITS+1:0]  post_t;

  // ---------------------------------------------------------------- time base
  logic [35:0] cycle_count;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 36'd1;
    end
  end

  assign t0_cycle = cycle_count[4:0];

  // Upper time base bits of the previous 32-cycle block, so that the trigger
  // cycle needs no wide subtraction.
  logic [30:0] block_previous;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      block_previous <= '0;
    end else if (cycle_count[4:0] == 5'd31) begin
      block_previous <= cycle_count[35:5];
    end
  end

  // ---------------------------------------------------------------- acquisition constants
  // Three register stages derive the working constants from the held set.
  // The set changes only together with acq_start, and no trigger can be
  // accepted before the ninth cycle after it, so the stages settle in time.
  logic [4:0]  kept;
  logic [2:0]  kept_shift;
  logic [3:0]  kept_mask;
  logic [4:0]  lag_now;

  always_comb begin
    case (cfg_decim)
      3'd0:    kept = 5'd16;
      3'd1:    kept = 5'd8;
      3'd2:    kept = 5'd4;
      3'd3:    kept = 5'd2;
      default: kept = 5'd1;
    endcase
  end

  assign kept_shift = 3'd4 - cfg_decim;
  assign kept_mask  = 4'(kept - 5'd1);
  assign lag_now   = (cfg_delay < 5'd8) ? 5'd8 : cfg_delay;

  // stage 1
  logic [4:0]          lag;
  logic [3:0]          wait_select;
  logic [PRE_BITS-1:0] pretrig_cycles;
  logic [3:0]          pretrig_lane;
  span_t               post_need;
  logic [3:0]          lane_high_mask;
  logic [4:0]          offset_base;
  logic [4:0]          hist_lag;
  logic [5:0]          nseg_last;
  line_t               lines_last;
  logic                multi;

  always_ff @(posedge lane_clk) begin
    lag            <= lag_now;
    wait_select[0] <= cfg_delay >= 5'd8;
    wait_select[1] <= cfg_delay == 5'd7;
    wait_select[2] <= cfg_delay == 5'd6;
    wait_select[3] <= cfg_delay <= 5'd5;
    pretrig_cycles <= cfg_pretrig >> kept_shift;
    pretrig_lane   <= (cfg_pretrig[3:0] & kept_mask) << cfg_decim;
    post_need      <= {cfg_lines, 5'd0} - {1'b0, cfg_pretrig} - span_t'(31);
    lane_high_mask <= ~((4'd1 << cfg_decim) - 4'd1);
    offset_base    <= 5'((lag_now << kept_shift) + cfg_pretrig[4:0]);
    hist_lag       <= 5'd1 - lag_now;
    nseg_last      <= 6'(cfg_nseg - 7'd1);
    lines_last     <= line_t'(cfg_lines - lines_t'(1));
    multi          <= cfg_nseg != 7'd1;
  end

  // stage 2
  span_t               fill_limit;
  logic [PRE_BITS-1:0] post_cycles;
  logic [3:0]          post_rem;

  always_ff @(posedge lane_clk) begin
    fill_limit  <= {1'b0, pretrig_cycles} + span_t'(lag) - span_t'(1);
    post_cycles <= PRE_BITS'(post_need >> kept_shift);
    post_rem    <= post_need[3:0] & kept_mask;
  end

  // stage 3
  logic       step_any;
  logic [5:0] step_two_lane;
  post_t      post_start;
  post_t      post_start_1;
  post_t      post_start_2;

  always_ff @(posedge lane_clk) begin
    step_any      <= post_rem != 4'd0;
    step_two_lane <= 6'd16 + (6'd1 << cfg_decim) - (6'(post_rem) << cfg_decim);
    post_start    <= $signed({2'b00, post_cycles}) + post_t'(1) - post_t'(lag);
    post_start_1  <= $signed({2'b00, post_cycles}) + post_t'(2) - post_t'(lag);
    post_start_2  <= $signed({2'b00, post_cycles}) + post_t'(3) - post_t'(lag);
  end

  // ---------------------------------------------------------------- trigger timing
  // trig_in is registered at the port on edge e and dated to cycle e - R. The
  // history holds that cycle from edge e - R + 8, so for R below 8 the trigger
  // waits 8 - R cycles. It is decided in the cycle after edge e + max(0, 8 - R).
  logic [3:0] trig_delay;
  logic       trig_pending;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      trig_delay <= '0;
      hist_index <= '0;
    end else begin
      trig_delay <= {trig_delay[2:0], trig_in};
      hist_index <= cycle_count[4:0] + hist_lag;
    end
  end

  assign trig_pending = |(trig_delay & wait_select);

  // first line slot of the cycle held in T0
  logic [4:0] slot_count;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      slot_count <= '0;
    end else if (acq_start) begin
      slot_count <= kept;
    end else begin
      slot_count <= slot_count + kept;
    end
  end

  // ---------------------------------------------------------------- acceptance
  logic        triggered;
  logic        rearm_due;
  logic        fill_ge;
  logic        fill_gt;
  logic        line_ready_last;
  logic [3:0]  trig_lane;
  logic        candidate;
  logic        prefill_ok;
  logic        accept;
  logic        step_one;
  logic        step_two;
  logic [1:0]  post_step;
  logic        post_le1;
  logic        post_zero;
  logic        post_minus1;
  logic        terminal_written;
  logic        terminal_late;

  assign trig_lane  = hist_cross ? hist_lane : 4'd0;
  assign candidate  = trig_pending & running & !triggered;
  assign prefill_ok = fill_gt | (fill_ge & (trig_lane >= pretrig_lane));
  assign accept     = candidate & prefill_ok;

  // Samples from the trigger sample to the end of a cycle reach Q after
  // ceil((Q + idx) / k) cycles, which is post_cycles plus post_step.
  assign step_one  = step_any | |(trig_lane & lane_high_mask);
  assign step_two  = {2'b00, trig_lane} >= step_two_lane;
  assign post_step = {step_two, step_one & !step_two};

  always_comb begin
    case (post_step)
      2'd0: begin
        post_le1    = post_start <= post_t'(1);
        post_zero   = post_start == post_t'(0);
        post_minus1 = post_start == post_t'(-1);
      end
      2'd1: begin
        post_le1    = post_start <= post_t'(0);
        post_zero   = post_start == post_t'(-1);
        post_minus1 = post_start == post_t'(-2);
      end
      default: begin
        post_le1    = post_start <= post_t'(-1);
        post_zero   = post_start == post_t'(-2);
        post_minus1 = post_start == post_t'(-3);
      end
    endcase
  end

  // At the legal maximum of PRETRIG the terminal line can be written before
  // the decision. post_zero and post_minus1 find that line among the last two
  // written, and the decision then requests the re-arm itself.
  assign terminal_written = (post_zero & line_ready) | (post_minus1 & (line_ready | line_ready_last));
  assign terminal_late    = post_minus1 & line_ready_last;

  // ---------------------------------------------------------------- pre-trigger fill
  // fill_cycles counts cycles since the first cycle of the armed segment. The
  // re-arm is made three or four cycles after that cycle, hence its load value.
  span_t fill_cycles;
  logic  rearm_late;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      fill_cycles <= '0;
      fill_ge     <= 1'b0;
      fill_gt     <= 1'b0;
    end else if (acq_start) begin
      fill_cycles <= span_t'(1);
      fill_ge     <= 1'b0;
      fill_gt     <= 1'b0;
    end else if (rearm_due) begin
      fill_cycles <= rearm_late ? span_t'(4) : span_t'(3);
      fill_ge     <= 1'b0;
      fill_gt     <= 1'b0;
    end else begin
      fill_cycles <= (fill_cycles == '1) ? fill_cycles : fill_cycles + span_t'(1);
      fill_ge     <= fill_cycles >= fill_limit;
      fill_gt     <= fill_ge;
    end
  end

  // ---------------------------------------------------------------- post-trigger count
  // post_count is the number of cycles from the last cycle that can have been
  // written to the trigger's terminal cycle. last_line_next is set when the
  // next line write reaches it.
  post_t post_count;
  logic  last_line_next;
  post_t post_load;

  always_comb begin
    case (post_step)
      2'd0:    post_load = post_start;
      2'd1:    post_load = post_start_1;
      default: post_load = post_start_2;
    endcase
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      post_count     <= '0;
      last_line_next <= 1'b0;
    end else if (candidate) begin
      post_count     <= post_load;
      last_line_next <= post_le1;
    end else if (triggered) begin
      post_count     <= post_count - post_t'(1);
      last_line_next <= post_count <= post_t'(2);
    end
  end

  // ---------------------------------------------------------------- segment state
  logic [5:0] seg_index;
  line_t      seg_base;
  line_t      seg_last;
  logic [5:0] next_index;
  line_t      next_base;
  line_t      next_base_1;
  line_t      next_base_2;
  line_t      next_last;
  logic       next_free;
  logic       next_wrap;
  logic       stop_pending;
  logic       free_bypass;
  logic       next_free_now;
  logic       stop_request;
  logic       rearm_go;
  logic       rearm_full;
  logic       stop_abandon;

  assign next_wrap = seg_index == nseg_last;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      next_index  <= '0;
      next_base   <= '0;
      next_base_1 <= '0;
      next_base_2 <= '0;
      next_last   <= '0;
      next_free   <= 1'b0;
    end else begin
      next_index  <= next_wrap ? 6'd0 : seg_index + 6'd1;
      next_base   <= next_wrap ? line_t'(0) : seg_last + line_t'(1);
      next_base_1 <= next_wrap ? line_t'(1) : seg_last + line_t'(2);
      next_base_2 <= next_wrap ? line_t'(2) : seg_last + line_t'(3);
      next_last   <= next_wrap ? lines_last : seg_last + cfg_lines[LINE_BITS-1:0];
      next_free   <= multi & (!seg_full[next_index] | (seg_free & (seg_free_id == next_index)));
    end
  end

  // ---------------------------------------------------------------- re-arm
  // The terminal line only selects registers prepared ahead of time. A frame
  // freed in the same cycle reaches the free check through one comparator.
  assign free_bypass   = multi & seg_free & (seg_free_id == next_index);
  assign next_free_now = next_free | free_bypass;

  // stop branch
  assign stop_request = stop_pending | acq_stop;
  assign rearm_go     = next_free_now & !stop_request;
  assign rearm_full   = !next_free_now & !stop_request;

  // STOP abandons an armed segment that has not been triggered
  assign stop_abandon = acq_stop & !triggered & !accept;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      running      <= 1'b0;
      stopped_full <= 1'b0;
      stop_pending <= 1'b0;
      triggered    <= 1'b0;
      rearm_due    <= 1'b0;
      rearm_late   <= 1'b0;
    end else if (acq_start) begin
      running      <= 1'b1;
      stopped_full <= 1'b0;
      stop_pending <= 1'b0;
      triggered    <= 1'b0;
      rearm_due    <= 1'b0;
      rearm_late   <= 1'b0;
    end else begin
      if (rearm_due) begin
        running <= rearm_go;
      end else if (stop_abandon) begin
        running <= 1'b0;
      end

      if (rearm_due & rearm_full) begin
        stopped_full <= 1'b1;
      end

      if (acq_stop & running & (triggered | accept)) begin
        stop_pending <= 1'b1;
      end

      if (accept) begin
        triggered <= 1'b1;
      end else if (rearm_due) begin
        triggered <= 1'b0;
      end

      rearm_due  <= (accept & terminal_written) | (line_ready & last_line_next & triggered & !rearm_due);
      rearm_late <= accept & terminal_late;
    end
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      seg_index <= '0;
      seg_base  <= '0;
      seg_last  <= '0;
    end else if (acq_start) begin
      seg_index <= '0;
      seg_base  <= '0;
      seg_last  <= line_t'(cfg_lines - lines_t'(1));
    end else if (rearm_due & rearm_go) begin
      seg_index <= next_index;
      seg_base  <= next_base;
      seg_last  <= next_last;
    end
  end

  // ---------------------------------------------------------------- line write address
  line_t write_addr;
  line_t write_addr_next;
  line_t last_addr;

  assign line_write      = line_ready & (rearm_due ? rearm_go : running);
  assign line_write_addr = rearm_due ? next_base : write_addr;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      write_addr      <= '0;
      write_addr_next <= '0;
      line_ready_last <= 1'b0;
    end else begin
      line_ready_last <= line_ready;
      if (acq_start) begin
        write_addr      <= line_t'(0);
        write_addr_next <= line_t'(1);
      end else if (rearm_due & line_ready) begin
        write_addr      <= next_base_1;
        write_addr_next <= next_base_2;
      end else if (rearm_due) begin
        write_addr      <= next_base;
        write_addr_next <= next_base_1;
      end else if (line_ready) begin
        write_addr      <= write_addr_next;
        write_addr_next <= (write_addr_next == seg_last) ? seg_base : write_addr_next + line_t'(1);
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (line_write) begin
      last_addr <= line_write_addr;
    end
  end

  // ---------------------------------------------------------------- trigger record
  // Every candidate overwrites the record. Once one is accepted no candidate
  // follows until the re-arm, which stages the record into the descriptor.
  logic [35:0] trig_cycle;
  logic [3:0]  trig_lane_held;
  logic        trig_external;
  logic [5:0]  trig_fine;
  logic [4:0]  trig_slot;

  always_ff @(posedge lane_clk) begin
    if (candidate) begin
      trig_cycle     <= {(cycle_count[4:0] < lag) ? block_previous : cycle_count[35:5], hist_index};
      trig_lane_held <= trig_lane;
      trig_external  <= !hist_cross;
      trig_fine      <= hist_fine;
      trig_slot      <= slot_count;
    end
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      trig_count <= '0;
    end else if (acq_start) begin
      trig_count <= '0;
    end else if (accept) begin
      trig_count <= trig_count + 24'd1;
    end
  end

  // ---------------------------------------------------------------- descriptor staging
  logic                 stage_clk;
  logic [63:0]          stage_desc;
  logic [5:0]           stage_index;
  logic [TRIG_BITS-1:0] stage_number;
  logic [4:0]           offset;
  logic                 desc_write;

  // OFFSET is PRE - PRETRIG, and PRE is the trigger sample's slot modulo 32
  assign offset = trig_slot + 5'(trig_lane_held >> cfg_decim) - offset_base;

  clock_gate u_stage_gate (
    .clk     (lane_clk),
    .enable  (rearm_due),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  // The ending segment's trigger is the last one accepted, so the count at the
  // re-arm is its number even when the new segment accepts a trigger at once.
  // Only the bits that header word 1 carries are staged.
  always_ff @(posedge stage_clk) begin
    stage_desc   <= {DESC_PAD'(0), 1'b0, trig_external, last_addr, offset, trig_fine, trig_cycle, trig_lane_held};
    stage_index  <= seg_index;
    stage_number <= trig_count[TRIG_BITS-1:0];
  end

  assign newest_index  = stage_index;
  assign newest_number = 24'(stage_number);

  // ---------------------------------------------------------------- descriptor port
  // The staged descriptor is written in the cycle after the re-arm and takes
  // the port ahead of a scheduler read.
  logic desc_read_issued;

  assign desc_rd_grant  = desc_rd_req & !desc_write;
  assign desc_mem_cs    = desc_write | desc_rd_req;
  assign desc_mem_we    = desc_write;
  assign desc_mem_addr  = desc_write ? stage_index : desc_rd_addr;
  assign desc_mem_wdata = stage_desc;

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      desc_write       <= 1'b0;
      desc_read_issued <= 1'b0;
      desc_rd_valid    <= 1'b0;
    end else begin
      desc_write       <= rearm_due;
      desc_read_issued <= desc_rd_grant;
      desc_rd_valid    <= desc_read_issued;
    end
  end

  always_ff @(posedge lane_clk) begin
    desc_rd_data <= desc_mem_rdata;
  end

  // A segment counts as unread from the cycle in which its descriptor is
  // written, which is also the cycle in which running falls at its end.
  assign seg_closing = desc_write;

  // ---------------------------------------------------------------- finished segments
  // The freed slot is decoded in a unit of its own, which synthesis keeps
  // apart from the flags' logic, so that a later revision can add a clear
  // term at its enable alone.
  logic [63:0] seg_clear;

  slot_decoder u_clear_decoder (
    .enable (seg_free),
    .index  (seg_free_id),
    .select (seg_clear)
  );

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      seg_full <= '0;
      unread   <= '0;
    end else begin
      for (int index = 0; index < 64; index++) begin
        if (desc_write && (stage_index == 6'(index))) begin
          seg_full[index] <= 1'b1;
        end else if (seg_clear[index]) begin
          seg_full[index] <= 1'b0;
        end
      end
      unread <= unread + 7'(desc_write) - 7'(seg_free);
    end
  end

endmodule
