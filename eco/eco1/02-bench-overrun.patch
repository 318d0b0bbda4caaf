diff -ruN a/tb/acqmem_tb.sv b/tb/acqmem_tb.sv
--- a/tb/acqmem_tb.sv
+++ b/tb/acqmem_tb.sv
@@ -37,6 +37,12 @@
   // Lane edges per sweep step, at this many offsets of the link clock
   localparam int PHASES = 5;
 
+  // Host release that writes frame 0's trailer into the FIFO at segment 1's
+  // terminal line, in link cycles after the one that brings the trailer to
+  // the port there
+  localparam int TRAILER_RELEASE_LEAD = 260;
+  localparam int TRAILER_RELEASE_SPAN = 1;
+
   localparam int WAVE_QUIET = 0;
   localparam int WAVE_RAMP  = 1;
   localparam int WAVE_CASE  = 2;
@@ -236,6 +242,17 @@
   bit [63:0] cut_copy [0:MAX_FRAME];
   bit [63:0] last_h0;
 
+  // frames of the acquisition by TRIG_COUNT, for the overwrite checks
+  localparam int TC_MAX = 4096;
+  byte tc_seen    [0:TC_MAX-1];
+  int  tc_end     [0:TC_MAX-1];
+  int  tc_trailer [0:TC_MAX-1];
+  int  overwrite_cuts;
+  int  overrun_frames;
+  int  count_gaps;
+  bit  restart_seen;
+  bit  restart_again;
+
   // acquisition under check
   bit acq_on;
   bit acq_new_ok;
@@ -416,6 +433,8 @@
 
   always @(negedge link_rst_n) if (bench_ready) begin
     link_fall_edge = link_cyc;
+    if (acq_on && restart_seen)
+      restart_again = 1;
     link_rst_in_cycle = 1;
     link_rst_event = 1;
     link_cut_due = 1;
@@ -1061,6 +1080,19 @@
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
@@ -1076,6 +1108,82 @@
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
@@ -1104,9 +1212,15 @@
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
@@ -1122,8 +1236,6 @@
     tag = h0[39:0];
     if (h0[63:60] != 4'hA)
       fail($sformatf("header 0 %h has TYPE %h", h0, h0[63:60]));
-    if (h0[46] != 0)
-      fail($sformatf("header 0 %h has OVERRUN set", h0));
     if (h0[44:40] != 0)
       fail($sformatf("header 0 %h has bits 44..40 set", h0));
     if (nw < 2)
@@ -1170,15 +1282,24 @@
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
@@ -1199,6 +1320,7 @@
         if (complete) begin
           acq_last_tc = tc;
           acq_frames++;
+          tc_seen[tc % TC_MAX] = overwritten ? 2 : 1;
           acq_c0_known = 0;
           acq_gap = 1;
           restart_pending = 0;
@@ -1241,22 +1363,29 @@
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
@@ -1266,15 +1395,21 @@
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
@@ -1282,6 +1417,12 @@
         void'(accept_ok(acq_start_lo + 20, t, kept, first_cycle, pre, 1));
       end
     end
+    overrun_check(tc, h0[46], arm);
+    if (tc < TC_MAX) begin
+      tc_seen[tc] = overwritten ? 2 : 1;
+      tc_end[tc] = end_cycle;
+      tc_trailer[tc] = trailer_cycle;
+    end
     acq_c0_next = end_cycle;
     acq_c0_known = 1;
     acq_last_end = end_cycle;
@@ -1290,7 +1431,9 @@
     restart_pending = 0;
 
     // back-to-back segments
-    if (run_frames > 0 && tc == run_tc + 1 && first_idx == run_last + acq_d) begin
+    if (overwritten) begin
+      run_frames = 0;
+    end else if (run_frames > 0 && tc == run_tc + 1 && first_idx == run_last + acq_d) begin
       run_frames++;
       run_samples += 32 * acq_lines;
       run_last = first_idx + longint'(32 * acq_lines - 1) * acq_d;
@@ -1407,6 +1550,13 @@
     cut_tc = -1;
     for (int i = 0; i < KEEP; i++)
       kept_tc[i] = 0;
+    for (int i = 0; i < TC_MAX; i++) begin
+      tc_seen[i] = 0;
+      tc_end[i] = 0;
+      tc_trailer[i] = 0;
+    end
+    restart_seen = 0;
+    restart_again = 0;
     if (restart_armed)
       restart_pending = 1;
     restart_armed = 0;
@@ -1731,6 +1881,8 @@
       fail($sformatf("STATUS %h after readout, expected RUNNING 0, ALL_READ 1, LANE_RESET 0, BUSY 0, UNREAD 0", st));
     if (full_expect == 0 && full)
       fail("STATUS.STOPPED_FULL set, though the readout keeps pace");
+    if (acq_nseg > 1 && full)
+      fail($sformatf("STATUS.STOPPED_FULL set with %0d segments, which overwrite and never fill", acq_nseg));
     if (full_expect == 1 && !full)
       fail("STATUS.STOPPED_FULL clear, though the ring must have filled");
     if (count != acq_last_tc)
@@ -1954,6 +2106,8 @@
     real lwpc;
 
     // back-to-back segments at full rate, every segment triggered at once
+    // trig_in falls within the eighth segment, so the ninth re-arms segment 0
+    // after its frame was taken and nothing is overwritten.
     configure(0, 8, 256, 6, 12'h800, 12'h010, 0);
     up_mode = READY_FULL;
     do_start(0);
@@ -1961,11 +2115,15 @@
     trig_hold = 1;
     lw_on = 1;
     lw_words = 0;
+    lane_wait(7 * 64 + 40);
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
@@ -1985,7 +2143,7 @@
     do_stop();
     close_acq(0);
 
-    // the shortest segments, triggered back to back until the ring is full
+    // the shortest segments, triggered back to back and overwritten
     configure(0, 64, 0, 6, 12'h800, 12'h010, 0);
     do_start(0);
     set_ramp(3, 17);
@@ -1994,7 +2152,7 @@
     trig_hold = 0;
     lane_wait(8);
     do_stop();
-    close_acq(2);
+    close_acq(0);
 
     $display("FIGURE samples_per_cycle %0.2f", spc);
     $display("FIGURE link_words_per_cycle %0.3f", lwpc);
@@ -2510,7 +2668,11 @@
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
@@ -2526,15 +2688,103 @@
     up_mode = READY_FULL;
     close_acq(2);
 
+    overwrite_in_readout();
     free_before_terminal();
+    overwrite_at_frame_end();
+  endtask
+
+  // Two segments at full rate with the host ready. Segment 1 ends while the
+  // frame of segment 0 is read, about 290 of its 771 words written, and the
+  // overwrite of segment 0 must cut that frame before the writer overtakes
+  // the reader. The next frame is segment 1's, and the third, of segment 0
+  // again, carries OVERRUN.
+  task automatic overwrite_in_readout();
+    int cuts;
+    int base;
+    configure(0, 2, 0, 6, 12'h800, 12'h010, 0);
+    up_mode = READY_FULL;
+    do_start(0);
+    set_ramp(1, 1700);
+    cuts = overwrite_cuts;
+    base = lane_cyc;
+    for (int t = 0; t < 3; t++)
+      trig_drv[base + 10 + 300 * t] = 1;
+    while (lane_cyc < base + 650)
+      @(negedge lane_clk);
+    do_stop();
+    close_acq(0);
+    if (acq_frames != 3 || acq_last_tc != 3)
+      fail($sformatf("overwrite in readout: %0d frames, last TRIG_COUNT %0d, expected 3 and 3", acq_frames, acq_last_tc));
+    if (tc_seen[1] != 2 || tc_seen[2] != 1 || tc_seen[3] != 1)
+      fail($sformatf("overwrite in readout: frames TRIG_COUNT 1 to 3 came as %0d %0d %0d, expected cut, whole, whole",
+                     tc_seen[1], tc_seen[2], tc_seen[3]));
+    if (last_h0[46] !== 1'b1)
+      fail("overwrite in readout: the frame of segment 0 armed by the overwrite has OVERRUN clear");
+    if (overwrite_cuts != cuts + 1)
+      fail($sformatf("overwrite in readout: %0d frames cut by an overwrite, expected 1", overwrite_cuts - cuts));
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
+      trig_drv[t0 + free_seg1 + 300] = 1;
+      while (lane_cyc < t0)
+        @(negedge lane_clk);
+      ref_link = link_edges_at_lane_edge();
+      while (link_cyc < ref_link + r)
+        @(negedge link_clk);
+      up_mode = READY_FULL;
+      while (lane_cyc < t0 + free_seg1 + 620)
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
+  // runs. A third trigger fills segment 0 again, and its frame carries
+  // OVERRUN when segment 0 was taken back rather than freed. Every run that
+  // re-arms a free segment must precede every run that overwrites, and the
+  // closest two must be one lane cycle apart. Every lane cycle from two
   // after the line to one before it must be seen, so that a run also takes
   // the trailer one cycle before the latest that goes on, where the free
   // reaches the re-arm through the registered flag (decision D2), and a line
@@ -2568,6 +2818,7 @@
     t0 = lag_cycle(lane_cyc + 4, target);
     trig_drv[t0] = 1;
     trig_drv[t0 + free_seg1] = 1;
+    trig_drv[t0 + free_seg1 + 300] = 1;
     while (lane_cyc < t0)
       @(negedge lane_clk);
     ref_link = link_edges_at_lane_edge();
@@ -2577,17 +2828,19 @@
     wait_frames(1, 20000);
     free_release[free_runs] = r;
     free_trailer[free_runs] = trailer_cycle;
-    wait_frames(2, 20000);
-    free_terminal[free_runs] = acq_c0_next - 1;
-    link_wait(60);
+    while (lane_cyc < t0 + free_seg1 + 320)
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
 
@@ -2651,15 +2904,15 @@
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
 
@@ -3019,6 +3272,7 @@
     close_acq(2);
 
     start_after_resent_frames();
+    link_reset_in_overruns();
     link_reset_full_fifo();
     link_reset_after_trailer();
     start_waits_for_confirmation();
@@ -3090,6 +3344,48 @@
     end
   endtask
 
+  // Link resets while segments are overwritten for a stalled host: stale and
+  // cut frames are not sent again, the other unconfirmed frames are, in
+  // order, and the next confirmations free segments again.
+  task automatic link_reset_in_overruns();
+    int overruns;
+    int gaps;
+    overruns = overrun_frames;
+    gaps = count_gaps;
+    for (int pass = 0; pass < 4; pass++) begin
+      configure(0, segments_as_8k(8), 0, 6, 12'h800, 12'h010, 0);
+      up_mode = READY_UNTIL;
+      up_stop_word = 60 + 40 * pass;
+      do_start(0);
+      set_ramp(1, 3100 + 71 * pass);
+      trig_hold = 1;
+      lane_wait(900 + 130 * pass);
+      link_reset_pulse(3, {4'h2, 12'h000, 8'(8'hD0 + pass), A_ID}, 4);
+      trig_hold = 0;
+      up_mode = READY_FULL;
+      wait_reads();
+      close_acq(0);
+      if (acq_frames < 2)
+        fail($sformatf("link reset in overruns, pass %0d: %0d frames", pass, acq_frames));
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
+    if (overrun_frames == overruns || count_gaps == gaps)
+      fail("link resets in overruns: no overwrite took place");
+  endtask
+
   // Fourteen short frames for a stalled host: the first ones whole in the
   // FIFO (nine in the 8k part, five in the 16k part), the next in part, the
   // rest in the ring
@@ -3298,7 +3594,10 @@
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
@@ -3416,8 +3715,9 @@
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
@@ -3425,8 +3725,8 @@
     check_reg(A_ERROR, ERR_START_ILLEGAL, "illegal START after an acquisition");
     check_reg(A_TRIG_COUNT, frames, "TRIG_COUNT after a refused START");
     read_sync(A_STATUS, st);
-    if (!st[1] || st[0])
-      fail($sformatf("STATUS %h after a refused START, expected STOPPED_FULL kept", st));
+    if (st[1] || st[0] || !st[2])
+      fail($sformatf("STATUS %h after a refused START, expected RUNNING and STOPPED_FULL clear and ALL_READ kept", st));
 
     stop_meets_trigger();
     stop_without_trigger();
@@ -3838,6 +4138,48 @@
     close_acq(0);
     if (acq_last_tc < 200)
       fail($sformatf("only %0d triggers counted", acq_last_tc));
+
+    counts_through_overruns();
+  endtask
+
+  // Four segments, twelve triggers while the host stalls in the first frame.
+  // The re-arm after the twelfth segment takes back segment 0 as well, so
+  // the cut first frame is followed by TRIG_COUNT 10 to 12, each with
+  // OVERRUN. Each header's TRIG_COUNT is checked against the triggers that
+  // the segments accepted.
+  task automatic counts_through_overruns();
+    int gaps;
+    int overruns;
+    int cuts;
+    int base;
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
+      for (int t = 0; t < 12; t++)
+        trig_drv[base + 10 + (150 << pass) * t] = 1;
+      while (lane_cyc < base + 40 + (150 << pass) * 12)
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
   endtask
 
   // ---------------------------------------------------------------- main
@@ -3913,6 +4255,11 @@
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
@@ -4015,6 +4362,8 @@
     finished = 1;
     $display("FIGURE cycles %0d", lane_cyc);
     $display("acqmem_tb: %0d frames, %0d upstream words, %0d errors", frames_total, words_up, errors);
+    $display("acqmem_tb: %0d frames cut by an overwrite, %0d with OVERRUN, %0d triggers overwritten",
+             overwrite_cuts, overrun_frames, count_gaps);
     if (errors == 0)
       $display("BENCH PASS");
     else
