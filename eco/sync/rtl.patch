diff --git a/rtl/mdm_detector.sv b/rtl/mdm_detector.sv
index 7f60c62..18ac736 100644
--- a/rtl/mdm_detector.sv
+++ b/rtl/mdm_detector.sv
@@ -308,10 +308,10 @@ module mdm_detector (
   logic       near_sync_a;
   logic [4:0] sync_count;
   logic       decision;
-  logic       sync_expired;
+  logic       sync_held;
 
   assign decision = last_decided && decision_ok && rx_active;
-  assign sync_expired = sync_count == 5'd16;
+  assign sync_held = state == SYNC && sync_count == 5'd16;
   assign loop_hold = state == SEARCH;
 
   // accept the preamble and sync symbols one bin off, as a timing half a chip
@@ -359,10 +359,12 @@ module mdm_detector (
       end else if (decision && discard) begin
         discard <= 1'b0;
       end else if (decision) begin
-        // return the timing error while locked
+        // Return the timing error while locked. Sync can last a whole slot
+        // on silence or a DC offset, so the loop takes the errors of its
+        // first 16 decisions only and cannot walk one chain away.
         step_valid <= 1'b1;
-        step0 <= (state == SEARCH) ? 2'b00 : timing0;
-        step1 <= (state == SEARCH) ? 2'b00 : timing1;
+        step0 <= (state == SEARCH || sync_held) ? 2'b00 : timing0;
+        step1 <= (state == SEARCH || sync_held) ? 2'b00 : timing1;
 
         case (state)
           SEARCH: begin
@@ -386,7 +388,9 @@ module mdm_detector (
           end
 
           SYNC: begin
-            sync_count <= sync_count + 5'd1;
+            if (!sync_held) begin
+              sync_count <= sync_count + 5'd1;
+            end
             if (seen_sync_a) begin
               if (from_sync_b == sync_offset) begin
                 state <= FRAME;
@@ -394,10 +398,8 @@ module mdm_detector (
               end else begin
                 state <= SEARCH;
               end
-            end else if (sync_expired) begin
-              state <= SEARCH;
             end else if (!near_zero) begin
-              // skip preamble symbols, wait for sync_b after sync_a
+              // skip preamble symbols however many come, wait for sync_b after sync_a
               if (near_sync_a) begin
                 seen_sync_a <= 1'b1;
                 sync_offset <= from_sync_a;
