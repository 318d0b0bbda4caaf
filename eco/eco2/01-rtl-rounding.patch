--- a/rtl/trigger_interp.sv
+++ b/rtl/trigger_interp.sv
@@ -185,9 +185,19 @@
   end
 
   // ---------------------------------------------------------------- result
-  // The result stage has no logic of its own. The remainder and divisor of
-  // the last divider stage are registered for a later rounding step and have
-  // no load here.
+  // The seventh restoring step gives the half bit, which rounds the quotient
+  // half up. A quotient of 63 with the half bit set would give 64 and stays
+  // at 63 instead. The step reads the remainder and divisor of the last
+  // divider stage, which hold stale values without a crossing, so the half
+  // bit is cleared there as the quotient is.
+  logic [12:0] seventh_step;
+  logic        half_bit;
+  logic [6:0]  rounded;
+
+  assign seventh_step = restoring_step(g_divide[3].remainder, g_divide[3].divisor);
+  assign half_bit = seventh_step[12] & g_divide[3].valid;
+  assign rounded = {1'b0, g_divide[3].quotient} + 7'(half_bit);
+
   always_ff @(posedge lane_clk or negedge lane_rst_n_sync) begin
     if (!lane_rst_n_sync) begin
       fine_valid <= 1'b0;
@@ -196,7 +206,7 @@
     end else begin
       fine_valid <= g_divide[3].valid;
       fine_lane <= g_divide[3].lane;
-      fine_position <= g_divide[3].quotient;
+      fine_position <= rounded[6] ? 6'd63 : rounded[5:0];
     end
   end
 
