--- a/formal/mdm_decoder_latency.sby
+++ b/formal/mdm_decoder_latency.sby
@@ -5,6 +5,7 @@
 
 [options]
 prove: mode prove
+multiclock on
 
 [engines]
 prove: abc pdr
@@ -13,12 +14,14 @@
 # open to the solver, which keeps the proof sound and drops the Gray,
 # Hamming and whitening logic that only shapes the data.
 [script]
-read_slang --top mdm_decoder_latency mdm_crc16_update.sv mdm_hamming_decode.sv mdm_cf_queue.sv mdm_decoder.sv mdm_decoder_latency.sv
+read_slang --top mdm_decoder_latency sg13g2_slgcp_1.sv mdm_clock_gate.sv mdm_crc16_update.sv mdm_hamming_decode.sv mdm_cf_queue.sv mdm_decoder.sv mdm_decoder_latency.sv
 prep -top mdm_decoder_latency
 flatten
 cutpoint w:dut.block_data
 
 [files]
+sg13g2_slgcp_1.sv
+../rtl/mdm_clock_gate.sv
 ../rtl/mdm_crc16_update.sv
 ../rtl/mdm_hamming_decode.sv
 ../rtl/mdm_cf_queue.sv
--- a/formal/mdm_decoder_latency.sv
+++ b/formal/mdm_decoder_latency.sv
@@ -33,6 +33,7 @@
   mdm_decoder dut (
     .clk             (clk),
     .rst_n           (started),
+    .scan_en         (1'b0),
     .cfg_sf          (cfg_sf),
     .slot_number     (slot_number),
     .sym_valid       (sym_valid),
--- a/formal/sg13g2_slgcp_1.sv
+++ b/formal/sg13g2_slgcp_1.sv
@@ -0,0 +1,21 @@
+// Clock gate cell for formal
+
+module sg13g2_slgcp_1 (
+  input  logic GATE,
+  input  logic SCE,
+  input  logic CLK,
+  output logic GCLK
+);
+
+  logic enable_latched;
+
+  // pass the enable while the clock is low
+  always_latch begin
+    if (!CLK) begin
+      enable_latched = GATE | SCE;
+    end
+  end
+
+  assign GCLK = CLK & enable_latched;
+
+endmodule
--- a/scripts/check_latency.py
+++ b/scripts/check_latency.py
@@ -26,9 +26,9 @@
 formal = os.path.join(ROOT, "formal")
 sby_file = os.path.join(formal, "mdm_decoder_latency.sby")
 sources = [os.path.join(ROOT, "rtl", name) for name in
-           ("mdm_crc16_update.sv", "mdm_hamming_decode.sv", "mdm_cf_queue.sv", "mdm_decoder.sv")]
-sources.append(os.path.join(formal, "mdm_decoder_latency.sv"))
-if missing_files(tally, sources + [sby_file]):
+           ("mdm_clock_gate.sv", "mdm_crc16_update.sv", "mdm_hamming_decode.sv", "mdm_cf_queue.sv", "mdm_decoder.sv")]
+bench_files = [os.path.join(formal, name) for name in ("sg13g2_slgcp_1.sv", "mdm_decoder_latency.sv")]
+if missing_files(tally, sources + bench_files + [sby_file]):
     sys.exit(tally.finish())
 work_dir = formal
 
@@ -40,9 +40,10 @@
     shutil.rmtree(os.path.join(out, "broken"), ignore_errors=True)
     os.makedirs(os.path.join(out, "broken", "rtl"))
     os.makedirs(work_dir)
-    for path in sources[:-1]:
+    for path in sources:
         shutil.copy(path, os.path.join(out, "broken", "rtl"))
-    shutil.copy(sources[-1], work_dir)
+    for path in bench_files:
+        shutil.copy(path, work_dir)
     shutil.copy(sby_file, work_dir)
     decoder = os.path.join(out, "broken", "rtl", "mdm_decoder.sv")
     text = open(decoder).read()
