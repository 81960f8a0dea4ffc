--- a/tb/mdm_tb_tests.svh
+++ b/tb/mdm_tb_tests.svh
@@ -83,6 +83,47 @@
     ended = tx_completed + tx_cut != count;
   endtask
 
+  // Draw a number from low to high from the run's seed (+seed, default 1).
+  int unsigned draw_state;
+
+  function automatic int draw(int low, int high);
+    draw_state ^= draw_state << 13;
+    draw_state ^= draw_state >> 17;
+    draw_state ^= draw_state << 5;
+    return low + int'(draw_state % 32'(high - low + 1));
+  endfunction
+
+  // Pulse rst_core_n at one of six phases after a clk_core edge, for one of
+  // twelve widths from 0.8 to 1.9 periods of 8.6957 ns. The delays are
+  // constants, as everywhere in the bench, so the draws pick them by case.
+  task automatic drawn_core_pulse(input int phase, input int width);
+    @(posedge clk_core);
+    case (phase)
+      0: #0.4;
+      1: #1.8;
+      2: #3.2;
+      3: #4.6;
+      4: #6.0;
+      default: #7.4;
+    endcase
+    rst_core_n = 1'b0;
+    case (width)
+      0: #6.957;
+      1: #7.826;
+      2: #8.696;
+      3: #9.565;
+      4: #10.435;
+      5: #11.304;
+      6: #12.174;
+      7: #13.043;
+      8: #13.913;
+      9: #14.783;
+      10: #15.652;
+      default: #16.522;
+    endcase
+    rst_core_n = 1'b1;
+  endtask
+
   // Play a frame 1 macrotick into a slot that SLOT reads as receive. With
   // take_current the slot that began under 128 cycles ago counts too.
   // Return the slot number read in it.
@@ -2249,6 +2290,258 @@
     expect_read(REG_RX_DROPS, drops, 32'h0000_FFFF, $sformatf("%s: RX_DROPS 15:0 after the frames", name));
   endtask
 
+  // Pulse rst_core_n for 0.8 to 1.9 clk_core periods at a drawn point of
+  // the slot that starts_before slot starts began, in transmit slots that
+  // each cut the posted frame. Once STATUS.core_up is 1, TX_STATS,
+  // IRQ_STATUS and SLOT read 0, as no slot start has reached the core. The
+  // slot in progress keeps its length and hop_word, the slot after it is
+  // free, and a frame posted after the reset with lifetime 1 expires at the
+  // second slot start, since the ARQ counts the first as 0.
+  task automatic core_pulse_in_cut_slot(input int starts_before, input logic [7:0] seq);
+    TxFrame      frame;
+    logic [31:0] value;
+    logic [7:0]  held_word;
+    string       what;
+    int          air;
+    int          close;
+    int          slot_len;
+    int          offset;
+    int          phase;
+    int          width;
+    int          number;
+    int          starts;
+    int          transmissions;
+    int          tries;
+    bit          started;
+
+    what = "short core reset in a cut transmit slot";
+    frame = make_telemetry("telemetry K1 (SF6, cut in every slot)", '{32'h4B31_0001 + 32'(seq)}, seq, 6);
+    air = air_macroticks(frame.symbols.size(), 6);
+    close = 2 + air - 4;
+    slot_len = air + 12;
+    offset = draw(256, (slot_len - 4) * 256);
+    phase = draw(0, 5);
+    width = draw(0, 11);
+    note($sformatf("%s: pulse of %0.1f clk_core periods at phase %0d, %0d clk_adc cycles into the slot after %0d starts",
+                   what, 0.8 + 0.1 * width, phase, offset, starts_before));
+
+    // post the frame and start transmit slots that each cut it
+    restart_converter();
+    write_telemetry(300, frame.words);
+    post_ok(300, 1, seq, 200);
+    tx_expect.delete();
+    tx_expect.push_back(frame);
+    hop_identify = 1'b0;
+    hop_check = 1'b1;
+    start_schedule(6, slot_len, '{KIND_TRANSMIT}, '{2}, '{close}, '{8'h4B, 8'h5B, 8'h6B}, 1'b0, 1'b1);
+    for (int n = 0; n < starts_before; n++) begin
+      wait_slot_within(n == 0 ? 1024 : slot_len * 256 + 64, started);
+      if (!started) begin
+        fail($sformatf("%s: %0d slot starts after the schedule started, expected %0d", what, n, starts_before));
+        return;
+      end
+    end
+
+    // pulse at the drawn point
+    wait_adc(offset - (adc_cycle - slot_start_cycle));
+    number = slot_number;
+    held_word = hop_word;
+    starts = slot_starts;
+    hop_check = 1'b0;
+    drawn_core_pulse(phase, width);
+    tx_expect.delete();
+
+    // read the counters at once when the core is up
+    wait_core(3);
+    tries = 0;
+    do begin
+      reg_read(REG_STATUS, value);
+      tries++;
+    end while (!value[0] && tries < 200);
+    if (!value[0]) begin
+      fail($sformatf("%s: STATUS.core_up never rose", what));
+      return;
+    end
+    ahb_clear();
+    ahb_queue(REG_TX_STATS, 1'b0, 3'b010, 32'h0);
+    ahb_queue(REG_IRQ_STATUS, 1'b0, 3'b010, 32'h0);
+    ahb_queue(REG_SLOT, 1'b0, 3'b010, 32'h0);
+    ahb_run();
+    note($sformatf("%s: TX_STATS 0x%08h, IRQ_STATUS 0x%08h and SLOT 0x%08h once STATUS.core_up is 1 in slot %0d", what,
+                   xfer_rdata[0], xfer_rdata[1], xfer_rdata[2], number));
+    if (slot_starts != starts) begin
+      fail($sformatf("%s: slot %0d ended before the reads", what, number));
+      return;
+    end
+    check(!xfer_error[0] && xfer_rdata[0] == 32'h0,
+          $sformatf("%s: TX_STATS 0x%08h once STATUS.core_up is 1, expected 0", what, xfer_rdata[0]));
+    check(!xfer_error[1] && xfer_rdata[1] == 32'h0,
+          $sformatf("%s: IRQ_STATUS 0x%08h once STATUS.core_up is 1, expected 0", what, xfer_rdata[1]));
+    if (!xfer_error[2] && xfer_rdata[2][15:0] == 16'(number) && number != 0)
+      fail($sformatf("%s: SLOT reads the slot in progress once STATUS.core_up is 1, expected 0", what));
+    else
+      check(!xfer_error[2] && xfer_rdata[2] == 32'h0,
+            $sformatf("%s: SLOT 0x%08h once STATUS.core_up is 1, expected 0", what, xfer_rdata[2]));
+
+    // post a frame of lifetime 1, counted from the first slot start
+    post_ok(300, 1, 8'(seq + 1), 1);
+
+    // let the slot in progress end on its grid
+    wait_slot_within(slot_len * 256 + 64, started);
+    if (!started) begin
+      fail($sformatf("%s: no slot start after the slot in progress", what));
+      return;
+    end
+    check(slot_length_seen == slot_len * 256,
+          $sformatf("%s: the slot in progress lasted %0d clk_adc cycles, expected %0d", what, slot_length_seen,
+                    slot_len * 256));
+    check(s_hop_word == held_word,
+          $sformatf("%s: hop_word 0x%02h in the free slot after the reset, expected 0x%02h kept", what, s_hop_word,
+                    held_word));
+    note($sformatf("%s: slot %0d started %0d clk_adc cycles after slot %0d with hop_word 0x%02h", what,
+                   slot_number, slot_length_seen, number, s_hop_word));
+    transmissions = tx_completed + tx_cut;
+    wait_hclk(300);
+    reg_read(REG_SLOT, value);
+    check(value == 32'(16'(number + 1)),
+          $sformatf("%s: SLOT 0x%08h in the slot after the reset, expected free slot 0x%04h", what, value,
+                    16'(number + 1)));
+    reg_read(REG_RELEASE, value);
+    check(!value[31],
+          $sformatf("%s: RELEASE 0x%08h at the first slot start after the reset, lifetime 1 ends at the second", what,
+                    value));
+
+    // check that the free slot keeps the grid and sends nothing
+    wait_slot_within(slot_len * 256 + 64, started);
+    if (!started) begin
+      fail($sformatf("%s: no slot start after the free slot", what));
+      return;
+    end
+    check(slot_length_seen == slot_len * 256,
+          $sformatf("%s: the free slot lasted %0d clk_adc cycles, expected %0d", what, slot_length_seen,
+                    slot_len * 256));
+    check(tx_completed + tx_cut == transmissions && !dac_active,
+          $sformatf("%s: a transmission in the free slot after the reset", what));
+    check(s_hop_word == model_hop[slot_number % 3][7:0],
+          $sformatf("%s: hop_word 0x%02h in slot %0d, expected hop_table[%0d] = 0x%02h", what, s_hop_word,
+                    slot_number, slot_number % 3, model_hop[slot_number % 3][7:0]));
+    hop_check = 1'b1;
+    note($sformatf("%s: slot %0d started %0d clk_adc cycles after the free slot with hop_word 0x%02h", what,
+                   slot_number, slot_length_seen, s_hop_word));
+
+    // check the expiry counted from the first slot start
+    wait_hclk(300);
+    reg_read(REG_RELEASE, value);
+    check(value[31] && !value[30] && value[7:0] == 8'(seq + 1),
+          $sformatf("%s: RELEASE 0x%08h at the second slot start after the reset, expected seq 0x%02h expired", what,
+                    value, 8'(seq + 1)));
+    reg_read(REG_SLOT, value);
+    check(value == {14'h0, 2'(KIND_TRANSMIT), 16'(number + 2)},
+          $sformatf("%s: SLOT 0x%08h in the first slot prepared after the reset, expected 0x%05h", what, value,
+                    {2'(KIND_TRANSMIT), 16'(number + 2)}));
+  endtask
+
+  // Hold rst_core_n low while the schedule runs, and write IRQ_EN and then
+  // RXLOG_RPTR while the host crossing is in reset. Both writes end within
+  // two wait states, the RXLOG_RPTR write with ERROR and no effect, and the
+  // bus works as before once STATUS.core_up is 1.
+  task automatic rxlog_write_in_core_reset();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic [31:0] pointer;
+    logic [31:0] enables;
+    string       what;
+    int          delay;
+    int          hold;
+    int          waits;
+    bit          error;
+    bit          answered;
+
+    what = "RXLOG_RPTR write in a core reset";
+    delay = draw(20, 200);
+    hold = draw(2000, 4000);
+    pointer = 32'(draw(1, 511));
+    enables = 32'(draw(1, 31));
+    note($sformatf("%s: writes %0d hclk cycles into the reset, which lasts %0d hclk cycles more, RXLOG_RPTR %0d", what,
+                   delay, hold, pointer));
+
+    // hold the core in reset with the schedule running
+    @(posedge hclk);
+    #3.1;
+    rst_core_n = 1'b0;
+    wait_hclk(delay);
+
+    // write a host register that the core reset leaves alone
+    ahb_single(REG_IRQ_EN, 1'b1, 3'b010, enables, rdata, error);
+    check(!error && xfer_waits[0] <= 2,
+          $sformatf("%s: IRQ_EN write answered %s after %0d wait states, expected OKAY after at most two", what,
+                    error ? "ERROR" : "OKAY", xfer_waits[0]));
+
+    // write RXLOG_RPTR and watch the response at the pins, until 1000 hclk
+    // cycles after the reset at most
+    fork
+      begin
+        ahb_single(REG_RXLOG_RPTR, 1'b1, 3'b010, pointer, rdata, error);
+      end
+      begin
+        watch_data_phase(REG_RXLOG_RPTR, hold + 1000, what, waits, error, answered);
+      end
+      begin
+        wait_hclk(hold);
+        #0.5;
+        rst_core_n = 1'b1;
+      end
+    join
+    if (!answered) begin
+      fail($sformatf("%s: no response by 1000 hclk cycles after the core reset", what));
+      return;
+    end
+    note($sformatf("%s: answered %s after %0d wait states", what, error ? "ERROR" : "OKAY", waits));
+    check(error, $sformatf("%s: answered OKAY, expected ERROR", what));
+
+    // use the bus once the core is up
+    wait_status_up();
+    reg_read(REG_RXLOG_RPTR, value);
+    check(value == 32'h0, $sformatf("%s: RXLOG_RPTR not 0 once STATUS.core_up is 1 (reads %0d)", what, value));
+    expect_read(REG_RXLOG_WPTR, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RXLOG_WPTR after the reset", what));
+    expect_read(REG_IRQ_EN, enables, 32'hFFFF_FFFF, $sformatf("%s: IRQ_EN written in the reset", what));
+    reg_write(REG_RXLOG_RPTR, 32'h0);
+    expect_read(REG_RXLOG_RPTR, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: RXLOG_RPTR written after the reset", what));
+    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("%s: ID after the reset", what));
+    reg_read(REG_SLOT, value);
+    reg_write(REG_IRQ_EN, 32'h0);
+    expect_read(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: IRQ_EN cleared after the reset", what));
+  endtask
+
+  // Follow the data phase of the next transfer to addr at the pins. Count
+  // its wait states before any ERROR cycle, and stop after limit hclk edges.
+  task automatic watch_data_phase(input logic [13:0] addr, input int limit, input string what, output int waits,
+                                  output bit error, output bit answered);
+    bit in_data;
+    int edges;
+    in_data = 1'b0;
+    waits = 0;
+    error = 1'b0;
+    answered = 1'b0;
+    edges = 0;
+    while (!answered && edges < limit) begin
+      @(posedge hclk);
+      edges++;
+      if (in_data) begin
+        if (s_hreadyout) begin
+          answered = 1'b1;
+          error = s_hresp;
+        end else if (!s_hresp) begin
+          waits++;
+          if (waits == 3)
+            fail($sformatf("%s: hreadyout low for more than two wait states", what));
+        end
+      end else if (s_hreadyout && hsel && htrans == 2'b10 && haddr == addr) begin
+        in_data = 1'b1;
+      end
+    end
+  endtask
+
   // Collect release reports and fail on a seq seen twice.
   task automatic collect_releases(ref logic [31:0] reports[$]);
     logic [31:0] fresh[$];
@@ -2768,18 +3061,20 @@
   // ---------------------------------------------------------------- main
 
   initial begin
-    real watchdog_us;
+    real         watchdog_us;
+    int unsigned draw_seed;
     #0.1;
     case (test_name)
       "workload": watchdog_us = 6000.0;
-      "schedule": watchdog_us = 2000.0;
+      "schedule": watchdog_us = 10000.0;
       "sf6": watchdog_us = 10000.0 * adc_ns / 13.1;
       "sf7": watchdog_us = 10000.0 * adc_ns / 13.1;
       "stream": watchdog_us = 6000.0 * adc_ns / 13.1;
       "cut": watchdog_us = 12000.0 * adc_ns / 13.1;
       "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
       "reset_core": watchdog_us = 30000.0 * adc_ns / 13.1;
-      "reset_host": watchdog_us = 2500.0 * adc_ns / 13.1;
+      "reset_host": watchdog_us = 3000.0 * adc_ns / 13.1;
+      "arq": watchdog_us = 7000.0 * adc_ns / 13.1;
       "sync_sweep": watchdog_us = sweep_watchdog_us();
       default: watchdog_us = 2000.0 * adc_ns / 13.1;
     endcase
@@ -2794,6 +3089,12 @@
     join_none
 
     note($sformatf("clk_core period %0.4f ns, clk_adc period %0.4f ns", period_ns, adc_ns));
+
+    // seed the draws
+    if (!$value$plusargs("seed=%d", draw_seed))
+      draw_seed = 1;
+    draw_state = 32'h9E37_79B9 ^ draw_seed;
+    note($sformatf("draws from seed %0d", draw_seed));
     reset_all();
     run_started = 1'b1;
     wait (run_done);
@@ -2849,6 +3150,7 @@
     if (test_name == "schedule") begin
       run_known = 1'b1;
       test_schedule();
+      core_pulse_in_cut_slot(3, 8'hC1);
       run_done = 1'b1;
     end
   end
@@ -2887,6 +3189,8 @@
       run_known = 1'b1;
       test_arq();
       schedule_restart_count();
+      core_pulse_in_cut_slot(2, 8'hC1);
+      core_pulse_in_cut_slot(3, 8'hC3);
       run_done = 1'b1;
     end
   end
@@ -2915,6 +3219,7 @@
       test_reset_host();
       log_across_reset("host reset", 1'b1, make_control("control N1", '{32'h4E31_0001}, 6),
                        '{make_control("control N2", '{32'h4E32_0001}, 6)});
+      rxlog_write_in_core_reset();
       run_done = 1'b1;
     end
   end
