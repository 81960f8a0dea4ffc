--- a/rtl/mdm_scheduler.sv
+++ b/rtl/mdm_scheduler.sv
@@ -226,7 +226,11 @@
     end
   end
 
-  assign rx_active = (slot_kind == 2'd1) & cfg_rx_en;
+  // The receive path is inactive in the first cycle of every slot, so both
+  // dechirps restart their windows together at each slot start, also in a
+  // run of receive slots, and no chain keeps a sample that its timing loop
+  // took or gave in the slot before.
+  assign rx_active = (slot_kind == 2'd1) & cfg_rx_en & ~slot_start;
 
   // count cut frames and report adc resets
   always_ff @(posedge clk or negedge rst_n) begin
