diff -ruN a/rtl/acqmem_body.svh b/rtl/acqmem_body.svh
--- a/rtl/acqmem_body.svh
+++ b/rtl/acqmem_body.svh
@@ -41,6 +41,7 @@
   logic [6:0]           unread;
   logic [5:0]           newest_index;
   logic [23:0]          newest_number;
+  logic                 take_back;
 
   logic [383:0]         line_data;
   logic                 line_ready;
@@ -225,6 +226,7 @@
     .unread          (unread),
     .newest_index    (newest_index),
     .newest_number   (newest_number),
+    .take_back       (take_back),
     .seg_full        (seg_full),
     .seg_free        (seg_free),
     .seg_free_id     (seg_free_id),
@@ -250,7 +252,7 @@
   );
 
   // ---------------------------------------------------------------- readout
-  // The frame cut serves a later revision that overwrites segments in readout.
+  // A segment taken back by the manager cuts its frame, or makes it stale.
   burst_scheduler #(
     .RING_LINES (RING_LINES)
   ) u_burst_scheduler (
@@ -270,7 +272,7 @@
     .desc_rd_grant   (desc_rd_grant),
     .desc_rd_valid   (desc_rd_valid),
     .desc_rd_data    (desc_rd_data),
-    .frame_cut       (1'b0),
+    .frame_cut       (take_back),
     .newest_index    (newest_index),
     .newest_number   (newest_number),
     .frame_confirm   (frame_confirm),
diff -ruN a/rtl/burst_scheduler.sv b/rtl/burst_scheduler.sv
--- a/rtl/burst_scheduler.sv
+++ b/rtl/burst_scheduler.sv
@@ -85,6 +85,7 @@
   logic [5:0]            oldest;
   line_t                 oldest_base;
   logic [6:0]            pending;
+  logic [3:0]            stale;
   logic [6:0]            newer;
   logic [6:0]            newer_held;
   logic                  frame_restart;
@@ -107,6 +108,15 @@
   logic                  segment_wraps;
   logic                  frame_done;
   logic                  filler_due;
+  logic                  live_none;
+  logic                  stale_step;
+  logic                  frame_open;
+  logic                  frame_hit;
+  logic                  cutting;
+  logic                  frame_moves;
+  logic                  oldest_steps;
+  logic [5:0]            oldest_next;
+  line_t                 oldest_base_next;
 
   // ---------------------------------------------------------------- descriptor fields
   logic [39:0]           desc_time_tag;
@@ -126,19 +136,37 @@
 
   assign unused_desc_spare = desc_rd_data[63:DESC_BITS];
 
+  // ---------------------------------------------------------------- take-back
+  // frame_cut takes back the oldest unconfirmed segment. With every pending
+  // frame stale it is the segment of the frame in flight, which is cut from
+  // this cycle on, or of the next frame, which then moves to the new oldest.
+  // Otherwise the oldest pending frame, already whole in the FIFO, is stale.
+  assign live_none   = (pending == 7'(stale));
+  assign frame_open  = (state inside {LOAD, FRAME, TRAILER, WRITTEN}) || (state == DESC && desc_waiting);
+  assign frame_hit   = frame_cut && live_none && !cut && frame_open;
+  assign frame_moves = frame_cut && live_none && !frame_open;
+  assign cutting     = cut || frame_hit;
+
+  // Stale frames are unconfirmed frames in the FIFO, at least 27 words each,
+  // so no more than ten are pending and four bits hold the count. A cut frame
+  // only ends while every pending frame is stale, so the two steps never meet.
+  assign stale_step = (frame_cut && !live_none) || (frame_done && cutting);
+
   // ---------------------------------------------------------------- requests
   assign desc_rd_req  = desc_asked;
   assign desc_rd_addr = segment;
 
-  // A line request, once raised, stays up with its address until granted.
-  assign line_rd_req  = line_req_held
-                     || (state == FRAME && !cut && !lane_link_reset && lines_left != '0 && line_space);
+  // A line request, once raised, stays up with its address until granted,
+  // unless its segment is taken back.
+  assign line_rd_req  = (line_req_held
+                         || (state == FRAME && !lane_link_reset && lines_left != '0 && line_space))
+                     && !cutting;
   assign line_rd_addr = line_addr;
   assign line_reserve = line_rd_req && line_rd_grant;
-  assign line_flush   = (state == ABORT) || cut;
+  assign line_flush   = (state == ABORT) || cutting;
 
   // ---------------------------------------------------------------- control words
-  assign filler_due = cut && (header_step == 2'd2) && (word_count != frame_words);
+  assign filler_due = cutting && (header_step == 2'd2) && (word_count != frame_words);
   assign ctrl_valid = (state == FRAME && (header_step != 2'd2 || filler_due)) || (state == TRAILER);
   assign ctrl_last  = (state == TRAILER);
 
@@ -157,9 +185,14 @@
   // ---------------------------------------------------------------- completion
   // A segment is freed only when the host has taken its frame's trailer, so
   // the frames still in the FIFO can be sent again after a link reset.
+  // A confirmation while stale frames wait, or in the cycle of a take-back,
+  // belongs to a stale frame and frees nothing.
   assign frame_done    = (state == WRITTEN) && last_written;
-  assign seg_free      = frame_confirm;
+  assign seg_free      = frame_confirm && (stale == '0) && !frame_cut;
   assign seg_free_id   = oldest;
+  assign oldest_steps  = seg_free || frame_cut;
+  assign oldest_next   = !oldest_steps ? oldest : oldest_wraps ? 6'd0 : oldest + 6'd1;
+  assign oldest_base_next = !oldest_steps ? oldest_base : oldest_wraps ? line_t'(0) : oldest_base + cfg_lines[LINE_BITS-1:0];
   assign segment_wraps = ({1'b0, segment} + 7'd1 == cfg_nseg);
   assign oldest_wraps  = ({1'b0, oldest} + 7'd1 == cfg_nseg);
   assign sched_idle    = (state == IDLE);
@@ -193,6 +226,7 @@
       oldest        <= '0;
       oldest_base   <= '0;
       pending       <= '0;
+      stale         <= '0;
       newer_held    <= '0;
     end else begin
       line_req_held <= line_rd_req && !line_rd_grant;
@@ -219,7 +253,7 @@
         data_count <= data_count + word_t'(1);
       end
 
-      if (frame_cut && state inside {LOAD, FRAME, TRAILER, WRITTEN}) begin
+      if (frame_hit) begin
         cut <= 1'b1;
       end
 
@@ -232,7 +266,7 @@
             segment_base <= '0;
             oldest       <= '0;
             oldest_base  <= '0;
-          end else if (seg_full[segment] && pending != cfg_nseg && !lane_link_reset) begin
+          end else if (seg_full[segment] && pending != cfg_nseg && !lane_link_reset && !frame_cut) begin
             desc_asked <= 1'b1;
             trig_count <= newest_number[TRIG_BITS-1:0];
             newer_held <= newer;
@@ -277,7 +311,12 @@
         end
 
         WRITTEN: begin
-          if (frame_done) begin
+          if (frame_done && cutting) begin
+            segment      <= oldest_next;
+            segment_base <= oldest_base_next;
+            cut          <= 1'b0;
+            state        <= IDLE;
+          end else if (frame_done) begin
             segment      <= segment_wraps ? 6'd0 : segment + 6'd1;
             segment_base <= segment_wraps ? line_t'(0) : segment_base + cfg_lines[LINE_BITS-1:0];
             cut          <= 1'b0;
@@ -297,20 +336,34 @@
         default: state <= IDLE;
       endcase
 
-      // confirmations free segments in ring order
+      // A frame not yet begun moves past a segment taken back.
+      if (frame_moves) begin
+        segment      <= oldest_next;
+        segment_base <= oldest_base_next;
+        desc_asked   <= 1'b0;
+        if (state == DESC) begin
+          state <= IDLE;
+        end
+      end
+
+      // confirmations and take-backs free segments in ring order
+      if (oldest_steps) begin
+        oldest      <= oldest_next;
+        oldest_base <= oldest_base_next;
+      end
       if (frame_confirm) begin
-        oldest      <= oldest_wraps ? 6'd0 : oldest + 6'd1;
-        oldest_base <= oldest_wraps ? line_t'(0) : oldest_base + cfg_lines[LINE_BITS-1:0];
-        restart     <= 1'b0;
+        restart <= 1'b0;
       end
-      pending <= pending + 7'(frame_done && !cut) - 7'(frame_confirm);
+      pending <= pending + 7'(frame_done) - 7'(frame_confirm);
+      stale   <= stale + 4'(stale_step) - 4'(frame_confirm && !seg_free);
 
       // A link reset drops the frames in the FIFO, and every unconfirmed
-      // frame is written again from the oldest.
+      // frame is written again from the oldest. Stale and cut frames are not.
       if (lane_link_reset) begin
-        segment      <= oldest;
-        segment_base <= oldest_base;
+        segment      <= oldest_next;
+        segment_base <= oldest_base_next;
         pending      <= '0;
+        stale        <= '0;
       end
     end
   end
diff -ruN a/rtl/segment_manager.sv b/rtl/segment_manager.sv
--- a/rtl/segment_manager.sv
+++ b/rtl/segment_manager.sv
@@ -35,6 +35,7 @@
   output logic [6:0]                    unread,
   output logic [5:0]                    newest_index,
   output logic [23:0]                   newest_number,
+  output logic                          take_back,
 
   output logic [63:0]                   seg_full,
   input  logic                          seg_free,
@@ -327,6 +328,8 @@
   logic       stop_request;
   logic       rearm_go;
   logic       rearm_full;
+  logic       overwrite;
+  logic       overrun;
   logic       stop_abandon;
 
   assign next_wrap = seg_index == nseg_last;
@@ -355,10 +358,13 @@
   assign free_bypass   = multi & seg_free & (seg_free_id == next_index);
   assign next_free_now = next_free | free_bypass;
 
-  // stop branch
+  // overwrite branch
+  // With two or more segments the next one is always armed. When it is not
+  // free it is the scheduler's oldest unconfirmed segment, which is taken back.
   assign stop_request = stop_pending | acq_stop;
-  assign rearm_go     = next_free_now & !stop_request;
-  assign rearm_full   = !next_free_now & !stop_request;
+  assign rearm_go     = multi & !stop_request;
+  assign rearm_full   = !multi & !stop_request;
+  assign overwrite    = !next_free_now;
 
   // STOP abandons an armed segment that has not been triggered
   assign stop_abandon = acq_stop & !triggered & !accept;
@@ -371,6 +377,8 @@
       triggered    <= 1'b0;
       rearm_due    <= 1'b0;
       rearm_late   <= 1'b0;
+      overrun      <= 1'b0;
+      take_back    <= 1'b0;
     end else if (acq_start) begin
       running      <= 1'b1;
       stopped_full <= 1'b0;
@@ -378,6 +386,8 @@
       triggered    <= 1'b0;
       rearm_due    <= 1'b0;
       rearm_late   <= 1'b0;
+      overrun      <= 1'b0;
+      take_back    <= 1'b0;
     end else begin
       if (rearm_due) begin
         running <= rearm_go;
@@ -389,6 +399,11 @@
         stopped_full <= 1'b1;
       end
 
+      if (rearm_due & rearm_go) begin
+        overrun <= overwrite;
+      end
+      take_back <= rearm_due & rearm_go & overwrite;
+
       if (acq_stop & running & (triggered | accept)) begin
         stop_pending <= 1'b1;
       end
@@ -508,7 +523,7 @@
   // re-arm is its number even when the new segment accepts a trigger at once.
   // Only the bits that header word 1 carries are staged.
   always_ff @(posedge stage_clk) begin
-    stage_desc   <= {DESC_PAD'(0), 1'b0, trig_external, last_addr, offset, trig_fine, trig_cycle, trig_lane_held};
+    stage_desc   <= {DESC_PAD'(0), overrun, trig_external, last_addr, offset, trig_fine, trig_cycle, trig_lane_held};
     stage_index  <= seg_index;
     stage_number <= trig_count[TRIG_BITS-1:0];
   end
@@ -550,11 +565,15 @@
   // ---------------------------------------------------------------- finished segments
   // The freed slot is decoded in a unit of its own, which synthesis keeps
   // apart from the flags' logic, so that a later revision can add a clear
-  // term at its enable alone.
+  // term at its enable alone. A take-back clears the scheduler's oldest
+  // segment there, and the scheduler holds seg_free low in that cycle.
+  logic        seg_take;
   logic [63:0] seg_clear;
 
+  assign seg_take = seg_free | take_back;
+
   slot_decoder u_clear_decoder (
-    .enable (seg_free),
+    .enable (seg_take),
     .index  (seg_free_id),
     .select (seg_clear)
   );
@@ -571,7 +590,7 @@
           seg_full[index] <= 1'b0;
         end
       end
-      unread <= unread + 7'(desc_write) - 7'(seg_free);
+      unread <= unread + 7'(desc_write) - 7'(seg_take);
     end
   end
 
