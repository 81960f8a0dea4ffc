diff -ruN a/rtl/mdm_host_if.sv b/rtl/mdm_host_if.sv
--- a/rtl/mdm_host_if.sv	2026-12-24 17:21:37.376964004 +0000
+++ b/rtl/mdm_host_if.sv	2026-12-24 17:23:13.592386891 +0000
@@ -5,6 +5,8 @@
   input  logic        rst_n,
   input  logic        rst_clk_n,
   input  logic        xrst_n,
+  // the value that xrst_n takes at the next edge
+  input  logic        xrst_next_n,
   input  logic        scan_en,
 
   input  logic        hsel,
@@ -79,7 +81,6 @@
   typedef enum logic [4:0] {
     ST_READY,
     ST_REG_WRITE,
-    ST_REG_HOLD,
     ST_REG_READ,
     ST_ERROR1,
     ST_ERROR2,
@@ -93,7 +94,8 @@
     ST_CORE_HOLD,
     ST_CORE_ISSUE,
     ST_CORE_SEND,
-    ST_CORE_WAIT
+    ST_CORE_WAIT,
+    ST_CORE_CHECK
   } state_t;
 
   state_t      state_q;
@@ -224,8 +226,10 @@
         if (accept) begin
           if (go_error) begin
             state_next = ST_ERROR1;
-          end else if (go_reg_write & (haddr[5:2] == REG_RXLOG_RPTR) & ~xrst_n) begin
-            state_next = ST_REG_HOLD;
+          end else if (go_reg_write & (haddr[5:2] == REG_RXLOG_RPTR) & ~xrst_next_n) begin
+            // The read pointer is held clear while the host crossing is in
+            // reset, so the write could not take effect.
+            state_next = ST_ERROR1;
           end else if (go_reg_write) begin
             state_next = ST_REG_WRITE;
           end else if (go_reg_read) begin
@@ -256,11 +260,6 @@
       ST_REG_READ: begin
         state_next = ST_READY;
       end
-      ST_REG_HOLD: begin
-        if (xrst_n) begin
-          state_next = ST_REG_WRITE;
-        end
-      end
       ST_ERROR1: begin
         state_next = ST_ERROR2;
       end
@@ -318,13 +317,28 @@
         if (core_done) begin
           if (hack_error) begin
             state_next = ST_ERROR1;
-          end else begin
+          end else if (dp_write_q) begin
             state_next = ST_READY;
+          end else begin
+            state_next = ST_CORE_CHECK;
           end
         end else if (!core_up) begin
           state_next = ST_ERROR1;
         end
       end
+      // A read's word is taken with its acknowledge, at the edge before this
+      // state. The core port loads the word at the clk_core edge that flips
+      // the acknowledge, from registers that rst_core_n clears at once, so a
+      // fall just before that edge can leave the word partly cleared. The
+      // slave's view of the core falls within two clk_core edges of such a
+      // fall, before the end of this state, so the read ends ERROR then.
+      ST_CORE_CHECK: begin
+        if (core_up) begin
+          state_next = ST_READY;
+        end else begin
+          state_next = ST_ERROR1;
+        end
+      end
       default: begin
         state_next = ST_READY;
       end
diff -ruN a/rtl/mdm_reset_ctrl.sv b/rtl/mdm_reset_ctrl.sv
--- a/rtl/mdm_reset_ctrl.sv	2026-12-24 17:21:37.377019063 +0000
+++ b/rtl/mdm_reset_ctrl.sv	2026-12-24 17:22:56.949997992 +0000
@@ -21,21 +21,20 @@
   output logic xh_core_rst_n,
   output logic xh_ack_rst_n,
   output logic xh_host_rst_n,
+  output logic xh_host_next_n,
   output logic adc_up_core,
   output logic core_up_adc,
   output logic core_up_host,
   output logic adc_up_host
 );
 
+  logic core_own_n;
+  logic adc_own_n;
   logic core_clocked_n;
   logic host_clocked_n;
   logic host_held_n;
-  logic adc_down_core_n;
-  logic core_held_adc_n;
-  logic core_down_adc_n;
-  logic xa_core_pins_n;
   logic xh_pins_n;
-  logic xa_adc_pins_n;
+  logic xa_pins_n;
   logic core_seen_q1;
   logic core_seen_q2;
   logic host_seen_q1;
@@ -51,18 +50,21 @@
   logic adc_ready_q;
 
   // domain resets
+  // Each pin is caught at once, released on two edges of its own clock. The
+  // units of the domain stay in reset after that until the converter
+  // crossing's half of the domain has cleared (below).
   mdm_reset_sync u_core_sync (
     .clk       (core_clk),
     .rst_in_n  (rst_core_n),
     .test_mode (test_mode),
-    .rst_out_n (core_rst_n)
+    .rst_out_n (core_own_n)
   );
 
   mdm_reset_sync u_adc_sync (
     .clk       (adc_clk),
     .rst_in_n  (rst_adc_n),
     .test_mode (test_mode),
-    .rst_out_n (adc_rst_n)
+    .rst_out_n (adc_own_n)
   );
 
   // hresetn is released on an hclk edge, so it clears the host flops directly
@@ -89,48 +91,132 @@
   assign core_rst_clk_n = test_mode ? rst_core_n : core_clocked_n;
   assign host_rst_clk_n = test_mode ? hresetn : host_clocked_n;
 
-  // Each half of a crossing asserts at once on its own domain's reset and on
-  // a clock edge of its own when the other domain resets, because flops of
-  // the running domain read it. The reset synchronizer outputs stay low for
-  // two edges after any pulse, so a foreign pulse of any width is seen.
-  mdm_sync #(.RESET_VALUE(1'b0)) u_adc_down_core (
+  // The converter crossing is reset as a unit by a handshake that a
+  // sequencer on clk_core runs with the clk_adc half. A half never clears or
+  // leaves reset while the other half still runs on values that it would
+  // change:
+  //   - a converter reset clears the core half first, a core reset the
+  //     clk_adc half first, and the half of the domain in reset holds its
+  //     values until then, while its units are in reset and give it no work;
+  //   - the clk_adc half leaves reset first and the core half after it;
+  //   - a domain's units leave reset only after its own half has cleared.
+  // Every step waits for a level that the other side holds until it has
+  // been seen, so a pin pulse of any width, which the pin's reset
+  // synchronizer catches, runs the whole sequence at any clock ratio.
+  logic c_done_q;
+  logic a_done_q;
+  logic c_run_q;
+  logic a_run_q;
+  logic req_q;
+  logic req_adc;
+  logic ack_core;
+  logic a_done_core;
+  logic [1:0] seq_q;
+
+  localparam logic [1:0] SEQ_IDLE  = 2'd0;
+  localparam logic [1:0] SEQ_ENTER = 2'd1;
+  localparam logic [1:0] SEQ_HOLD  = 2'd2;
+  localparam logic [1:0] SEQ_LEAVE = 2'd3;
+
+  // A pin's event is pending until the half of its domain is in reset and
+  // the pin is released.
+  always_ff @(posedge core_clk or negedge core_own_n) begin
+    if (!core_own_n) begin
+      c_done_q <= 1'b0;
+    end else if (!c_run_q) begin
+      c_done_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge adc_clk or negedge adc_own_n) begin
+    if (!adc_own_n) begin
+      a_done_q <= 1'b0;
+    end else if (!a_run_q) begin
+      a_done_q <= 1'b1;
+    end
+  end
+
+  mdm_sync u_adc_pend_core (
     .clk   (core_clk),
     .rst_n (1'b1),
-    .d     (adc_rst_n),
-    .q     (adc_down_core_n)
+    .d     (a_done_q),
+    .q     (a_done_core)
   );
 
-  mdm_reset_sync u_core_held_adc (
-    .clk       (adc_clk),
-    .rst_in_n  (rst_core_n),
-    .test_mode (test_mode),
-    .rst_out_n (core_held_adc_n)
+  mdm_sync u_req_adc (
+    .clk   (adc_clk),
+    .rst_n (1'b1),
+    .d     (req_q),
+    .q     (req_adc)
   );
 
-  mdm_sync #(.RESET_VALUE(1'b0)) u_core_down_adc (
-    .clk   (adc_clk),
+  mdm_sync u_ack_core (
+    .clk   (core_clk),
     .rst_n (1'b1),
-    .d     (core_held_adc_n),
-    .q     (core_down_adc_n)
+    .d     (~a_run_q),
+    .q     (ack_core)
   );
 
-  // reset the core to converter crossing from either side
-  assign xa_core_pins_n = rst_core_n & (test_mode ? rst_adc_n : adc_down_core_n);
-  assign xa_adc_pins_n  = rst_adc_n & (test_mode ? rst_core_n : core_down_adc_n);
+  // With both pins low no unit of either domain runs, so the sequencer may
+  // start a reset at once; this also gives it its power-up state.
+  assign xa_pins_n = rst_core_n | rst_adc_n;
+
+  // IDLE: on a converter event clear the core half, then ask the clk_adc
+  // half; on a core event ask first. ENTER: wait until the clk_adc half is
+  // in reset, then clear the core half. HOLD: wait until neither pin event
+  // is pending. LEAVE: release the clk_adc half and wait until it has left
+  // reset, then release the core half.
+  always_ff @(posedge core_clk or negedge xa_pins_n) begin
+    if (!xa_pins_n) begin
+      seq_q <= SEQ_HOLD;
+      req_q <= 1'b1;
+    end else begin
+      case (seq_q)
+        SEQ_IDLE: begin
+          if (!a_done_core || !c_done_q) begin
+            seq_q <= SEQ_ENTER;
+            req_q <= 1'b1;
+          end
+        end
+        SEQ_ENTER: begin
+          if (ack_core) begin
+            seq_q <= SEQ_HOLD;
+          end
+        end
+        SEQ_HOLD: begin
+          if (a_done_core && c_done_q) begin
+            seq_q <= SEQ_LEAVE;
+            req_q <= 1'b0;
+          end
+        end
+        default: begin
+          if (!ack_core) begin
+            seq_q <= SEQ_IDLE;
+          end
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    case (seq_q)
+      SEQ_IDLE:  c_run_q <= a_done_core;
+      SEQ_ENTER: c_run_q <= c_run_q & a_done_core & ~ack_core;
+      SEQ_HOLD:  c_run_q <= 1'b0;
+      default:   c_run_q <= ~ack_core;
+    endcase
+  end
 
-  mdm_reset_sync u_xa_core_sync (
-    .clk       (core_clk),
-    .rst_in_n  (xa_core_pins_n),
-    .test_mode (test_mode),
-    .rst_out_n (xa_core_rst_n)
-  );
+  // the clk_adc half follows the request
+  always_ff @(posedge adc_clk) begin
+    a_run_q <= ~req_adc;
+  end
 
-  mdm_reset_sync u_xa_adc_sync (
-    .clk       (adc_clk),
-    .rst_in_n  (xa_adc_pins_n),
-    .test_mode (test_mode),
-    .rst_out_n (xa_adc_rst_n)
-  );
+  // take the pins in test mode
+  assign xa_core_rst_n = test_mode ? (rst_core_n & rst_adc_n) : c_run_q;
+  assign xa_adc_rst_n  = test_mode ? (rst_adc_n & rst_core_n) : a_run_q;
+  assign core_rst_n    = test_mode ? rst_core_n : (core_own_n & c_done_q);
+  assign adc_rst_n     = test_mode ? rst_adc_n : (adc_own_n & a_done_q);
 
   // catch an hresetn pulse of any width for the host crossing
   mdm_reset_sync u_host_held (
@@ -174,6 +260,9 @@
   assign xh_ack_rst_n  = test_mode ? xh_pins_n : xh_ack_n;
   assign xh_host_rst_n = test_mode ? xh_pins_n : xh_host_q;
 
+  // the value that the hclk half takes at the next hclk edge
+  assign xh_host_next_n = test_mode ? xh_pins_n : xh_core_n;
+
   // report each side of the converter crossing
   always_ff @(posedge core_clk or negedge xa_core_rst_n) begin
     if (!xa_core_rst_n) begin
diff -ruN a/rtl/mdm_scheduler.sv b/rtl/mdm_scheduler.sv
--- a/rtl/mdm_scheduler.sv	2026-12-24 17:21:37.377066476 +0000
+++ b/rtl/mdm_scheduler.sv	2026-12-24 17:23:22.167038957 +0000
@@ -125,6 +125,7 @@
   logic [31:0] slot_rdata_q;
   logic [15:0] hop_rdata_q;
   logic        adc_up_q;
+  logic        units_run_q;
 
   // see the adc side take the held slot
   mdm_sync u_ack_sync (
@@ -171,7 +172,19 @@
 
   // number the next slot, resuming from the timer after a stop or a core reset
   assign following_number = load_pending ? load_value : next_number + 16'd1;
-  assign begin_divide     = ((state == IDLE) & adc_up & (start_event | (~running_sync & cfg_sched_en))) | (acknowledged & next_run);
+  // While the core's units are in reset, the crossing's core half may wait
+  // for the clk_adc half to clear. It then starts no walk and hands the
+  // slot timer no slot, so that its values stay as the clk_adc side saw them.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      units_run_q <= 1'b0;
+    end else begin
+      units_run_q <= 1'b1;
+    end
+  end
+
+  assign begin_divide     = units_run_q & (((state == IDLE) & adc_up & (start_event | (~running_sync & cfg_sched_en)))
+                          | (acknowledged & next_run));
 
   // Open the walk clock while the table is walked, on the events that load
   // the slot, the host value or the cut count, at every slot start report,
@@ -241,7 +254,7 @@
   // It flips exactly where the walk enters HANDOVER.
   logic handover_start;
 
-  assign handover_start = ~begin_divide & ~acknowledged & (state != DIVIDE) & fetch_delay[2];
+  assign handover_start = units_run_q & ~begin_divide & ~acknowledged & (state != DIVIDE) & fetch_delay[2];
 
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
diff -ruN a/rtl/mdm_slot_timer.sv b/rtl/mdm_slot_timer.sv
--- a/rtl/mdm_slot_timer.sv	2026-12-24 17:21:37.377118754 +0000
+++ b/rtl/mdm_slot_timer.sv	2026-12-24 17:23:22.167425308 +0000
@@ -46,6 +46,7 @@
 );
 
   logic        req_sync;
+  logic        units_run_q;
   logic        pending;
   logic        take;
   logic        take_begin;
@@ -86,7 +87,18 @@
   );
 
   // take the held slot at the end of a slot, or at once when stopped
-  assign pending        = core_up & (req_sync != ack_toggle);
+  // While the converter units are in reset, the crossing's clk_adc half may
+  // wait for the core half to clear. It then takes no slot, so that its
+  // toggles stay as the core saw them.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      units_run_q <= 1'b0;
+    end else begin
+      units_run_q <= 1'b1;
+    end
+  end
+
+  assign pending        = core_up & units_run_q & (req_sync != ack_toggle);
   assign macrotick_last = macrotick_long ? 9'd256 : (macrotick_short ? 9'd254 : 9'd255);
   assign macrotick_end  = running & (cycle_count == macrotick_last);
   assign slot_end       = macrotick_end & (macrotick_count == slot_last);
diff -ruN a/rtl/mdm_top.sv b/rtl/mdm_top.sv
--- a/rtl/mdm_top.sv	2026-12-24 17:21:37.377189083 +0000
+++ b/rtl/mdm_top.sv	2026-12-24 17:23:13.592839262 +0000
@@ -75,6 +75,7 @@
   logic xh_core_rst_n;
   logic xh_ack_rst_n;
   logic xh_host_rst_n;
+  logic xh_host_next_n;
   logic adc_up_core;
   logic core_up_adc;
   logic core_up_host;
@@ -98,6 +99,7 @@
     .xh_core_rst_n  (xh_core_rst_n),
     .xh_ack_rst_n   (xh_ack_rst_n),
     .xh_host_rst_n  (xh_host_rst_n),
+    .xh_host_next_n (xh_host_next_n),
     .adc_up_core    (adc_up_core),
     .core_up_adc    (core_up_adc),
     .core_up_host   (core_up_host),
@@ -149,6 +151,7 @@
     .rst_n          (host_rst_n),
     .rst_clk_n      (host_rst_clk_n),
     .xrst_n         (xh_host_rst_n),
+    .xrst_next_n    (xh_host_next_n),
     .scan_en        (scan_en),
     .hsel           (hsel),
     .haddr          (haddr),
@@ -749,10 +752,17 @@
     .rd_valid (txs_rd_valid)
   );
 
-  // the generator resets with its FIFO, so a core reset never leaves it waiting for an end marker
+  // The generator resets with its FIFO, so a core reset never leaves it
+  // waiting for an end marker, and at once with the converter units, so
+  // that it takes no symbol while the FIFO's clk_adc half waits for the
+  // core half to clear.
+  logic gen_rst_n;
+
+  assign gen_rst_n = xa_adc_rst_n & adc_rst_n;
+
   mdm_chirp_gen u_chirp_gen (
     .clk      (adc_clk),
-    .rst_n    (xa_adc_rst_n),
+    .rst_n    (gen_rst_n),
     .sf       (gen_sf),
     .window   (gen_window),
     .slot_begin(gen_slot_begin),
