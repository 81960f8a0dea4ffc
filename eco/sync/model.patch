diff --git a/model/mdm_model.py b/model/mdm_model.py
index a53b703..4152cf3 100644
--- a/model/mdm_model.py
+++ b/model/mdm_model.py
@@ -11,7 +11,7 @@ SYNC = "sync"
 FRAME = "frame"
 
 LOCK_WINDOWS = 3
-SYNC_LIMIT = 16
+SYNC_STEPS = 16
 
 
 class FrameSync:
@@ -29,6 +29,7 @@ class FrameSync:
         self.sync_count = 0
         self.seen_a = False
         self.offset = 0
+        self.loop_held = False
 
     def to_search(self):
         self.state = SEARCH
@@ -47,6 +48,7 @@ class FrameSync:
     def decision(self, peak):
         """Return (event, slip), event one of None, lock, discarded, start, data, lost."""
         # skip the window that straddles the sample drop
+        self.loop_held = False
         if self.discard:
             self.discard = False
             return "discarded", 0
@@ -66,9 +68,14 @@ class FrameSync:
                 return "lock", 2 * ((self.size - peak) % self.size)
             return None, 0
 
-        # skip preamble, then match sync_a and sync_b with one common bin offset
+        # Skip preamble however long it lasts, then match sync_a and sync_b
+        # with one common bin offset. A lock on silence or a DC offset stays
+        # here until a preamble or another peak arrives, so the loop takes
+        # the steps of the first SYNC_STEPS decisions only.
         if self.state == SYNC:
-            self.sync_count += 1
+            self.loop_held = self.sync_count == SYNC_STEPS
+            if not self.loop_held:
+                self.sync_count += 1
             if self.seen_a:
                 if peak == (self.sync_b + self.offset) % self.size:
                     self.state = FRAME
@@ -79,7 +86,7 @@ class FrameSync:
             if offset is not None:
                 self.seen_a = True
                 self.offset = offset
-            elif self.bin_offset(peak, 0) is None or self.sync_count > SYNC_LIMIT:
+            elif self.bin_offset(peak, 0) is None:
                 self.to_search()
                 return "lost", 0
             return None, 0
@@ -89,11 +96,12 @@ class FrameSync:
         return self.state != SEARCH
 
 
-def receive(adc0, adc1, sf, sync_a=0x08, sync_b=0x10, slot=0, trace=None):
+def receive(adc0, adc1, sf, sync_a=0x08, sync_b=0x10, slot=0, trace=None, slot_windows=None):
     """Run both chains from ADC samples to decoded frames.
 
     Each frame is returned as a dict with the data symbols, payload words, crc_ok,
-    stream words, ack and the rx_log record.
+    stream words, ack and the rx_log record. With slot_windows, the samples are a
+    run of receive slots of that many windows each, starting with the first.
     """
     # decimate both chains
     x0, x1 = frontend(adc0, adc1)
@@ -105,6 +113,14 @@ def receive(adc0, adc1, sf, sync_a=0x08, sync_b=0x10, slot=0, trace=None):
     steps = [[0, 0], [0, 0]]
     window = 0
     while True:
+        # A slot start returns the detector to search and aborts a frame. The
+        # dechirps run on through a run of receive slots.
+        if slot_windows and window and window % slot_windows == 0:
+            if sync.state == FRAME:
+                decoder = None
+            sync.to_search()
+            sync.discard = False
+
         # apply the step of the window before last, or hold the loop while searching
         hold = not sync.locked()
         for c, chain in enumerate(chains):
@@ -118,14 +134,15 @@ def receive(adc0, adc1, sf, sync_a=0x08, sync_b=0x10, slot=0, trace=None):
         peak, errors, _, _ = detect(bins[0], bins[1], sf)
         event, slip = sync.decision(peak)
         if trace is not None:
-            trace.append((window, sync.state, peak, errors, [chain.mu for chain in chains], event))
+            trace.append((window, sync.state, peak, errors, [chain.mu for chain in chains], event,
+                          [chain.m for chain in chains]))
 
         # drop samples on lock, queue the timing steps
         if event == "lock":
             for chain in chains:
                 chain.drop(slip)
         step = [0, 0]
-        if sync.locked() and event not in ("lock", "discarded"):
+        if sync.locked() and event not in ("lock", "discarded") and not sync.loop_held:
             step = list(errors)
         steps = [steps[1], step]
 
diff --git a/model/sync_sweep.py b/model/sync_sweep.py
new file mode 100644
index 0000000..5491645
--- /dev/null
+++ b/model/sync_sweep.py
@@ -0,0 +1,383 @@
+#!/usr/bin/env python3
+"""Frame synchronization sweep of the reference model.
+
+A receive slot follows an idle slot, so the detector starts in search at the
+slot start. The first window begins ALIGN clk_adc cycles after the slot start,
+with the first decimated sample that the dechirp takes (--align, measured on
+the RTL). One control frame is sent at every start offset, one macrotick
+apart, from the slot start to the last start at which the frame ends
+LAST_WINDOWS windows before the slot end, so that its last decision is taken
+inside the slot. The slot holds the frame and SLOT_WINDOWS windows more. The
+background on every ADC input, before, during and after the frame, is one of:
+
+    zero    all-zero input
+    dc      a converter offset of +DC_LEVEL LSB on I and Q of both chains
+    noise   white noise from the bench's generator (noise_value below), about
+            37 LSB rms on each of I and Q
+
+The noise generator restarts NOISE_LEAD cycles before the slot start, and the
+front end runs from there, so the first window sees the decimators settled as
+the RTL's do. Samples are clipped to the 10-bit ADC range.
+
+With --drift N the sweep instead runs DRIFT_QUIET SF6 windows in N receive
+slots back to back, with a DC offset on chain 0 only and zero on chain 1, and
+then a 2-word frame at equal gains in the next slot of the same length. The
+timing loop sees a steady error on chain 0 there, and the frame must still be
+received. The frame is the bench's usual
+one-word control frame with gains 256 and 112, sync_a 0x08 and sync_b 0x10.
+"""
+
+import argparse
+import multiprocessing
+import os
+import re
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import coding  # noqa: E402
+import dsp  # noqa: E402
+import mdm_model  # noqa: E402
+
+MACROTICK = 256
+# first window of the slot, measured on the RTL
+ALIGN = -8
+NOISE_LEAD = 64
+SLOT_WINDOWS = 48
+LAST_WINDOWS = 2
+DC_LEVEL = 16
+NOISE_SEED = 0x2545F491
+GAINS = (256, 112)
+SYNC_A = 0x08
+SYNC_B = 0x10
+WORD = 0x5357_0001
+INPUTS = ("zero", "dc", "noise")
+
+
+def noise_value(state):
+    """One xorshift32 step; return (new state, noise sample).
+
+    The sample is the sum of the four bytes of the new state less 510, shifted
+    right by two, so it lies in -128 to 127 with a standard deviation of 37.
+    """
+    state ^= (state << 13) & 0xFFFFFFFF
+    state ^= state >> 17
+    state ^= (state << 5) & 0xFFFFFFFF
+    total = (state & 0xFF) + ((state >> 8) & 0xFF) + ((state >> 16) & 0xFF) + (state >> 24)
+    return state, (total - 510) >> 2
+
+
+def background(kind, count):
+    """Background samples (i0, q0, i1, q1) of count clk_adc cycles from the slot start."""
+    if kind == "zero":
+        return [(0, 0, 0, 0)] * count
+    if kind == "dc":
+        return [(DC_LEVEL,) * 4] * count
+    state = NOISE_SEED
+    out = []
+    for _ in range(count):
+        values = []
+        for _ in range(4):
+            state, value = noise_value(state)
+            values.append(value)
+        out.append(tuple(values))
+    return out
+
+
+def clip(value):
+    return max(-512, min(511, value))
+
+
+def frame_symbols(sf, preamble):
+    data = coding.data_symbols(coding.control_frame_bytes([WORD]), sf)
+    return coding.air_symbols(data, SYNC_A, SYNC_B, preamble)
+
+
+def frame_macroticks(sf, preamble):
+    return len(frame_symbols(sf, preamble)) * (1 << sf) // 16
+
+
+def slot_macroticks(sf, preamble):
+    return frame_macroticks(sf, preamble) + SLOT_WINDOWS * (1 << sf) // 16
+
+
+def received(sf, preamble, kind, offset, align, base=None):
+    """Whether the frame sent offset macroticks into the slot is decoded with its word.
+
+    Sample n of the lists below is clk_adc cycle n - NOISE_LEAD from the slot start.
+    """
+    symbols = frame_symbols(sf, preamble)
+    dac = dsp.dac_samples(symbols, sf)
+    start = NOISE_LEAD + offset * MACROTICK
+    end = start + len(dac) + 2 * (16 << sf)
+    if base is None:
+        base = background(kind, end)
+    adc0 = []
+    adc1 = []
+    for n in range(end):
+        i0, q0, i1, q1 = base[n]
+        k = n - start
+        if 0 <= k < len(dac):
+            di, dq = dac[k]
+            i0 += (di * GAINS[0]) >> 8
+            q0 += (dq * GAINS[0]) >> 8
+            i1 += (di * GAINS[1]) >> 8
+            q1 += (dq * GAINS[1]) >> 8
+        adc0.append((clip(i0), clip(q0)))
+        adc1.append((clip(i1), clip(q1)))
+
+    # Decimate from the lead on, then start the first window ALIGN cycles
+    # after the slot start. ALIGN - NOISE_LEAD must be a whole number of
+    # decimated samples behind the first one, so the cut keeps the phase.
+    first = (NOISE_LEAD + align) // 8
+    x0, x1 = dsp.frontend(adc0, adc1)
+    mdm_model.frontend = lambda _adc0, _adc1: (x0[first:], x1[first:])
+    frames = mdm_model.receive(adc0, adc1, sf, SYNC_A, SYNC_B)
+    return any(f["words"] == [WORD] and f["crc_ok"] for f in frames)
+
+
+DRIFT_DC = ((16, 16), (16, -16), (-16, 16), (-16, -16), (0, 24), (24, 0))
+DRIFT_QUIET = 384
+DRIFT_GAIN = 128
+DRIFT_WORDS = [0x5344_0001, 0x5344_0002]
+
+
+def drift_case(args):
+    """Receive after quiet slots with DC on chain 0; return (dc, received, samples chain 0 trails by)."""
+    dc, slots = args
+    slot_windows = DRIFT_QUIET // slots
+    sf = 6
+    data = coding.data_symbols(coding.control_frame_bytes(DRIFT_WORDS), sf)
+    dac = dsp.dac_samples(coding.air_symbols(data, SYNC_A, SYNC_B, 8), sf)
+    window = 16 << sf
+    start = (DRIFT_QUIET + 5) * window + 37 * 16
+    adc0 = []
+    adc1 = []
+    for n in range(start + len(dac) + 3 * window):
+        k = n - start
+        i0, q0 = dc
+        i1 = q1 = 0
+        if 0 <= k < len(dac):
+            di, dq = dac[k]
+            i0 += (di * DRIFT_GAIN) >> 8
+            q0 += (dq * DRIFT_GAIN) >> 8
+            i1 += (di * DRIFT_GAIN) >> 8
+            q1 += (dq * DRIFT_GAIN) >> 8
+        adc0.append((clip(i0), clip(q0)))
+        adc1.append((clip(i1), clip(q1)))
+    trace = []
+    frames = mdm_model.receive(adc0, adc1, sf, SYNC_A, SYNC_B, trace=trace, slot_windows=slot_windows)
+    positions = trace[-1][6]
+    ok = any(f["words"] == DRIFT_WORDS and f["crc_ok"] for f in frames)
+    return dc, ok, positions[1] - positions[0]
+
+
+def run_drift(slots, jobs):
+    """Run every drift case; return the count of frames not received."""
+    missed = 0
+    print(f"sync sweep: drift, {DRIFT_QUIET} quiet windows in {slots} slots", flush=True)
+    with multiprocessing.Pool(min(jobs, len(DRIFT_DC))) as pool:
+        for dc, ok, lead in pool.imap(drift_case, [(dc, slots) for dc in DRIFT_DC]):
+            print(f"sync sweep: drift dc {dc[0]:+d} {dc[1]:+d} on chain 0, chain 0 trails chain 1 by {lead} samples at the end, "
+                  f"frame {'received' if ok else 'MISSED'}", flush=True)
+            missed += not ok
+    return missed
+
+
+_BASE = {}
+
+
+def sweep_point(args):
+    sf, preamble, kind, offset, align = args
+    key = (sf, preamble, kind)
+    if key not in _BASE:
+        count = NOISE_LEAD + (slot_macroticks(sf, preamble) + 4) * MACROTICK + 2 * (16 << sf)
+        _BASE[key] = background(kind, count)
+    return args, received(sf, preamble, kind, offset, align, _BASE[key])
+
+
+def load_model(folder):
+    """Judge the receive chain of the model in folder instead of the one beside this script."""
+    global mdm_model
+    sys.path.insert(0, os.path.abspath(folder))
+    for name in ("mdm_model", "coding", "dsp"):
+        sys.modules.pop(name, None)
+    import mdm_model as judged
+    mdm_model = judged
+    sys.path.pop(0)
+
+
+def ranges(values):
+    """Runs of consecutive integers as (first, last) pairs."""
+    out = []
+    for v in sorted(values):
+        if out and v == out[-1][1] + 1:
+            out[-1][1] = v
+        else:
+            out.append([v, v])
+    return [tuple(r) for r in out]
+
+
+def format_ranges(values):
+    if not values:
+        return "none"
+    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in ranges(values))
+
+
+def read_misses(path):
+    """Miss table rows as {(sf, preamble, input): (first, last, [missed offsets])}."""
+    table = {}
+    pattern = re.compile(r"^SF(\d) preamble +(\d+) (\w+) +slot \d+ offsets (\d+)-(\d+) missed \d+: (.*)$")
+    for number, line in enumerate(open(path), 1):
+        if line.startswith("#"):
+            continue
+        match = pattern.match(line.rstrip("\n"))
+        if not match:
+            sys.exit(f"sync sweep: FAIL  {path}:{number}: cannot read '{line.rstrip()}'")
+        sf, preamble, kind, first, last, text = match.groups()
+        missed = []
+        if text != "none":
+            for part in text.split(", "):
+                low, _, high = part.partition("-")
+                missed.extend(range(int(low), int(high or low) + 1))
+        table[(int(sf), int(preamble), kind)] = (int(first), int(last), missed)
+    if not table:
+        sys.exit(f"sync sweep: FAIL  {path} holds no rows")
+    return table
+
+
+def crossing(first, last, missed, step):
+    """Offsets that cross each run of misses, whose offsets lie step apart: both
+    edges, the offsets just outside them and a miss inside."""
+    offsets = set()
+    runs = []
+    for offset in sorted(missed):
+        if runs and offset - runs[-1][-1] <= step:
+            runs[-1].append(offset)
+        else:
+            runs.append([offset])
+    for run in runs:
+        offsets.update({run[0] - 1, run[0], run[len(run) // 2], run[-1], run[-1] + 1})
+    return sorted(o for o in offsets if first <= o <= last)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--sf", type=int, nargs="+", default=[6, 7, 8])
+    parser.add_argument("--preamble", type=int, nargs="+", default=[8, 15])
+    parser.add_argument("--input", nargs="+", default=list(INPUTS), choices=INPUTS)
+    parser.add_argument("--offsets", help="first:last offsets in macroticks, default the whole slot")
+    parser.add_argument("--cross", metavar="TABLE",
+                        help="run only the offsets that cross each miss of this miss table")
+    parser.add_argument("--align", type=int, default=ALIGN,
+                        help="clk_adc cycles from the slot start to the first sample of the first window, a multiple of 8")
+    parser.add_argument("--model", help="model folder to judge, default the one beside this script")
+    parser.add_argument("--jobs", type=int, default=os.cpu_count())
+    parser.add_argument("--expect", metavar="TABLE",
+                        help="miss table that the results must equal on every offset run; default: no miss")
+    parser.add_argument("--out", help="write the miss table here")
+    parser.add_argument("--points-out", metavar="FILE",
+                        help="with --cross, write the crossing offsets as rows SF PREAMBLE INPUT OFFSETS and stop")
+    parser.add_argument("--drift", type=int, metavar="SLOTS", help="run the drift cases in this many quiet slots instead of the sweep")
+    args = parser.parse_args()
+    if args.align % 8 or args.align < -NOISE_LEAD + 32:
+        parser.error("--align must be a multiple of 8 and leave the decimators 32 cycles to settle")
+
+    # load the model to judge
+    if args.model:
+        load_model(args.model)
+    print(f"sync sweep: model {os.path.dirname(os.path.abspath(mdm_model.__file__))}, align {args.align}", flush=True)
+
+    # drift after quiet slots with DC on one chain
+    if args.drift:
+        missed = run_drift(args.drift, args.jobs)
+        if missed:
+            print(f"sync sweep: FAIL  {missed} of {len(DRIFT_DC)} drift frames missed")
+            return 1
+        print(f"sync sweep: PASS  {len(DRIFT_DC)} drift frames received")
+        return 0
+
+    # list the sweep points
+    cross = read_misses(args.cross) if args.cross else None
+    points = []
+    for sf in args.sf:
+        for preamble in args.preamble:
+            last = slot_macroticks(sf, preamble) - frame_macroticks(sf, preamble) - LAST_WINDOWS * (1 << sf) // 16
+            first, final = 0, last
+            if args.offsets:
+                first, final = (int(v) for v in args.offsets.split(":"))
+                final = min(final, last)
+            for kind in args.input:
+                offsets = range(first, final + 1)
+                if cross is not None:
+                    if (sf, preamble, kind) not in cross:
+                        sys.exit(f"sync sweep: FAIL  {args.cross} has no row for SF{sf} preamble {preamble} {kind}")
+                    offsets = crossing(first, final, cross[(sf, preamble, kind)][2], (1 << sf) // 16)
+                for offset in offsets:
+                    points.append((sf, preamble, kind, offset, args.align))
+    if not points:
+        sys.exit("sync sweep: FAIL  no offsets to run")
+
+    # write the points for the RTL run
+    if args.points_out:
+        rows = {}
+        for sf, preamble, kind, offset, _ in points:
+            rows.setdefault((sf, preamble, kind), []).append(offset)
+        with open(args.points_out, "w") as handle:
+            handle.write(f"# offsets that cross each miss of {os.path.basename(args.cross or '')}, "
+                         "written by model/sync_sweep.py --points-out\n")
+            for (sf, preamble, kind), offsets in sorted(rows.items()):
+                handle.write(f"{sf} {preamble} {kind} {','.join(str(o) for o in offsets)}\n")
+        print(f"sync sweep: {len(points)} points written to {args.points_out}")
+        return 0
+    print(f"sync sweep: {len(points)} frames on {args.jobs} processes", flush=True)
+
+    # run them
+    results = {}
+    with multiprocessing.Pool(args.jobs) as pool:
+        done = 0
+        for (sf, preamble, kind, offset, align), ok in pool.imap_unordered(sweep_point, points, chunksize=4):
+            results.setdefault((sf, preamble, kind), {})[offset] = ok
+            done += 1
+            if done % 200 == 0:
+                print(f"sync sweep: {done} of {len(points)}", flush=True)
+
+    # tabulate the misses
+    rows = []
+    for key in sorted(results):
+        sf, preamble, kind = key
+        offsets = results[key]
+        missed = [o for o, ok in offsets.items() if not ok]
+        span = f"{min(offsets)}-{max(offsets)}" if cross is None else f"{len(offsets)} across"
+        rows.append(f"SF{sf} preamble {preamble:2d} {kind:5s} slot {slot_macroticks(sf, preamble)} "
+                    f"offsets {span} missed {len(missed)}: {format_ranges(missed)}")
+    text = "\n".join(rows) + "\n"
+    print(text, end="")
+    if args.out:
+        judged = f" --model {args.model}" if args.model else ""
+        header = f"# miss table written by model/sync_sweep.py{judged} --align {args.align}\n"
+        with open(args.out, "w") as handle:
+            handle.write(header + text)
+
+    # compare every offset run with the expected table
+    expected = read_misses(args.expect) if args.expect else {}
+    wrong = 0
+    for key, offsets in sorted(results.items()):
+        expected_missed = set(expected[key][2]) if key in expected else set()
+        if args.expect and key not in expected:
+            print(f"sync sweep: FAIL  {args.expect} has no row for SF{key[0]} preamble {key[1]} {key[2]}")
+            wrong += 1
+        for offset, ok in sorted(offsets.items()):
+            if ok == (offset in expected_missed):
+                print(f"sync sweep: FAIL  SF{key[0]} preamble {key[1]} {key[2]} offset {offset}: "
+                      f"{'received' if ok else 'missed'}, expected {'missed' if ok else 'received'}")
+                wrong += 1
+    if wrong:
+        print(f"sync sweep: FAIL  {wrong} results differ from " + (args.expect or "no miss"))
+        return 1
+    print(f"sync sweep: PASS  {len(points)} frames as expected (" + (args.expect or "no miss") + ")")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tests/cases/sync_sweep_1_1.txt b/tests/cases/sync_sweep_1_1.txt
new file mode 100644
index 0000000..47f385f
--- /dev/null
+++ b/tests/cases/sync_sweep_1_1.txt
@@ -0,0 +1,19 @@
+# miss table written by model/sync_sweep.py --model build/eco/src/model --align -8
+SF6 preamble  8 dc    slot 328 offsets 0-184 missed 0: none
+SF6 preamble  8 noise slot 328 offsets 0-184 missed 0: none
+SF6 preamble  8 zero  slot 328 offsets 0-184 missed 8: 52, 56, 60, 64, 136, 140, 144, 148
+SF6 preamble 15 dc    slot 356 offsets 0-184 missed 0: none
+SF6 preamble 15 noise slot 356 offsets 0-184 missed 0: none
+SF6 preamble 15 zero  slot 356 offsets 0-184 missed 8: 24, 28, 32, 36, 108, 112, 116, 120
+SF7 preamble  8 dc    slot 592 offsets 0-368 missed 0: none
+SF7 preamble  8 noise slot 592 offsets 0-368 missed 0: none
+SF7 preamble  8 zero  slot 592 offsets 0-368 missed 8: 104, 112, 120, 128, 272, 280, 288, 296
+SF7 preamble 15 dc    slot 648 offsets 0-368 missed 0: none
+SF7 preamble 15 noise slot 648 offsets 0-368 missed 0: none
+SF7 preamble 15 zero  slot 648 offsets 0-368 missed 8: 48, 56, 64, 72, 216, 224, 232, 240
+SF8 preamble  8 dc    slot 1184 offsets 0-736 missed 0: none
+SF8 preamble  8 noise slot 1184 offsets 0-736 missed 0: none
+SF8 preamble  8 zero  slot 1184 offsets 0-736 missed 8: 208, 224, 240, 256, 544, 560, 576, 592
+SF8 preamble 15 dc    slot 1296 offsets 0-736 missed 0: none
+SF8 preamble 15 noise slot 1296 offsets 0-736 missed 0: none
+SF8 preamble 15 zero  slot 1296 offsets 0-736 missed 8: 96, 112, 128, 144, 432, 448, 464, 480
diff --git a/tests/cases/sync_sweep_points.txt b/tests/cases/sync_sweep_points.txt
new file mode 100644
index 0000000..002b8d2
--- /dev/null
+++ b/tests/cases/sync_sweep_points.txt
@@ -0,0 +1,14 @@
+# Frame synchronization sweep points on the RTL: SF, preamble, input, offsets in
+# macroticks from the receive slot start. The zero rows cross each run of misses of
+# release 1.1's model (model/sync_sweep.py --cross tests/cases/sync_sweep_1_1.txt
+# --input zero --points-out), the dc rows are the model's SF8 misses at ALIGN 0, and
+# the noise row lies in the first SF6 miss on zero input.
+6 8 zero 51,52,60,64,65,135,136,144,148,149
+6 15 zero 23,24,32,36,37,107,108,116,120,121
+7 8 zero 103,104,120,128,129,271,272,288,296,297
+7 15 zero 47,48,64,72,73,215,216,232,240,241
+8 8 zero 207,208,240,256,257,543,544,576,592,593
+8 15 zero 95,96,128,144,145,431,432,464,480,481
+6 8 noise 52,56,60,64
+8 8 dc 240,256,272,288
+8 15 dc 128,144,160,176
