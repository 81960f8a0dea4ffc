diff -ruN a/tb/mdm_tb.sv b/tb/mdm_tb.sv
--- a/tb/mdm_tb.sv
+++ b/tb/mdm_tb.sv
@@ -780,8 +780,10 @@
   localparam int          BACKGROUND_DC    = 1;
   localparam int          BACKGROUND_NOISE = 2;
   localparam int          BACKGROUND_DC0   = 3;
+  localparam int          BACKGROUND_DC0_Q = 4;
   localparam int          DC_LEVEL         = 16;
   localparam int          DC0_LEVEL        = -16;
+  localparam int          DC0_Q_LEVEL      = 24;
   localparam logic [31:0] NOISE_SEED       = 32'h2545_F491;
   int          background_kind;
   int          background[4];
@@ -822,6 +824,8 @@
         background[0] = DC0_LEVEL;
         background[1] = DC0_LEVEL;
       end
+      if (background_kind == BACKGROUND_DC0_Q)
+        background[1] = DC0_Q_LEVEL;
     end
   endtask
 
diff -ruN a/tb/mdm_tb_tests.svh b/tb/mdm_tb_tests.svh
--- a/tb/mdm_tb_tests.svh
+++ b/tb/mdm_tb_tests.svh
@@ -1720,6 +1720,22 @@
 
   // ---------------------------------------------------------------- quiet receive slots
 
+  // Stop the schedule and reset the converter domain alone, so the
+  // scheduler starts from slot 0 with the new tables and the dechirps start
+  // afresh with that slot. A slot that the core prepared before the stop
+  // would otherwise still run.
+  task automatic restart_converter();
+    reg_write(REG_CTRL, 32'h0);
+    @(posedge clk_adc);
+    #1.0;
+    rst_adc_n = 1'b0;
+    wait_adc(16);
+    @(posedge clk_adc);
+    #1.0;
+    rst_adc_n = 1'b1;
+    wait_status_up();
+  endtask
+
   // Receive one control frame offset macroticks into the first slot of a
   // restarted schedule, over a background, and check its stream frame.
   //
@@ -1738,20 +1754,7 @@
       frame.gain1 = gain;
     end
     slot_len = offset + air_macroticks(frame.symbols.size() + 4, sf);
-
-    // Stop the schedule and reset the converter domain alone, so the
-    // scheduler starts from slot 0 with the new tables and the dechirps start
-    // afresh with that slot. A slot that the core prepared before the stop
-    // would otherwise still run.
-    reg_write(REG_CTRL, 32'h0);
-    @(posedge clk_adc);
-    #1.0;
-    rst_adc_n = 1'b0;
-    wait_adc(16);
-    @(posedge clk_adc);
-    #1.0;
-    rst_adc_n = 1'b1;
-    wait_status_up();
+    restart_converter();
     background_kind = kind;
     start_schedule(sf, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h21}, 1'b1, 1'b0);
     catch_slot_index(0);
@@ -1785,6 +1788,61 @@
                         '{32'h4436_0001, 32'h4436_0002, 32'h4436_0003, 32'h4436_0004}, 128);
   endtask
 
+  // Receive one control frame at equal gains after 8 quiet receive slots
+  // back to back, with an offset on the Q converter of chain 0 and exact
+  // zero on chain 1, and check its stream frame.
+  //
+  // Search locks on the offset in every quiet slot, and the sync decisions
+  // that follow step the timing loop of chain 0 alone, downwards at every SF,
+  // so mu wraps below 0 at the first step. A quiet slot of 8 windows holds
+  // the window cut by the slot start, 3 to lock, the discarded one and the
+  // first sync decision, whose step is applied 2 windows later. Release 1.3
+  // kept the sample that each wrap took, so chain 0 trailed chain 1 by 8
+  // samples when the frame came. The preamble peaks of the two chains then
+  // lay 4 bins apart at about the same power, a sync decision on the peak
+  // of the chain not locked on returned to search, and too few preamble
+  // symbols were left to lock again. The frame starts half a symbol into its
+  // slot, well inside the starts at which release 1.3 missed it at each SF.
+  task automatic receive_after_drift(input string name, input int sf, input logic [31:0] words[$]);
+    AirFrame frame;
+    int      quiet_slots;
+    int      quiet_len;
+    int      frame_len;
+    int      first_frame;
+
+    frame = make_control(name, words, sf);
+    frame.gain0 = 128;
+    frame.gain1 = 128;
+    quiet_slots = 8;
+    quiet_len = air_macroticks(8, sf);
+    frame_len = air_macroticks(frame.symbols.size() + 5, sf);
+    restart_converter();
+    background_kind = BACKGROUND_DC0_Q;
+    start_schedule(sf, quiet_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h21}, 1'b1, 1'b0);
+    catch_slot_index(0);
+    note($sformatf("%0d quiet receive slots of %0d macroticks", quiet_slots, quiet_len));
+
+    // lengthen the slots from the frame slot on
+    while (slot_number < quiet_slots - 2)
+      wait_slot();
+    set_slot_len(frame_len);
+    while (slot_number < quiet_slots)
+      wait_slot();
+
+    // send the frame and wait for its stream frame
+    first_frame = stream_frames.size();
+    note($sformatf("%s half a symbol into receive slot %0d of %0d macroticks", name, slot_number, frame_len));
+    play_frame_at(frame, slot_start_cycle + (8 << sf));
+    wait_stream_frames(first_frame + 1, int'(4.0 * (16 << sf) * adc_ns / period_ns), name);
+    if (stream_frames.size() > first_frame) begin
+      check_stream_frame(frame, stream_frames[first_frame]);
+      if (slot_number != quiet_slots)
+        fail($sformatf("%s closed in slot %0d, expected slot %0d", name, slot_number, quiet_slots));
+    end
+    background_kind = BACKGROUND_ZERO;
+    reg_write(REG_CTRL, 32'h0);
+  endtask
+
   // ---------------------------------------------------------------- sync sweep run
 
   localparam logic [31:0] SWEEP_WORD    = 32'h5357_0001;
@@ -2025,10 +2083,10 @@
     case (test_name)
       "workload": watchdog_us = 6000.0;
       "schedule": watchdog_us = 2000.0;
-      "sf6": watchdog_us = 7500.0 * adc_ns / 13.1;
-      "sf7": watchdog_us = 6000.0 * adc_ns / 13.1;
+      "sf6": watchdog_us = 10000.0 * adc_ns / 13.1;
+      "sf7": watchdog_us = 10000.0 * adc_ns / 13.1;
       "stream": watchdog_us = 6000.0 * adc_ns / 13.1;
-      "cut": watchdog_us = 6000.0 * adc_ns / 13.1;
+      "cut": watchdog_us = 12000.0 * adc_ns / 13.1;
       "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
       "sync_sweep": watchdog_us = sweep_watchdog_us();
       default: watchdog_us = 2000.0 * adc_ns / 13.1;
@@ -2070,6 +2128,8 @@
       run_known = 1'b1;
       test_link(6, 42, 4'b1000, 4'b0000, 1'b0);
       quiet_sf6();
+      receive_after_drift("control V6 (after quiet receive slots with DC on chain 0)", 6,
+                          '{32'h5636_0001, 32'h5636_0002});
       run_done = 1'b1;
     end
   end
@@ -2079,6 +2139,8 @@
       run_known = 1'b1;
       test_link(7, 60, 4'b0100, 4'b0100, 1'b1);
       receive_after_quiet("control Q7 (after silence)", 7, BACKGROUND_ZERO, 112, '{32'h5137_0001}, 0);
+      receive_after_drift("control V7 (after quiet receive slots with DC on chain 0)", 7,
+                          '{32'h5637_0001, 32'h5637_0002});
       run_done = 1'b1;
     end
   end
@@ -2104,6 +2166,8 @@
       run_known = 1'b1;
       test_cut();
       receive_after_quiet("control Q8 (after silence)", 8, BACKGROUND_ZERO, 224, '{32'h5138_0001}, 0);
+      receive_after_drift("control V8 (after quiet receive slots with DC on chain 0)", 8,
+                          '{32'h5638_0001, 32'h5638_0002});
       run_done = 1'b1;
     end
   end
