diff -ruN a/tb/acqmem_tb.sv b/tb/acqmem_tb.sv
--- a/tb/acqmem_tb.sv
+++ b/tb/acqmem_tb.sv
@@ -37,6 +37,15 @@
   // Lane edges per sweep step, at this many offsets of the link clock
   localparam int PHASES = 5;
 
+  // Host release that writes frame 0's trailer into the FIFO at segment 1's
+  // terminal line, in link cycles after the one that brings the trailer to
+  // the port there
+  localparam int TRAILER_RELEASE_LEAD = 260;
+  localparam int TRAILER_RELEASE_SPAN = 1;
+
+  // Host stop word in frame 0 whose run cuts frame 1 within its data
+  localparam int HEADER_CUT_PROBE = 180;
+
   localparam int WAVE_QUIET = 0;
   localparam int WAVE_RAMP  = 1;
   localparam int WAVE_CASE  = 2;
@@ -240,6 +249,18 @@
   bit [63:0] cut_copy [0:MAX_FRAME];
   bit [63:0] last_h0;
 
+  // frames of the acquisition by TRIG_COUNT, for the overwrite checks
+  localparam int TC_MAX = 4096;
+  byte tc_seen    [0:TC_MAX-1];
+  int  tc_end     [0:TC_MAX-1];
+  int  tc_trailer [0:TC_MAX-1];
+  int  tc_valid   [0:TC_MAX-1];
+  int  overwrite_cuts;
+  int  overrun_frames;
+  int  count_gaps;
+  bit  restart_seen;
+  bit  restart_again;
+
   // acquisition under check
   bit acq_on;
   bit acq_new_ok;
@@ -531,6 +552,8 @@
 
   always @(negedge link_rst_n) if (bench_ready) begin
     link_fall_edge = link_cyc;
+    if (acq_on && restart_seen)
+      restart_again = 1;
     link_rst_in_cycle = 1;
     link_rst_event = 1;
     link_cut_due = 1;
@@ -1184,6 +1207,19 @@
                      tc, age));
     if (resend_next >= 0 && tc != resend_next)
       fail($sformatf("frame TRIG_COUNT %0d sent again after TRIG_COUNT %0d", tc, resend_next - 1));
+
+    // a copy cut by an overwrite keeps the first copy's words up to its cut
+    if (complete && fb[nw - 1][59:58] == 2'd1) begin
+      for (int w = 0; w < 2 + int'(fb[nw - 1][VALID_BITS-1:0]) && w < nw - 1; w++)
+        if (fb[w] !== kept_word[slot][w]) begin
+          fail($sformatf("frame TRIG_COUNT %0d sent again and cut differs from its first copy at word %0d", tc, w));
+          break;
+        end
+      cut_frame_fill(nw, tc);
+      note($sformatf("frame TRIG_COUNT %0d sent again, cut after %0d data words", tc, fb[nw - 1][VALID_BITS-1:0]));
+      resend_next = tc + 1;
+      return;
+    end
     for (int w = 0; w < nw; w++)
       if (fb[w] !== kept_word[slot][w]) begin
         fail($sformatf("frame TRIG_COUNT %0d sent again differs from its first copy at word %0d: %h, first copy %h",
@@ -1199,6 +1235,82 @@
     keep_frame(tc, nw);
   endfunction
 
+  // Words after the cut of a frame cut by an overwrite are filler words, and
+  // the trailer counts the data words before them.
+  function automatic void cut_frame_fill(int nw, int tc);
+    int valid;
+    valid = int'(fb[nw - 1][VALID_BITS-1:0]);
+    if (valid > 6 * acq_lines)
+      fail($sformatf("cut frame TRIG_COUNT %0d has VALID %0d above %0d", tc, valid, 6 * acq_lines));
+    for (int w = 2 + valid; w < nw - 1; w++)
+      if (fb[w] !== FILLER) begin
+        fail($sformatf("cut frame TRIG_COUNT %0d: word %0d after VALID %0d is %h, not a filler word", tc, w, valid, fb[w]));
+        break;
+      end
+  endfunction
+
+  // End cycle of the segment armed at c0, from the first trigger that it
+  // accepts, or -1 when it accepts none before the stop.
+  function automatic int segment_end(int c0);
+    int tt;
+    int ll;
+    int p;
+    int b;
+    for (int e = c0; e < MAXC && e < acq_stop + STOP_WINDOW; e++) begin
+      if (!trig_drv[e])
+        continue;
+      tt = e - acq_delay;
+      if (tt < c0)
+        continue;
+      ll = (xlane[tt] != NO_CROSSING) ? int'(xlane[tt]) / acq_d : 0;
+      p = acq_k * (tt - c0) + ll;
+      if (p < acq_pre)
+        continue;
+      b = 32 * ((p + acq_q + 31) / 32);
+      return c0 + b / acq_k;
+    end
+    return -1;
+  endfunction
+
+  // Arming cycle after the given number of segments whose frames never came
+  function automatic int skip_segments(int c0, int count);
+    int c;
+    c = c0;
+    for (int i = 0; i < count && c >= 0; i++)
+      c = segment_end(c);
+    return c;
+  endfunction
+
+  // OVERRUN is set when the segment was taken back from the frame of the
+  // trigger N before it: that frame never came, came cut, or came whole
+  // after the re-arm. Confirmations cross the clocks in a few lane cycles,
+  // so a trailer within 40 lane cycles of the re-arm may go either way.
+  function automatic void overrun_check(int tc, bit ov, int arm);
+    int prev;
+    if (ov)
+      overrun_frames++;
+    if (tc <= acq_nseg) begin
+      if (ov)
+        fail($sformatf("OVERRUN set on TRIG_COUNT %0d, the first use of its segment", tc));
+      return;
+    end
+    prev = tc - acq_nseg;
+    if (prev >= TC_MAX || acq_gap)
+      return;
+    if (tc_seen[prev] != 1) begin
+      if (!ov)
+        fail($sformatf("OVERRUN clear on TRIG_COUNT %0d, though frame TRIG_COUNT %0d of its segment %s", tc, prev,
+                       tc_seen[prev] == 0 ? "never came" : "was cut"));
+    end else if (arm >= 0) begin
+      if (ov && tc_trailer[prev] + 40 < arm)
+        fail($sformatf("OVERRUN set on TRIG_COUNT %0d, though frame TRIG_COUNT %0d was taken %0d lane cycles before the re-arm",
+                       tc, prev, arm - tc_trailer[prev]));
+      if (!ov && tc_trailer[prev] > arm + 40)
+        fail($sformatf("OVERRUN clear on TRIG_COUNT %0d, though frame TRIG_COUNT %0d was taken %0d lane cycles after the re-arm",
+                       tc, prev, tc_trailer[prev] - arm));
+    end
+  endfunction
+
   function automatic void check_frame(bit complete, int nw);
     bit [63:0] h0;
     bit [63:0] h1;
@@ -1227,9 +1339,15 @@
     int first_cycle;
     int end_cycle;
     bit ok;
+    bit overwritten;
+    int valid;
+    int skipped;
+    int arm;
     string what;
 
-    what = complete ? "frame" : "cut frame";
+    overwritten = complete && nw == frame_length() && fb[nw - 1][63:60] == 4'hE && fb[nw - 1][59:58] == 2'd1;
+    valid = overwritten ? int'(fb[nw - 1][VALID_BITS-1:0]) : 6 * acq_lines;
+    what = !complete ? "cut frame" : overwritten ? "overwritten frame" : "frame";
     if (!acq_on) begin
       fail($sformatf("%s received with no acquisition to check it against", what));
       return;
@@ -1245,8 +1363,6 @@
     tag = h0[39:0];
     if (h0[63:60] != 4'hA)
       fail($sformatf("header 0 %h has TYPE %h", h0, h0[63:60]));
-    if (h0[46] != 0)
-      fail($sformatf("header 0 %h has OVERRUN set", h0));
     if (h0[44:40] != 0)
       fail($sformatf("header 0 %h has bits 44..40 set", h0));
     if (nw < 2)
@@ -1293,15 +1409,24 @@
       for (int w = 0; w < nw; w++)
         cut_copy[w] = fb[w];
     end
-    if (acq_gap ? (tc < acq_last_tc + 1) : (tc != acq_last_tc + 1))
+    // Overwritten segments leave gaps in TRIG_COUNT, never with one segment.
+    skipped = 0;
+    if (acq_gap ? (tc < acq_last_tc + 1) : (tc < acq_last_tc + 1 || (tc > acq_last_tc + 1 && acq_nseg == 1)))
       fail($sformatf("TRIG_COUNT %0d after %0d", tc, acq_last_tc));
+    else if (!acq_gap)
+      skipped = tc - acq_last_tc - 1;
+    count_gaps += skipped;
     if (tc >= 1 && seg != (tc - 1) % acq_nseg)
       fail($sformatf("SEGMENT %0d with TRIG_COUNT %0d and %0d segments", seg, tc, acq_nseg));
-    if (complete && rst != restart_pending)
+    if (complete && rst != restart_pending && !(rst && restart_again))
       fail($sformatf("RESTART %0d, expected %0d (TRIG_COUNT %0d)", rst, restart_pending, tc));
+    if (complete) begin
+      restart_seen |= rst;
+      restart_again = 0;
+    end
 
     // time tag epoch
-    nsamp = complete ? 32 * acq_lines : ((nw - 2) / 6) * 32;
+    nsamp = !complete ? ((nw - 2) / 6) * 32 : 32 * (valid / 6);
     if (!epoch_known) begin
       if (nsamp == 0) begin
         note("cut frame too short to place the time tag epoch");
@@ -1322,6 +1447,7 @@
         if (complete) begin
           acq_last_tc = tc;
           acq_frames++;
+          tc_seen[tc % TC_MAX] = overwritten ? 2 : 1;
           acq_c0_known = 0;
           acq_gap = 1;
           restart_pending = 0;
@@ -1364,22 +1490,29 @@
       fail($sformatf("%s TRIG_COUNT %0d: %0d of %0d samples differ, first is sample %0d (word %0d): %h, expected %h",
                      what, tc, bad, nsamp, first_bad, 2 + 6 * (first_bad / 32) + (12 * (first_bad % 32)) / 64, seen, want));
 
-    if (!complete) begin
-      bad = partial_line_mismatch(epoch, pre, tag, nw, expected);
+    if (!complete || overwritten) begin
+      bad = partial_line_mismatch(epoch, pre, tag, complete ? 2 + valid : nw, expected);
       if (bad >= 0)
         fail($sformatf("cut frame TRIG_COUNT %0d: word %0d is %h, expected %h", tc, bad, fb[bad], expected));
-      note($sformatf("cut frame TRIG_COUNT %0d ended after %0d words", tc, nw));
-      return;
+      if (!complete) begin
+        note($sformatf("cut frame TRIG_COUNT %0d ended after %0d words", tc, nw));
+        return;
+      end
     end
 
-    // trailer
+    // trailer, STATUS 1 for a frame cut by an overwrite
     tr = fb[nw - 1];
-    if (tr[63:60] != 4'hE || tr[59:58] != 0 || tr[57:54] != 0 || (tr[47:0] >> VALID_BITS) != 0)
-      fail($sformatf("trailer %h is not a complete-frame trailer", tr));
+    if (tr[63:60] != 4'hE || tr[59:58] > 1 || tr[57:54] != 0 || (tr[47:0] >> VALID_BITS) != 0)
+      fail($sformatf("trailer %h is neither a complete nor a cut frame's trailer", tr));
     if (int'(tr[53:48]) != seg)
       fail($sformatf("trailer SEGMENT %0d, header SEGMENT %0d", tr[53:48], seg));
-    if (int'(tr[VALID_BITS-1:0]) != 6 * acq_lines)
+    if (overwritten) begin
+      cut_frame_fill(nw, tc);
+      overwrite_cuts++;
+      note($sformatf("frame TRIG_COUNT %0d cut by an overwrite after %0d data words", tc, valid));
+    end else if (int'(tr[VALID_BITS-1:0]) != 6 * acq_lines) begin
       fail($sformatf("trailer VALID %0d, expected %0d", tr[VALID_BITS-1:0], 6 * acq_lines));
+    end
 
     // segment boundaries and trigger acceptance
     kept = (ext ? 0 : lane) / acq_d;
@@ -1389,15 +1522,21 @@
       fail($sformatf("frame TRIG_COUNT %0d does not start at lane 0", tc));
     first_cycle = int'(first_idx / 16);
     end_cycle = first_cycle + 32 * acq_lines / acq_k;
+    arm = -1;
     if (acq_c0_known) begin
-      void'(accept_ok(acq_c0_next, t, kept, first_cycle, pre, 1));
+      arm = skip_segments(acq_c0_next, skipped);
+      if (arm < 0)
+        fail($sformatf("TRIG_COUNT %0d: the %0d segments after TRIG_COUNT %0d accept no trigger", tc, skipped, acq_last_tc));
+      else
+        void'(accept_ok(arm, t, kept, first_cycle, pre, 1));
     end else if (acq_frames == 0 && !acq_gap) begin
       ok = 0;
       for (int c0 = acq_start_lo; c0 <= acq_start_hi && !ok; c0++) begin
-        if (accept_ok(c0, t, kept, first_cycle, pre, 0)) begin
+        if (skip_segments(c0, skipped) >= 0 && accept_ok(skip_segments(c0, skipped), t, kept, first_cycle, pre, 0)) begin
           ok = 1;
           acq_c0_first = c0;
           acq_c0_first_known = 1;
+          arm = skip_segments(c0, skipped);
         end
       end
       if (!ok) begin
@@ -1405,6 +1544,13 @@
         void'(accept_ok(acq_start_lo + 20, t, kept, first_cycle, pre, 1));
       end
     end
+    overrun_check(tc, h0[46], arm);
+    if (tc < TC_MAX) begin
+      tc_seen[tc] = overwritten ? 2 : 1;
+      tc_end[tc] = end_cycle;
+      tc_trailer[tc] = trailer_cycle;
+      tc_valid[tc] = valid;
+    end
     acq_c0_next = end_cycle;
     acq_c0_known = 1;
     acq_last_end = end_cycle;
@@ -1413,7 +1559,9 @@
     restart_pending = 0;
 
     // back-to-back segments
-    if (run_frames > 0 && tc == run_tc + 1 && first_idx == run_last + acq_d) begin
+    if (overwritten) begin
+      run_frames = 0;
+    end else if (run_frames > 0 && tc == run_tc + 1 && first_idx == run_last + acq_d) begin
       run_frames++;
       run_samples += 32 * acq_lines;
       run_last = first_idx + longint'(32 * acq_lines - 1) * acq_d;
@@ -1530,6 +1678,14 @@
     cut_tc = -1;
     for (int i = 0; i < KEEP; i++)
       kept_tc[i] = 0;
+    for (int i = 0; i < TC_MAX; i++) begin
+      tc_seen[i] = 0;
+      tc_end[i] = 0;
+      tc_trailer[i] = 0;
+      tc_valid[i] = 0;
+    end
+    restart_seen = 0;
+    restart_again = 0;
     if (restart_armed)
       restart_pending = 1;
     restart_armed = 0;
@@ -1854,6 +2010,8 @@
       fail($sformatf("STATUS %h after readout, expected RUNNING 0, ALL_READ 1, LANE_RESET 0, BUSY 0, UNREAD 0", st));
     if (full_expect == 0 && full)
       fail("STATUS.STOPPED_FULL set, though the readout keeps pace");
+    if (acq_nseg > 1 && full)
+      fail($sformatf("STATUS.STOPPED_FULL set with %0d segments, which overwrite and never fill", acq_nseg));
     if (full_expect == 1 && !full)
       fail("STATUS.STOPPED_FULL clear, though the ring must have filled");
     if (count != acq_last_tc)
@@ -2077,6 +2235,8 @@
     real lwpc;
 
     // back-to-back segments at full rate, every segment triggered at once
+    // trig_in falls within the eighth segment, so the ninth re-arms segment 0
+    // after its frame was taken and nothing is overwritten.
     configure(0, 8, 256, 6, 12'h800, 12'h010, 0);
     up_mode = READY_FULL;
     do_start(0);
@@ -2084,11 +2244,15 @@
     trig_hold = 1;
     lw_on = 1;
     lw_words = 0;
+    lane_wait(7 * 2 * lines_per_segment(8) + 40);
+    trig_hold = 0;
     wait_frames(8, 100000);
     wait_upstream_quiet(300, 200000);
     lw_on = 0;
-    trig_hold = 0;
-    close_acq(1);
+    do_stop();
+    close_acq(0);
+    if (acq_frames != 8 || overrun_frames != 0)
+      fail($sformatf("eight back-to-back segments: %0d frames, %0d with OVERRUN, expected 8 and none", acq_frames, overrun_frames));
     spc = best_spc;
     lwpc = (lw_last > lw_first) ? real'(lw_words) / real'(lw_last - lw_first + 1) : 0.0;
     note($sformatf("longest run of contiguous segments: %0d frames", best_run_frames));
@@ -2108,7 +2272,7 @@
     do_stop();
     close_acq(0);
 
-    // the shortest segments, triggered back to back until the ring is full
+    // the shortest segments, triggered back to back and overwritten
     configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
     do_start(0);
     set_ramp(3, 17);
@@ -2117,7 +2281,7 @@
     trig_hold = 0;
     lane_wait(8);
     do_stop();
-    close_acq(2);
+    close_acq(0);
 
     $display("FIGURE samples_per_cycle %0.2f", spc);
     $display("FIGURE link_words_per_cycle %0.3f", lwpc);
@@ -2716,7 +2880,11 @@
     link_wait(800);
     up_mode = READY_FULL;
     trig_hold = 0;
-    close_acq(1);
+    do_stop();
+    close_acq(0);
+    if (overrun_frames == 0 || count_gaps == 0)
+      fail($sformatf("host stalls over eight segments: %0d frames with OVERRUN and %0d triggers overwritten, expected some of each",
+                     overrun_frames, count_gaps));
 
     // random host ready over many small frames
     configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
@@ -2732,19 +2900,262 @@
     up_mode = READY_FULL;
     close_acq(2);
 
+    overwrite_in_readout();
+    // The 16k part alone, so that the 8k part's runs keep their cycle counts
+    if (RING_SCALE > 1) begin
+      overwrite_short_stalled();
+      overwrite_after_header();
+    end
     free_before_terminal();
+    overwrite_at_frame_end();
+  endtask
+
+  // Two segments at full rate with the host ready, each trigger 44 lane
+  // cycles after the end of the segment before. Segment 1 ends while the
+  // frame of segment 0 is read, with about 290 of its 768 data words written
+  // in the 8k part and about 550 of 1,536 in the 16k part, and the overwrite
+  // of segment 0 must cut that frame before the writer overtakes the reader.
+  // The next frame is segment 1's, and the third, of segment 0 again,
+  // carries OVERRUN.
+  task automatic overwrite_in_readout();
+    int cuts;
+    int base;
+    int spacing;
+    configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
+    up_mode = READY_FULL;
+    do_start(0);
+    set_ramp(1, 1700);
+    cuts = overwrite_cuts;
+    base = lane_cyc;
+    spacing = 2 * lines_per_segment(2) + 44;
+    for (int t = 0; t < 3; t++)
+      trig_drv[base + 10 + spacing * t] = 1;
+    while (lane_cyc < base + 50 + 2 * spacing)
+      @(negedge lane_clk);
+    do_stop();
+    close_acq(0);
+    if (acq_frames != 3 || acq_last_tc != 3)
+      fail($sformatf("overwrite in readout: %0d frames, last TRIG_COUNT %0d, expected 3 and 3", acq_frames, acq_last_tc));
+    if (tc_seen[1] != 2 || tc_seen[2] != 1 || tc_seen[3] != 1)
+      fail($sformatf("overwrite in readout: frames TRIG_COUNT 1 to 3 came as %0d %0d %0d, expected cut, whole, whole",
+                     tc_seen[1], tc_seen[2], tc_seen[3]));
+    else if (tc_valid[1] == 0 || tc_valid[1] >= 6 * acq_lines)
+      fail($sformatf("overwrite in readout: frame TRIG_COUNT 1 cut after %0d data words, expected within its data", tc_valid[1]));
+    if (last_h0[46] !== 1'b1)
+      fail("overwrite in readout: the frame of segment 0 armed by the overwrite has OVERRUN clear");
+    if (overwrite_cuts != cuts + 1)
+      fail($sformatf("overwrite in readout: %0d frames cut by an overwrite, expected 1", overwrite_cuts - cuts));
+  endtask
+
+  // The shortest segments with the host stalled. The FIFO holds a few whole
+  // frames and the head of the next, and each re-arm past the end of the
+  // ring takes back the oldest segment: the frames whole in the FIFO go
+  // stale and still come, then the frame in flight is cut, and the segments
+  // after it are passed over, which leaves a gap in TRIG_COUNT. Every frame
+  // of a refilled segment carries OVERRUN. With three extra segments all
+  // take-backs meet whole frames, and with 40 the cut frame's TRIG_COUNT
+  // gives the number of whole frames, from which the rest follows.
+  task automatic overwrite_short_stalled();
+    int extra [2] = '{3, 40};
+    int spacing;
+    int base;
+    int total;
+    int gaps;
+    int overruns;
+    int cuts;
+    int whole;
+    bit cut_due;
+    int want;
+    spacing = 2 * lines_per_segment(64) + 8;
+    for (int run = 0; run < 2; run++) begin
+      configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
+      up_mode = READY_STALL;
+      do_start(0);
+      set_ramp(1, 2900 + 70 * run);
+      gaps = count_gaps;
+      overruns = overrun_frames;
+      cuts = overwrite_cuts;
+      total = 64 + extra[run];
+      base = lane_cyc;
+      for (int t = 0; t < total; t++)
+        trig_drv[base + 10 + spacing * t] = 1;
+      while (lane_cyc < base + 10 + spacing * total + 20)
+        @(negedge lane_clk);
+      do_stop();
+      link_wait(100);
+      up_mode = READY_FULL;
+      close_acq(0);
+
+      // one take-back for each extra segment and one at the last re-arm
+      whole = extra[run] + 1;
+      for (int tc = extra[run] + 1; tc >= 1; tc--)
+        if (tc_seen[tc] == 2)
+          whole = tc - 1;
+      cut_due = whole < extra[run] + 1;
+      note($sformatf("N 64 with the host stalled over %0d segments: %0d frames, %0d taken back whole, %0d overwritten before they came, %0d with OVERRUN",
+                     total, acq_frames, whole, count_gaps - gaps, overrun_frames - overruns));
+      if (run == 0 ? cut_due : (!cut_due || whole <= extra[0]))
+        fail($sformatf("N 64 with the host stalled over %0d segments: %0d frames whole in the FIFO before the cut", total, whole));
+      if (acq_last_tc != total || overrun_frames - overruns != extra[run])
+        fail($sformatf("N 64 with the host stalled over %0d segments: last TRIG_COUNT %0d, %0d with OVERRUN, expected %0d and %0d",
+                       total, acq_last_tc, overrun_frames - overruns, total, extra[run]));
+      if (overwrite_cuts - cuts != int'(cut_due) || count_gaps - gaps != (cut_due ? extra[run] - whole : 0))
+        fail($sformatf("N 64 with the host stalled over %0d segments: %0d cut and %0d overwritten, expected %0d and %0d",
+                       total, overwrite_cuts - cuts, count_gaps - gaps, cut_due, cut_due ? extra[run] - whole : 0));
+      for (int tc = 1; tc <= total; tc++) begin
+        want = (tc <= whole || tc > extra[run] + 1) ? 1 : (tc == whole + 1) ? 2 : 0;
+        if (tc_seen[tc] != want) begin
+          fail($sformatf("N 64 with the host stalled over %0d segments: frame TRIG_COUNT %0d came as %0d, expected %0d",
+                         total, tc, tc_seen[tc], want));
+          break;
+        end
+      end
+    end
+  endtask
+
+  // One run of the header cut sweep, with the host stopped at stop_word of
+  // frame 0
+  task automatic header_cut_run(int stop_word, int seed);
+    int nseg;
+    int spacing;
+    int base;
+    nseg = segments_as_8k(4);
+    spacing = 2 * lines_per_segment(nseg) + 100;
+    configure(0, nseg, 0, 6, 12'h800, 12'h010, 0);
+    up_mode = READY_UNTIL;
+    up_stop_word = stop_word;
+    do_start(0);
+    set_ramp(1, seed);
+    base = lane_cyc;
+    for (int t = 0; t <= nseg; t++)
+      trig_drv[base + 10 + spacing * t] = 1;
+    while (lane_cyc < base + 10 + spacing * nseg + 2 * lines_per_segment(nseg) + 60)
+      @(negedge lane_clk);
+    do_stop();
+    link_wait(100);
+    up_mode = READY_FULL;
+    close_acq(0);
+    note($sformatf("host stopped at word %0d of frame 0: frames TRIG_COUNT 1 and 2 came as %0d and %0d, VALID %0d and %0d",
+                   stop_word, tc_seen[1], tc_seen[2], tc_valid[1], tc_valid[2]));
+    if (acq_last_tc != nseg + 1 || acq_frames != nseg + 1 - (tc_seen[2] == 0))
+      fail($sformatf("host stopped at word %0d of frame 0: %0d frames, last TRIG_COUNT %0d", stop_word, acq_frames, acq_last_tc));
+  endtask
+
+  // Frames cut at their head. The host stops within frame 0, and the FIFO
+  // takes the rest of frame 0 and as much of frame 1 as fits. The last
+  // segment's re-arm takes back segment 0, and one more trigger refills it,
+  // whose re-arm takes back segment 1. A probe run cuts frame 1 within its
+  // data, and its VALID gives the stop word P that leaves room for frame 1's
+  // header words alone. Each word earlier holds the FIFO's content back by
+  // one word: at P - 1 and P frame 1 is cut before its first data word, at
+  // P + 1 after it. At P - 2 frame 0's trailer still waits outside the FIFO,
+  // so frame 0 counts as in flight and comes whole, and frame 1 is passed
+  // over; at P - 3 frame 0 has no trailer yet and is cut after its last data
+  // word.
+  task automatic overwrite_after_header();
+    int placed;
+    int seen [2];
+    int valid [2];
+    int data_words;
+    header_cut_run(HEADER_CUT_PROBE, 2300);
+    data_words = 6 * acq_lines;
+    if (tc_seen[2] != 2 || tc_valid[2] == 0 || tc_valid[2] >= data_words) begin
+      fail($sformatf("host stopped at word %0d of frame 0: frame 1 not cut within its data", HEADER_CUT_PROBE));
+      return;
+    end
+    placed = HEADER_CUT_PROBE - tc_valid[2];
+    for (int i = -3; i <= 1; i++) begin
+      header_cut_run(placed + i, 2400 + 50 * i);
+      case (i)
+        -3: begin
+          seen = '{2, 0};
+          valid = '{data_words, 0};
+        end
+        -2: begin
+          seen = '{1, 0};
+          valid = '{data_words, 0};
+        end
+        1: begin
+          seen = '{1, 2};
+          valid = '{data_words, 1};
+        end
+        default: begin
+          seen = '{1, 2};
+          valid = '{data_words, 0};
+        end
+      endcase
+      for (int f = 0; f < 2; f++)
+        if (tc_seen[f + 1] != seen[f] || (seen[f] != 0 && tc_valid[f + 1] != valid[f]))
+          fail($sformatf("host stopped at word %0d of frame 0, %0d from the header cut: frame TRIG_COUNT %0d came as %0d with VALID %0d, expected %0d with VALID %0d",
+                         placed + i, i, f + 1, tc_seen[f + 1], tc_valid[f + 1], seen[f], valid[f]));
+    end
+  endtask
+
+  // The host release is swept as in free_before_terminal, but later, so that
+  // frame 0's trailer enters the FIFO around the take-back of segment 0. The
+  // releases are set from the one that brought the trailer to the port at
+  // the terminal line there, and each is taken at PHASES offsets of the link
+  // clock against the trigger, about 0.2 lane cycles apart, so that some run
+  // writes the trailer in the very cycle of the take-back. A frame written whole up to that cycle is stale, and its
+  // confirmation must free nothing. Segment 1 then stays taken until the
+  // third trigger's re-arm cuts its frame, which never holds samples of a
+  // later acquisition.
+  task automatic overwrite_at_frame_end();
+    int t0;
+    int ref_link;
+    int whole;
+    int cuts;
+    string outcome;
+    whole = 0;
+    cuts = 0;
+    for (int i = 0; i < (2 * TRAILER_RELEASE_SPAN + 1) * PHASES; i++) begin
+      int r;
+      r = free_line_release + TRAILER_RELEASE_LEAD - TRAILER_RELEASE_SPAN + i / PHASES;
+      configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
+      up_mode = READY_STALL;
+      do_start(0);
+      set_ramp(1, 700 + 37 * i);
+      t0 = lag_cycle(lane_cyc + 4, phase_target(i % PHASES));
+      trig_drv[t0] = 1;
+      trig_drv[t0 + free_seg1] = 1;
+      trig_drv[t0 + free_refill] = 1;
+      while (lane_cyc < t0)
+        @(negedge lane_clk);
+      ref_link = link_edges_at_lane_edge();
+      while (link_cyc < ref_link + r)
+        @(negedge link_clk);
+      up_mode = READY_FULL;
+      while (lane_cyc < t0 + free_refill + 2 * lines_per_segment(2) + 64)
+        @(negedge lane_clk);
+      do_stop();
+      close_acq(0);
+      outcome = "not at all";
+      if (tc_seen[1] == 1) begin
+        whole++;
+        outcome = "whole";
+      end else if (tc_seen[1] == 2) begin
+        cuts++;
+        outcome = "cut";
+      end
+      note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 came %s",
+                     r, link_lag(t0), outcome));
+    end
+    if (whole == 0 || cuts == 0)
+      fail($sformatf("the release sweep gave %0d whole and %0d cut frames 0, expected some of each", whole, cuts));
   endtask
 
   // The host releases frame 0 one link cycle later in each run, so that its
   // trailer is accepted at the port in successive lane cycles around segment
   // 1's terminal line. Segment 0 is freed when that confirmation reaches the
   // lane domain, a fixed delay after the port, so the port cycle orders the
-  // runs. Every run that goes on must precede every run that stops full, and
-  // the closest two must be one lane cycle apart. Every lane cycle from two
-  // after the line to one before it must be seen, so that a run also takes
-  // the trailer one cycle before the latest that goes on, where the free
-  // reaches the re-arm through the registered flag (decision D2), and a line
-  // moved by a cycle shows as a gap.
+  // runs. A third trigger, 44 lane cycles after segment 1 ends, fills
+  // segment 0 again, and its frame carries OVERRUN when segment 0 was taken
+  // back rather than freed. Every run that re-arms a free segment must
+  // precede every run that overwrites, and the closest two must be one lane
+  // cycle apart. Every lane cycle from two after the line to one before it
+  // must be seen, so that a run also takes the trailer one cycle before the
+  // latest that goes on, where the free reaches the re-arm through the
+  // registered flag (decision D2), and a line moved by a cycle shows as a gap.
   //
   // Segment 1's trigger is set in ns, and a probe run finds the release that
   // brings the trailer to the line at this lane period. The sweep then takes
@@ -2756,6 +3167,7 @@
   // later, are added until those lane cycles are seen. Steps that fine need
   // the trailer's lane cycle at the very link edge that accepts it.
   int free_seg1;
+  int free_refill;
   int free_runs;
   int free_line_release;
   int free_release [0:63];
@@ -2774,6 +3186,7 @@
     t0 = lag_cycle(lane_cyc + 4, target);
     trig_drv[t0] = 1;
     trig_drv[t0 + free_seg1] = 1;
+    trig_drv[t0 + free_refill] = 1;
     while (lane_cyc < t0)
       @(negedge lane_clk);
     ref_link = link_edges_at_lane_edge();
@@ -2783,17 +3196,19 @@
     wait_frames(1, 20000);
     free_release[free_runs] = r;
     free_trailer[free_runs] = trailer_cycle;
-    wait_frames(2, 20000);
-    free_terminal[free_runs] = acq_c0_next - 1;
-    link_wait(60);
+    while (lane_cyc < t0 + free_refill + 20)
+      @(negedge lane_clk);
     read_sync(A_STATUS, st);
-    free_went_on[free_runs] = st[0];
-    if (st[0] == st[1])
-      fail($sformatf("STATUS %h after segment 1, expected either RUNNING or STOPPED_FULL", st));
-    note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, acquisition %s",
-                   r, link_lag(t0), free_trailer[free_runs], free_terminal[free_runs], st[0] ? "goes on" : "stopped full"));
+    if (!st[0] || st[1])
+      fail($sformatf("STATUS %h after segment 1, expected RUNNING and not STOPPED_FULL", st));
     do_stop();
-    close_acq(st[0] ? 0 : 1);
+    wait_frames(2, 20000);
+    free_terminal[free_runs] = acq_c0_next - 1;
+    wait_frames(3, 40000);
+    free_went_on[free_runs] = !last_h0[46];
+    note($sformatf("host released %0d link cycles after the trigger at link lag %0.2f ns: frame 0 trailer at port in lane cycle %0d, segment 1 terminal capture cycle %0d, segment 0 %s",
+                   r, link_lag(t0), free_trailer[free_runs], free_terminal[free_runs], free_went_on[free_runs] ? "re-armed free" : "overwritten"));
+    close_acq(0);
     free_runs++;
   endtask
 
@@ -2835,6 +3250,7 @@
     int full_most;
     int unseen;
     free_seg1 = int'(FREE_SEGMENT1_NS / (2.0 * lane_half));
+    free_refill = free_seg1 + 2 * lines_per_segment(2) + 44;
     free_runs = 0;
     free_run(FREE_RELEASE_PROBE, phase_target(0));
     centre = FREE_RELEASE_PROBE + int'($floor(real'(free_terminal[0] - free_trailer[0]) * lane_half / link_half + 0.5));
@@ -2857,15 +3273,15 @@
     if (on_least == (1 << 30) || full_most == -(1 << 30))
       fail("the release sweep did not cross the terminal line of segment 1");
     else if (on_least <= full_most)
-      fail($sformatf("a run whose trailer left the port %0d lane cycles after the terminal line stopped full, one at %0d went on",
+      fail($sformatf("a run whose trailer left the port %0d lane cycles after the terminal line overwrote, one at %0d re-armed free",
                      -full_most, -on_least));
     else if (on_least > full_most + 1)
       fail($sformatf("the release sweep left a gap of %0d lane cycles at the terminal line", on_least - full_most));
     else if (unseen != (1 << 30))
-      fail($sformatf("no run took the trailer %0d lane cycles after the terminal line, near the latest run that goes on at %0d",
+      fail($sformatf("no run took the trailer %0d lane cycles after the terminal line, near the latest run that re-arms free at %0d",
                      -unseen, -on_least));
     else
-      note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that goes on, %0d in the earliest that stops, %0d runs",
+      note($sformatf("trailer at the port %0d lane cycles after the terminal line in the latest run that re-arms free, %0d in the earliest that overwrites, %0d runs",
                      -on_least, -full_most, free_runs));
   endtask
 
@@ -3299,6 +3715,7 @@
     close_acq(2);
 
     start_after_resent_frames();
+    link_reset_in_overruns();
     link_reset_full_fifo();
     link_reset_after_trailer();
     start_waits_for_confirmation();
@@ -3370,6 +3787,49 @@
     end
   endtask
 
+  // Link resets while segments are overwritten for a stalled host: stale and
+  // cut frames are not sent again, the other unconfirmed frames are, in
+  // order, and the next confirmations free segments again. trig_in is held
+  // for 1.8 to 2.5 times the ring's fill time before each reset.
+  task automatic link_reset_in_overruns();
+    int overruns;
+    int gaps;
+    for (int pass = 0; pass < 4; pass++) begin
+      overruns = overrun_frames;
+      gaps = count_gaps;
+      configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
+      up_mode = READY_UNTIL;
+      up_stop_word = 60 + 40 * pass;
+      do_start(0);
+      set_ramp(1, 3100 + 71 * pass);
+      trig_hold = 1;
+      lane_wait((900 + 130 * pass) * RING_SCALE);
+      link_reset_pulse(3, {4'h2, 12'h000, 8'(8'hD0 + pass), A_ID}, 4);
+      trig_hold = 0;
+      up_mode = READY_FULL;
+      wait_reads();
+      close_acq(0);
+      if (acq_frames < 2)
+        fail($sformatf("link reset in overruns, pass %0d: %0d frames", pass, acq_frames));
+      if (overrun_frames == overruns || count_gaps == gaps)
+        fail($sformatf("link reset in overruns, pass %0d: no overwrite took place", pass));
+
+      // the segments are free again
+      configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
+      do_start(0);
+      check_reg(A_ERROR, 0, "START after a link reset in overruns");
+      set_ramp(1, 600);
+      for (int t = 0; t < 3; t++)
+        trig_drv[lane_cyc + 10 + 80 * t] = 1;
+      wait_frames(3, 20000);
+      lane_wait(20);
+      do_stop();
+      close_acq(0);
+      if (acq_frames != 3)
+        fail($sformatf("after a link reset in overruns: %0d frames, expected 3", acq_frames));
+    end
+  endtask
+
   // Fourteen short frames for a stalled host: the first ones whole in the
   // FIFO (nine in the 8k part, five in the 16k part), the next in part, the
   // rest in the ring
@@ -3578,7 +4038,10 @@
     note($sformatf("STOP against trig_in: frames for offsets 0 to %0d of 23", flip - 1));
     if (flip < 1)
       fail("no trigger before the STOP gave a frame");
-    for (int j = flip; j < 24; j++)
+    // The clocks drift by about 1 ns over the sweep, which can move the STOP's
+    // crossing by one lane cycle between two runs, so the offset right after
+    // the first one without a frame may still give one.
+    for (int j = flip + 2; j < 24; j++)
       if (got[j])
         fail($sformatf("trig_in at offset %0d after the STOP gave a frame, offset %0d did not", j, flip));
   endtask
@@ -3696,8 +4159,9 @@
     check_reg(A_ERROR, ERR_START_BUSY, "START with unread segments");
     late_error_note("START with unread segments", ERR_START_BUSY);
     reg_write(A_ERROR, 32'hF);
-    close_acq(1);
-    frames = acq_frames;
+    do_stop();
+    close_acq(0);
+    frames = acq_last_tc;
 
     // a refused START changes nothing else
     reg_write(A_PRETRIG, 8000);
@@ -3705,8 +4169,8 @@
     check_reg(A_ERROR, ERR_START_ILLEGAL, "illegal START after an acquisition");
     check_reg(A_TRIG_COUNT, frames, "TRIG_COUNT after a refused START");
     read_sync(A_STATUS, st);
-    if (!st[1] || st[0])
-      fail($sformatf("STATUS %h after a refused START, expected STOPPED_FULL kept", st));
+    if (st[1] || st[0] || !st[2])
+      fail($sformatf("STATUS %h after a refused START, expected RUNNING and STOPPED_FULL clear and ALL_READ kept", st));
 
     stop_meets_trigger();
     stop_without_trigger();
@@ -4361,6 +4825,132 @@
     close_acq(0);
     if (acq_last_tc < 200)
       fail($sformatf("only %0d triggers counted", acq_last_tc));
+
+    counts_through_overruns();
+    // The 16k part alone, so that the 8k part's runs keep their cycle counts
+    if (RING_SCALE > 1)
+      overwrite_at_frame_start();
+  endtask
+
+  // Four segments, twelve triggers while the host stalls in the first frame,
+  // each 22 lane cycles after the end of the segment before, 44 at DECIM 1.
+  // The re-arm after the twelfth segment takes back segment 0 as well, so
+  // the cut first frame is followed by TRIG_COUNT 10 to 12, each with
+  // OVERRUN. Each header's TRIG_COUNT is checked against the triggers that
+  // the segments accepted.
+  task automatic counts_through_overruns();
+    int gaps;
+    int overruns;
+    int cuts;
+    int base;
+    int spacing;
+    for (int pass = 0; pass < 2; pass++) begin
+      configure(pass, 4, 0, 6, 12'h800, 12'h010, 0);
+      up_mode = READY_UNTIL;
+      up_stop_word = 100;
+      do_start(0);
+      set_ramp(1, 2600 + 40 * pass);
+      gaps = count_gaps;
+      overruns = overrun_frames;
+      cuts = overwrite_cuts;
+      base = lane_cyc;
+      spacing = (2 * lines_per_segment(4) + 22) << pass;
+      for (int t = 0; t < 12; t++)
+        trig_drv[base + 10 + spacing * t] = 1;
+      while (lane_cyc < base + 40 + spacing * 12)
+        @(negedge lane_clk);
+      do_stop();
+      link_wait(200);
+      up_mode = READY_FULL;
+      close_acq(0);
+      if (acq_last_tc != 12 || acq_frames != 4)
+        fail($sformatf("twelve triggers on four segments with the host stalled: %0d frames, last TRIG_COUNT %0d, expected 4 and 12",
+                       acq_frames, acq_last_tc));
+      if (count_gaps - gaps != 8 || overrun_frames - overruns != 3 || overwrite_cuts - cuts != 1)
+        fail($sformatf("twelve triggers on four segments: %0d overwritten, %0d with OVERRUN, %0d cut, expected 8, 3 and 1",
+                       count_gaps - gaps, overrun_frames - overruns, overwrite_cuts - cuts));
+      for (int tc = 10; tc <= 12; tc++)
+        if (tc_seen[tc] != 1)
+          fail($sformatf("twelve triggers on four segments: no whole frame with TRIG_COUNT %0d", tc));
+    end
+  endtask
+
+  // One run of the frame start sweep: the host, stalled from the START, is
+  // released lead lane cycles before the nominal end of the segment whose
+  // re-arm takes back segment 1
+  task automatic frame_start_run(int lead, int seed);
+    int nseg;
+    int spacing;
+    int base;
+    int last_end;
+    nseg = segments_as_8k(4);
+    spacing = 2 * lines_per_segment(nseg) + 160;
+    configure(0, nseg, 0, 6, 12'h800, 12'h010, 0);
+    up_mode = READY_STALL;
+    do_start(0);
+    set_ramp(1, seed);
+    base = lag_cycle(lane_cyc + 4, phase_target(0));
+    for (int t = 0; t <= nseg; t++)
+      trig_drv[base + 10 + spacing * t] = 1;
+    last_end = base + 10 + spacing * nseg + 2 * lines_per_segment(nseg);
+    while (lane_cyc < last_end - lead)
+      @(negedge lane_clk);
+    up_mode = READY_FULL;
+    while (lane_cyc < last_end + 60)
+      @(negedge lane_clk);
+    do_stop();
+    close_acq(0);
+    note($sformatf("host released %0d lane cycles before the take-back of segment 1: frames TRIG_COUNT 1 and 2 came as %0d and %0d, VALID %0d and %0d",
+                   lead, tc_seen[1], tc_seen[2], tc_valid[1], tc_valid[2]));
+    if (tc_seen[1] != 2 || acq_last_tc != nseg + 1 || acq_frames != nseg + 1 - (tc_seen[2] == 0))
+      fail($sformatf("host released %0d lane cycles before the take-back of segment 1: frame TRIG_COUNT 1 came as %0d, %0d frames, last TRIG_COUNT %0d",
+                     lead, tc_seen[1], acq_frames, acq_last_tc));
+  endtask
+
+  // A take-back around the start of a frame. The host stalls, so frame 0 is
+  // cut in flight when segment 0 is taken back, and its fillers go out once
+  // the host is released. Frame 1 begins when frame 0 ends, and the re-arm
+  // of a refilled segment 0 then takes back segment 1. Released early, frame
+  // 1 is cut; released late, segment 1 is taken back before frame 1 begins,
+  // and TRIG_COUNT 2 shows as a gap. A probe release places the turn from
+  // frame 1's VALID, a second probe near it takes up the error of the first,
+  // and the sweep takes one lane cycle steps across the turn, so that some
+  // runs take segment 1 back in the cycles between the two frames. Each run
+  // starts at the same link lag, and the latest release must leave a gap, the
+  // earliest a cut, and some run between must cut frame 1 right after its
+  // header words.
+  task automatic overwrite_at_frame_start();
+    int probe;
+    int turn;
+    int gaps;
+    int header_cuts;
+    // first probe 20 lane cycles after the take-back of segment 0
+    turn = 2 * lines_per_segment(segments_as_8k(4)) + 140;
+    for (int p = 0; p < 2; p++) begin
+      probe = (p == 0) ? turn : turn + 14;
+      frame_start_run(probe, 3100 + 50 * p);
+      if (tc_seen[2] != 2 || tc_valid[2] == 0 || tc_valid[2] >= 6 * acq_lines) begin
+        fail($sformatf("host released %0d lane cycles before the take-back of segment 1: frame 1 not cut within its data", probe));
+        return;
+      end
+      turn = probe - int'(real'(tc_valid[2] + 2) * link_half / lane_half);
+    end
+    gaps = 0;
+    header_cuts = 0;
+    for (int lead = turn - 5; lead <= turn + 5; lead++) begin
+      frame_start_run(lead, 3200 + 30 * (lead - turn));
+      if (tc_seen[2] == 0)
+        gaps++;
+      else if (tc_valid[2] == 0)
+        header_cuts++;
+      if (lead == turn - 5 && tc_seen[2] != 0)
+        fail($sformatf("host released %0d lane cycles before the take-back of segment 1, the latest release of the sweep: frame TRIG_COUNT 2 came", lead));
+      if (lead == turn + 5 && tc_seen[2] != 2)
+        fail($sformatf("host released %0d lane cycles before the take-back of segment 1, the earliest release of the sweep: frame TRIG_COUNT 2 was not cut", lead));
+    end
+    note($sformatf("release sweep around frame 1's start: %0d gaps and %0d cuts right after the header in 11 runs", gaps, header_cuts));
+    if (header_cuts == 0)
+      fail($sformatf("the release sweep around frame 1's start gave %0d gaps and no cut right after the header", gaps));
   endtask
 
   // ---------------------------------------------------------------- main
@@ -4436,6 +5026,11 @@
     cut_tc = -1;
     cut_len = 0;
     last_h0 = 0;
+    overwrite_cuts = 0;
+    overrun_frames = 0;
+    count_gaps = 0;
+    restart_seen = 0;
+    restart_again = 0;
     crossing_state = 1;
     traffic_state = 1;
     traffic_on = 0;
@@ -4545,6 +5140,8 @@
     finished = 1;
     $display("FIGURE cycles %0d", lane_cyc);
     $display("acqmem_tb: %0d frames, %0d upstream words, %0d errors", frames_total, words_up, errors);
+    $display("acqmem_tb: %0d frames cut by an overwrite, %0d with OVERRUN, %0d triggers overwritten",
+             overwrite_cuts, overrun_frames, count_gaps);
     if (errors == 0)
       $display("BENCH PASS");
     else
