diff --git a/formal/gates/mdm_arq_lp.json b/formal/gates/mdm_arq_lp.json
index ae1364b..7425610 100644
--- a/formal/gates/mdm_arq_lp.json
+++ b/formal/gates/mdm_arq_lp.json
@@ -11,8 +11,8 @@
     {
       "instance": "u_state_gate",
       "enable": "state_enable",
-      "bank": "entry states other than done, retry counts, post order, slot count, hits, winners, encoder start, release report and sent count",
-      "flops": 567,
+      "bank": "entry states other than done, retry counts, post order, slot count and its base after a core reset, hits, winners, encoder start, release report and sent count",
+      "flops": 584,
       "reason": "The entries move only on a post, a slot start, an ack, a sent frame or a release read, a few cycles in each slot."
     }
   ]
diff --git a/formal/gates/mdm_decoder.json b/formal/gates/mdm_decoder.json
index 3736ade..53d6dac 100644
--- a/formal/gates/mdm_decoder.json
+++ b/formal/gates/mdm_decoder.json
@@ -1,7 +1,7 @@
 {
   "unit": "mdm_decoder",
   "clock": "clk",
-  "reset": "rst_n",
+  "reset": ["rst_n", "xrst_n"],
   "reset_active": "low",
   "broken_depth": 20,
   "gates": [
diff --git a/formal/mdm_decoder_latency.sv b/formal/mdm_decoder_latency.sv
index 4d2c66b..31a80b6 100644
--- a/formal/mdm_decoder_latency.sv
+++ b/formal/mdm_decoder_latency.sv
@@ -33,6 +33,7 @@ module mdm_decoder_latency #(
   mdm_decoder dut (
     .clk             (clk),
     .rst_n           (started),
+    .xrst_n          (started),
     .scan_en         (1'b0),
     .cfg_sf          (cfg_sf),
     .slot_number     (slot_number),
