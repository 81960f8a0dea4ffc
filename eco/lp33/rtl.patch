diff -ruN a/rtl/mdm_arq.sv b/rtl/mdm_arq.sv
--- a/rtl/mdm_arq.sv	2026-12-25 00:29:40.843177083 +0000
+++ b/rtl/mdm_arq.sv	2026-12-25 00:40:34.501140179 +0000
@@ -497,24 +497,10 @@
     end
   end
 
-  // release report
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      rel_ack <= 1'b0;
-    end else begin
-      rel_ack <= pop_valid_q;
-    end
-  end
-
-  always_ff @(posedge state_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      rel_data <= 32'd0;
-    end else begin
-      if (pop_valid_q) begin
-        rel_data <= {|pop_q, pop_cause, 2'd0, pop_retries, 2'd0, 6'(pop_index), 8'd0, pop_seq};
-      end
-    end
-  end
+  // Report a release in the cycle of its pop. The core port registers the
+  // word itself and answers one edge later.
+  assign rel_ack  = pop_valid_q;
+  assign rel_data = {|pop_q, pop_cause, 2'd0, pop_retries, 2'd0, 6'(pop_index), 8'd0, pop_seq};
 
   // Count the status in two stages, eight entries per group in the first, so
   // ARQ_STATUS is two cycles behind the entries.
diff -ruN a/rtl/mdm_core_port.sv b/rtl/mdm_core_port.sv
--- a/rtl/mdm_core_port.sv	2026-12-25 00:29:40.843812158 +0000
+++ b/rtl/mdm_core_port.sv	2026-12-25 00:31:27.134987104 +0000
@@ -3,6 +3,7 @@
 module mdm_core_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        rst_clk_n,
   input  logic        xrst_n,
   input  logic        ack_rst_n,
   input  logic        scan_en,
@@ -99,10 +100,14 @@
   logic        post_req_q;
   logic        rel_req_q;
   logic        slot_load_q;
+  logic        result_q;
+  logic        answer_q;
   logic [4:1]  irq_sticky_q;
 
   logic        start;
   logic        done;
+  logic        table_done;
+  logic        core_done;
   logic [31:0] done_data;
   logic        done_error;
   logic [3:0]  reg_index;
@@ -190,9 +195,11 @@
     endcase
   end
 
-  // run the target handshake
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Run the target handshake on the clocked reset, so that the request to
+  // the tables and the acknowledge of a table access never change between
+  // clock edges.
+  always_ff @(posedge clk or negedge rst_clk_n) begin
+    if (!rst_clk_n) begin
       state_q     <= ST_IDLE;
       tbl_req_q   <= 1'b0;
       post_req_q  <= 1'b0;
@@ -229,13 +236,8 @@
             state_q <= ST_IDLE;
           end
         end
-        ST_POST: begin
-          if (post_ack) begin
-            state_q <= ST_IDLE;
-          end
-        end
-        ST_RELEASE: begin
-          if (rel_ack) begin
+        ST_POST, ST_RELEASE: begin
+          if (result_q) begin
             state_q <= ST_IDLE;
           end
         end
@@ -260,24 +262,25 @@
 
   // collect the result
   always_comb begin
-    done       = 1'b0;
+    table_done = 1'b0;
+    core_done  = 1'b0;
     done_data  = reg_read_data;
     done_error = 1'b0;
     case (state_q)
       ST_DECODE: begin
-        done       = local_error | local_access;
+        core_done  = local_error | local_access;
         done_error = local_error;
       end
       ST_TABLE: begin
-        done      = tbl_ack;
-        done_data = tbl_rdata;
+        table_done = tbl_ack;
+        done_data  = tbl_rdata;
       end
       ST_POST: begin
-        done       = post_ack;
+        core_done  = post_ack;
         done_error = post_err;
       end
       ST_RELEASE: begin
-        done      = rel_ack;
+        core_done = rel_ack;
         done_data = rel_data;
       end
       default: begin
@@ -285,6 +288,8 @@
     endcase
   end
 
+  assign done = table_done | core_done;
+
   // Answer only a request taken since the crossing reset. A target that
   // finishes after the host side was reset completes its access, but its
   // acknowledge is dropped so the toggles stay in step.
@@ -302,15 +307,36 @@
     end
   end
 
+  // A core answer comes from registers that rst_core_n clears between
+  // edges, so it is sent one edge after its word and error are taken, and
+  // only while rst_core_n is high. A fall before the taking edge holds
+  // answer_q clear, so a word that the fall may have cut never goes out. A
+  // fall at the sending edge is decided in hack_toggle alone, and either
+  // outcome is correct.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_q <= 1'b0;
+      answer_q <= 1'b0;
+    end else begin
+      result_q <= core_done;
+      answer_q <= core_done & owed_q;
+    end
+  end
+
   // The acknowledge clears two clk_core edges after the host's view of the
   // core falls, so the slave reads a core reset as ERROR, never as an answer.
+  // A table access is acknowledged at the edge that issues it.
   always_ff @(posedge clk or negedge ack_rst_n) begin
     if (!ack_rst_n) begin
       hack_toggle <= 1'b0;
       hack_error  <= 1'b0;
-    end else if (done & owed_q) begin
-      hack_toggle <= ~hack_toggle;
-      hack_error  <= done_error;
+    end else begin
+      if ((table_done & owed_q) | answer_q) begin
+        hack_toggle <= ~hack_toggle;
+      end
+      if (done & owed_q) begin
+        hack_error <= done_error;
+      end
     end
   end
 
diff -ruN a/rtl/mdm_host_if.sv b/rtl/mdm_host_if.sv
--- a/rtl/mdm_host_if.sv	2026-12-25 00:29:40.843094490 +0000
+++ b/rtl/mdm_host_if.sv	2026-12-25 00:31:32.934708917 +0000
@@ -94,8 +94,7 @@
     ST_CORE_HOLD,
     ST_CORE_ISSUE,
     ST_CORE_SEND,
-    ST_CORE_WAIT,
-    ST_CORE_CHECK
+    ST_CORE_WAIT
   } state_t;
 
   state_t      state_q;
@@ -309,36 +308,20 @@
           state_next = ST_CORE_WAIT;
         end
       end
-      // Take an acknowledge ahead of a core reset. A table write is
-      // acknowledged at the edge that commits it, and the crossing keeps the
-      // toggles until the third clk_core edge after rst_core_n falls, so the
-      // first hclk edge after the fall still sees a committed write.
+      // Take an acknowledge ahead of a core reset. The crossing keeps the
+      // toggles until two clk_core edges after the slave's view of the core
+      // falls, so an answer sent before the reset is always seen.
       ST_CORE_WAIT: begin
         if (core_done) begin
           if (hack_error) begin
             state_next = ST_ERROR1;
-          end else if (dp_write_q) begin
-            state_next = ST_READY;
           end else begin
-            state_next = ST_CORE_CHECK;
+            state_next = ST_READY;
           end
         end else if (!core_up) begin
           state_next = ST_ERROR1;
         end
       end
-      // A read's word is taken with its acknowledge, at the edge before this
-      // state. The core port loads the word at the clk_core edge that flips
-      // the acknowledge, from registers that rst_core_n clears at once, so a
-      // fall just before that edge can leave the word partly cleared. The
-      // slave's view of the core falls within two clk_core edges of such a
-      // fall, before the end of this state, so the read ends ERROR then.
-      ST_CORE_CHECK: begin
-        if (core_up) begin
-          state_next = ST_READY;
-        end else begin
-          state_next = ST_ERROR1;
-        end
-      end
       default: begin
         state_next = ST_READY;
       end
diff -ruN a/rtl/mdm_reset_ctrl.sv b/rtl/mdm_reset_ctrl.sv
--- a/rtl/mdm_reset_ctrl.sv	2026-12-25 00:29:40.843259599 +0000
+++ b/rtl/mdm_reset_ctrl.sv	2026-12-25 00:31:45.532076893 +0000
@@ -12,6 +12,7 @@
   /* verilator lint_on SYNCASYNCNET */
   input  logic test_mode,
   output logic core_rst_n,
+  output logic core_rst_host_n,
   output logic core_rst_clk_n,
   output logic host_rst_n,
   output logic host_rst_clk_n,
@@ -30,7 +31,9 @@
 
   logic core_own_n;
   logic adc_own_n;
+  logic core_units_n;
   logic core_clocked_n;
+  logic core_late_q;
   logic host_clocked_n;
   logic host_held_n;
   logic xh_pins_n;
@@ -70,16 +73,25 @@
   // hresetn is released on an hclk edge, so it clears the host flops directly
   assign host_rst_n = hresetn;
 
-  // Sample the core and host reset pins through two plain flops. The result asserts and
-  // releases on a clock edge, so a flop that it clears never changes between
-  // edges next to an SRAM input or a crossing register.
+  // Sample the core units' reset and the host reset pin through two plain
+  // flops. The result asserts and releases on a clock edge, so a flop that
+  // it clears never changes between edges next to an SRAM input or a
+  // crossing register. The core's sample follows the units' reset, which
+  // holds a pin pulse of any width.
   mdm_sync #(.RESET_VALUE(1'b0)) u_core_clocked (
     .clk   (core_clk),
     .rst_n (1'b1),
-    .d     (rst_core_n),
+    .d     (core_units_n),
     .q     (core_clocked_n)
   );
 
+  // Clear the SRAM wrappers' enables one edge after the core's host path,
+  // so that a table write issued at the last edge before that reset still
+  // reaches its macro.
+  always_ff @(posedge core_clk) begin
+    core_late_q <= core_clocked_n;
+  end
+
   mdm_sync #(.RESET_VALUE(1'b0)) u_host_clocked (
     .clk   (host_clk),
     .rst_n (1'b1),
@@ -88,8 +100,9 @@
   );
 
   // take the pins in test mode
-  assign core_rst_clk_n = test_mode ? rst_core_n : core_clocked_n;
-  assign host_rst_clk_n = test_mode ? hresetn : host_clocked_n;
+  assign core_rst_host_n = test_mode ? rst_core_n : core_clocked_n;
+  assign core_rst_clk_n  = test_mode ? rst_core_n : core_late_q;
+  assign host_rst_clk_n  = test_mode ? hresetn : host_clocked_n;
 
   // The converter crossing is reset as a unit by a handshake that a
   // sequencer on clk_core runs with the clk_adc half. A half never clears or
@@ -215,7 +228,8 @@
   // take the pins in test mode
   assign xa_core_rst_n = test_mode ? (rst_core_n & rst_adc_n) : c_run_q;
   assign xa_adc_rst_n  = test_mode ? (rst_adc_n & rst_core_n) : a_run_q;
-  assign core_rst_n    = test_mode ? rst_core_n : (core_own_n & c_done_q);
+  assign core_units_n  = core_own_n & c_done_q;
+  assign core_rst_n    = test_mode ? rst_core_n : core_units_n;
   assign adc_rst_n     = test_mode ? rst_adc_n : (adc_own_n & a_done_q);
 
   // catch an hresetn pulse of any width for the host crossing
@@ -228,9 +242,11 @@
 
   assign xh_pins_n = rst_core_n & hresetn;
 
-  // see both resets on clk_core edges
+  // See both resets on clk_core edges. The core's is seen after its host
+  // path has cleared, so the slave reads the core as down only once no
+  // table write can be issued.
   always_ff @(posedge core_clk) begin
-    core_seen_q1 <= core_rst_n;
+    core_seen_q1 <= core_clocked_n;
     core_seen_q2 <= core_seen_q1;
     host_seen_q1 <= host_held_n;
     host_seen_q2 <= host_seen_q1;
@@ -302,7 +318,8 @@
   );
 
   // The host's view of the core falls on a clk_core edge, two edges after
-  // rst_core_n is seen low, so the slave never reads it between edges.
+  // the core's host path enters reset, so the slave never reads it between
+  // edges.
   assign core_up_host = test_mode ? core_rst_n : core_seen_q2;
 
 endmodule
diff -ruN a/rtl/mdm_scheduler.sv b/rtl/mdm_scheduler.sv
--- a/rtl/mdm_scheduler.sv	2026-12-25 00:29:40.843320960 +0000
+++ b/rtl/mdm_scheduler.sv	2026-12-25 00:31:32.934254204 +0000
@@ -358,12 +358,11 @@
     end
   end
 
-  // Drop a waiting host access as soon as rst_core_n falls. A write then
-  // reaches the table only if it was issued before the fall, which is also
-  // when its acknowledge leaves, so the host never sees ERROR for a write
-  // that landed or OKAY for one that did not.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // Keep a host access on the clocked reset, so that the edge that issues a
+  // write to the table is also the edge of its acknowledge. The table
+  // wrappers' enables clear one edge later, so every issued write lands.
+  always_ff @(posedge clk or negedge rst_clk_n) begin
+    if (!rst_clk_n) begin
       host_pending <= 1'b0;
     end else if (tbl_req) begin
       host_pending <= 1'b1;
@@ -391,8 +390,8 @@
   end
 
   // acknowledge a write as it is issued and a read with its data
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_clk_n) begin
+    if (!rst_clk_n) begin
       host_delay <= '0;
     end else begin
       host_delay <= {host_delay[1:0], host_issue & ~tbl_we};
diff -ruN a/rtl/mdm_top.sv b/rtl/mdm_top.sv
--- a/rtl/mdm_top.sv	2026-12-25 00:29:40.843495186 +0000
+++ b/rtl/mdm_top.sv	2026-12-25 00:31:43.340182116 +0000
@@ -66,6 +66,7 @@
 
   // resets
   logic core_rst_n;
+  logic core_rst_host_n;
   logic core_rst_clk_n;
   logic host_rst_n;
   logic host_rst_clk_n;
@@ -82,28 +83,29 @@
   logic adc_up_host;
 
   mdm_reset_ctrl u_reset_ctrl (
-    .core_clk       (core_clk),
-    .host_clk       (host_clk),
-    .adc_clk        (adc_clk),
-    .rst_core_n     (rst_core_n),
-    .hresetn        (hresetn),
-    .rst_adc_n      (rst_adc_n),
-    .test_mode      (test_mode),
-    .core_rst_n     (core_rst_n),
-    .core_rst_clk_n (core_rst_clk_n),
-    .host_rst_n     (host_rst_n),
-    .host_rst_clk_n (host_rst_clk_n),
-    .adc_rst_n      (adc_rst_n),
-    .xa_core_rst_n  (xa_core_rst_n),
-    .xa_adc_rst_n   (xa_adc_rst_n),
-    .xh_core_rst_n  (xh_core_rst_n),
-    .xh_ack_rst_n   (xh_ack_rst_n),
-    .xh_host_rst_n  (xh_host_rst_n),
-    .xh_host_next_n (xh_host_next_n),
-    .adc_up_core    (adc_up_core),
-    .core_up_adc    (core_up_adc),
-    .core_up_host   (core_up_host),
-    .adc_up_host    (adc_up_host)
+    .core_clk        (core_clk),
+    .host_clk        (host_clk),
+    .adc_clk         (adc_clk),
+    .rst_core_n      (rst_core_n),
+    .hresetn         (hresetn),
+    .rst_adc_n       (rst_adc_n),
+    .test_mode       (test_mode),
+    .core_rst_n      (core_rst_n),
+    .core_rst_host_n (core_rst_host_n),
+    .core_rst_clk_n  (core_rst_clk_n),
+    .host_rst_n      (host_rst_n),
+    .host_rst_clk_n  (host_rst_clk_n),
+    .adc_rst_n       (adc_rst_n),
+    .xa_core_rst_n   (xa_core_rst_n),
+    .xa_adc_rst_n    (xa_adc_rst_n),
+    .xh_core_rst_n   (xh_core_rst_n),
+    .xh_ack_rst_n    (xh_ack_rst_n),
+    .xh_host_rst_n   (xh_host_rst_n),
+    .xh_host_next_n  (xh_host_next_n),
+    .adc_up_core     (adc_up_core),
+    .core_up_adc     (core_up_adc),
+    .core_up_host    (core_up_host),
+    .adc_up_host     (adc_up_host)
   );
 
   // host configuration, read by the core as synchronous signals
@@ -240,6 +242,7 @@
   mdm_core_port u_core_port (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
+    .rst_clk_n        (core_rst_host_n),
     .xrst_n           (xh_core_rst_n),
     .ack_rst_n        (xh_ack_rst_n),
     .scan_en          (scan_en),
@@ -351,7 +354,7 @@
   mdm_scheduler u_scheduler (
     .clk             (core_clk),
     .rst_n           (core_rst_n),
-    .rst_clk_n       (core_rst_clk_n),
+    .rst_clk_n       (core_rst_host_n),
     .xrst_n          (xa_core_rst_n),
     .scan_en         (scan_en),
     .adc_up          (adc_up_core),
