diff --git a/rtl/mdm_arq.sv b/rtl/mdm_arq.sv
index 8702cc9..63d6cb2 100644
--- a/rtl/mdm_arq.sv
+++ b/rtl/mdm_arq.sv
@@ -78,6 +78,17 @@ module mdm_arq #(
     .gclk    (state_clk)
   );
 
+  // Count slot starts from the first one after a core reset, which counts 0
+  // as the first slot after power-up does. The schedule runs on through a
+  // core reset, so its number is not known before that start, and a frame
+  // posted meanwhile expires at the same slot start as one posted before the
+  // first slot after power-up.
+  logic        count_known;
+  logic [15:0] count_base;
+  logic [15:0] start_count;
+
+  assign start_count = count_known ? slot_number - count_base : 16'd0;
+
   // slot count in force at the end of the cycle
   logic [15:0] slot_count;
   logic [15:0] slot_next;
@@ -86,7 +97,7 @@ module mdm_arq #(
     if (adc_reset_event) begin
       slot_next = 16'd0;
     end else if (slot_start) begin
-      slot_next = slot_number;
+      slot_next = start_count;
     end else begin
       slot_next = slot_count;
     end
@@ -116,6 +127,20 @@ module mdm_arq #(
     end
   end
 
+  // take the base at the first slot start, zero after a converter reset
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_known <= 1'b0;
+      count_base  <= 16'd0;
+    end else if (adc_reset_event) begin
+      count_known <= 1'b1;
+      count_base  <= 16'd0;
+    end else if (slot_start & ~count_known) begin
+      count_known <= 1'b1;
+      count_base  <= slot_number;
+    end
+  end
+
   // Compare deadlines only at a slot start. The hits are read only in the apply
   // cycle that follows, so they keep their value in between.
   always_ff @(posedge state_clk or negedge rst_n) begin
@@ -123,7 +148,7 @@ module mdm_arq #(
       hit <= '0;
     end else if (compare_now) begin
       for (int e = 0; e < ENTRIES; e++) begin
-        hit[e] <= is_live[e] & ~marked[e] & (16'(slot_number - deadline[e]) < 16'h8000);
+        hit[e] <= is_live[e] & ~marked[e] & (16'(start_count - deadline[e]) < 16'h8000);
       end
     end
   end
diff --git a/rtl/mdm_chirp_gen.sv b/rtl/mdm_chirp_gen.sv
index 10471ab..c709119 100644
--- a/rtl/mdm_chirp_gen.sv
+++ b/rtl/mdm_chirp_gen.sv
@@ -16,6 +16,7 @@ module mdm_chirp_gen (
 );
 
   logic        active;
+  logic        window_seen;
   logic        discard;
   logic [1:0]  frame_sf;
   logic        symbol_end;
@@ -48,8 +49,8 @@ module mdm_chirp_gen (
   // decode frame events; a frame still waiting at a slot start belongs to the slot before
   assign stale        = slot_begin & ~active & ~discard & sym_valid;
   assign frame_begin  = ~active & ~discard & window & sym_valid & ~slot_begin;
-  assign abort        = active & ~window;
-  assign last_sample  = active & window & (sample_count[9:0] == 10'h3ff) & ((frame_sf == 2'd0) | sample_count[10]) & (~frame_sf[1] | sample_count[11]);
+  assign abort        = active & ~window_seen;
+  assign last_sample  = active & window_seen & (sample_count[9:0] == 10'h3ff) & ((frame_sf == 2'd0) | sample_count[10]) & (~frame_sf[1] | sample_count[11]);
   assign frame_finish = last_sample & symbol_end;
   assign next_symbol  = last_sample & ~symbol_end & sym_valid;
   assign underflow    = last_sample & ~symbol_end & ~sym_valid;
@@ -65,6 +66,16 @@ module mdm_chirp_gen (
   // step the phase by (k - N/2) << (12 - SF), which is the aligned index minus 2^15
   assign phase_step = {{4{~chirp_index[15]}}, ~chirp_index[15], chirp_index[14:0]};
 
+  // Judge each sample on the window one cycle back, which is the window
+  // that the guard applies to that sample at the DAC.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_seen <= 1'b0;
+    end else begin
+      window_seen <= window;
+    end
+  end
+
   // run the frame
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -128,7 +139,7 @@ module mdm_chirp_gen (
     if (!rst_n) begin
       sample_valid <= 1'b0;
     end else begin
-      sample_valid <= active & window;
+      sample_valid <= active & window_seen;
     end
   end
 
@@ -145,7 +156,7 @@ module mdm_chirp_gen (
       dac_i <= '0;
       dac_q <= '0;
       tx_en <= 1'b0;
-    end else if (sample_valid & window) begin
+    end else if (sample_valid) begin
       dac_i <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
       dac_q <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
       tx_en <= 1'b1;
diff --git a/rtl/mdm_core_port.sv b/rtl/mdm_core_port.sv
index 54b4e64..96b76bd 100644
--- a/rtl/mdm_core_port.sv
+++ b/rtl/mdm_core_port.sv
@@ -4,6 +4,7 @@ module mdm_core_port (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        xrst_n,
+  input  logic        ack_rst_n,
   input  logic        scan_en,
 
   input  logic        hreq_toggle,
@@ -289,10 +290,8 @@ module mdm_core_port (
   // acknowledge is dropped so the toggles stay in step.
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
-      copy_q      <= 1'b0;
-      owed_q      <= 1'b0;
-      hack_toggle <= 1'b0;
-      hack_error  <= 1'b0;
+      copy_q <= 1'b0;
+      owed_q <= 1'b0;
     end else begin
       if (start) begin
         copy_q <= hreq_toggle;
@@ -300,10 +299,18 @@ module mdm_core_port (
       end else if (done) begin
         owed_q <= 1'b0;
       end
-      if (done & owed_q) begin
-        hack_toggle <= ~hack_toggle;
-        hack_error  <= done_error;
-      end
+    end
+  end
+
+  // The acknowledge clears two clk_core edges after the host's view of the
+  // core falls, so the slave reads a core reset as ERROR, never as an answer.
+  always_ff @(posedge clk or negedge ack_rst_n) begin
+    if (!ack_rst_n) begin
+      hack_toggle <= 1'b0;
+      hack_error  <= 1'b0;
+    end else if (done & owed_q) begin
+      hack_toggle <= ~hack_toggle;
+      hack_error  <= done_error;
     end
   end
 
diff --git a/rtl/mdm_decoder.sv b/rtl/mdm_decoder.sv
index cbc3199..7863567 100644
--- a/rtl/mdm_decoder.sv
+++ b/rtl/mdm_decoder.sv
@@ -3,6 +3,7 @@
 module mdm_decoder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        xrst_n,
   input  logic        scan_en,
   input  logic [1:0]  cfg_sf,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -335,7 +336,6 @@ module mdm_decoder (
       word_index       <= 4'd0;
       frame_words      <= 5'd0;
       frame_length_bad <= 1'b0;
-      log_space        <= 1'b0;
       last_held        <= 1'b0;
     end else begin
       if (frm_start) begin
@@ -351,7 +351,6 @@ module mdm_decoder (
         word_index       <= 4'd0;
         frame_words      <= length_words;
         frame_length_bad <= length_bad;
-        log_space        <= (log_need <= 10'd256);
       end else if (block_valid) begin
         if (!item_ends) begin
           item_left <= item_left - sf;
@@ -504,6 +503,21 @@ module mdm_decoder (
     end
   end
 
+  // The write pointer and the host's read pointer are one crossing, so either
+  // domain's reset clears the pointer and leaves a frame in progress unlogged.
+  logic log_rst_n;
+
+  assign log_rst_n = rst_n & xrst_n;
+
+  // judge the room once the length is known
+  always_ff @(posedge block_clk or negedge log_rst_n) begin
+    if (!log_rst_n) begin
+      log_space <= 1'b0;
+    end else if (!frm_start && block_valid && first_block) begin
+      log_space <= (log_need <= 10'd256);
+    end
+  end
+
   // log writes, header last, then publish
   logic header_written;
   logic overrun_close;
@@ -515,16 +529,12 @@ module mdm_decoder (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       log_en          <= 1'b0;
-      header_written  <= 1'b0;
-      publish_wait    <= 1'b0;
       ack_valid       <= 1'b0;
       ev_frame_logged <= 1'b0;
       ev_log_drop     <= 1'b0;
       ev_crc_error    <= 1'b0;
     end else begin
       log_en          <= 1'b0;
-      header_written  <= 1'b0;
-      publish_wait    <= header_written;
       ack_valid       <= 1'b0;
       ev_frame_logged <= 1'b0;
       ev_log_drop     <= 1'b0;
@@ -540,8 +550,7 @@ module mdm_decoder (
         ack_valid    <= frame_good & link_ack;
         ev_crc_error <= ~frame_good;
         if (log_space) begin
-          log_en         <= 1'b1;
-          header_written <= 1'b1;
+          log_en <= 1'b1;
         end else begin
           ev_log_drop <= 1'b1;
         end
@@ -559,12 +568,30 @@ module mdm_decoder (
     end
   end
 
-  // hold the log address, data, pointer and counters on the gated clock
+  // publish once the header write has landed
+  always_ff @(posedge clk or negedge log_rst_n) begin
+    if (!log_rst_n) begin
+      header_written <= 1'b0;
+      publish_wait   <= 1'b0;
+    end else begin
+      header_written <= close_pending & log_space;
+      publish_wait   <= header_written;
+    end
+  end
+
+  always_ff @(posedge log_clk or negedge log_rst_n) begin
+    if (!log_rst_n) begin
+      rxlog_wptr <= 9'd0;
+    end else if (publish_wait) begin
+      rxlog_wptr <= rxlog_wptr + {4'd0, frame_words} + 9'd1;
+    end
+  end
+
+  // hold the log address, data and counters on the gated clock
   always_ff @(posedge log_clk or negedge rst_n) begin
     if (!rst_n) begin
       log_addr        <= 8'd0;
       log_wdata       <= 32'd0;
-      rxlog_wptr      <= 9'd0;
       ack_seq         <= 8'd0;
       stat_rx_good    <= 16'd0;
       stat_rx_crc     <= 16'd0;
@@ -603,10 +630,6 @@ module mdm_decoder (
         end
       end
 
-      if (publish_wait) begin
-        rxlog_wptr <= rxlog_wptr + {4'd0, frame_words} + 9'd1;
-      end
-
       if ((overrun_close || frame_skipped) && stat_cf_overrun != 16'hFFFF) begin
         stat_cf_overrun <= stat_cf_overrun + 16'd1;
       end
diff --git a/rtl/mdm_host_if.sv b/rtl/mdm_host_if.sv
index fc07fed..bcf6717 100644
--- a/rtl/mdm_host_if.sv
+++ b/rtl/mdm_host_if.sv
@@ -76,9 +76,10 @@ module mdm_host_if (
   localparam logic [1:0] SOURCE_TELEM = 2'd1;
   localparam logic [1:0] SOURCE_RXLOG = 2'd2;
 
-  typedef enum logic [3:0] {
+  typedef enum logic [4:0] {
     ST_READY,
     ST_REG_WRITE,
+    ST_REG_HOLD,
     ST_REG_READ,
     ST_ERROR1,
     ST_ERROR2,
@@ -114,6 +115,8 @@ module mdm_host_if (
   logic        core_issue_q;
   logic        core_send_q;
   logic        irq_q;
+  logic        config_rst_n;
+  logic        pointer_rst_n;
 
   // host registers
   logic        rx_en_q;
@@ -221,6 +224,8 @@ module mdm_host_if (
         if (accept) begin
           if (go_error) begin
             state_next = ST_ERROR1;
+          end else if (go_reg_write & (haddr[5:2] == REG_RXLOG_RPTR) & ~xrst_n) begin
+            state_next = ST_REG_HOLD;
           end else if (go_reg_write) begin
             state_next = ST_REG_WRITE;
           end else if (go_reg_read) begin
@@ -251,6 +256,11 @@ module mdm_host_if (
       ST_REG_READ: begin
         state_next = ST_READY;
       end
+      ST_REG_HOLD: begin
+        if (xrst_n) begin
+          state_next = ST_REG_WRITE;
+        end
+      end
       ST_ERROR1: begin
         state_next = ST_ERROR2;
       end
@@ -289,10 +299,8 @@ module mdm_host_if (
       ST_CORE_ISSUE: begin
         if (!core_up) begin
           state_next = ST_ERROR1;
-        end else if (dp_write_q) begin
-          state_next = ST_CORE_SEND;
         end else begin
-          state_next = ST_CORE_WAIT;
+          state_next = ST_CORE_SEND;
         end
       end
       ST_CORE_SEND: begin
@@ -400,10 +408,12 @@ module mdm_host_if (
   end
 
   // The master may drive hwdata to its reset value as soon as hresetn falls.
-  // Writes and write requests are therefore issued one edge after their data
-  // is taken, from flops that hresetn clears at once, so a write goes ahead
-  // only if hresetn stayed high up to the issuing edge. The SRAM enable flops
-  // and the request toggle keep their clocked resets.
+  // Writes and core requests are therefore issued one edge after their data
+  // is taken, from flops that hresetn clears at once, so a request goes ahead
+  // only if hresetn stayed high up to the issuing edge. An hresetn fall at the
+  // edge that takes the fields can leave them half loaded, but the toggle
+  // then never flips for them. The SRAM enable flops and the request toggle
+  // keep their clocked resets.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_issue_q <= 1'b0;
@@ -437,7 +447,7 @@ module mdm_host_if (
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
       hreq_toggle <= 1'b0;
-    end else if (core_send_q | (core_issue_q & ~dp_write_q)) begin
+    end else if (core_send_q) begin
       hreq_toggle <= ~hreq_toggle;
     end
   end
@@ -492,22 +502,27 @@ module mdm_host_if (
     endcase
   end
 
+  // Clear the registers that clk_core reads only from the second hclk edge
+  // of hresetn on, so that they never change between clock edges. The clear
+  // ends with hresetn itself, so a write in the first cycle after reset lands.
+  assign config_rst_n  = rst_n | rst_clk_n;
+  assign pointer_rst_n = config_rst_n & xrst_n;
+
   // write host registers
-  always_ff @(posedge config_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      rx_en_q      <= 1'b0;
-      tx_en_q      <= 1'b0;
-      sched_en_q   <= 1'b0;
-      sf_q         <= 2'd0;
-      sync_a_q     <= 8'h08;
-      sync_b_q     <= 8'h10;
-      preamble_q   <= 4'd8;
-      slot_len_q   <= 16'd1000;
-      table_len_q  <= 8'd0;
-      hop_len_q    <= 8'd0;
-      rate_corr_q  <= 16'd0;
-      rxlog_rptr_q <= 9'd0;
-      irq_en_q     <= 5'd0;
+  always_ff @(posedge config_clk or negedge config_rst_n) begin
+    if (!config_rst_n) begin
+      rx_en_q     <= 1'b0;
+      tx_en_q     <= 1'b0;
+      sched_en_q  <= 1'b0;
+      sf_q        <= 2'd0;
+      sync_a_q    <= 8'h08;
+      sync_b_q    <= 8'h10;
+      preamble_q  <= 4'd8;
+      slot_len_q  <= 16'd1000;
+      table_len_q <= 8'd0;
+      hop_len_q   <= 8'd0;
+      rate_corr_q <= 16'd0;
+      irq_en_q    <= 5'd0;
     end else if (state_q == ST_REG_WRITE) begin
       case (dp_index)
         REG_CTRL: begin
@@ -531,9 +546,6 @@ module mdm_host_if (
         REG_RATE_CORR: begin
           rate_corr_q <= hwdata[15:0];
         end
-        REG_RXLOG_RPTR: begin
-          rxlog_rptr_q <= hwdata[8:0];
-        end
         REG_IRQ_EN: begin
           irq_en_q <= hwdata[4:0];
         end
@@ -543,7 +555,16 @@ module mdm_host_if (
     end
   end
 
-  // hand the configuration to the core
+  // The read pointer and the decoder's write pointer are one crossing, so
+  // either domain's reset clears both.
+  always_ff @(posedge config_clk or negedge pointer_rst_n) begin
+    if (!pointer_rst_n) begin
+      rxlog_rptr_q <= 9'd0;
+    end else if ((state_q == ST_REG_WRITE) && (dp_index == REG_RXLOG_RPTR)) begin
+      rxlog_rptr_q <= hwdata[8:0];
+    end
+  end
+
   assign cfg_rx_en      = rx_en_q;
   assign cfg_tx_en      = tx_en_q;
   assign cfg_sched_en   = sched_en_q;
diff --git a/rtl/mdm_reset_ctrl.sv b/rtl/mdm_reset_ctrl.sv
index 5740138..9dafb6d 100644
--- a/rtl/mdm_reset_ctrl.sv
+++ b/rtl/mdm_reset_ctrl.sv
@@ -19,6 +19,7 @@ module mdm_reset_ctrl (
   output logic xa_core_rst_n,
   output logic xa_adc_rst_n,
   output logic xh_core_rst_n,
+  output logic xh_ack_rst_n,
   output logic xh_host_rst_n,
   output logic adc_up_core,
   output logic core_up_adc,
@@ -28,10 +29,23 @@ module mdm_reset_ctrl (
 
   logic core_clocked_n;
   logic host_clocked_n;
-  logic xa_pins_n;
+  logic host_held_n;
+  logic adc_down_core_n;
+  logic core_held_adc_n;
+  logic core_down_adc_n;
+  logic xa_core_pins_n;
   logic xh_pins_n;
-  logic xh_core_clocked_n;
-  logic xh_core_late_q;
+  logic xa_adc_pins_n;
+  logic core_seen_q1;
+  logic core_seen_q2;
+  logic host_seen_q1;
+  logic host_seen_q2;
+  logic link_q;
+  logic link_delay_q1;
+  logic link_delay_q2;
+  logic link_delay_q3;
+  logic xh_core_n;
+  logic xh_ack_n;
   logic xh_host_q;
   logic core_ready_q;
   logic adc_ready_q;
@@ -75,50 +89,89 @@ module mdm_reset_ctrl (
   assign core_rst_clk_n = test_mode ? rst_core_n : core_clocked_n;
   assign host_rst_clk_n = test_mode ? hresetn : host_clocked_n;
 
+  // Each half of a crossing asserts at once on its own domain's reset and on
+  // a clock edge of its own when the other domain resets, because flops of
+  // the running domain read it. The reset synchronizer outputs stay low for
+  // two edges after any pulse, so a foreign pulse of any width is seen.
+  mdm_sync #(.RESET_VALUE(1'b0)) u_adc_down_core (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (adc_rst_n),
+    .q     (adc_down_core_n)
+  );
+
+  mdm_reset_sync u_core_held_adc (
+    .clk       (adc_clk),
+    .rst_in_n  (rst_core_n),
+    .test_mode (test_mode),
+    .rst_out_n (core_held_adc_n)
+  );
+
+  mdm_sync #(.RESET_VALUE(1'b0)) u_core_down_adc (
+    .clk   (adc_clk),
+    .rst_n (1'b1),
+    .d     (core_held_adc_n),
+    .q     (core_down_adc_n)
+  );
+
   // reset the core to converter crossing from either side
-  assign xa_pins_n = rst_core_n & rst_adc_n;
+  assign xa_core_pins_n = rst_core_n & (test_mode ? rst_adc_n : adc_down_core_n);
+  assign xa_adc_pins_n  = rst_adc_n & (test_mode ? rst_core_n : core_down_adc_n);
 
   mdm_reset_sync u_xa_core_sync (
     .clk       (core_clk),
-    .rst_in_n  (xa_pins_n),
+    .rst_in_n  (xa_core_pins_n),
     .test_mode (test_mode),
     .rst_out_n (xa_core_rst_n)
   );
 
   mdm_reset_sync u_xa_adc_sync (
     .clk       (adc_clk),
-    .rst_in_n  (xa_pins_n),
+    .rst_in_n  (xa_adc_pins_n),
     .test_mode (test_mode),
     .rst_out_n (xa_adc_rst_n)
   );
 
-  // reset the core to host crossing from either side
+  // catch an hresetn pulse of any width for the host crossing
+  mdm_reset_sync u_host_held (
+    .clk       (host_clk),
+    .rst_in_n  (hresetn),
+    .test_mode (test_mode),
+    .rst_out_n (host_held_n)
+  );
+
   assign xh_pins_n = rst_core_n & hresetn;
 
-  mdm_sync #(.RESET_VALUE(1'b0)) u_xh_core_clocked (
-    .clk   (core_clk),
-    .rst_n (1'b1),
-    .d     (xh_pins_n),
-    .q     (xh_core_clocked_n)
-  );
+  // see both resets on clk_core edges
+  always_ff @(posedge core_clk) begin
+    core_seen_q1 <= core_rst_n;
+    core_seen_q2 <= core_seen_q1;
+    host_seen_q1 <= host_held_n;
+    host_seen_q2 <= host_seen_q1;
+  end
 
-  // Hold the core half one more clk_core edge. core_up_host falls at once
-  // with rst_core_n, but the slave may sample it an hclk edge late when the
-  // fall comes just before that edge. The acknowledge toggle must not return
-  // to 0 before the slave has seen the core go down, or a waiting access
-  // would read the reset as an acknowledge and end with OKAY.
+  // The host crossing resets every flop of its core half on clk_core edges
+  // and holds it for four edges, so that the hclk half, which follows one
+  // hclk edge later, always sees it. The acknowledge flops clear two edges
+  // after the host's view of the core falls: the slave then reads the core as
+  // down before it can read the cleared toggles as an acknowledge.
   always_ff @(posedge core_clk) begin
-    xh_core_late_q <= xh_core_clocked_n;
+    link_q        <= core_seen_q2 & host_seen_q2;
+    link_delay_q1 <= link_q;
+    link_delay_q2 <= link_delay_q1;
+    link_delay_q3 <= link_delay_q2;
   end
 
-  // Follow the core half one hclk edge later. The core half then clears its
-  // copy of the request toggle before the host toggle can return to 0, and
-  // leaves reset before the host may raise it again.
+  assign xh_core_n = core_seen_q2 & host_seen_q2 & link_q & link_delay_q1 & link_delay_q2 & link_delay_q3;
+  assign xh_ack_n  = link_delay_q1 & link_delay_q2 & link_delay_q3;
+
+  // follow the core half one hclk edge later
   always_ff @(posedge host_clk) begin
-    xh_host_q <= xh_core_late_q;
+    xh_host_q <= xh_core_n;
   end
 
-  assign xh_core_rst_n = test_mode ? xh_pins_n : xh_core_late_q;
+  assign xh_core_rst_n = test_mode ? xh_pins_n : xh_core_n;
+  assign xh_ack_rst_n  = test_mode ? xh_pins_n : xh_ack_n;
   assign xh_host_rst_n = test_mode ? xh_pins_n : xh_host_q;
 
   // report each side of the converter crossing
@@ -159,14 +212,8 @@ module mdm_reset_ctrl (
     .q     (adc_up_host)
   );
 
-  // Clear the host view of the core as soon as the core reset asserts, so
-  // that a waiting transfer ends in ERROR before the acknowledge toggle
-  // returns to 0.
-  mdm_sync #(.RESET_VALUE(1'b0)) u_core_up_host (
-    .clk   (host_clk),
-    .rst_n (core_rst_n),
-    .d     (core_rst_n),
-    .q     (core_up_host)
-  );
+  // The host's view of the core falls on a clk_core edge, two edges after
+  // rst_core_n is seen low, so the slave never reads it between edges.
+  assign core_up_host = test_mode ? core_rst_n : core_seen_q2;
 
 endmodule
diff --git a/rtl/mdm_scheduler.sv b/rtl/mdm_scheduler.sv
index bf1bf6d..fb4e072 100644
--- a/rtl/mdm_scheduler.sv
+++ b/rtl/mdm_scheduler.sv
@@ -8,15 +8,12 @@ module mdm_scheduler (
   input  logic        scan_en,
   input  logic        adc_up,
   input  logic        adc_clk,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        adc_rst_n,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic        adc_xrst_n,
   input  logic        core_up_adc,
 
   input  logic        cfg_sched_en,
   input  logic        cfg_rx_en,
-  input  logic        cfg_tx_en,
   input  logic [1:0]  cfg_sf,
   input  logic [15:0] cfg_slot_len,
   input  logic [7:0]  cfg_table_len,
@@ -57,6 +54,7 @@ module mdm_scheduler (
 
   output logic [7:0]  hop_word,
   output logic        hop_load,
+  output logic        gen_slot_begin,
   output logic        gen_window,
   output logic [1:0]  gen_sf,
   input  logic [9:0]  gen_dac_i,
@@ -94,10 +92,21 @@ module mdm_scheduler (
   logic        req_toggle;
   logic        ack_sync;
   logic        acknowledged;
-  logic        report_cut;
   logic        ack_toggle;
   logic        begin_divide;
 
+  logic        start_toggle;
+  logic        start_sync;
+  logic        start_seen;
+  logic        start_event;
+  logic [15:0] timer_count;
+  logic [1:0]  report_kind;
+  logic        report_cut;
+  logic        timer_started;
+  logic        timer_running;
+  logic        running_sync;
+  logic [15:0] resume_number;
+
   logic        next_run;
   logic [1:0]  next_kind;
   logic        next_window_en;
@@ -117,7 +126,7 @@ module mdm_scheduler (
   logic [15:0] hop_rdata_q;
   logic        adc_up_q;
 
-  // see the slot start once the adc side has taken the held slot
+  // see the adc side take the held slot
   mdm_sync u_ack_sync (
     .clk   (clk),
     .rst_n (xrst_n),
@@ -127,20 +136,53 @@ module mdm_scheduler (
 
   assign acknowledged = (state == HANDOVER) & (ack_sync == req_toggle);
 
-  // number the next slot
+  // see every slot start, free slots included
+  mdm_sync u_start_sync (
+    .clk   (clk),
+    .rst_n (xrst_n),
+    .d     (start_toggle),
+    .q     (start_sync)
+  );
+
+  always_ff @(posedge clk or negedge xrst_n) begin
+    if (!xrst_n) begin
+      start_seen <= 1'b0;
+    end else begin
+      start_seen <= start_sync;
+    end
+  end
+
+  assign start_event = start_sync != start_seen;
+
+  // Sample the running timer also while the core is in reset, so that the
+  // first cycle after the release already knows whether slots run on.
+  mdm_sync u_running_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (timer_running),
+    .q     (running_sync)
+  );
+
+  // Read the timer count and its started flag only in IDLE, at a start
+  // report or while the timer is stopped. Both change only at a slot start,
+  // and a stopped timer starts none until the core hands a slot over, so
+  // they are stable when read.
+  assign resume_number = timer_started ? timer_count + 16'd1 : 16'd0;
+
+  // number the next slot, resuming from the timer after a stop or a core reset
   assign following_number = load_pending ? load_value : next_number + 16'd1;
-  assign begin_divide     = ((state == IDLE) & cfg_sched_en & adc_up) | (acknowledged & next_run);
+  assign begin_divide     = ((state == IDLE) & adc_up & (start_event | (~running_sync & cfg_sched_en))) | (acknowledged & next_run);
 
   // Open the walk clock while the table is walked, on the events that load
-  // the slot, the host value or the cut count, and in either reset. It stays
-  // closed while the next slot waits for the adc side, which is most of
-  // every slot. The reset terms let a reset already low at the first clock
-  // edge reach the bank.
+  // the slot, the host value or the cut count, at every slot start report,
+  // and in either reset. It stays closed while the next slot waits for the
+  // adc side, which is most of every slot. The reset terms let a reset
+  // already low at the first clock edge reach the bank.
   logic walk_enable;
   logic walk_clk;
 
-  assign walk_enable = begin_divide | acknowledged | (state == DIVIDE) | sched_read | (|fetch_delay) | slot_load | ev_tx_cut
-                     | ~xrst_n | ~rst_n;
+  assign walk_enable = begin_divide | acknowledged | start_event | (state == DIVIDE) | sched_read | (|fetch_delay) | slot_load
+                     | ev_tx_cut | ~xrst_n | ~rst_n;
 
   mdm_clock_gate u_walk_gate (
     .clk     (clk),
@@ -176,7 +218,7 @@ module mdm_scheduler (
         slot_index   <= '0;
         hop_index    <= '0;
         if (state == IDLE) begin
-          next_number <= load_pending ? load_value : 16'd0;
+          next_number <= load_pending ? load_value : resume_number;
         end else begin
           next_number <= following_number;
         end
@@ -227,7 +269,7 @@ module mdm_scheduler (
     if (fetch_delay[2]) begin
       next_run           <= cfg_sched_en;
       next_kind          <= slot_rdata_q[1:0];
-      next_window_en     <= (slot_rdata_q[1:0] == 2'd2) & cfg_tx_en;
+      next_window_en     <= slot_rdata_q[1:0] == 2'd2;
       next_open          <= slot_rdata_q[11:2];
       next_close         <= slot_rdata_q[21:12];
       next_channel       <= hop_rdata_q[7:0];
@@ -244,8 +286,8 @@ module mdm_scheduler (
       slot_start <= 1'b0;
       ev_tx_cut  <= 1'b0;
     end else begin
-      slot_start <= acknowledged & next_run;
-      ev_tx_cut  <= acknowledged & report_cut;
+      slot_start <= start_event;
+      ev_tx_cut  <= report_cut & (start_event | (acknowledged & ~next_run));
     end
   end
 
@@ -254,11 +296,12 @@ module mdm_scheduler (
       slot_number <= '0;
       slot_kind   <= '0;
     end else begin
-      if (acknowledged) begin
-        slot_kind <= next_run ? next_kind : 2'd0;
-        if (next_run) begin
-          slot_number <= next_number;
-        end
+      // The report holds until the next slot start, so it is stable when its toggle is seen.
+      if (start_event) begin
+        slot_number <= timer_count;
+        slot_kind   <= report_kind;
+      end else if (acknowledged & ~next_run) begin
+        slot_kind <= 2'd0;
       end
     end
   end
@@ -349,10 +392,13 @@ module mdm_scheduler (
   // run the slot timer on clk_adc
   mdm_slot_timer u_slot_timer (
     .clk                (adc_clk),
-    .rst_n              (adc_xrst_n),
+    .rst_n              (adc_rst_n),
+    .xrst_n             (adc_xrst_n),
     .core_up            (core_up_adc),
     .req_toggle         (req_toggle),
     .next_run           (next_run),
+    .next_number        (next_number),
+    .next_kind          (next_kind),
     .next_window_en     (next_window_en),
     .next_open          (next_open),
     .next_close         (next_close),
@@ -362,9 +408,15 @@ module mdm_scheduler (
     .next_rate_step     (next_rate_step),
     .next_rate_negative (next_rate_negative),
     .ack_toggle         (ack_toggle),
+    .start_toggle       (start_toggle),
+    .slot_count         (timer_count),
+    .report_kind        (report_kind),
     .report_cut         (report_cut),
+    .slot_started       (timer_started),
+    .running            (timer_running),
     .hop_word           (hop_word),
     .hop_load           (hop_load),
+    .gen_slot_begin     (gen_slot_begin),
     .gen_window         (gen_window),
     .gen_sf             (gen_sf),
     .gen_dac_i          (gen_dac_i),
diff --git a/rtl/mdm_slot_timer.sv b/rtl/mdm_slot_timer.sv
index 405e525..8443b19 100644
--- a/rtl/mdm_slot_timer.sv
+++ b/rtl/mdm_slot_timer.sv
@@ -3,11 +3,14 @@
 module mdm_slot_timer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        xrst_n,
   input  logic        core_up,
 
   // next slot, held by the core until acknowledged
   input  logic        req_toggle,
   input  logic        next_run,
+  input  logic [15:0] next_number,
+  input  logic [1:0]  next_kind,
   input  logic        next_window_en,
   input  logic [9:0]  next_open,
   input  logic [9:0]  next_close,
@@ -17,10 +20,20 @@ module mdm_slot_timer (
   input  logic [15:0] next_rate_step,
   input  logic        next_rate_negative,
   output logic        ack_toggle,
+
+  // slot start report, held until the next start
+  output logic        start_toggle,
+  output logic [15:0] slot_count,
+  output logic [1:0]  report_kind,
   output logic        report_cut,
 
+  // timer state for a core that comes up
+  output logic        slot_started,
+  output logic        running,
+
   output logic [7:0]  hop_word,
   output logic        hop_load,
+  output logic        gen_slot_begin,
   output logic        gen_window,
   output logic [1:0]  gen_sf,
   input  logic [9:0]  gen_dac_i,
@@ -35,13 +48,16 @@ module mdm_slot_timer (
   logic        req_sync;
   logic        pending;
   logic        take;
+  logic        take_begin;
+  logic        free_begin;
   logic        slot_begin;
   logic        slot_end;
   logic        macrotick_end;
   logic [8:0]  macrotick_last;
   logic        window_next;
+  logic [3:0]  window_delay;
+  logic [3:0]  load_delay;
 
-  logic        running;
   logic [8:0]  cycle_count;
   logic        macrotick_long;
   logic        macrotick_short;
@@ -55,14 +71,16 @@ module mdm_slot_timer (
   logic [15:0] rate_step;
   logic        rate_negative;
   logic        cut_seen;
+  logic [7:0]  channel;
 
   logic [15:0] rate_base;
   logic [15:0] rate_add;
   logic [16:0] rate_sum;
+  logic        step_negative;
 
   mdm_sync u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (xrst_n),
     .d     (req_toggle),
     .q     (req_sync)
   );
@@ -73,21 +91,45 @@ module mdm_slot_timer (
   assign macrotick_end  = running & (cycle_count == macrotick_last);
   assign slot_end       = macrotick_end & (macrotick_count == slot_last);
   assign take           = pending & (~running | slot_end);
-  assign slot_begin     = take & next_run;
+  assign take_begin     = take & next_run;
 
-  // add the rate step at the start of every macrotick
-  assign rate_base = running ? rate_accumulator : 16'd0;
-  assign rate_add  = slot_begin ? next_rate_step : rate_step;
-  assign rate_sum  = {1'b0, rate_base} + {1'b0, rate_add};
+  // Start a free slot on the same grid when no slot is held at the end of
+  // a slot, so that the grid runs on while the core is in reset.
+  assign free_begin = slot_end & ~pending;
+  assign slot_begin = take_begin | free_begin;
 
-  // acknowledge and report the cut flag of the ending slot
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // add the rate step at the start of every macrotick
+  assign rate_base     = running ? rate_accumulator : 16'd0;
+  assign rate_add      = take_begin ? next_rate_step : rate_step;
+  assign rate_sum      = {1'b0, rate_base} + {1'b0, rate_add};
+  assign step_negative = take_begin ? next_rate_negative : rate_negative;
+
+  // acknowledge the held slot
+  always_ff @(posedge clk or negedge xrst_n) begin
+    if (!xrst_n) begin
       ack_toggle <= 1'b0;
-      report_cut <= 1'b0;
-      cut_seen   <= 1'b0;
     end else if (take) begin
       ack_toggle <= ~ack_toggle;
+    end
+  end
+
+  // report every slot start with its kind
+  always_ff @(posedge clk or negedge xrst_n) begin
+    if (!xrst_n) begin
+      start_toggle <= 1'b0;
+      report_kind  <= '0;
+    end else if (slot_begin) begin
+      start_toggle <= ~start_toggle;
+      report_kind  <= take_begin ? next_kind : 2'd0;
+    end
+  end
+
+  // report the cut flag of the ending slot at a start or a stop
+  always_ff @(posedge clk or negedge xrst_n) begin
+    if (!xrst_n) begin
+      report_cut <= 1'b0;
+      cut_seen   <= 1'b0;
+    end else if (take | free_begin) begin
       report_cut <= cut_seen | gen_cut;
       cut_seen   <= 1'b0;
     end else if (gen_cut) begin
@@ -107,11 +149,11 @@ module mdm_slot_timer (
     end else if (slot_begin) begin
       running          <= 1'b1;
       cycle_count      <= '0;
-      macrotick_long   <= rate_sum[16] & ~next_rate_negative;
-      macrotick_short  <= rate_sum[16] & next_rate_negative;
+      macrotick_long   <= rate_sum[16] & ~step_negative;
+      macrotick_short  <= rate_sum[16] & step_negative;
       rate_accumulator <= rate_sum[15:0];
       macrotick_count  <= '0;
-    end else if (take | slot_end) begin
+    end else if (take) begin
       running <= 1'b0;
     end else if (macrotick_end) begin
       cycle_count      <= '0;
@@ -124,7 +166,18 @@ module mdm_slot_timer (
     end
   end
 
-  // load the slot parameters
+  // number the slots, taking the core's number with a held slot
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_count   <= '0;
+      slot_started <= 1'b0;
+    end else if (slot_begin) begin
+      slot_count   <= take_begin ? next_number : slot_count + 16'd1;
+      slot_started <= 1'b1;
+    end
+  end
+
+  // load the slot parameters, and keep them with the window closed in a free slot
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       window_en     <= 1'b0;
@@ -134,8 +187,8 @@ module mdm_slot_timer (
       rate_step     <= '0;
       rate_negative <= 1'b0;
       gen_sf        <= '0;
-      hop_word      <= '0;
-    end else if (slot_begin) begin
+      channel       <= '0;
+    end else if (take_begin) begin
       window_en     <= next_window_en;
       window_open   <= next_open;
       window_close  <= next_close;
@@ -143,26 +196,56 @@ module mdm_slot_timer (
       rate_step     <= next_rate_step;
       rate_negative <= next_rate_negative;
       gen_sf        <= next_sf;
-      hop_word      <= next_channel;
+      channel       <= next_channel;
+    end else if (free_begin) begin
+      window_en <= 1'b0;
+    end
+  end
+
+  // decode the window in macroticks
+  assign window_next = running & window_en & (macrotick_count >= {6'd0, window_open}) & (macrotick_count < {6'd0, window_close});
+
+  // Close the generator's window in the first cycle of each slot. This cuts a
+  // frame left from the slot before even when the next window opens at 0.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gen_slot_begin <= 1'b0;
+      gen_window     <= 1'b0;
+    end else begin
+      gen_slot_begin <= slot_begin;
+      gen_window     <= window_next & ~gen_slot_begin;
     end
   end
 
-  // guard the transmitter, closing the window with the last cycle of the slot
-  assign window_next = running & window_en & ~slot_end & (macrotick_count >= {6'd0, window_open}) & (macrotick_count < {6'd0, window_close});
+  // Delay the guard by the four cycles from window_next to gen_dac_i, so that the
+  // first sample of a frame started at window open meets the open guard.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_delay <= '0;
+      dac_i        <= '0;
+      dac_q        <= '0;
+      tx_en        <= 1'b0;
+    end else begin
+      window_delay <= {window_delay[2:0], window_next};
+      dac_i        <= window_delay[3] ? gen_dac_i : 10'd0;
+      dac_q        <= window_delay[3] ? gen_dac_q : 10'd0;
+      tx_en        <= window_delay[3] & gen_tx_en;
+    end
+  end
 
+  // Trail the hop outputs by the same five cycles as tx_en, so that the
+  // window keeps its place against hop_load.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      load_delay <= '0;
       hop_load   <= 1'b0;
-      gen_window <= 1'b0;
-      dac_i      <= '0;
-      dac_q      <= '0;
-      tx_en      <= 1'b0;
+      hop_word   <= '0;
     end else begin
-      hop_load   <= slot_begin;
-      gen_window <= window_next;
-      dac_i      <= window_next ? gen_dac_i : 10'd0;
-      dac_q      <= window_next ? gen_dac_q : 10'd0;
-      tx_en      <= window_next & gen_tx_en;
+      load_delay <= {load_delay[2:0], gen_slot_begin};
+      hop_load   <= load_delay[3];
+      if (load_delay[3]) begin
+        hop_word <= channel;
+      end
     end
   end
 
diff --git a/rtl/mdm_top.sv b/rtl/mdm_top.sv
index 2676a17..42bed22 100644
--- a/rtl/mdm_top.sv
+++ b/rtl/mdm_top.sv
@@ -73,6 +73,7 @@ module mdm_top #(
   logic xa_core_rst_n;
   logic xa_adc_rst_n;
   logic xh_core_rst_n;
+  logic xh_ack_rst_n;
   logic xh_host_rst_n;
   logic adc_up_core;
   logic core_up_adc;
@@ -95,6 +96,7 @@ module mdm_top #(
     .xa_core_rst_n  (xa_core_rst_n),
     .xa_adc_rst_n   (xa_adc_rst_n),
     .xh_core_rst_n  (xh_core_rst_n),
+    .xh_ack_rst_n   (xh_ack_rst_n),
     .xh_host_rst_n  (xh_host_rst_n),
     .adc_up_core    (adc_up_core),
     .core_up_adc    (core_up_adc),
@@ -236,6 +238,7 @@ module mdm_top #(
     .clk              (core_clk),
     .rst_n            (core_rst_n),
     .xrst_n           (xh_core_rst_n),
+    .ack_rst_n        (xh_ack_rst_n),
     .scan_en          (scan_en),
     .hreq_toggle      (hreq_toggle),
     .hreq_write       (hreq_write),
@@ -334,6 +337,7 @@ module mdm_top #(
   logic [15:0] hop_a_wdata;
   logic [15:0] hop_a_bm;
   logic [15:0] hop_a_rdata;
+  logic        gen_slot_begin;
   logic        gen_window;
   logic [1:0]  gen_sf;
   logic [9:0]  gen_dac_i;
@@ -354,7 +358,6 @@ module mdm_top #(
     .core_up_adc     (core_up_adc),
     .cfg_sched_en    (cfg_sched_en),
     .cfg_rx_en       (cfg_rx_en),
-    .cfg_tx_en       (cfg_tx_en),
     .cfg_sf          (cfg_sf),
     .cfg_slot_len    (cfg_slot_len),
     .cfg_table_len   (cfg_table_len),
@@ -391,6 +394,7 @@ module mdm_top #(
     .hop_a_rdata     (hop_a_rdata),
     .hop_word        (hop_word),
     .hop_load        (hop_load),
+    .gen_slot_begin  (gen_slot_begin),
     .gen_window      (gen_window),
     .gen_sf          (gen_sf),
     .gen_dac_i       (gen_dac_i),
@@ -618,6 +622,7 @@ module mdm_top #(
   mdm_decoder u_decoder (
     .clk             (core_clk),
     .rst_n           (core_rst_n),
+    .xrst_n          (xh_core_rst_n),
     .scan_en         (scan_en),
     .cfg_sf          (cfg_sf),
     .slot_number     (slot_number),
@@ -750,7 +755,7 @@ module mdm_top #(
     .rst_n    (xa_adc_rst_n),
     .sf       (gen_sf),
     .window   (gen_window),
-    .slot_begin(hop_load),
+    .slot_begin(gen_slot_begin),
     .sym_valid(txs_rd_valid),
     .sym_data (txs_rd_data),
     .sym_pop  (txs_rd_pop),
