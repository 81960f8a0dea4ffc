diff -ruN a/tb/mdm_tb_tests.svh b/tb/mdm_tb_tests.svh
--- a/tb/mdm_tb_tests.svh	2026-12-25 00:29:40.844128799 +0000
+++ b/tb/mdm_tb_tests.svh	2026-12-25 00:38:45.737333282 +0000
@@ -2542,6 +2542,51 @@
     end
   endtask
 
+  // Make single core-side accesses with the schedule stopped and nothing
+  // else in flight, a few idle hclk cycles apart, and compare each one's
+  // wait states with the interface table for an idle core. A response of 2
+  // takes OKAY or ERROR.
+  task automatic core_side_wait_states();
+    string       names[$];
+    logic [13:0] addrs[$];
+    bit          writes[$];
+    logic [31:0] data[$];
+    int          waits[$];
+    int          responses[$];
+    logic [31:0] rdata;
+    string       what;
+    int          taken;
+    bit          error;
+
+    what = "core-side wait states with the core idle";
+    reg_write(REG_CTRL, 32'h0);
+    wait_hclk(200);
+
+    names = '{"IRQ_STATUS write", "SLOT read", "TX_STATS read", "ARQ_STATUS read", "RX_STATS read",
+              "IRQ_STATUS read", "RXLOG_WPTR read", "POST read", "TX_STATS write", "RELEASE read", "POST write",
+              "slot_table write", "hop_table write", "slot_table read", "hop_table read"};
+    addrs = '{REG_IRQ_STATUS, REG_SLOT, REG_TX_STATS, REG_ARQ_STATUS, REG_RX_STATS, REG_IRQ_STATUS, REG_RXLOG_WPTR,
+              REG_POST, REG_TX_STATS, REG_RELEASE, REG_POST, ADDR_SLOT_TABLE + 14'h3F8, ADDR_HOP_TABLE + 14'h3F8,
+              ADDR_SLOT_TABLE + 14'h3F8, ADDR_HOP_TABLE + 14'h3F8};
+    writes = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0};
+    data = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, {9'd100, 8'hE1, 6'd0, 9'd400},
+             32'h0015_A5C3, 32'h0000_5AC3, 32'h0, 32'h0};
+    waits = '{4, 4, 4, 4, 4, 4, 4, 4, 4, 5, 5, 5, 5, 6, 6};
+    responses = '{0, 0, 0, 0, 0, 0, 0, 1, 1, 0, 2, 0, 0, 0, 0};
+
+    // The first cycle of an ERROR response is counted apart.
+    foreach (names[j]) begin
+      wait_hclk(4);
+      ahb_single(addrs[j], writes[j], 3'b010, data[j], rdata, error);
+      taken = xfer_waits[0] - (error ? 1 : 0);
+      note($sformatf("%s: %s answered %s after %0d wait states", what, names[j], error ? "ERROR" : "OKAY", taken));
+      check(taken == waits[j], $sformatf("%s: %s took %0d wait states, expected %0d", what, names[j], taken, waits[j]));
+      if (responses[j] != 2)
+        check(error == (responses[j] == 1), $sformatf("%s: %s answered %s", what, names[j], error ? "ERROR" : "OKAY"));
+    end
+    check(rdata == 32'h0000_5AC3, $sformatf("%s: hop_table read 0x%08h, expected 0x00005ac3", what, rdata));
+  endtask
+
   // Collect release reports and fail on a seq seen twice.
   task automatic collect_releases(ref logic [31:0] reports[$]);
     logic [31:0] fresh[$];
@@ -3142,6 +3187,7 @@
     if (test_name == "ahb") begin
       run_known = 1'b1;
       test_ahb();
+      core_side_wait_states();
       run_done = 1'b1;
     end
   end
