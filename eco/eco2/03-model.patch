--- a/model/acqmem_model.py
+++ b/model/acqmem_model.py
@@ -72,7 +72,8 @@
 
 # ---------------------------------------------------------------- trigger
 def fine_position(a, b, level):
-    return min(63, (64 * (level - a)) // (b - a))
+    """64 * (level - a) / (b - a) rounded half up, at most 63."""
+    return min(63, (128 * (level - a) + (b - a)) // (2 * (b - a)))
 
 
 def transform(x, acq):
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -45,7 +45,8 @@
     """Transformed-domain wave with one event every spacing cycles.
 
     Each event is (kind, lane, fine, span), where an alternate event takes lane
-    as the parity of its crossing cycles. Returns the raw wave and the extra
+    as the parity of its crossing cycles and a pair event gives level - a in
+    place of the fine position. Returns the raw wave and the extra
     trig_in edges (wave coordinates) that carry no crossing.
     """
     level = acq.level if not acq.slope else 4095 - acq.level
@@ -57,6 +58,8 @@
     for number, (kind, lane, fine, span) in enumerate(events):
         c = lead + spacing * number
         a, b = pair_for_fine(level, fine, span)
+        if kind == "pair":
+            a, b = level - fine, level - fine + span
         if kind == "external":
             pulses.append(c + 3)
             continue
@@ -118,16 +121,20 @@
     # rising slope, full rate, shortest round trip
     acq = AcqSet(decim=0, nseg=64, pretrig=0, delay=5, level=0x800, hyst=0x10, slope=0, ring_lines=ring_lines)
     events = [("cross", n, (n * 13 + 5) % 64, 128 + 7 * n) for n in range(16)]
-    events += [("cross", 3, 63, 64), ("cross", 7, 0, 100), ("double", 3, 21, 90),
+    events += [("cross", 3, 63, 64), ("cross", 7, 0, 200), ("double", 3, 21, 90),
                ("band", 5, 40, 100), ("external", 0, 0, 1), ("late", 11, 33, 77),
                ("cross", 0, 63, 1), ("external", 0, 0, 1)]
     events += [("tight", 4, 20, 90), ("tight", 9, 5, 70)]
+    # rounding boundaries: one half, 63.5 and above, just below one half
+    events += [("pair", 2, 1, 128), ("pair", 6, 127, 128), ("pair", 8, 1, 129), ("pair", 11, 65, 128),
+               ("pair", 0, 255, 257), ("pair", 14, 2, 257)]
     cases.append((acq, events, 67))
 
     # falling slope, long round trip, pre-trigger depth
     acq = AcqSet(decim=0, nseg=16, pretrig=40, delay=20, level=0x5A3, hyst=0x40, slope=1, ring_lines=ring_lines)
     events = [("cross", 15 - n, (n * 29 + 2) % 64, 200 + 11 * n) for n in range(16)]
     events += [("double", 6, 50, 300), ("band", 9, 12, 150), ("external", 0, 0, 1), ("tight", 2, 9, 250)]
+    events += [("pair", 12, 3, 384), ("pair", 3, 190, 191)]
     cases.append((acq, events, 101))
 
     # rising slope, four samples kept per cycle
@@ -235,6 +242,11 @@
     expect("fine midway", fine_position(2040, 2056, 2048), 32)
     expect("fine at the level", fine_position(2000, 2048, 2048), 63)
     expect("fine just above", fine_position(2047, 2111, 2048), 1)
+    expect("fine at one half", fine_position(2047, 2175, 2048), 1)
+    expect("fine below one half", fine_position(2047, 2176, 2048), 0)
+    expect("fine at 32.5", fine_position(1983, 2111, 2048), 33)
+    expect("fine at 63.5", fine_position(1921, 2049, 2048), 63)
+    expect("fine above 63.5", fine_position(1793, 2050, 2048), 63)
     expect("N 64 full rate maximum", pretrig_max(64, 0, 6), 0)
     expect("N 1 full rate maximum", pretrig_max(1, 0, 6), 8064)
     expect("DR-05 case is illegal", set_legal(0, 64, 100, 6), False)
