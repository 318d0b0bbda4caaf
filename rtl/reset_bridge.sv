// ============================================================================
// reset_bridge.sv
// Synchronous reset views and side clears
// ============================================================================

module reset_bridge (
  input  logic lane_clk,
  input  logic lane_rst_n_sync,
  input  logic link_clk,
  input  logic link_rst_n_sync,

  output logic lane_link_reset,
  output logic lane_side_clear,
  output logic link_lane_reset,
  output logic link_side_clear
);

  // A domain's side stays cleared after its own reset until the other side
  // has been seen cleared (await). A side that follows the other domain's
  // reset releases four cycles after its hold ends and drops its acknowledge
  // at once, so the other side never takes a stale acknowledge for a fresh one.
  // The link side also stays cleared while the lane side is, because the lane
  // side realigns the configuration handshake during its clear.
  localparam logic [2:0] TAIL = 3'd4;

  logic       lane_await;
  logic       lane_side_hold;
  logic       lane_ack;
  logic       lane_cleared;
  logic       lane_cleared_link;
  logic       lane_cleared_seen;
  logic       lane_ack_seen;
  logic       lane_ack_link;
  logic [2:0] lane_tail;

  logic       link_await;
  logic       link_side_hold;
  logic       link_ack;
  logic       link_ack_seen;
  logic       link_ack_lane;
  logic [2:0] link_tail;

  // ================================================================ lane domain

  // ---------------------------------------------------------------- link reset view
  sync_2ff u_link_view (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (link_await),
    .q     (lane_link_reset)
  );

  sync_2ff u_link_ack_sync (
    .clk   (lane_clk),
    .rst_n (lane_rst_n_sync),
    .d     (link_ack),
    .q     (link_ack_lane)
  );

  // ---------------------------------------------------------------- lane side clear
  assign lane_side_hold  = lane_await || lane_link_reset;
  assign lane_side_clear = lane_side_hold || (lane_tail != TAIL);

  always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
    if (!lane_rst_n_sync) begin
      lane_await    <= 1'b1;
      lane_ack      <= 1'b1;
      lane_cleared  <= 1'b1;
      link_ack_seen <= 1'b0;
      lane_tail     <= '0;
    end else begin
      link_ack_seen <= link_ack_lane;
      if (link_ack_seen) begin
        lane_await <= 1'b0;
      end
      lane_ack     <= lane_side_hold;
      lane_cleared <= lane_side_clear;
      if (lane_side_hold) begin
        lane_tail <= '0;
      end else if (lane_tail != TAIL) begin
        lane_tail <= lane_tail + 3'd1;
      end
    end
  end

  // ================================================================ link domain

  // ---------------------------------------------------------------- lane reset view
  sync_2ff u_lane_view (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (lane_await),
    .q     (link_lane_reset)
  );

  sync_2ff u_lane_ack_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (lane_ack),
    .q     (lane_ack_link)
  );

  sync_2ff u_lane_cleared_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n_sync),
    .d     (lane_cleared),
    .q     (lane_cleared_link)
  );

  // ---------------------------------------------------------------- link side clear
  assign link_side_hold  = link_await || link_lane_reset;
  assign link_side_clear = link_side_hold || (link_tail != TAIL) || lane_cleared_seen;

  always_ff @(posedge link_clk or negedge link_rst_n_sync) begin
    if (!link_rst_n_sync) begin
      link_await        <= 1'b1;
      link_ack          <= 1'b1;
      lane_ack_seen     <= 1'b0;
      lane_cleared_seen <= 1'b1;
      link_tail         <= '0;
    end else begin
      lane_ack_seen     <= lane_ack_link;
      lane_cleared_seen <= lane_cleared_link;
      if (lane_ack_seen) begin
        link_await <= 1'b0;
      end
      link_ack <= link_side_hold;
      if (link_side_hold) begin
        link_tail <= '0;
      end else if (link_tail != TAIL) begin
        link_tail <= link_tail + 3'd1;
      end
    end
  end

endmodule
