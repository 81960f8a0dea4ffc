diff --git a/scripts/sync_sweep_rtl.py b/scripts/sync_sweep_rtl.py
new file mode 100755
index 0000000..b2eb7c9
--- /dev/null
+++ b/scripts/sync_sweep_rtl.py
@@ -0,0 +1,334 @@
+#!/usr/bin/env python3
+"""Frame synchronization sweep on the RTL."""
+
+import argparse
+import concurrent.futures
+import hashlib
+import json
+import multiprocessing
+import os
+import re
+import subprocess
+import sys
+import time
+
+ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
+sys.path.insert(0, os.path.join(ROOT, "scripts"))
+
+from check_common import Tally, missing_files, need_tools, run, sram_models  # noqa: E402
+
+INPUTS = ("zero", "dc", "noise")
+ROW = re.compile(r"sf=(\d+) preamble=(\d+) input=(\w+) offset=(\d+) received=([01])$")
+
+# Build with the sign-off command's flags. MDM_TB_PROBES adds the sweep's
+# references into the design, which the command's own build leaves out.
+VERILATOR_FLAGS = ["--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", "mdm_tb", "-o", "bench",
+                   "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
+                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
+                   "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-DMDM_TB_PROBES"]
+COMPILER_FLAGS = ["OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
+
+# Verilator reads no UDP of the kit's cell models, so the two kit cells in
+# the RTL get plain models here. The latch of the clock gate is open while
+# CLK is low.
+KIT_CELLS = """`timescale 1ns/1ps
+
+module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
+  logic enable;
+  always_latch
+    if (!CLK)
+      enable = GATE | SCE;
+  assign GCLK = CLK & enable;
+endmodule
+
+module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
+  assign X = S ? A1 : A0;
+endmodule
+"""
+
+
+def parse_offsets(text):
+    """Offsets from a comma-separated list, where first:last stands for a range."""
+    offsets = []
+    for part in text.split(","):
+        part = part.strip()
+        if not part:
+            continue
+        if ":" in part:
+            first, last = (int(value) for value in part.split(":"))
+            offsets.extend(range(first, last + 1))
+        else:
+            offsets.append(int(part))
+    return offsets
+
+
+def read_points(path):
+    """Rows of sf, preamble, input and offsets from a points file."""
+    points = []
+    with open(path) as handle:
+        for number, line in enumerate(handle, 1):
+            line = line.split("#")[0].strip()
+            if not line:
+                continue
+            fields = line.split()
+            if len(fields) != 4 or fields[2] not in INPUTS:
+                sys.exit(f"{path}:{number}: expected SF PREAMBLE INPUT OFFSETS, got: {line}")
+            points.append((int(fields[0]), int(fields[1]), fields[2], parse_offsets(fields[3])))
+    return points
+
+
+def read_rows(path):
+    """Results keyed by (sf, preamble, input, offset) from a table."""
+    rows = {}
+    with open(path) as handle:
+        for number, line in enumerate(handle, 1):
+            line = line.split("#")[0].strip()
+            if not line:
+                continue
+            match = ROW.match(line)
+            if not match:
+                sys.exit(f"{path}:{number}: not a result row: {line}")
+            sf, preamble, kind, offset, received = match.groups()
+            rows[(int(sf), int(preamble), kind, int(offset))] = int(received)
+    return rows
+
+
+def row_text(key, received):
+    sf, preamble, kind, offset = key
+    return f"sf={sf} preamble={preamble} input={kind} offset={offset} received={received}"
+
+
+def source_files(root, out):
+    """Cell and SRAM models, RTL from design.json and the bench, in build order."""
+    design = json.load(open(os.path.join(root, "design.json")))
+    rtl = [os.path.join(root, name) for name in design["files"]]
+    bench = [os.path.join(root, name) for name in design["bench"]["files"]]
+    includes = [os.path.join(root, name) for name in design["bench"]["inc"]]
+    cells = os.path.join(out, "kit_cells.sv")
+    with open(cells, "w") as handle:
+        handle.write(KIT_CELLS)
+    return [cells] + sram_models() + rtl + bench, includes
+
+
+def fingerprint(files, includes):
+    """Hash of every source, included file and flag of the build."""
+    digest = hashlib.sha256(" ".join(VERILATOR_FLAGS + COMPILER_FLAGS).encode())
+    paths = list(files)
+    for folder in includes:
+        paths += sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith((".sv", ".svh")))
+    for path in paths:
+        digest.update(path.encode())
+        with open(path, "rb") as handle:
+            digest.update(handle.read())
+    return digest.hexdigest()
+
+
+def build(tally, root, out, jobs, timeout):
+    """Build the bench once, or reuse a build of the same sources."""
+    files, includes = source_files(root, out)
+    if missing_files(tally, files):
+        return None
+    obj = os.path.join(out, "obj")
+    binary = os.path.join(obj, "bench")
+    stamp = os.path.join(obj, "sources.sha256")
+    digest = fingerprint(files, includes)
+    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest:
+        print(f"sync sweep: reusing the bench in {obj}, built from the same sources", flush=True)
+        return binary
+
+    # translate, then compile
+    print(f"sync sweep: building the bench from {root}", flush=True)
+    start = time.time()
+    os.makedirs(obj, exist_ok=True)
+    if os.path.exists(stamp):
+        os.remove(stamp)
+    command = ["verilator"] + VERILATOR_FLAGS + ["--Mdir", obj] + [f"-I{path}" for path in includes] + files
+    status, _ = run(command, os.path.join(out, "build.log"), timeout, cwd=root, echo=r"^%Error")
+    if status != 0:
+        tally.item(False, f"verilator exit {status}, see {out}/build.log")
+        return None
+    command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(jobs)] + COMPILER_FLAGS
+    status, _ = run(command, os.path.join(out, "compile.log"), timeout, echo=r"error:")
+    if status != 0 or not os.path.exists(binary):
+        tally.item(False, f"make exit {status}, see {out}/compile.log")
+        return None
+    with open(stamp, "w") as handle:
+        handle.write(digest)
+    print(f"sync sweep: built in {time.time() - start:.0f} s", flush=True)
+    return binary
+
+
+def simulate(binary, root, out, point, adc_ns, timeout):
+    """One bench run; return the point, its results, its ALIGN, the problems seen and the time taken."""
+    sf, preamble, kind, offsets = point
+    name = f"sf{sf}_p{preamble}_{kind}_{offsets[0]}" + (f"_to_{offsets[-1]}" if len(offsets) > 1 else "")
+    log = os.path.join(out, "runs", name + ".log")
+    command = [binary, "+verilator+seed+1", "+test=sync_sweep", f"+sf={sf}", f"+preamble={preamble}",
+               f"+input={kind}", "+offsets=" + ",".join(str(offset) for offset in offsets), f"+adc_ns={adc_ns}",
+               "+period_ns=8.6957"]
+    start = time.time()
+    with open(log, "w") as handle:
+        handle.write(" ".join(command) + "\n")
+        handle.flush()
+        try:
+            done = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
+            status = done.returncode
+        except subprocess.TimeoutExpired:
+            status = None
+    seconds = time.time() - start
+    lines = open(log, errors="replace").read().splitlines()
+
+    # collect the results and judge the run
+    results = {}
+    aligns = set()
+    problems = []
+    for line in lines:
+        match = re.match(r"SWEEP (sf=.*)$", line)
+        if match and ROW.match(match.group(1)):
+            got = ROW.match(match.group(1)).groups()
+            key = (int(got[0]), int(got[1]), got[2], int(got[3]))
+            if key in results:
+                problems.append(f"offset {key[3]} reported twice")
+            results[key] = int(got[4])
+        match = re.match(r"SWEEP align=(-?\d+)$", line)
+        if match:
+            aligns.add(int(match.group(1)))
+    if status is None:
+        problems.append(f"timed out after {timeout} s")
+    elif status != 0:
+        problems.append(f"exit status {status}")
+    failures = [line for line in lines if line.startswith("BENCH FAIL") or re.search(r"%Error|Assertion failed", line)]
+    problems += failures[:3]
+    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)", line)]
+    if not verdicts or verdicts[-1] != "BENCH PASS":
+        problems.append("no BENCH PASS as the bench's last line")
+    for offset in offsets:
+        if (sf, preamble, kind, offset) not in results:
+            problems.append(f"no SWEEP line for offset {offset}")
+    if len(aligns) != 1:
+        problems.append(f"{len(aligns)} SWEEP align lines")
+    return point, results, aligns, problems, seconds, log
+
+
+def model_point(arguments):
+    """The model's result at one point, with the ALIGN that the RTL showed."""
+    key, align, judged = arguments
+    import sync_sweep
+    if judged:
+        sync_sweep.load_model(judged)
+    sf, preamble, kind, offset = key
+    _, received = sync_sweep.sweep_point((sf, preamble, kind, offset, align))
+    return key, int(received)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--root", default=ROOT, help="source tree with rtl/, tb/ and design.json")
+    parser.add_argument("--out", default=os.path.join(ROOT, "build", "sync_sweep"), help="build and run folder")
+    parser.add_argument("--points", help="file of rows SF PREAMBLE INPUT OFFSETS")
+    parser.add_argument("--sf", type=int, nargs="+", default=[6])
+    parser.add_argument("--preamble", type=int, nargs="+", default=[8])
+    parser.add_argument("--input", nargs="+", default=["zero"], choices=INPUTS)
+    parser.add_argument("--offsets", help="offsets in macroticks, comma-separated, first:last for a range")
+    parser.add_argument("--per-run", type=int, default=1, help="offsets in one simulation")
+    parser.add_argument("--adc-ns", default="13.1", choices=["13.1", "39.0625"], help="clk_adc period")
+    parser.add_argument("--jobs", type=int, default=8)
+    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the build and for each run")
+    parser.add_argument("--table", help="result table, default OUT/results.txt")
+    parser.add_argument("--expect", help="table of expected results; fail on any difference")
+    parser.add_argument("--model", action="store_true",
+                        help="also run model/sync_sweep.py at the measured ALIGN and fail on any difference")
+    parser.add_argument("--model-dir", help="with --model, judge the receive chain of the model in this folder")
+    arguments = parser.parse_args()
+
+    tally = Tally("sync sweep")
+    root = os.path.abspath(arguments.root)
+    out = os.path.abspath(arguments.out)
+    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
+    if not need_tools(tally, "verilator", "make"):
+        return tally.finish()
+
+    # list the points, a few offsets to a run
+    if arguments.points:
+        rows = read_points(arguments.points)
+    elif arguments.offsets:
+        rows = [(sf, preamble, kind, parse_offsets(arguments.offsets))
+                for sf in arguments.sf for preamble in arguments.preamble for kind in arguments.input]
+    else:
+        parser.error("give --points or --offsets")
+    runs = []
+    for sf, preamble, kind, offsets in rows:
+        for first in range(0, len(offsets), arguments.per_run):
+            runs.append((sf, preamble, kind, offsets[first:first + arguments.per_run]))
+    expected = read_rows(arguments.expect) if arguments.expect else None
+
+    binary = build(tally, root, out, arguments.jobs, arguments.timeout)
+    if binary is None:
+        return tally.finish()
+
+    # run the points in parallel
+    count = sum(len(offsets) for *_, offsets in runs)
+    print(f"sync sweep: {count} offsets in {len(runs)} runs on {arguments.jobs} processes, clk_adc "
+          f"{arguments.adc_ns} ns", flush=True)
+    results = {}
+    aligns = {}
+    seconds = {}
+    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
+        futures = [pool.submit(simulate, binary, root, out, point, arguments.adc_ns, arguments.timeout)
+                   for point in runs]
+        for future in concurrent.futures.as_completed(futures):
+            point, found, align, problems, taken, log = future.result()
+            sf, preamble, kind, offsets = point
+            for key, received in sorted(found.items()):
+                results[key] = received
+                aligns[key] = min(align) if align else None
+                print(f"  {row_text(key, received)}  align={aligns[key]}", flush=True)
+            seconds.setdefault(sf, []).append(taken / len(offsets))
+            text = f"sf={sf} preamble={preamble} input={kind} offsets {','.join(map(str, offsets))} in {taken:.0f} s"
+            if problems:
+                tally.item(False, f"{text}: {'; '.join(problems)}, see {log}")
+
+    # write the table
+    table = arguments.table or os.path.join(out, "results.txt")
+    with open(table, "w") as handle:
+        for key in sorted(results):
+            handle.write(row_text(key, results[key]) + "\n")
+    print(f"sync sweep: {len(results)} results in {table}", flush=True)
+    for sf in sorted(seconds):
+        print(f"sync sweep: SF{sf} takes {sum(seconds[sf]) / len(seconds[sf]):.1f} s per offset", flush=True)
+    found_aligns = sorted({align for align in aligns.values() if align is not None})
+    if found_aligns:
+        print(f"sync sweep: ALIGN {', '.join(map(str, found_aligns))} clk_adc cycles", flush=True)
+
+    # compare with the expected table
+    if expected is not None:
+        differ = [key for key in sorted(results) if expected.get(key) != results[key]]
+        for key in differ:
+            print(f"  {row_text(key, results[key])}, expected {expected.get(key, 'no row')}", flush=True)
+        tally.item(not differ, f"{len(results) - len(differ)} of {len(results)} results as in {arguments.expect}")
+
+    # run the model at the measured ALIGN
+    if arguments.model and results:
+        model_dir = os.path.join(root, "model") if os.path.exists(os.path.join(root, "model", "sync_sweep.py")) \
+            else os.path.join(ROOT, "model")
+        sys.path.insert(0, model_dir)
+        judged = os.path.abspath(arguments.model_dir) if arguments.model_dir else None
+        print(f"sync sweep: running the model in {model_dir} on the receive chain in {judged or model_dir}", flush=True)
+        keys = [key for key in sorted(results) if aligns[key] is not None]
+        with multiprocessing.Pool(arguments.jobs) as pool:
+            model = dict(pool.map(model_point, [(key, aligns[key], judged) for key in keys]))
+        with open(os.path.join(out, "model.txt"), "w") as handle:
+            for key in keys:
+                handle.write(row_text(key, model[key]) + "\n")
+        differ = [key for key in keys if model[key] != results[key]]
+        for key in differ:
+            print(f"  {row_text(key, results[key])}, model received={model[key]}", flush=True)
+        tally.item(not differ, f"{len(keys) - len(differ)} of {len(keys)} results as the model's at the "
+                               f"measured ALIGN, see {out}/model.txt")
+    if not tally.failed:
+        tally.item(True, f"every run gave a SWEEP line for each of its {count} offsets")
+    return tally.finish()
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/tb/mdm_tb.sv b/tb/mdm_tb.sv
index 22e2e54..8d4c1b1 100644
--- a/tb/mdm_tb.sv
+++ b/tb/mdm_tb.sv
@@ -772,8 +772,75 @@ module mdm_tb;
   int          sample_end;
   bit          adc_from_file;
 
+  // Background on all four inputs, under a frame and between frames. Noise
+  // comes from an xorshift32 generator, four values a cycle in the order
+  // ch0 I, ch0 Q, ch1 I, ch1 Q. Each value is the byte sum of the state less
+  // 510, shifted right by two, so it lies in -128 to 127 at about 37 LSB rms.
+  localparam int          BACKGROUND_ZERO  = 0;
+  localparam int          BACKGROUND_DC    = 1;
+  localparam int          BACKGROUND_NOISE = 2;
+  localparam int          BACKGROUND_DC0   = 3;
+  localparam int          DC_LEVEL         = 16;
+  localparam int          DC0_LEVEL        = -16;
+  localparam logic [31:0] NOISE_SEED       = 32'h2545_F491;
+  int          background_kind;
+  int          background[4];
+  logic [31:0] noise_state;
+
+  // Timed stimulus, in clk_adc edges counted by the stimulus itself. A value
+  // driven at edge n is taken by the design's input registers at edge n + 1.
+  int          stimulus_cycle;
+  int          valid_start_cycle;
+  int          noise_restart_cycle;
+  int          frame_start_cycle;
+
+  // Clip a sample to the converter range.
+  function automatic logic [9:0] adc_code(int value);
+    if (value > 511)
+      return 10'h1FF;
+    if (value < -512)
+      return 10'h200;
+    return value[9:0];
+  endfunction
+
+  // Draw the background of the next sample.
+  task automatic next_background();
+    logic [31:0] state;
+    if (background_kind == BACKGROUND_NOISE) begin
+      state = stimulus_cycle == noise_restart_cycle ? NOISE_SEED : noise_state;
+      for (int c = 0; c < 4; c++) begin
+        state ^= state << 13;
+        state ^= state >> 17;
+        state ^= state << 5;
+        background[c] = (int'(state[7:0]) + int'(state[15:8]) + int'(state[23:16]) + int'(state[31:24]) - 510) >>> 2;
+      end
+      noise_state = state;
+    end else begin
+      for (int c = 0; c < 4; c++)
+        background[c] = background_kind == BACKGROUND_DC ? DC_LEVEL : 0;
+      if (background_kind == BACKGROUND_DC0) begin
+        background[0] = DC0_LEVEL;
+        background[1] = DC0_LEVEL;
+      end
+    end
+  endtask
+
   always @(posedge clk_adc) begin
+    stimulus_cycle++;
+    if (stimulus_cycle == valid_start_cycle)
+      adc_valid_on = 1'b1;
     adc_valid <= adc_valid_on;
+    next_background();
+
+    // start a timed frame with its first sample
+    if (stimulus_cycle == frame_start_cycle && adc_frame != null) begin
+      adc_from_file = 1'b0;
+      adc_symbol = 0;
+      adc_sample = 0;
+      adc_phase = 20'h0;
+      adc_busy = 1'b1;
+    end
+
     if (adc_busy && adc_from_file) begin
       adc_valid <= 1'b1;
       adc_ch0_i <= sample_memory[sample_at][9:0];
@@ -795,13 +862,13 @@ module mdm_tb;
       chirp_step(adc_frame.symbols[adc_symbol], adc_frame.sf, adc_sample, phase, dac_value_i, dac_value_q);
       adc_phase = phase;
       value = (dac_value_i * adc_frame.gain0) >>> 8;
-      adc_ch0_i <= value[9:0];
+      adc_ch0_i <= adc_code(background[0] + value);
       value = (dac_value_q * adc_frame.gain0) >>> 8;
-      adc_ch0_q <= value[9:0];
+      adc_ch0_q <= adc_code(background[1] + value);
       value = (dac_value_i * adc_frame.gain1) >>> 8;
-      adc_ch1_i <= value[9:0];
+      adc_ch1_i <= adc_code(background[2] + value);
       value = (dac_value_q * adc_frame.gain1) >>> 8;
-      adc_ch1_q <= value[9:0];
+      adc_ch1_q <= adc_code(background[3] + value);
       adc_sample++;
       if (adc_sample == (16 << adc_frame.sf)) begin
         adc_sample = 0;
@@ -813,10 +880,10 @@ module mdm_tb;
         end
       end
     end else begin
-      adc_ch0_i <= 10'h0;
-      adc_ch0_q <= 10'h0;
-      adc_ch1_i <= 10'h0;
-      adc_ch1_q <= 10'h0;
+      adc_ch0_i <= adc_code(background[0]);
+      adc_ch0_q <= adc_code(background[1]);
+      adc_ch1_i <= adc_code(background[2]);
+      adc_ch1_q <= adc_code(background[3]);
     end
   end
 
@@ -842,6 +909,14 @@ module mdm_tb;
       adc_valid_on = 1'b1;
   endtask
 
+  // Send a frame whose first sample the design takes at clk_adc edge first.
+  task automatic play_frame_at(AirFrame frame, int first);
+    adc_frame = frame;
+    frame_start_cycle = first - 1;
+    @(adc_frame_done);
+    frame_start_cycle = -1;
+  endtask
+
   // ---------------------------------------------------------------- control-frame stream sink
 
   StreamFrame  stream_frames[$];
@@ -1480,6 +1555,12 @@ module mdm_tb;
     adc_busy = 1'b0;
     adc_from_file = 1'b0;
     adc_valid_on = 1'b1;
+    background_kind = BACKGROUND_ZERO;
+    noise_state = NOISE_SEED;
+    stimulus_cycle = 0;
+    valid_start_cycle = -1;
+    noise_restart_cycle = -1;
+    frame_start_cycle = -1;
     ready_mode = 0;
     stream_count = 0;
     ready_low_seen = 1'b0;
@@ -1493,7 +1574,7 @@ module mdm_tb;
       test_name = "workload";
 
     // keep adc_valid low until the sample stream, which starts the decimation count
-    if (test_name == "sf6")
+    if (test_name == "sf6" || test_name == "sync_sweep")
       adc_valid_on = 1'b0;
   end
 
diff --git a/tb/mdm_tb_tests.svh b/tb/mdm_tb_tests.svh
index 4655d30..6b5446f 100644
--- a/tb/mdm_tb_tests.svh
+++ b/tb/mdm_tb_tests.svh
@@ -1718,6 +1718,305 @@
     expect_read(REG_RXLOG_WPTR, (pointer + 2) & 32'h1FF, 32'hFFFF_FFFF, "RXLOG_WPTR after the clean frame");
   endtask
 
+  // ---------------------------------------------------------------- quiet receive slots
+
+  // Receive one control frame offset macroticks into the first slot of a
+  // restarted schedule, over a background, and check its stream frame.
+  //
+  // With all-zero input the detector locks on silence in search. Release 1.1
+  // returned to search after 16 decisions in sync and missed a frame whose
+  // preamble met that return. The offsets given lie inside those misses.
+  task automatic receive_after_quiet(input string name, input int sf, input int kind, input int offset,
+                                     input logic [31:0] words[$], input int gain);
+    AirFrame frame;
+    int      slot_len;
+    int      first_frame;
+
+    frame = make_control(name, words, sf);
+    if (gain > 0) begin
+      frame.gain0 = gain;
+      frame.gain1 = gain;
+    end
+    slot_len = offset + air_macroticks(frame.symbols.size() + 4, sf);
+
+    // Stop the schedule and reset the converter domain alone, so the
+    // scheduler starts from slot 0 with the new tables and the dechirps start
+    // afresh with that slot. A slot that the core prepared before the stop
+    // would otherwise still run.
+    reg_write(REG_CTRL, 32'h0);
+    @(posedge clk_adc);
+    #1.0;
+    rst_adc_n = 1'b0;
+    wait_adc(16);
+    @(posedge clk_adc);
+    #1.0;
+    rst_adc_n = 1'b1;
+    wait_status_up();
+    background_kind = kind;
+    start_schedule(sf, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h21}, 1'b1, 1'b0);
+    catch_slot_index(0);
+    if (adc_cycle - slot_start_cycle > 256 * (offset - 4)) begin
+      fail($sformatf("%s: slot 0 began %0d clk_adc cycles ago, too late for its offset", name,
+                     adc_cycle - slot_start_cycle));
+      return;
+    end
+
+    // send the frame and wait for its stream frame
+    first_frame = stream_frames.size();
+    note($sformatf("%s %0d macroticks into a receive slot of %0d", name, offset, slot_len));
+    play_frame_at(frame, slot_start_cycle + 256 * offset);
+    wait_stream_frames(first_frame + 1, int'(4.0 * (16 << sf) * adc_ns / period_ns), name);
+    if (stream_frames.size() > first_frame) begin
+      check_stream_frame(frame, stream_frames[first_frame]);
+      if (slot_number != 0)
+        fail($sformatf("%s closed in slot %0d, expected slot 0", name, slot_number));
+    end
+    background_kind = BACKGROUND_ZERO;
+    reg_write(REG_CTRL, 32'h0);
+  endtask
+
+  // Receive after quiet input at SF6: inside the first miss of release 1.1,
+  // and after 128 windows with a DC offset on chain 0 alone at equal gains,
+  // where a loop that stepped on every sync decision walked chain 0 a chip
+  // away from chain 1.
+  task automatic quiet_sf6();
+    receive_after_quiet("control Q6 (after silence)", 6, BACKGROUND_ZERO, 56, '{32'h5136_0001}, 0);
+    receive_after_quiet("control D6 (after a DC offset on chain 0)", 6, BACKGROUND_DC0, 512,
+                        '{32'h4436_0001, 32'h4436_0002, 32'h4436_0003, 32'h4436_0004}, 128);
+  endtask
+
+  // ---------------------------------------------------------------- sync sweep run
+
+  localparam logic [31:0] SWEEP_WORD    = 32'h5357_0001;
+  localparam int          SWEEP_WINDOWS = 48;
+  localparam int          NOISE_LEAD    = 64;
+
+  // Read the sweep point from the plusargs.
+  function automatic void sweep_settings(output int sf, output int preamble, output string input_name,
+                                         ref int offsets[$]);
+    string text;
+    int    first;
+    if (!$value$plusargs("sf=%d", sf))
+      sf = 6;
+    if (!$value$plusargs("preamble=%d", preamble))
+      preamble = 8;
+    if (!$value$plusargs("input=%s", input_name))
+      input_name = "zero";
+    offsets.delete();
+    if (!$value$plusargs("offsets=%s", text))
+      return;
+
+    // split the comma-separated offsets
+    first = 0;
+    for (int n = 0; n <= text.len(); n++)
+      if (n == text.len() || text[n] == ",") begin
+        if (n > first)
+          offsets.push_back(text.substr(first, n - 1).atoi());
+        first = n + 1;
+      end
+  endfunction
+
+  // Symbols on air of the sweep frame.
+  function automatic int sweep_symbols(int sf, int preamble);
+    int data[$];
+    control_symbols('{SWEEP_WORD}, sf, 1'b0, data);
+    return preamble + 2 + data.size();
+  endfunction
+
+  // Allow the start and two slots for each offset.
+  function automatic real sweep_watchdog_us();
+    string input_name;
+    int    offsets[$];
+    int    sf;
+    int    preamble;
+    int    slot_len;
+    sweep_settings(sf, preamble, input_name, offsets);
+    slot_len = air_macroticks(sweep_symbols(sf, preamble) + SWEEP_WINDOWS, sf);
+    return 500.0 + (2 * offsets.size() + 2) * slot_len * 256 * adc_ns / 1000.0;
+  endfunction
+
+`ifdef MDM_TB_PROBES
+  // No port shows which decimated word the dechirp takes first, so the sweep
+  // looks inside the design. The references are compiled only with
+  // MDM_TB_PROBES defined, and every other build sees the ports alone.
+  localparam bit SWEEP_PROBES = 1'b1;
+
+  int probe_words = 0;
+  int probe_first_word = -1;
+  int probe_valid_edge = -1;
+
+  // number the words that the core pops
+  always @(negedge clk_core) begin
+    if (!dut.rx_active)
+      probe_first_word = -1;
+    if (dut.smp_rd_valid) begin
+      if (dut.u_dechirp0.accept && probe_first_word < 0)
+        probe_first_word = probe_words;
+      probe_words++;
+    end
+  end
+
+  // note the first valid sample, catch lost words
+  always @(negedge clk_adc) begin
+    if (dut.u_frontend.valid_q && probe_valid_edge < 0)
+      probe_valid_edge = adc_cycle;
+    if (dut.u_frontend.smp_full)
+      fail("sample FIFO full, a decimated word is lost");
+  end
+
+  // Return the first sample of the first window in the current receive
+  // slot, as a clk_adc edge.
+  function automatic int first_window_sample(int first_valid);
+    if (probe_valid_edge != first_valid)
+      fail($sformatf("first valid sample taken at clk_adc edge %0d, the stimulus expected %0d", probe_valid_edge,
+                     first_valid));
+    if (probe_first_word < 0)
+      fail("the dechirp took no sample in the first macrotick of the receive slot");
+    return first_valid + 8 * probe_first_word;
+  endfunction
+`else
+  localparam bit SWEEP_PROBES = 1'b0;
+
+  function automatic int first_window_sample(int first_valid);
+    return first_valid;
+  endfunction
+`endif
+
+  // Send one control frame at each offset, in macroticks from the start of
+  // its own receive slot, and print whether the stream delivered its word
+  // before that slot ended.
+  //
+  // Idle and receive slots alternate, so the detector is in search at every
+  // receive slot start. A missed frame is a result of this run, not a
+  // failure. Clock edges are counted as the design's input registers take
+  // the samples, and the decimation count starts at a slot start phase, so
+  // every group of 8 samples begins a whole number of groups after each slot
+  // start.
+  task automatic test_sync_sweep();
+    AirFrame    frame;
+    StreamFrame got;
+    string      input_name;
+    int         offsets[$];
+    int         sf;
+    int         preamble;
+    int         symbols;
+    int         slot_len;
+    int         slot_cycles;
+    int         first_valid;
+    int         rx_start;
+    int         first_frame;
+    int         align;
+    int         slot_align;
+    bit         received;
+    realtime    slot_end;
+    int         count0;
+    int         count1;
+    int         longest;
+    int         symbol_cycles;
+
+    // check the point
+    sweep_settings(sf, preamble, input_name, offsets);
+    if (!SWEEP_PROBES) begin
+      fail("the sweep measures the first window inside the design, build the bench with MDM_TB_PROBES defined");
+      return;
+    end
+    case (input_name)
+      "zero": background_kind = BACKGROUND_ZERO;
+      "dc": background_kind = BACKGROUND_DC;
+      "noise": background_kind = BACKGROUND_NOISE;
+      default: begin
+        fail($sformatf("+input=%s, expected zero, dc or noise", input_name));
+        return;
+      end
+    endcase
+    if (sf < 6 || sf > 8 || preamble < 8 || preamble > 15 || offsets.size() == 0) begin
+      fail($sformatf("+sf=%0d +preamble=%0d with %0d offsets, expected SF6 to SF8, preamble 8 to 15 and +offsets=",
+                     sf, preamble, offsets.size()));
+      return;
+    end
+    symbols = sweep_symbols(sf, preamble);
+    slot_len = air_macroticks(symbols + SWEEP_WINDOWS, sf);
+    foreach (offsets[n])
+      if (offsets[n] < 0 || offsets[n] > slot_len - air_macroticks(symbols, sf)) begin
+        fail($sformatf("offset %0d, a frame fits in its slot from offset 0 to %0d", offsets[n],
+                       slot_len - air_macroticks(symbols, sf)));
+        return;
+      end
+    slot_cycles = slot_len * 256;
+
+    frame_preamble = preamble;
+    frame = make_control($sformatf("control W (SF%0d, preamble %0d)", sf, preamble), '{SWEEP_WORD}, sf);
+    hop_check = 1'b1;
+    start_schedule(sf, slot_len, '{KIND_IDLE, KIND_RECEIVE}, '{0, 0}, '{0, 0}, '{8'h21, 8'h42}, 1'b1, 1'b0);
+
+    // start the decimation count 8 edges after a slot start
+    catch_slot_index(0);
+    valid_start_cycle = slot_start_cycle + 7;
+    while (valid_start_cycle < adc_cycle + 2)
+      valid_start_cycle += 8;
+    first_valid = valid_start_cycle + 1;
+    note($sformatf("input %s, slots of %0d macroticks, first valid sample at clk_adc edge %0d, %0d after a slot start",
+                   input_name, slot_len, first_valid, first_valid - slot_start_cycle));
+
+    align = 0;
+    foreach (offsets[n]) begin
+      // time noise and frame from the coming receive slot start
+      rx_start = slot_start_cycle + slot_cycles;
+      noise_restart_cycle = rx_start - NOISE_LEAD - 1;
+      fork
+        play_frame_at(frame, rx_start + 256 * offsets[n]);
+      join_none
+      wait_slot();
+      if (slot_index != 1 || slot_start_cycle != rx_start) begin
+        fail($sformatf("slot of index %0d began at clk_adc edge %0d, expected the receive slot at %0d", slot_index,
+                       slot_start_cycle, rx_start));
+        return;
+      end
+      first_frame = stream_frames.size();
+
+      // measure where the first window begins
+      wait_macroticks(1);
+      slot_align = first_window_sample(first_valid) - rx_start;
+      if (n == 0) begin
+        align = slot_align;
+        $display("SWEEP align=%0d", align);
+      end else if (slot_align != align) begin
+        fail($sformatf("first window %0d clk_adc cycles after the start of receive slot %0d, %0d in the first one",
+                       slot_align, slot_number, align));
+      end
+
+      // wait for the slot end and for a frame closed by the abort
+      wait_slot();
+      slot_end = $realtime;
+      wait_macroticks(2);
+      received = 1'b0;
+      for (int k = first_frame; k < stream_frames.size(); k++) begin
+        got = stream_frames[k];
+        if (got.error)
+          note($sformatf("offset %0d: stream frame of %0d words closed with cf_error", offsets[n], got.words.size()));
+        else if (received || got.words.size() != 1 || got.words[0] != SWEEP_WORD)
+          fail($sformatf("offset %0d: unexpected stream frame of %0d words, first 0x%08h", offsets[n],
+                         got.words.size(), got.words.size() > 0 ? got.words[0] : 32'h0));
+        else if (got.close_time >= slot_end)
+          note($sformatf("offset %0d: the frame closed %0.3f us after its slot ended", offsets[n],
+                         (got.close_time - slot_end) / 1000.0));
+        else
+          received = 1'b1;
+      end
+      $display("SWEEP sf=%0d preamble=%0d input=%s offset=%0d received=%0d", sf, preamble, input_name, offsets[n],
+               received);
+    end
+
+    // check the transforms against a symbol
+    wait_adc(16 << sf);
+    read_transforms(count0, count1, longest);
+    symbol_cycles = int'((16 << sf) * adc_ns / period_ns);
+    note($sformatf("%0d transforms per chain, the longest %0d clk_core cycles, a symbol lasts %0d", count0, longest,
+                   symbol_cycles));
+    if (longest > symbol_cycles)
+      fail($sformatf("a transform took %0d clk_core cycles, longer than a symbol", longest));
+  endtask
+
   // ---------------------------------------------------------------- main
 
   initial begin
@@ -1726,10 +2025,12 @@
     case (test_name)
       "workload": watchdog_us = 6000.0;
       "schedule": watchdog_us = 2000.0;
-      "sf6": watchdog_us = 4000.0 * adc_ns / 13.1;
-      "sf7": watchdog_us = 4500.0 * adc_ns / 13.1;
+      "sf6": watchdog_us = 7500.0 * adc_ns / 13.1;
+      "sf7": watchdog_us = 6000.0 * adc_ns / 13.1;
       "stream": watchdog_us = 6000.0 * adc_ns / 13.1;
-      "cut", "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
+      "cut": watchdog_us = 6000.0 * adc_ns / 13.1;
+      "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
+      "sync_sweep": watchdog_us = sweep_watchdog_us();
       default: watchdog_us = 2000.0 * adc_ns / 13.1;
     endcase
     fork
@@ -1768,6 +2069,7 @@
     if (test_name == "sf6") begin
       run_known = 1'b1;
       test_link(6, 42, 4'b1000, 4'b0000, 1'b0);
+      quiet_sf6();
       run_done = 1'b1;
     end
   end
@@ -1776,6 +2078,7 @@
     if (test_name == "sf7") begin
       run_known = 1'b1;
       test_link(7, 60, 4'b0100, 4'b0100, 1'b1);
+      receive_after_quiet("control Q7 (after silence)", 7, BACKGROUND_ZERO, 112, '{32'h5137_0001}, 0);
       run_done = 1'b1;
     end
   end
@@ -1800,6 +2103,7 @@
     if (test_name == "cut") begin
       run_known = 1'b1;
       test_cut();
+      receive_after_quiet("control Q8 (after silence)", 8, BACKGROUND_ZERO, 224, '{32'h5138_0001}, 0);
       run_done = 1'b1;
     end
   end
@@ -1852,6 +2156,15 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "sync_sweep") begin
+      run_known = 1'b1;
+      test_sync_sweep();
+      run_done = 1'b1;
+    end
+  end
+
   initial begin
     wait (run_started);
     #1.0;
