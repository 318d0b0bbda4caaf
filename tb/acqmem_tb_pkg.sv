// ============================================================================
// acqmem_tb_pkg.sv
// Constants and reference arithmetic of the testbench
// ============================================================================

package acqmem_tb_pkg;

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

  localparam logic [31:0] ID_VALUE = 32'h4151_4D31;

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
      A_PRETRIG:    return 32'h0000_1FFF;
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
    return (nseg >= 1) ? 256 / nseg : 0;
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
