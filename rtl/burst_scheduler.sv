// ============================================================================
// burst_scheduler.sv
// Frame sequencing of finished segments into the FIFO
// ============================================================================

module burst_scheduler #(
  parameter int RING_LINES = 256
) (
  input  logic                          lane_clk,
  input  logic                          lane_rst_n_sync,
  input  logic                          lane_link_reset,

  // acquisition set
  input  logic [2:0]                    cfg_decim,
  input  logic [6:0]                    cfg_nseg,
  input  logic [$clog2(RING_LINES):0]   cfg_lines,
  input  logic [$clog2(RING_LINES)+4:0] cfg_pretrig,
  input  logic                          acq_start,

  // segment manager
  input  logic [63:0]                   seg_full,
  output logic                          seg_free,
  output logic [5:0]                    seg_free_id,
  output logic                          desc_rd_req,
  output logic [5:0]                    desc_rd_addr,
  input  logic                          desc_rd_grant,
  input  logic                          desc_rd_valid,
  input  logic [63:0]                   desc_rd_data,
  input  logic                          frame_cut,
  input  logic [5:0]                    newest_index,
  input  logic [23:0]                   newest_number,

  // FIFO
  input  logic                          frame_confirm,

  // ring
  output logic                          line_rd_req,
  output logic [$clog2(RING_LINES)-1:0] line_rd_addr,
  input  logic                          line_rd_grant,

  // line buffers
  output logic                          line_reserve,
  input  logic                          line_space,
  input  logic                          lines_idle,
  output logic                          line_flush,
  output logic                          ctrl_valid,
  output logic [63:0]                   ctrl_data,
  output logic                          ctrl_last,
  input  logic                          ctrl_taken,
  input  logic                          data_taken,
  input  logic                          last_written,

  output logic                          sched_idle
);

  // ---------------------------------------------------------------- ring widths
  // Header word 1 carries the trigger count in the bits that its other
  // fields leave.
  localparam int LINE_BITS  = $clog2(RING_LINES);
  localparam int PRE_BITS   = LINE_BITS + 5;
  localparam int WORD_BITS  = LINE_BITS + 3;
  localparam int TRIG_BITS  = 64 - 4 - PRE_BITS - (LINE_BITS + 1) - 3 - WORD_BITS;
  localparam int DESC_BITS  = 40 + 6 + 5 + LINE_BITS + 2;

  typedef logic [LINE_BITS-1:0] line_t;
  typedef logic [LINE_BITS:0]   lines_t;
  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [TRIG_BITS-1:0] trig_t;

  typedef enum logic [2:0] {
    IDLE,
    DESC,
    LOAD,
    FRAME,
    TRAILER,
    WRITTEN,
    ABORT
  } state_t;

  localparam logic [63:0] FILLER = 64'hF000_0000_0000_0000;

  state_t                state;
  logic [5:0]            segment;
  line_t                 segment_base;
  logic [5:0]            oldest;
  line_t                 oldest_base;
  logic [6:0]            pending;
  logic [6:0]            newer;
  logic [6:0]            newer_held;
  logic                  frame_restart;
  logic                  oldest_wraps;
  line_t                 segment_last;
  word_t                 frame_words;
  logic [DESC_BITS-1:0]  descriptor;
  logic                  desc_asked;
  logic                  desc_waiting;
  logic                  line_req_held;
  line_t                 line_addr;
  lines_t                lines_left;
  logic [1:0]            header_step;
  word_t                 word_count;
  word_t                 data_count;
  logic [PRE_BITS-1:0]   pre_samples;
  logic                  restart;
  logic                  cut;
  trig_t                 trig_count;
  logic                  segment_wraps;
  logic                  frame_done;
  logic                  filler_due;

  // ---------------------------------------------------------------- descriptor fields
  logic [39:0]           desc_time_tag;
  logic [5:0]            desc_fine;
  logic [4:0]            desc_offset;
  line_t                 desc_terminal;
  logic                  desc_external;
  logic                  desc_overrun;
  logic [63:DESC_BITS]   unused_desc_spare;

  assign desc_time_tag = descriptor[39:0];
  assign desc_fine     = descriptor[45:40];
  assign desc_offset   = descriptor[50:46];
  assign desc_terminal = descriptor[51 +: LINE_BITS];
  assign desc_external = descriptor[DESC_BITS-2];
  assign desc_overrun  = descriptor[DESC_BITS-1];

  assign unused_desc_spare = desc_rd_data[63:DESC_BITS];

  // ---------------------------------------------------------------- requests
  assign desc_rd_req  = desc_asked;
  assign desc_rd_addr = segment;

  // A line request, once raised, stays up with its address until granted.
  assign line_rd_req  = line_req_held
                     || (state == FRAME && !cut && !lane_link_reset && lines_left != '0 && line_space);
  assign line_rd_addr = line_addr;
  assign line_reserve = line_rd_req && line_rd_grant;
  assign line_flush   = (state == ABORT) || cut;

  // ---------------------------------------------------------------- control words
  assign filler_due = cut && (header_step == 2'd2) && (word_count != frame_words);
  assign ctrl_valid = (state == FRAME && (header_step != 2'd2 || filler_due)) || (state == TRAILER);
  assign ctrl_last  = (state == TRAILER);

  always_comb begin
    if (state == TRAILER) begin
      ctrl_data = {4'hE, 1'b0, cut, 4'd0, segment, (48 - WORD_BITS)'(0), data_count};
    end else if (header_step == 2'd0) begin
      ctrl_data = {4'hA, segment, desc_fine, frame_restart, desc_overrun, desc_external, 5'd0, desc_time_tag};
    end else if (header_step == 2'd1) begin
      ctrl_data = {4'hB, trig_count, pre_samples, cfg_lines, cfg_decim, frame_words + word_t'(3)};
    end else begin
      ctrl_data = FILLER;
    end
  end

  // ---------------------------------------------------------------- completion
  // A segment is freed only when the host has taken its frame's trailer, so
  // the frames still in the FIFO can be sent again after a link reset.
  assign frame_done    = (state == WRITTEN) && last_written;
  assign seg_free      = frame_confirm;
  assign seg_free_id   = oldest;
  assign segment_wraps = ({1'b0, segment} + 7'd1 == cfg_nseg);
  assign oldest_wraps  = ({1'b0, oldest} + 7'd1 == cfg_nseg);
  assign sched_idle    = (state == IDLE);

  // ---------------------------------------------------------------- trigger number
  // Finished segments run in ring order up to the newest, one trigger each.
  assign newer = (newest_index >= segment) ? 7'(newest_index - segment)
                                           : 7'(newest_index) + cfg_nseg - 7'(segment);

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      state         <= IDLE;
      segment       <= '0;
      segment_base  <= '0;
      segment_last  <= '0;
      frame_words   <= '0;
      desc_asked    <= 1'b0;
      desc_waiting  <= 1'b0;
      line_req_held <= 1'b0;
      line_addr     <= '0;
      lines_left    <= '0;
      header_step   <= '0;
      word_count    <= '0;
      data_count    <= '0;
      pre_samples   <= '0;
      restart       <= 1'b1;
      frame_restart <= 1'b0;
      cut           <= 1'b0;
      trig_count    <= trig_t'(1);
      oldest        <= '0;
      oldest_base   <= '0;
      pending       <= '0;
      newer_held    <= '0;
    end else begin
      line_req_held <= line_rd_req && !line_rd_grant;

      if (desc_rd_grant && desc_asked) begin
        desc_asked   <= 1'b0;
        desc_waiting <= 1'b1;
      end else if (desc_rd_valid) begin
        desc_waiting <= 1'b0;
      end

      if (line_reserve) begin
        line_addr  <= (line_addr == segment_last) ? segment_base : line_addr + line_t'(1);
        lines_left <= lines_left - lines_t'(1);
      end

      if (ctrl_taken && header_step != 2'd2) begin
        header_step <= header_step + 2'd1;
      end
      if (data_taken || (ctrl_taken && filler_due)) begin
        word_count <= word_count + word_t'(1);
      end
      if (data_taken) begin
        data_count <= data_count + word_t'(1);
      end

      if (frame_cut && state inside {LOAD, FRAME, TRAILER, WRITTEN}) begin
        cut <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          segment_last <= segment_base + cfg_lines[LINE_BITS-1:0] - line_t'(1);
          frame_words  <= {cfg_lines, 2'b00} + {1'b0, cfg_lines, 1'b0};
          if (acq_start) begin
            segment      <= '0;
            segment_base <= '0;
            oldest       <= '0;
            oldest_base  <= '0;
          end else if (seg_full[segment] && pending != cfg_nseg && !lane_link_reset) begin
            desc_asked <= 1'b1;
            trig_count <= newest_number[TRIG_BITS-1:0];
            newer_held <= newer;
            state      <= DESC;
          end
        end

        DESC: begin
          if (lane_link_reset) begin
            state <= ABORT;
          end else if (desc_rd_valid && desc_waiting) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          line_addr     <= (desc_terminal == segment_last) ? segment_base : desc_terminal + line_t'(1);
          lines_left    <= cfg_lines;
          header_step   <= 2'd0;
          word_count    <= '0;
          data_count    <= '0;
          pre_samples   <= cfg_pretrig + PRE_BITS'(desc_offset);
          trig_count    <= trig_count - trig_t'(newer_held);
          frame_restart <= restart && (pending == '0);
          state         <= lane_link_reset ? ABORT : FRAME;
        end

        FRAME: begin
          if (lane_link_reset) begin
            state <= ABORT;
          end else if (header_step == 2'd2 && word_count == frame_words && lines_idle && !line_req_held) begin
            state <= TRAILER;
          end
        end

        TRAILER: begin
          if (lane_link_reset) begin
            state <= ABORT;
          end else if (ctrl_taken) begin
            state <= WRITTEN;
          end
        end

        WRITTEN: begin
          if (frame_done) begin
            segment      <= segment_wraps ? 6'd0 : segment + 6'd1;
            segment_base <= segment_wraps ? line_t'(0) : segment_base + cfg_lines[LINE_BITS-1:0];
            cut          <= 1'b0;
            state        <= IDLE;
          end else if (lane_link_reset) begin
            state <= ABORT;
          end
        end

        ABORT: begin
          cut <= 1'b0;
          if (!lane_link_reset && !desc_asked && !desc_waiting && !line_req_held && lines_idle) begin
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // confirmations free segments in ring order
      if (frame_confirm) begin
        oldest      <= oldest_wraps ? 6'd0 : oldest + 6'd1;
        oldest_base <= oldest_wraps ? line_t'(0) : oldest_base + cfg_lines[LINE_BITS-1:0];
        restart     <= 1'b0;
      end
      pending <= pending + 7'(frame_done && !cut) - 7'(frame_confirm);

      // A link reset drops the frames in the FIFO, and every unconfirmed
      // frame is written again from the oldest.
      if (lane_link_reset) begin
        segment      <= oldest;
        segment_base <= oldest_base;
        pending      <= '0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (state == DESC && desc_rd_valid && desc_waiting) begin
      descriptor <= desc_rd_data[DESC_BITS-1:0];
    end
  end

endmodule
