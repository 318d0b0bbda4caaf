// ============================================================================
// acqmem_tb_pkg.sv
// Constants and reference arithmetic of the testbench
// ============================================================================

package acqmem_tb_pkg;

  // ---------------------------------------------------------------- part
  // Ring depth, ID and the widths and places of the fields that follow from
  // the ring depth, as the interface gives them for each part
`ifdef ACQMEM_16K
  localparam int          RING_LINES  = 512;
  localparam logic [31:0] ID_VALUE    = 32'h4151_3136;
  localparam int          COUNT_BITS  = 21;
  localparam int          COUNT_LSB   = 39;
  localparam int          PRE_BITS    = 14;
  localparam int          PRE_LSB     = 25;
  localparam int          LINES_BITS  = 10;
  localparam int          LINES_LSB   = 15;
  localparam int          DECIM_LSB   = 12;
  localparam int          LENGTH_BITS = 12;
  localparam int          VALID_BITS  = 12;
`else
  localparam int          RING_LINES  = 256;
  localparam logic [31:0] ID_VALUE    = 32'h4151_4D31;
  localparam int          COUNT_BITS  = 24;
  localparam int          COUNT_LSB   = 36;
  localparam int          PRE_BITS    = 13;
  localparam int          PRE_LSB     = 23;
  localparam int          LINES_BITS  = 9;
  localparam int          LINES_LSB   = 14;
  localparam int          DECIM_LSB   = 11;
  localparam int          LENGTH_BITS = 11;
  localparam int          VALID_BITS  = 11;
`endif

  // Waits that span a number of segments grow with the ring depth.
  localparam int RING_SCALE = RING_LINES / 256;

  // ---------------------------------------------------------------- register map
  localparam logic [7:0] A_ID         = 8'h00;
  localparam logic [7:0] A_CTRL       = 8'h01;
  localparam logic [7:0] A_STATUS     = 8'h02;
  localparam logic [7:0] A_ERROR      = 8'h03;
  localparam logic [7:0] A_DECIM      = 8'h04;
  localparam logic [7:0] A_NSEG       = 8'h05;
  localparam logic [7:0] A_PRETRIG    = 8'h06;
  localparam logic [7:0] A_TRIG_DELAY = 8'h07;
  localparam logic [7:0] A_LEVEL      = 8'h08;
  localparam logic [7:0] A_HYST       = 8'h09;
  localparam logic [7:0] A_SLOPE      = 8'h0A;
  localparam logic [7:0] A_TRIG_COUNT = 8'h0B;
  localparam logic [7:0] A_SCRATCH    = 8'h0C;

  localparam logic [31:0] ERR_START_ILLEGAL = 32'h1;
  localparam logic [31:0] ERR_START_BUSY    = 32'h2;
  localparam logic [31:0] ERR_BAD_OPCODE    = 32'h4;
  localparam logic [31:0] ERR_BAD_ADDRESS   = 32'h8;

  localparam logic [31:0] ST_RUNNING      = 32'h01;
  localparam logic [31:0] ST_STOPPED_FULL = 32'h02;
  localparam logic [31:0] ST_ALL_READ     = 32'h04;
  localparam logic [31:0] ST_LANE_RESET   = 32'h08;
  localparam logic [31:0] ST_BUSY         = 32'h10;

  localparam logic [63:0] FILLER = 64'hF000_0000_0000_0000;

  // ---------------------------------------------------------------- register fields
  // Writable bits of each read/write register, zero for the others.
  function automatic logic [31:0] reg_mask(logic [7:0] addr);
    case (addr)
      A_DECIM:      return 32'h0000_0007;
      A_NSEG:       return 32'h0000_007F;
      A_PRETRIG:    return (32'd1 << PRE_BITS) - 32'd1;
      A_TRIG_DELAY: return 32'h0000_001F;
      A_LEVEL:      return 32'h0000_0FFF;
      A_HYST:       return 32'h0000_0FFF;
      A_SLOPE:      return 32'h0000_0001;
      A_SCRATCH:    return 32'hFFFF_FFFF;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(logic [7:0] addr);
    case (addr)
      A_NSEG:       return 32'd1;
      A_TRIG_DELAY: return 32'd6;
      A_LEVEL:      return 32'h800;
      A_HYST:       return 32'h010;
      default:      return 32'h0;
    endcase
  endfunction

  // ---------------------------------------------------------------- acquisition arithmetic
  function automatic int lines_per_segment(int nseg);
    return (nseg >= 1) ? RING_LINES / nseg : 0;
  endfunction

  // Segment count whose segments are as long as nseg segments of the 8k part,
  // for runs whose frames must fit the FIFO whole or whose trigger spacing
  // must exceed a segment
  function automatic int segments_as_8k(int nseg);
    return nseg * RING_SCALE;
  endfunction

  function automatic int pretrig_max(int nseg, int decim, int delay);
    int k;
    k = 16 >> decim;
    return 32 * lines_per_segment(nseg) - 32 - delay * k;
  endfunction

  function automatic bit set_legal(int decim, int nseg, int pretrig, int delay);
    if (decim > 4) return 0;
    if (nseg < 1 || nseg > 64) return 0;
    if (delay < 5 || delay > 31) return 0;
    if (pretrig_max(nseg, decim, delay) < 0) return 0;
    return pretrig <= pretrig_max(nseg, decim, delay);
  endfunction

  // Fine position between the samples a and b around a crossing, after the
  // slope transform.
  function automatic int fine_position(int a, int b, int level);
    int f;
    f = (64 * (level - a)) / (b - a);
    return (f > 63) ? 63 : f;
  endfunction

endpackage
