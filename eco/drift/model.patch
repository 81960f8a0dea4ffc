diff -ruN -x __pycache__ a/model/dsp.py b/model/dsp.py
--- a/model/dsp.py
+++ b/model/dsp.py
@@ -161,6 +161,11 @@
     def drop(self, count):
         self.m += count
 
+    def restart(self, sample):
+        """Slot start: begin the next window at sample with mu cleared."""
+        self.m = sample
+        self.mu = 0
+
     def window(self):
         """Fill one window; return the buffer in address order, or None at the end of the samples."""
         size = 1 << self.sf
diff -ruN -x __pycache__ a/model/mdm_model.py b/model/mdm_model.py
--- a/model/mdm_model.py
+++ b/model/mdm_model.py
@@ -101,7 +101,8 @@
 
     Each frame is returned as a dict with the data symbols, payload words, crc_ok,
     stream words, ack and the rx_log record. With slot_windows, the samples are a
-    run of receive slots of that many windows each, starting with the first.
+    run of receive slots of that many windows each, starting with the first, and
+    slot j begins at sample j * slot_windows * 2M of both chains.
     """
     # decimate both chains
     x0, x1 = frontend(adc0, adc1)
@@ -112,20 +113,29 @@
     symbols = []
     steps = [[0, 0], [0, 0]]
     window = 0
+    slot_samples = 2 * (1 << sf) * slot_windows if slot_windows else None
+    slot_end = slot_samples
     while True:
-        # A slot start returns the detector to search and aborts a frame. The
-        # dechirps run on through a run of receive slots.
-        if slot_windows and window and window % slot_windows == 0:
-            if sync.state == FRAME:
-                decoder = None
-            sync.to_search()
-            sync.discard = False
-
         # apply the step of the window before last, or hold the loop while searching
         hold = not sync.locked()
         for c, chain in enumerate(chains):
             chain.boundary(steps[0][c], hold)
 
+        # A slot start returns the detector to search and aborts a frame. A
+        # window that needs a sample of the new slot is abandoned, and both
+        # dechirps restart on the slot's first sample with mu and the steps
+        # cleared, so no chain carries a slip or a drop into the next slot.
+        if slot_end is not None and any(chain.m + 2 * (1 << sf) > slot_end for chain in chains):
+            if sync.state == FRAME:
+                decoder = None
+            sync.to_search()
+            sync.discard = False
+            for chain in chains:
+                chain.restart(slot_end)
+            steps = [[0, 0], [0, 0]]
+            window = slot_end // (2 * (1 << sf))
+            slot_end += slot_samples
+
         # fill, transform and decide one window
         buffers = [chain.window() for chain in chains]
         if buffers[0] is None or buffers[1] is None:
diff -ruN -x __pycache__ a/model/sync_sweep.py b/model/sync_sweep.py
--- a/model/sync_sweep.py
+++ b/model/sync_sweep.py
@@ -7,8 +7,9 @@
 the RTL). One control frame is sent at every start offset, one macrotick
 apart, from the slot start to the last start at which the frame ends
 LAST_WINDOWS windows before the slot end, so that its last decision is taken
-inside the slot. The slot holds the frame and SLOT_WINDOWS windows more. The
-background on every ADC input, before, during and after the frame, is one of:
+inside the slot. The frame is the bench's usual one-word control frame with
+gains 256 and 112, sync_a 0x08 and sync_b 0x10. The slot holds the frame and
+SLOT_WINDOWS windows more. The background on every ADC input, before, during and after the frame, is one of:
 
     zero    all-zero input
     dc      a converter offset of +DC_LEVEL LSB on I and Q of both chains
@@ -19,12 +20,13 @@
 front end runs from there, so the first window sees the decimators settled as
 the RTL's do. Samples are clipped to the 10-bit ADC range.
 
-With --drift N the sweep instead runs DRIFT_QUIET SF6 windows in N receive
-slots back to back, with a DC offset on chain 0 only and zero on chain 1, and
-then a 2-word frame at equal gains in the next slot of the same length. The
-timing loop sees a steady error on chain 0 there, and the frame must still be
-received. The frame is the bench's usual
-one-word control frame with gains 256 and 112, sync_a 0x08 and sync_b 0x10.
+With --drift N the sweep instead runs N quiet receive slots back to back, each
+of --slot-windows SF6 windows (DRIFT_QUIET in all by default), and then a
+2-word frame at equal gains in the next slot of the same length. The quiet
+input is a DC offset on chain 0, on chain 1, or on both in opposite
+directions, or zero on both. The timing loop sees a steady error on a chain
+with a DC offset and none on a zero chain, and the frame must still be
+received.
 """
 
 import argparse
@@ -137,26 +139,35 @@
 
 
 DRIFT_DC = ((16, 16), (16, -16), (-16, 16), (-16, -16), (0, 24), (24, 0))
+# DC on chain 0, on chain 1, opposite on both, and none
+DRIFT_CASES = ([(dc, (0, 0)) for dc in DRIFT_DC]
+               + [((0, 0), dc) for dc in DRIFT_DC]
+               + [((16, 16), (-16, -16)), ((16, -16), (-16, 16)), ((0, 24), (0, -24)), ((24, 0), (-24, 0))]
+               + [((0, 0), (0, 0))])
 DRIFT_QUIET = 384
 DRIFT_GAIN = 128
 DRIFT_WORDS = [0x5344_0001, 0x5344_0002]
+# The frame starts 5 windows and 37 chips into its slot and lasts 42 windows.
+DRIFT_MIN_WINDOWS = 48
 
 
 def drift_case(args):
-    """Receive after quiet slots with DC on chain 0; return (dc, received, samples chain 0 trails by)."""
-    dc, slots = args
-    slot_windows = DRIFT_QUIET // slots
+    """Receive after quiet slots; return (dc, received, lag after the quiet slots, lag at the end).
+
+    The lag is the position of chain 1 less that of chain 0, in samples.
+    """
+    dc, slots, slot_windows = args
+    quiet = slots * slot_windows
     sf = 6
     data = coding.data_symbols(coding.control_frame_bytes(DRIFT_WORDS), sf)
     dac = dsp.dac_samples(coding.air_symbols(data, SYNC_A, SYNC_B, 8), sf)
     window = 16 << sf
-    start = (DRIFT_QUIET + 5) * window + 37 * 16
+    start = (quiet + 5) * window + 37 * 16
     adc0 = []
     adc1 = []
     for n in range(start + len(dac) + 3 * window):
         k = n - start
-        i0, q0 = dc
-        i1 = q1 = 0
+        (i0, q0), (i1, q1) = dc
         if 0 <= k < len(dac):
             di, dq = dac[k]
             i0 += (di * DRIFT_GAIN) >> 8
@@ -167,18 +178,28 @@
         adc1.append((clip(i1), clip(q1)))
     trace = []
     frames = mdm_model.receive(adc0, adc1, sf, SYNC_A, SYNC_B, trace=trace, slot_windows=slot_windows)
-    positions = trace[-1][6]
     ok = any(f["words"] == DRIFT_WORDS and f["crc_ok"] for f in frames)
-    return dc, ok, positions[1] - positions[0]
+    quiet_end = [entry[6] for entry in trace if entry[0] < quiet][-1]
+    end = trace[-1][6]
+    return dc, ok, quiet_end[1] - quiet_end[0], end[1] - end[0]
+
+
+def lag_text(lag):
+    if lag == 0:
+        return "aligned"
+    return f"chain {0 if lag > 0 else 1} trails by {abs(lag)} sample{'s' if abs(lag) > 1 else ''}"
 
 
-def run_drift(slots, jobs):
+def run_drift(slots, slot_windows, jobs):
     """Run every drift case; return the count of frames not received."""
     missed = 0
-    print(f"sync sweep: drift, {DRIFT_QUIET} quiet windows in {slots} slots", flush=True)
-    with multiprocessing.Pool(min(jobs, len(DRIFT_DC))) as pool:
-        for dc, ok, lead in pool.imap(drift_case, [(dc, slots) for dc in DRIFT_DC]):
-            print(f"sync sweep: drift dc {dc[0]:+d} {dc[1]:+d} on chain 0, chain 0 trails chain 1 by {lead} samples at the end, "
+    print(f"sync sweep: drift, {slots} quiet slot{'s' if slots > 1 else ''} of {slot_windows} windows, "
+          f"{len(DRIFT_CASES)} cases", flush=True)
+    cases = [(dc, slots, slot_windows) for dc in DRIFT_CASES]
+    with multiprocessing.Pool(min(jobs, len(cases))) as pool:
+        for dc, ok, quiet_lag, end_lag in pool.imap(drift_case, cases):
+            print(f"sync sweep: drift dc {dc[0][0]:+3d} {dc[0][1]:+3d} on chain 0, {dc[1][0]:+3d} {dc[1][1]:+3d} on chain 1: "
+                  f"{lag_text(quiet_lag)} after the quiet slots, {lag_text(end_lag)} at the end, "
                   f"frame {'received' if ok else 'MISSED'}", flush=True)
             missed += not ok
     return missed
@@ -279,7 +300,13 @@
     parser.add_argument("--points-out", metavar="FILE",
                         help="with --cross, write the crossing offsets as rows SF PREAMBLE INPUT OFFSETS and stop")
     parser.add_argument("--drift", type=int, metavar="SLOTS", help="run the drift cases in this many quiet slots instead of the sweep")
+    parser.add_argument("--slot-windows", type=int, metavar="WINDOWS",
+                        help=f"SF6 windows per slot of the drift cases, default {DRIFT_QUIET} / SLOTS")
     args = parser.parse_args()
+    if args.drift and args.slot_windows is None:
+        args.slot_windows = DRIFT_QUIET // args.drift
+    if args.drift and args.slot_windows < DRIFT_MIN_WINDOWS:
+        parser.error(f"--slot-windows must be at least {DRIFT_MIN_WINDOWS} to hold the frame")
     if args.align % 8 or args.align < -NOISE_LEAD + 32:
         parser.error("--align must be a multiple of 8 and leave the decimators 32 cycles to settle")
 
@@ -288,13 +315,13 @@
         load_model(args.model)
     print(f"sync sweep: model {os.path.dirname(os.path.abspath(mdm_model.__file__))}, align {args.align}", flush=True)
 
-    # drift after quiet slots with DC on one chain
+    # drift over a run of quiet slots
     if args.drift:
-        missed = run_drift(args.drift, args.jobs)
+        missed = run_drift(args.drift, args.slot_windows, args.jobs)
         if missed:
-            print(f"sync sweep: FAIL  {missed} of {len(DRIFT_DC)} drift frames missed")
+            print(f"sync sweep: FAIL  {missed} of {len(DRIFT_CASES)} drift frames missed")
             return 1
-        print(f"sync sweep: PASS  {len(DRIFT_DC)} drift frames received")
+        print(f"sync sweep: PASS  {len(DRIFT_CASES)} drift frames received")
         return 0
 
     # list the sweep points
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -99,6 +99,20 @@
     check(f"SF{sf} end-to-end receive of {len(words)} words from start {start}", good,
           f"{len(frames)} frames")
 
+# restart both chains at every slot start, after chain 0 slipped on a DC offset
+slot_windows = 24
+adc0 = [(0, 24)] * ((16 << 6) * (2 * slot_windows + 4))
+adc1 = [(0, 0)] * len(adc0)
+trace = []
+mdm_model.receive(adc0, adc1, 6, trace=trace, slot_windows=slot_windows)
+slipped = any(entry[6][0] != entry[6][1] for entry in trace if entry[0] < slot_windows)
+starts = [entry for entry in trace if entry[0] % slot_windows == 0 and entry[0]]
+expected = [[128 * (entry[0] + 1) + (1 if BAD else 0)] * 2 for entry in starts]
+check("slot starts restart both chains on the slot grid with mu 0",
+      slipped and len(starts) == 2 and [entry[6] for entry in starts] == expected
+      and all(entry[4] == [0, 0] for entry in starts),
+      f"slipped {slipped}, {[(entry[0], entry[4], entry[6]) for entry in starts]}")
+
 # count a frame cut by an abort once the decoder has taken its length block
 words = [0x0000_4B31, 0x0000_4B32]
 data = coding.data_symbols(coding.control_frame_bytes(words), 6)
