// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real PERIOD      = 40.0;
  localparam int  MARKER_BITS = 24;
  localparam int  SHOWN       = 4;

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

  // the 16k part's netlist under the define ACQMEM_16K, which its make
  // rules set; the two top modules have the same ports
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

  // ---------------------------------------------------------------- shift clocks
  always #(PERIOD / 2) lane_clk = ~lane_clk;
  always #(PERIOD / 2) link_clk = ~link_clk;

  // ---------------------------------------------------------------- chain lengths
  int length [CHAINS];
  int stream_bits [CHAINS];
  int shifts;

  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan chain %0d: no length given (+chain%0d=N)", chain, chain);
      end
      stream_bits[chain] = 2 * (2 * length[chain] + MARKER_BITS);
      if (stream_bits[chain] + length[chain] > shifts) begin
        shifts = stream_bits[chain] + length[chain];
      end
    end
  end

  // Each half is a 0011 fill of one chain length, the marker and a second
  // fill. The marker's runs of four ones and four zeros cannot match the fill
  // at any shift, so a chain that is short by any number of flops fails. A
  // chain that is long shows the unknown state its extra flop started in.
  function automatic logic stream_bit(int chain, int index);
    int half;
    int position;
    logic value;
    half = 2 * length[chain] + MARKER_BITS;
    if (index < 0 || index >= 2 * half) begin
      return 1'b0;
    end
    position = index % half;
    if (position < length[chain] || position >= length[chain] + MARKER_BITS) begin
      value = position[1];
    end else if (position < length[chain] + 4) begin
      value = 1'b1;
    end else if (position < length[chain] + 20) begin
      value = length[chain][19 - (position - length[chain])];
    end else begin
      value = 1'b0;
    end
    return (index < half) ? value : ~value;
  endfunction

  // ---------------------------------------------------------------- shift and compare
  // Inputs change on the falling edge. After shift k, scan_out of a chain of
  // L flops holds stream bit k - L, read just before the next rising edge.
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed;

  initial begin
    test_mode     = 1'b1;
    scan_en       = 1'b1;
    lane_rst_n    = 1'b1;
    link_rst_n    = 1'b1;
    adc_data      = '0;
    trig_in       = 1'b0;
    link_dn_valid = 1'b0;
    link_dn_data  = '0;
    link_up_ready = 1'b0;
    scan_in       = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain]   = 0;
      unknown[chain] = 0;
    end

    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end

    for (int shift = 1; shift <= shifts; shift++) begin
      @(posedge lane_clk);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, shift);
      end
      #(PERIOD / 2 - 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - length[chain];
        if (index < 0 || index >= stream_bits[chain]) begin
          continue;
        end
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
          if (unknown[chain] + wrong[chain] <= SHOWN) begin
            $display("scan chain %0d: scan_out is %b after %0d shifts (stream bit %0d)",
                     chain, scan_out[chain], shift, index);
          end
        end else if (scan_out[chain] !== stream_bit(chain, index)) begin
          wrong[chain]++;
          if (unknown[chain] + wrong[chain] <= SHOWN) begin
            $display("scan chain %0d: scan_out is %b after %0d shifts, stream bit %0d was %b",
                     chain, scan_out[chain], shift, index, stream_bit(chain, index));
          end
        end
      end
    end

    // ---------------------------------------------------------------- verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != stream_bits[chain] || wrong[chain] != 0 || unknown[chain] != 0) begin
        failed++;
        $error("scan chain %0d: FAILED, %0d flops, %0d of %0d bits checked, %0d wrong, %0d unknown",
               chain, length[chain], checked[chain], stream_bits[chain], wrong[chain], unknown[chain]);
      end else begin
        $display("scan chain %0d: flushed, %0d flops, %0d bits checked", chain, length[chain], checked[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan shift: all %0d chains flushed in %0d shifts", CHAINS, shifts);
    end else begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
