// ============================================================================
// reset_sim_tb.sv
// Known control outputs of a netlist after reset
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  localparam real LANE_PERIOD   = 1000.0 / 140.0;
  localparam real LINK_PERIOD   = 10.0;
  localparam real LINK_PHASE    = 1.3;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  AFTER_CYCLES  = 400;
  localparam int  SHOWN         = 8;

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

  // ---------------------------------------------------------------- clocks
  always #(LANE_PERIOD / 2) lane_clk = ~lane_clk;

  initial begin
    #(LINK_PHASE);
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  // ---------------------------------------------------------------- stimulus
  // Every input holds a known value from time zero. The resets are released
  // between clock edges, one domain after the other. One read of ID then
  // brings link_up_valid high, and its response is held back for a while so
  // that link_up_data is sampled over several cycles.
  localparam logic [31:0] READ_ID     = 32'h2000_5A00;
  localparam int          IDLE_CYCLES = 20;
  localparam int          WAIT_CYCLES = 100;
  localparam int          HOLD_CYCLES = 10;

  logic lane_checking = 1'b0;
  logic link_checking = 1'b0;
  logic done          = 1'b0;
  logic accepted;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    lane_rst_n    = 1'b0;
    link_rst_n    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    adc_data      = '0;
    trig_in       = 1'b0;
    link_dn_valid = 1'b0;
    link_dn_data  = '0;
    link_up_ready = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge lane_clk);
    lane_checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge link_clk);
    link_checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge lane_clk);
    #(LANE_PERIOD / 3) lane_rst_n = 1'b1;
    repeat (RESET_CYCLES / 2) @(posedge link_clk);
    #(LINK_PERIOD / 3) link_rst_n = 1'b1;

    // read of ID
    repeat (IDLE_CYCLES) @(posedge link_clk);
    @(negedge link_clk);
    link_dn_data  = READ_ID;
    link_dn_valid = 1'b1;
    accepted      = 1'b0;
    for (int cycle = 0; cycle < WAIT_CYCLES && !accepted; cycle++) begin
      accepted = (link_dn_ready === 1'b1);
      @(negedge link_clk);
    end
    link_dn_valid = 1'b0;
    link_dn_data  = '0;
    for (int cycle = 0; cycle < WAIT_CYCLES && link_up_valid !== 1'b1; cycle++) begin
      @(negedge link_clk);
    end
    repeat (HOLD_CYCLES) @(negedge link_clk);
    link_up_ready = 1'b1;

    repeat (AFTER_CYCLES) @(posedge lane_clk);
    done = 1'b1;
  end

  // ---------------------------------------------------------------- checks
  // scan_out is left out because in functional mode it carries the last
  // register of each chain, which is often a data register without reset.
  int          lane_samples  = 0;
  int          link_samples  = 0;
  int          valid_samples = 0;
  int          failures      = 0;
  logic [63:0] response;

  always @(negedge lane_clk) begin
    if (lane_checking && !done) begin
      lane_samples++;
      if ($isunknown(trig_out)) begin
        failures++;
        if (failures <= SHOWN) begin
          $display("reset sim: trig_out is %b at %t (lane_rst_n %b)", trig_out, $realtime, lane_rst_n);
        end
      end
    end
  end

  always @(negedge link_clk) begin
    if (link_checking && !done) begin
      link_samples++;
      if ($isunknown({link_dn_ready, link_up_valid, link_up_last})) begin
        failures++;
        if (failures <= SHOWN) begin
          $display("reset sim: link_dn_ready %b, link_up_valid %b, link_up_last %b at %t (link_rst_n %b)",
                   link_dn_ready, link_up_valid, link_up_last, $realtime, link_rst_n);
        end
      end
      if (link_up_valid === 1'b1) begin
        valid_samples++;
        response = link_up_data;
        if ($isunknown(link_up_data)) begin
          failures++;
          if (failures <= SHOWN) begin
            $display("reset sim: link_up_data %h with link_up_valid at %t", link_up_data, $realtime);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- verdict
  initial begin
    wait (done);
    #(LINK_PERIOD);
    if (lane_samples < AFTER_CYCLES || link_samples < AFTER_CYCLES / 2) begin
      $error("reset sim: FAILED, only %0d lane and %0d link samples were taken", lane_samples, link_samples);
    end else if (failures != 0) begin
      $error("reset sim: FAILED, %0d unknown control outputs in %0d lane and %0d link samples",
             failures, lane_samples, link_samples);
    end else if (!accepted || valid_samples == 0) begin
      $error("reset sim: FAILED, the read of ID was %0s and link_up_valid was high in %0d samples",
             accepted ? "accepted" : "not accepted", valid_samples);
    end else begin
      $display("reset sim: control outputs known in %0d lane and %0d link samples, %0d with link_up_valid high (response %h)",
               lane_samples, link_samples, valid_samples, response);
    end
    $finish;
  end

endmodule
