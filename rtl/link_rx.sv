// ============================================================================
// link_rx.sv
// Downstream register packet parser
// ============================================================================

module link_rx (
  input  logic        link_clk,
  input  logic        link_rst_n_sync,
  input  logic        scan_en,

  // downstream stream
  input  logic        link_dn_valid,
  output logic        link_dn_ready,
  input  logic [31:0] link_dn_data,

  // commands to the register file
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [7:0]  cmd_tag,
  output logic [31:0] cmd_data,
  input  logic        cmd_ready,
  output logic        bad_opcode
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;

  logic        have_command;
  logic        have_data;
  logic        accept;
  logic        take_command;
  logic        take_data;
  logic        word_is_read;
  logic        word_is_write;
  logic        complete_next;

  assign accept        = link_dn_valid && link_dn_ready;
  assign word_is_write = (link_dn_data[31:28] == OP_WRITE);
  assign word_is_read  = (link_dn_data[31:28] == OP_READ);
  assign take_command  = accept && !have_command;
  assign take_data     = accept && have_command;

  assign cmd_valid = have_command && (!cmd_write || have_data);

  // Ready is registered: it falls for the cycle after a command is complete
  // and rises again once the register file has executed it.
  assign complete_next = (cmd_valid && !cmd_ready)
                      || (take_command && word_is_read)
                      || take_data;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      have_command  <= 1'b0;
      have_data     <= 1'b0;
      link_dn_ready <= 1'b0;
      bad_opcode    <= 1'b0;
    end else begin
      bad_opcode    <= take_command && !word_is_write && !word_is_read;
      link_dn_ready <= !complete_next;
      if (cmd_valid && cmd_ready) begin
        have_command <= 1'b0;
        have_data    <= 1'b0;
      end else if (take_command) begin
        have_command <= word_is_write || word_is_read;
      end else if (take_data) begin
        have_data <= 1'b1;
      end
    end
  end

  logic command_clk;
  logic data_clk;

  clock_gate u_command_gate (
    .clk     (link_clk),
    .enable  (take_command),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  clock_gate u_data_gate (
    .clk     (link_clk),
    .enable  (take_data),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_write <= word_is_write;
    cmd_tag   <= link_dn_data[15:8];
    cmd_addr  <= link_dn_data[7:0];
  end

  always_ff @(posedge data_clk) begin
    cmd_data <= link_dn_data;
  end

endmodule
