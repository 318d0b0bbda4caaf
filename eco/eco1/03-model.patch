diff -ruN a/model/acqmem_model.py b/model/acqmem_model.py
--- a/model/acqmem_model.py
+++ b/model/acqmem_model.py
@@ -5,6 +5,7 @@
 
 NO_CROSSING = 16
 RING_LINES = 256
+FILLER = 0xF000000000000000
 
 
 # ---------------------------------------------------------------- frame fields
@@ -109,8 +110,10 @@
     """Frames of one acquisition as the segment manager must produce them.
 
     cross[c] is (lane, fine) of cycle c, pulses the set of edges at which
-    trig_in is high, first_arm the first cycle written into segment 0. The ring
-    is taken never to fill. Returns one dictionary per accepted trigger.
+    trig_in is high, first_arm the first cycle written into segment 0. With
+    two or more segments the next segment is always armed, overwriting an
+    unread one, so the triggers accepted do not depend on the readout. Returns
+    one dictionary per accepted trigger.
     """
     k = acq.kept
     d = acq.step
@@ -172,12 +175,14 @@
     return words
 
 
-def frame_words(acq, frame, wave, restart):
+def frame_words(acq, frame, wave, restart, overrun=False, valid=None):
+    """Words of a frame. valid, when given, is the data word count of a frame
+    cut by an overwrite, whose later data words are filler words."""
     s = acq.lines
     fields = FrameFields(acq.ring_lines)
     tag = (16 * frame["cycle"] + frame["lane"]) % (1 << 40)
     h0 = (0xA << 60) | (frame["segment"] << 54) | (frame["fine"] << 48)
-    h0 |= (int(restart) << 47) | (int(frame["external"]) << 45) | tag
+    h0 |= (int(restart) << 47) | (int(overrun) << 46) | (int(frame["external"]) << 45) | tag
     count = frame["count"] % (1 << fields.count)
     h1 = (0xB << 60) | (count << fields.count_lsb) | (frame["pre"] << fields.pre_lsb)
     h1 |= (s << fields.lines_lsb) | (acq.decim << fields.decim_lsb) | (6 * s + 3)
@@ -185,5 +190,10 @@
     for j in range(32 * s):
         index = frame["first_sample"] + j * acq.step
         samples.append(wave[index // 16][index % 16])
-    trailer = (0xE << 60) | (frame["segment"] << 48) | (6 * s)
-    return [h0, h1] + pack_lines(samples) + [trailer]
+    data = pack_lines(samples)
+    if valid is None:
+        trailer = (0xE << 60) | (frame["segment"] << 48) | (6 * s)
+    else:
+        data = data[:valid] + [FILLER] * (6 * s - valid)
+        trailer = (0xE << 60) | (1 << 58) | (frame["segment"] << 48) | valid
+    return [h0, h1] + data + [trailer]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -11,7 +11,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from acqmem_model import (RING_LINES, AcqSet, FrameFields, NO_CROSSING,  # noqa: E402
+from acqmem_model import (RING_LINES, AcqSet, FILLER, FrameFields, NO_CROSSING,  # noqa: E402
                           accepted_triggers, crossings, fine_position, frame_words,
                           lines_per_segment, pretrig_max, set_legal)
 
@@ -264,6 +264,18 @@
     expect("second arming", frames[1]["arm"], 164)
     expect("workload samples per cycle", workload_samples_per_cycle(RING_LINES), 16.0)
 
+    # a frame cut by an overwrite after 100 data words, with OVERRUN set
+    acq = AcqSet(0, 2, 0, 6, 2048, 16, 0)
+    wave = [[(16 * c + n) % 4096 for n in range(16)] for c in range(400)]
+    frame = accepted_triggers(acq, cross[:400], {50}, 20, 399)[0]
+    whole = frame_words(acq, frame, wave, restart=False)
+    cut = frame_words(acq, frame, wave, restart=False, overrun=True, valid=100)
+    expect("cut frame length", len(cut), len(whole))
+    expect("cut frame OVERRUN", (cut[0] >> 46) & 1, 1)
+    expect("cut frame data", cut[2:102], whole[2:102])
+    expect("cut frame filler", set(cut[102:-1]), {FILLER})
+    expect("cut frame trailer", cut[-1], (0xE << 60) | (1 << 58) | (frame["segment"] << 48) | 100)
+
     # 16,384-sample part: limits and the fields that follow from the ring depth
     expect("16k N 1 full rate maximum", pretrig_max(1, 0, 6, 512), 16256)
     expect("16k N 64 full rate maximum", pretrig_max(64, 0, 6, 512), 128)
@@ -291,6 +303,23 @@
     expect("16k N 1 LENGTH", words[1] & 0xFFF, 3075)
     expect("16k TRIG_COUNT modulo 2^21", (words[1] >> 39) & 0x1FFFFF, 5)
     expect("16k N 1 trailer VALID", words[-1], (0xE << 60) | 3072)
+
+    # 16k frames cut by an overwrite right after the header and after the last
+    # data word, with OVERRUN set and a trigger count past 2^21
+    acq = AcqSet(0, 2, 0, 6, 2048, 16, 0, ring_lines=512)
+    wave = [[(16 * c + n) % 4096 for n in range(16)] for c in range(700)]
+    cross = [(NO_CROSSING, 0)] * 700
+    frame = accepted_triggers(acq, cross, {50}, 20, 699)[0]
+    frame["count"] = (1 << 21) + 9
+    whole = frame_words(acq, frame, wave, restart=False)
+    for valid in (0, 6 * acq.lines):
+        cut = frame_words(acq, frame, wave, restart=False, overrun=True, valid=valid)
+        expect(f"16k cut after {valid} data words: length", len(cut), 1539)
+        expect(f"16k cut after {valid} data words: headers", cut[:2], [whole[0] | (1 << 46), whole[1]])
+        expect(f"16k cut after {valid} data words: data", cut[2:2 + valid], whole[2:2 + valid])
+        expect(f"16k cut after {valid} data words: filler", set(cut[2 + valid:-1]) <= {FILLER}, True)
+        expect(f"16k cut after {valid} data words: trailer", cut[-1], (0xE << 60) | (1 << 58) | valid)
+        expect(f"16k cut after {valid} data words: TRIG_COUNT", (cut[1] >> 39) & 0x1FFFFF, 9)
     expect("16k workload samples per cycle", workload_samples_per_cycle(512), 16.0)
     return failures
 
