--- a/rtl/mdm_decoder.sv
+++ b/rtl/mdm_decoder.sv
@@ -518,6 +518,14 @@
         end
       end
 
+      // count a frame cut by an abort once its length has been taken
+      if (abort_take && length_known) begin
+        ev_log_drop <= 1'b1;
+        if (stat_rx_drop != 16'hFFFF) begin
+          stat_rx_drop <= stat_rx_drop + 16'd1;
+        end
+      end
+
       // publish once the header write has landed
       if (publish_wait) begin
         rxlog_wptr      <= rxlog_wptr + {4'd0, frame_words} + 9'd1;
