--- a/tb/acqmem_tb.sv
+++ b/tb/acqmem_tb.sv
@@ -122,6 +122,7 @@
   bit [191:0] wave     [0:MAXC-1];
   byte        xlane    [0:MAXC-1];
   byte        xfine    [0:MAXC-1];
+  byte        xround   [0:MAXC-1];
   bit         trig_drv [0:MAXC-1];
   bit         tout     [0:MAXC-1];
   bit         runp     [0:MAXC-1];
@@ -213,6 +214,7 @@
   bit  cut_allowed;
   int  words_up;
   int  frames_total;
+  int  rounding_checked [4];
   int  filler_seen;
   int  last_up_edge;
   bit  must_cut;
@@ -309,8 +311,22 @@
   localparam string CASE_PREFIX = "";
 `endif
 
+  // Case files are read from the tests folder beside this file's own tb
+  // folder. The bench runs from the project's root, which holds the base
+  // revision's cases, also when it is built from a patched copy.
   function automatic string case_file(string name);
-    return {"tests/cases/", CASE_PREFIX, name};
+    string source;
+    string folder;
+    source = `__FILE__;
+    folder = "";
+    for (int i = source.len() - 4; i >= 0; i--)
+      if (source.substr(i, i + 3) == "/tb/") begin
+        folder = source.substr(0, i);
+        break;
+      end
+    if (folder == "" && source.substr(0, 2) != "tb/")
+      $fatal(1, "BENCH FAIL: no tb folder in the bench's path %s", source);
+    return {folder, "tests/cases/", CASE_PREFIX, name};
   endfunction
 
   // ---------------------------------------------------------------- reporting
@@ -639,11 +655,13 @@
   task automatic trigger_model(int c);
     int first;
     int fine;
+    int rounding;
     int x;
     int xp;
     int lp;
     first = NO_CROSSING;
     fine = 0;
+    rounding = ROUND_PLAIN;
     lp = tl_slope ? 4095 - tl_level : tl_level;
     for (int n = 0; n < 16; n++) begin
       x = int'(wave[c][12*n +: 12]);
@@ -652,6 +670,7 @@
         if (first == NO_CROSSING) begin
           first = n;
           fine = fine_position(tl_prev, xp, lp);
+          rounding = rounding_case(tl_prev, xp, lp);
         end
         tl_armed = 0;
       end else if (xp < lp - tl_hyst) begin
@@ -661,6 +680,7 @@
     end
     xlane[c] = byte'(first);
     xfine[c] = byte'(fine);
+    xround[c] = byte'(rounding);
   endtask
 
   always @(negedge lane_clk) if (bench_ready) begin
@@ -1346,7 +1366,9 @@
       if (lane != xlane[t])
         fail($sformatf("TIME_TAG lane %0d, first crossing of cycle %0d is at lane %0d", lane, t, xlane[t]));
       if (fine != xfine[t])
-        fail($sformatf("FINE %0d, expected %0d (cycle %0d lane %0d)", fine, xfine[t], t, xlane[t]));
+        fail($sformatf("FINE %0d, expected %0d (cycle %0d lane %0d%s)", fine, xfine[t], t, xlane[t],
+                       rounding_label(xround[t])));
+      rounding_checked[xround[t]]++;
     end else begin
       if (!ext)
         fail($sformatf("EXTERNAL clear for trigger cycle %0d, which has no crossing", t));
@@ -2289,6 +2311,7 @@
     int model_frames;
     int frame_base;
 
+    rounding_checked = '{default: 0};
     $readmemh(case_file("trigger_align_wave.hex"), case_wave);
     $readmemh(case_file("trigger_align_table.hex"), case_table);
     $readmemh(case_file("trigger_align_frames.hex"), case_frames);
@@ -2357,6 +2380,16 @@
       end
     end
 
+    // rounding boundaries of FINE seen in checked frames
+    if (rounding_checked[ROUND_HALF] == 0)
+      fail("no frame checked FINE at exactly one half");
+    if (rounding_checked[ROUND_SATURATED] == 0)
+      fail("no frame checked FINE that rounds to 64 and is held at 63");
+    if (rounding_checked[ROUND_ZERO] == 0)
+      fail("no frame checked FINE that rounds down to 0");
+    note($sformatf("FINE checked at %0d halves, %0d saturated and %0d zero crossings",
+                   rounding_checked[ROUND_HALF], rounding_checked[ROUND_SATURATED], rounding_checked[ROUND_ZERO]));
+
     // HYST above LEVEL, rising and falling: nothing is low, so no crossing
     for (int slope = 0; slope < 2; slope++) begin
       configure(0, 32, 40, 6, slope ? 12'hFF0 : 12'h010, 12'h020, slope);
@@ -4369,6 +4402,7 @@
       wave[c] = '0;
       xlane[c] = byte'(NO_CROSSING);
       xfine[c] = 0;
+      xround[c] = byte'(ROUND_PLAIN);
       trig_drv[c] = 0;
       tout[c] = 0;
       runp[c] = 0;
--- a/tb/acqmem_tb_pkg.sv
+++ b/tb/acqmem_tb_pkg.sv
@@ -118,11 +118,41 @@
   endfunction
 
   // Fine position between the samples a and b around a crossing, after the
-  // slope transform.
+  // slope transform, rounded half up and held at 63.
   function automatic int fine_position(int a, int b, int level);
     int f;
-    f = (64 * (level - a)) / (b - a);
+    f = (128 * (level - a) + (b - a)) / (2 * (b - a));
     return (f > 63) ? 63 : f;
   endfunction
 
+  // ---------------------------------------------------------------- rounding cases
+  localparam int ROUND_PLAIN     = 0;
+  localparam int ROUND_HALF      = 1;
+  localparam int ROUND_SATURATED = 2;
+  localparam int ROUND_ZERO      = 3;
+
+  // Boundary of the rounding that a crossing's fine position lies on. A value
+  // of 63.5 or more rounds to 64 and is held at 63, and exactly one half
+  // below that rounds up.
+  function automatic int rounding_case(int a, int b, int level);
+    int twice;
+    twice = 128 * (level - a);
+    if (twice >= 127 * (b - a))
+      return ROUND_SATURATED;
+    if (twice < b - a)
+      return ROUND_ZERO;
+    if (twice % (b - a) == 0 && (twice / (b - a)) % 2 == 1)
+      return ROUND_HALF;
+    return ROUND_PLAIN;
+  endfunction
+
+  function automatic string rounding_label(int rounding);
+    case (rounding)
+      ROUND_HALF:      return ", exactly one half";
+      ROUND_SATURATED: return ", rounds to 64";
+      ROUND_ZERO:      return ", rounds to 0";
+      default:         return "";
+    endcase
+  endfunction
+
 endpackage
