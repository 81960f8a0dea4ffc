diff --git a/tb/mdm_tb.sv b/tb/mdm_tb.sv
index 409ca5a..77313c0 100644
--- a/tb/mdm_tb.sv
+++ b/tb/mdm_tb.sv
@@ -629,12 +629,21 @@ module mdm_tb;
       hop_core_edge = s_adc_edge_core_edges;
       slot_number = slot_number < 0 ? 0 : (slot_number + 1) & 16'hFFFF;
       if (hop_identify) begin
-        slot_index = -1;
+        int hop_index;
+        hop_index = -1;
         for (int j = 0; j < model_hops; j++)
           if (model_hop[j][7:0] == s_hop_word)
-            slot_index = j;
-        if (slot_index < 0)
+            hop_index = j;
+        if (hop_index < 0)
           fail($sformatf("hop_word 0x%02h is not in the hop table", s_hop_word));
+
+        // The slot count runs on through a schedule restart, so the hop
+        // index gives the slot_table index only when the hop table length is
+        // a multiple of the slot table length.
+        if (model_hops % model_slots != 0)
+          fail($sformatf("%0d hops are no multiple of %0d slot_table entries, so hop_word gives no slot index",
+                         model_hops, model_slots));
+        slot_index = hop_index < 0 ? -1 : hop_index % model_slots;
       end else begin
         slot_index = (slot_number >= 0) ? slot_number % model_slots : -1;
       end
diff --git a/tb/mdm_tb_tests.svh b/tb/mdm_tb_tests.svh
index 54d7ef4..904eec8 100644
--- a/tb/mdm_tb_tests.svh
+++ b/tb/mdm_tb_tests.svh
@@ -56,6 +56,63 @@
       fail($sformatf("FFT0_COUNT %0d and FFT1_COUNT %0d differ, the engines run in lockstep", count0, count1));
   endtask
 
+  // Wait for the next slot start, at most limit clk_adc cycles.
+  task automatic wait_slot_within(input int limit, output bit started);
+    int starts;
+    int waited;
+    starts = slot_starts;
+    waited = 0;
+    while (slot_starts == starts && waited < limit) begin
+      @(posedge clk_adc);
+      waited++;
+    end
+    #0.1;
+    started = slot_starts != starts;
+  endtask
+
+  // Wait until a transmission ends, whole or cut, at most limit clk_adc cycles.
+  task automatic wait_transmission_end(input int limit, output bit ended);
+    int count;
+    int waited;
+    count = tx_completed + tx_cut;
+    waited = 0;
+    while (tx_completed + tx_cut == count && waited < limit) begin
+      @(posedge clk_adc);
+      waited++;
+    end
+    ended = tx_completed + tx_cut != count;
+  endtask
+
+  // Play a frame 1 macrotick into a slot that SLOT reads as receive. With
+  // take_current the slot that began under 128 cycles ago counts too.
+  // Return the slot number read in it.
+  task automatic receive_in_slot(input AirFrame frame, input bit take_current, output bit received,
+                                 output int slot);
+    logic [31:0] value;
+    bit          started;
+    int          first_frame;
+    received = 1'b0;
+    slot = -1;
+    for (int tries = 0; tries < 3 && !received; tries++) begin
+      if (!(take_current && tries == 0 && slot_number >= 0 && adc_cycle - slot_start_cycle < 128)) begin
+        wait_slot_within(70000, started);
+        if (!started)
+          return;
+      end
+      wait_hclk(40);
+      reg_read(REG_SLOT, value);
+      if (value[17:16] == KIND_RECEIVE) begin
+        if (adc_cycle - slot_start_cycle < 256)
+          wait_adc(256 - (adc_cycle - slot_start_cycle));
+        first_frame = stream_frames.size();
+        play_frame(frame);
+        wait_stream_frames(first_frame + 1, 3 * 64 * 72, frame.name);
+        received = stream_frames.size() > first_frame;
+        slot = value[15:0];
+      end
+    end
+  endtask
+
   // ---------------------------------------------------------------- link runs
 
   // Move SLOT_LEN while the schedule runs. Wait first until the core has
@@ -640,6 +697,61 @@
     check(!s_host_irq, "host_irq high after clearing transmit cut");
   endtask
 
+  // Send an SF6 frame whose air time equals its transmit window exactly.
+  // The whole frame must leave between window open and window close, with
+  // tx_en high from open x 256 to close x 256 - 1 cycles after hop_load.
+  task automatic frame_fills_window();
+    TxFrame      frame;
+    logic [31:0] stats;
+    logic [31:0] value;
+    int          open;
+    int          close;
+    int          completed;
+    bit          ended;
+    bit          started;
+
+    frame = make_telemetry("telemetry E1 (SF6, as long as its window)", '{32'h4531_0001}, 8'h45, 6);
+    open = 3;
+    close = open + air_macroticks(frame.symbols.size(), 6);
+    note($sformatf("frame of %0d macroticks in a window from %0d to %0d", close - open, open, close));
+
+    // post the frame and start the schedule
+    restart_converter();
+    write_telemetry(200, frame.words);
+    post_ok(200, 1, 8'h45, 20);
+    reg_read(REG_TX_STATS, stats);
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    tx_expect.delete();
+    tx_expect.push_back(frame);
+    hop_check = 1'b1;
+    start_schedule(6, close + 8, '{KIND_TRANSMIT}, '{open}, '{close}, '{8'h66}, 1'b0, 1'b1);
+
+    // wait for one whole transmission on the window edges
+    completed = tx_completed;
+    wait_transmission_end((close + 8) * 256 + 1024, ended);
+    if (!ended) begin
+      fail("frame as long as its window: no transmission in its slot");
+      return;
+    end
+    check(tx_completed == completed + 1,
+          $sformatf("frame as long as its window was cut after %0d symbols", tx_cut_symbols));
+    check(tx_rise_offset == open * 256,
+          $sformatf("frame as long as its window: tx_en rose %0d cycles after hop_load, expected %0d", tx_rise_offset,
+                    open * 256));
+    check(tx_fall_offset == close * 256,
+          $sformatf("frame as long as its window: tx_en fell %0d cycles after hop_load, expected %0d", tx_fall_offset,
+                    close * 256));
+
+    // check for no cut at the next slot start
+    wait_slot_within(2048, started);
+    wait_hclk(100);
+    reg_read(REG_TX_STATS, value);
+    check(value[31:16] == stats[31:16],
+          $sformatf("frame as long as its window: TX_STATS 0x%08h, cut count was 0x%04h", value, stats[31:16]));
+    reg_read(REG_IRQ_STATUS, value);
+    check(!value[3], $sformatf("frame as long as its window: IRQ_STATUS 0x%08h has transmit cut", value));
+  endtask
+
   // ---------------------------------------------------------------- stream run
 
   // Check one rx_log record in place.
@@ -981,6 +1093,53 @@
     end
   endtask
 
+  // Stop the running schedule for three slot lengths, post a frame with
+  // lifetime 2 while it is stopped, and start it again. The count runs on
+  // from the last slot that started, so the frame expires at the second
+  // slot start after the restart.
+  task automatic schedule_restart_count();
+    logic [31:0] value;
+    int          last;
+    int          starts;
+    bit          started;
+
+    note("schedule stopped for three slot lengths and started again");
+
+    // stop, read the last slot number and post
+    reg_write(REG_CTRL, 32'h0);
+    wait_macroticks(2 * 16);
+    starts = slot_starts;
+    wait_macroticks(16);
+    check(slot_starts == starts, "schedule restart: slots still start two slot lengths after sched_en was cleared");
+    reg_read(REG_SLOT, value);
+    last = value[15:0];
+    post_ok(20, 1, 8'h6C, 2);
+
+    // skip the gap before the first slot
+    length_skip = 1;
+    reg_write(REG_CTRL, 32'h4);
+    wait_slot_within(1024, started);
+    if (!started) begin
+      fail("schedule restart: no slot start after sched_en was set again");
+      return;
+    end
+    wait_hclk(100);
+    reg_read(REG_SLOT, value);
+    check(value[15:0] == 16'(last + 1),
+          $sformatf("schedule restart: first slot after the restart is numbered 0x%04h, the last before the stop 0x%04h",
+                    value[15:0], last));
+    reg_read(REG_ARQ_STATUS, value);
+    check(value[14:8] == 0,
+          $sformatf("schedule restart: ARQ_STATUS 0x%08h, lifetime 2 expired at the first slot start", value));
+
+    // check the expiry at the second slot start
+    wait_slot_within(4096 + 64, started);
+    wait_hclk(300);
+    reg_read(REG_RELEASE, value);
+    check(value[31] && !value[30] && value[7:0] == 8'h6C,
+          $sformatf("schedule restart: RELEASE 0x%08h at the second slot start, expected seq 0x6C expired", value));
+  endtask
+
   task automatic test_retransmit();
     logic [31:0] value;
     int          slot_len;
@@ -1034,6 +1193,69 @@
           $sformatf("TX_STATS 0x%08h, expected 2 transmissions coded and both cut", value));
   endtask
 
+  // Set CTRL.tx_en in an idle slot once the core has prepared the transmit
+  // slot after it, and clear it 5 macroticks into that slot. The frame that
+  // the ARQ selects there must go out at window open, and TX_STATS 15:0 must
+  // count only frames that went out.
+  task automatic transmit_enable_once();
+    TxFrame      frame;
+    logic [31:0] stats;
+    logic [31:0] value;
+    int          transmissions;
+    int          went_out;
+    int          starts;
+    bit          started;
+
+    note("CTRL.tx_en set in an idle slot, cleared inside the transmit slot after it");
+
+    // post one frame and start with tx_en clear
+    restart_converter();
+    frame = make_telemetry("telemetry G1", '{32'h4731_0001}, 8'h47, 6);
+    write_telemetry(400, frame.words);
+    post_ok(400, 1, 8'h47, 300);
+    reg_read(REG_TX_STATS, stats);
+    tx_expect.delete();
+    tx_expect.push_back(frame);
+    hop_check = 1'b1;
+    start_schedule(6, 24, '{KIND_IDLE, KIND_TRANSMIT}, '{0, 1}, '{0, 3}, '{8'h71, 8'h72}, 1'b0, 1'b0);
+
+    // set tx_en in the idle slot after the core prepared the next slot
+    wait_slot_within(1024, started);
+    if (!started || slot_index != 0) begin
+      fail($sformatf("tx_en set in an idle slot: first slot index %0d", slot_index));
+      return;
+    end
+    wait_hclk(100);
+    starts = slot_starts;
+    reg_write(REG_CTRL, 32'h6);
+    check(slot_starts == starts, "tx_en set in an idle slot: the write ended after the transmit slot began");
+
+    // expect one frame at window open
+    transmissions = tx_completed + tx_cut;
+    wait_slot_within(24 * 256 + 64, started);
+    wait_macroticks(5);
+    reg_write(REG_CTRL, 32'h4);
+    went_out = tx_completed + tx_cut - transmissions + dac_active;
+    if (went_out != 1)
+      fail($sformatf("tx_en set in an idle slot: %0d transmissions in the transmit slot after it, expected 1",
+                     went_out));
+    else
+      check(tx_rise_offset == 256,
+            $sformatf("tx_en set in an idle slot: tx_en rose %0d cycles after hop_load, expected 256", tx_rise_offset));
+
+    // expect nothing in the next transmit slot
+    transmissions = tx_completed + tx_cut;
+    wait_slot_within(24 * 256 + 64, started);
+    wait_slot_within(24 * 256 + 64, started);
+    wait_macroticks(5);
+    check(tx_completed + tx_cut == transmissions && !dac_active,
+          "tx_en set in an idle slot: a transmission after CTRL.tx_en was cleared");
+    reg_read(REG_TX_STATS, value);
+    check(value[15:0] - stats[15:0] == 16'(went_out),
+          $sformatf("tx_en set in an idle slot: TX_STATS 15:0 went from %0d to %0d, %0d frames went out", stats[15:0],
+                    value[15:0], went_out));
+  endtask
+
 
   // ---------------------------------------------------------------- reset runs
 
@@ -1066,25 +1288,78 @@
   endtask
 
 
-  // Pulse rst_core_n and wait for the slot start of the restarted scheduler.
-  // With parity 0 or 1 the pulse is repeated until hop_load comes on a
-  // clk_core edge of that parity.
-  task automatic core_reset_and_slot(input int parity, output int anchor);
-    int tries;
-    tries = 0;
-    do begin
-      wait_core(2);
-      #3.1;
-      rst_core_n = 1'b0;
-      wait_core(6);
-      #1.7;
-      rst_core_n = 1'b1;
-      wait_slot();
-      anchor = hop_core_edge;
-      tries++;
-    end while (parity >= 0 && anchor[0] != parity[0] && tries < 8);
-    if (parity >= 0 && anchor[0] != parity[0])
-      fail("hop_load never came on a clk_core edge of the wanted parity");
+  // Pulse rst_core_n for six clk_core cycles and wait for the core.
+  task automatic core_reset_pulse();
+    wait_core(2);
+    #3.1;
+    rst_core_n = 1'b0;
+    wait_core(6);
+    #1.7;
+    rst_core_n = 1'b1;
+    wait_status_up();
+  endtask
+
+  // Wait for the next slot start, at most two slots of 16 macroticks.
+  task automatic wait_grid_slot();
+    bit started;
+    wait_slot_within(2 * 16 * 256 + 64, started);
+    if (!started)
+      fail("no slot start within two slots of 16 macroticks");
+  endtask
+
+  longint      grid_adc_ps;
+  longint      grid_core_ps;
+
+  // Measure both clock periods in picoseconds.
+  task automatic measure_grid_clocks();
+    realtime first;
+    @(posedge clk_adc);
+    first = $realtime;
+    @(posedge clk_adc);
+    grid_adc_ps = longint'(($realtime - first) * 1000.0);
+    @(posedge clk_core);
+    first = $realtime;
+    @(posedge clk_core);
+    grid_core_ps = longint'(($realtime - first) * 1000.0);
+  endtask
+
+  // Plan the next slot start in slots of 16 macroticks, lead clk_adc
+  // cycles before its hop_load. Return the clk_core edge count at the clk_adc
+  // edge that starts the slot in the timer, 5 cycles before hop_load, and
+  // the count that the monitor will show for hop_load. The two clocks never
+  // rise at the same instant, so both counts are exact.
+  task automatic plan_grid_slot(input int lead, output int start_anchor, output int hop_anchor);
+    int     hop_cycle;
+    longint hop_ps;
+    longint core_ps;
+    realtime now;
+
+    // stop at the clk_adc edge lead cycles ahead of hop_load
+    hop_cycle = slot_start_cycle + 16 * 256 - 1;
+    if (adc_cycle > hop_cycle - lead)
+      fail($sformatf("planning of the slot start at clk_adc cycle %0d began at cycle %0d", hop_cycle, adc_cycle));
+    while (adc_cycle < hop_cycle - lead) begin
+      @(posedge clk_adc);
+      #0.1;
+    end
+    hop_ps = longint'(($realtime - 0.1) * 1000.0) + longint'(hop_cycle - adc_cycle) * grid_adc_ps;
+
+    // Count the clk_core edges up to it. The time goes through a variable,
+    // because Verilator 5.046 drops the fraction of $realtime * 1000.0.
+    @(posedge clk_core);
+    now = $realtime;
+    core_ps = longint'(now * 1000.0);
+    start_anchor = core_edges + int'((hop_ps - 5 * grid_adc_ps - core_ps - 1) / grid_core_ps);
+    hop_anchor = core_edges + int'((hop_ps - core_ps - 1) / grid_core_ps);
+  endtask
+
+  // Check that hop_load came once since the planning, at the planned edge.
+  task automatic check_grid_slot(input int starts, input int anchor);
+    if (slot_starts == starts)
+      wait_grid_slot();
+    if (slot_starts != starts + 1 || hop_core_edge != anchor)
+      fail($sformatf("%0d slot starts, hop_load at clk_core edge %0d after a slot of %0d clk_adc cycles, planned once at edge %0d",
+                     slot_starts - starts, hop_core_edge, slot_length_seen, anchor));
   endtask
 
   // Issue one table access with its address phase taken at clk_core edge
@@ -1092,6 +1367,8 @@
   task automatic table_access_at(input int issue, input logic [13:0] addr, input bit write, input logic [31:0] value,
                                  input int reset_edge, output bit error, output int waits,
                                  output logic [31:0] rdata);
+    if (core_edges > issue - 2)
+      fail($sformatf("table access at clk_core edge %0d asked for at edge %0d", issue, core_edges));
     fork
       begin
         while (core_edges < issue - 2)
@@ -1123,7 +1400,20 @@
   // not show that it waited. OKAY must mean that the word took the new value
   // and ERROR that it kept the old one. The scoreboard follows the response,
   // and the neighbours and the words that the scheduler reads must not change.
+  //
+  // A core reset leaves the slot grid running, and the core reads the tables
+  // only after the next grid slot start, so each point waits for one. The
+  // sweep runs in slots of 16 macroticks and takes every slot start as it
+  // comes, with a point not yet covered whose issue edge is an hclk edge.
+  // The scheduler reads the tables a fixed number of clk_core edges after the
+  // timer's slot start, and hop_load follows that start by 5 clk_adc cycles,
+  // 7 or 8 clk_core edges with the phase. The issue edges are therefore
+  // counted from the slot start and planned from the grid before hop_load
+  // shows.
   task automatic core_reset_around_writes();
+    localparam int SEARCH_LOW = 4;
+    localparam int SEARCH_HIGH = 40;
+    localparam int LEAD = 40;
     logic [31:0] model_slot[11];
     logic [31:0] model_hop[11];
     logic [31:0] words[$];
@@ -1134,11 +1424,21 @@
     int          plain_waits;
     int          queue_offset;
     int          anchor;
+    int          hop_anchor;
+    int          starts;
     int          issue;
     int          hclk_parity;
     int          serial;
     int          took;
     int          refused;
+    int          search_waits[int];
+    int          point_table[$];
+    int          point_shift[$];
+    int          point_offset[$];
+    bit          point_done[$];
+    int          remaining;
+    int          slots;
+    int          idle_slots;
 
     length_check = 1'b0;
     hclk_parity = hclk_rise_odd;
@@ -1161,108 +1461,188 @@
       model_hop[j] = 32'h0000_6600 + j;
     end
 
+    // Shorten the slots for the sweep. The core takes the new length with
+    // the slot that it prepares after the next slot start, which can be two
+    // slots of the traffic length away.
+    reg_write(REG_SLOT_LEN, 32'd16);
+    cfg_slot_len = 16;
+    for (int n = 0; n < 4 && slot_length_seen != 16 * 256; n++)
+      wait_slot();
+    check(slot_length_seen == 16 * 256, "SLOT_LEN 16 not taken within four slots");
+    measure_grid_clocks();
+
     // wait states of a table read well after the scheduler's read
-    core_reset_and_slot(-1, anchor);
-    issue = anchor + 40;
+    wait_core(60);
+    core_reset_pulse();
+    starts = slot_starts;
+    plan_grid_slot(LEAD, anchor, hop_anchor);
+    issue = hop_anchor + 40;
     if (issue[0] != hclk_parity[0])
       issue++;
     table_access_at(issue, ADDR_SLOT_TABLE + 14'd36, 1'b0, 32'h0, 0, error, plain_waits, rdata);
     check(!error, "slot_table read after the core reset answered ERROR");
-
-    // find the issue edge, counted from hop_load, at which a table read waits
-    // for the read that prepares the next slot
-    queue_offset = -1;
-    for (int offset = 6; offset <= 30 && queue_offset < 0; offset++) begin
-      core_reset_and_slot((offset + hclk_parity) % 2 == 0 ? 0 : 1, anchor);
+    check_grid_slot(starts, hop_anchor);
+
+    // Find the issue edge, counted from the slot start, at which a table read waits
+    // for the read that prepares the next slot. Each slot start takes the
+    // lowest offset not yet tried whose issue edge is an hclk edge, after a
+    // core reset, until every offset below a waiting one has been tried.
+    queue_offset = SEARCH_LOW - 1;
+    while (queue_offset < SEARCH_LOW) begin
+      int offset;
+      wait_core(60);
+      core_reset_pulse();
+      starts = slot_starts;
+      plan_grid_slot(LEAD, anchor, hop_anchor);
+      offset = SEARCH_LOW;
+      while (search_waits.exists(offset) || ((anchor + offset - hclk_parity) & 1) != 0)
+        offset++;
+      if (offset > SEARCH_HIGH) begin
+        check_grid_slot(starts, hop_anchor);
+        break;
+      end
       table_access_at(anchor + offset, ADDR_SLOT_TABLE + 14'd36, 1'b0, 32'h0, 0, error, waits, rdata);
-      check(!error, "slot_table read after hop_load answered ERROR");
-      if (waits > plain_waits)
-        queue_offset = offset;
+      check(!error, "slot_table read around hop_load answered ERROR");
+      check_grid_slot(starts, hop_anchor);
+      search_waits[offset] = waits;
+      for (int tried = SEARCH_LOW; tried <= SEARCH_HIGH && search_waits.exists(tried); tried++)
+        if (search_waits[tried] > plain_waits) begin
+          queue_offset = tried;
+          break;
+        end
     end
-    if (queue_offset < 0)
-      fail("no slot_table read issued 6 to 30 clk_core cycles after hop_load waited for the scheduler");
+    if (queue_offset < SEARCH_LOW)
+      fail($sformatf("no slot_table read issued %0d to %0d clk_core cycles after the slot start waited for the scheduler",
+                     SEARCH_LOW, SEARCH_HIGH));
+    else if (queue_offset == SEARCH_LOW)
+      fail($sformatf("a table read issued %0d clk_core cycles after the slot start already waits, search from earlier",
+                     SEARCH_LOW));
     else
-      note($sformatf("a table access issued %0d clk_core cycles after hop_load waits for the scheduler's read",
+      note($sformatf("a table access issued %0d clk_core cycles after the slot start waits for the scheduler's read",
                      queue_offset));
 
+    // list the points, shift -5 standing for the write issued clear of the
+    // scheduler's read
+    for (int table_index = 0; table_index < 2; table_index++)
+      for (int shift = -5; shift <= 2; shift++)
+        for (int offset = -3; offset <= 2 * (plain_waits + 1) + 4; offset++) begin
+          if (shift > -5 && queue_offset < SEARCH_LOW)
+            continue;
+          point_table.push_back(table_index);
+          point_shift.push_back(shift);
+          point_offset.push_back(offset);
+          point_done.push_back(1'b0);
+        end
+    remaining = point_table.size();
+
     serial = 0;
     took = 0;
     refused = 0;
-    for (int table_index = 0; table_index < 2; table_index++) begin
-      // shift -5 stands for the write issued clear of the scheduler's read
-      for (int shift = -5; shift <= 2; shift++) begin
-        bit queued;
-        queued = shift > -5;
-        if (queued && queue_offset < 0)
-          continue;
-        for (int offset = -3; offset <= 2 * (plain_waits + 1) + 4; offset++) begin
-          logic [13:0] base;
-          logic [31:0] old_word;
-          int          reset_edge;
-          string       what;
-
-          // new value for the word at index 9
-          serial++;
-          base = table_index == 0 ? ADDR_SLOT_TABLE : ADDR_HOP_TABLE;
-          value = table_index == 0 ? 32'h5A00_0000 + 32'(serial) : 32'h0000_A500 + 32'(serial);
-          old_word = table_index == 0 ? model_slot[9] : model_hop[9];
-          what = $sformatf("%s write with rst_core_n %0d cycles after its address phase", table_index == 0 ?
-                           "slot_table" : "hop_table", offset);
-          if (queued)
-            what = {what, $sformatf(" and issued %0d cycles after hop_load", queue_offset + shift)};
-
-          // issue at the queueing edge or 40 edges after hop_load
-          if (queued) begin
-            core_reset_and_slot((queue_offset + shift + hclk_parity + 8) % 2 == 0 ? 0 : 1, anchor);
-            issue = anchor + queue_offset + shift;
-          end else begin
-            core_reset_and_slot(-1, anchor);
-            issue = anchor + 40;
-            if (issue[0] != hclk_parity[0])
-              issue++;
-          end
-          reset_edge = issue + offset;
-          table_access_at(issue, base + 14'd36, 1'b1, value, reset_edge, error, waits, rdata);
-
-          // follow the response
-          if (error) begin
-            refused++;
-          end else begin
-            took++;
-            if (table_index == 0)
-              model_slot[9] = value;
-            else
-              model_hop[9] = value;
-          end
+    slots = 0;
+    idle_slots = 0;
+    while (remaining > 0 && slots < 3 * point_table.size()) begin
+      int          pick;
+      int          table_index;
+      int          shift;
+      int          offset;
+      bit          queued;
+      logic [13:0] base;
+      logic [31:0] old_word;
+      int          reset_edge;
+      string       what;
+
+      starts = slot_starts;
+      plan_grid_slot(LEAD, anchor, hop_anchor);
+      slots++;
+
+      // take a queued point whose issue edge is an hclk edge, else a clear one
+      pick = -1;
+      foreach (point_table[n])
+        if (pick < 0 && !point_done[n] && point_shift[n] > -5 &&
+            ((anchor + queue_offset + point_shift[n] - hclk_parity) & 1) == 0)
+          pick = n;
+      foreach (point_table[n])
+        if (pick < 0 && !point_done[n] && point_shift[n] == -5)
+          pick = n;
+
+      // reset the core after this slot's table read, so that the next read is the first after a reset
+      if (pick < 0) begin
+        idle_slots++;
+        check_grid_slot(starts, hop_anchor);
+        wait_core(60);
+        core_reset_pulse();
+        continue;
+      end
+      point_done[pick] = 1'b1;
+      remaining--;
+      table_index = point_table[pick];
+      shift = point_shift[pick];
+      offset = point_offset[pick];
+      queued = shift > -5;
+
+      // new value for the word at index 9
+      serial++;
+      base = table_index == 0 ? ADDR_SLOT_TABLE : ADDR_HOP_TABLE;
+      value = table_index == 0 ? 32'h5A00_0000 + 32'(serial) : 32'h0000_A500 + 32'(serial);
+      old_word = table_index == 0 ? model_slot[9] : model_hop[9];
+      what = $sformatf("%s write with rst_core_n %0d cycles after its address phase", table_index == 0 ?
+                       "slot_table" : "hop_table", offset);
+      if (queued)
+        what = {what, $sformatf(" and issued %0d cycles after the slot start", queue_offset + shift)};
+
+      // issue at the queueing edge or 40 edges after hop_load
+      if (queued) begin
+        issue = anchor + queue_offset + shift;
+      end else begin
+        issue = hop_anchor + 40;
+        if (issue[0] != hclk_parity[0])
+          issue++;
+      end
+      reset_edge = issue + offset;
+      table_access_at(issue, base + 14'd36, 1'b1, value, reset_edge, error, waits, rdata);
+
+      // follow the response
+      if (error) begin
+        refused++;
+      end else begin
+        took++;
+        if (table_index == 0)
+          model_slot[9] = value;
+        else
+          model_hop[9] = value;
+      end
 
-          // release, wait for the core and read back
-          wait_core(6);
-          @(posedge hclk);
-          #0.5;
-          rst_core_n = 1'b1;
-          wait_status_up();
-          read_words(base, 8, 3, words);
-          begin
-            logic [31:0] expected[$];
-            expected = table_index == 0 ? '{model_slot[8], model_slot[9], model_slot[10]} :
-                                          '{model_hop[8], model_hop[9], model_hop[10]};
-            if (words[1] != expected[1])
-              fail($sformatf("%s answered %s, but word 9 reads 0x%08h (old 0x%08h, new 0x%08h)", what,
-                             error ? "ERROR" : "OKAY", words[1], old_word, value));
-            if (words[0] != expected[0] || words[2] != expected[2])
-              fail($sformatf("%s: words 8 and 10 read 0x%08h 0x%08h", what, words[0], words[2]));
-            if (table_index == 0)
-              model_slot[9] = words[1];
-            else
-              model_hop[9] = words[1];
-          end
-          read_words(base, 0, 1, words);
-          check(words[0] == (table_index == 0 ? model_slot[0] : model_hop[0]),
-                $sformatf("%s: word 0 changed to 0x%08h", what, words[0]));
-        end
+      // release, wait for the core and read back
+      wait_core(6);
+      @(posedge hclk);
+      #0.5;
+      rst_core_n = 1'b1;
+      check_grid_slot(starts, hop_anchor);
+      wait_status_up();
+      read_words(base, 8, 3, words);
+      begin
+        logic [31:0] expected[$];
+        expected = table_index == 0 ? '{model_slot[8], model_slot[9], model_slot[10]} :
+                                      '{model_hop[8], model_hop[9], model_hop[10]};
+        if (words[1] != expected[1])
+          fail($sformatf("%s answered %s, but word 9 reads 0x%08h (old 0x%08h, new 0x%08h)", what,
+                         error ? "ERROR" : "OKAY", words[1], old_word, value));
+        if (words[0] != expected[0] || words[2] != expected[2])
+          fail($sformatf("%s: words 8 and 10 read 0x%08h 0x%08h", what, words[0], words[2]));
+        if (table_index == 0)
+          model_slot[9] = words[1];
+        else
+          model_hop[9] = words[1];
       end
+      read_words(base, 0, 1, words);
+      check(words[0] == (table_index == 0 ? model_slot[0] : model_hop[0]),
+            $sformatf("%s: word 0 changed to 0x%08h", what, words[0]));
     end
+    if (remaining > 0)
+      fail($sformatf("%0d of %0d sweep points not run in %0d slots", remaining, point_table.size(), slots));
     note($sformatf("%0d table writes around a core reset: %0d answered OKAY, %0d ERROR", serial, took, refused));
+    note($sformatf("the writes took %0d slot starts, %0d of them with no point of fitting parity left", slots,
+                   idle_slots));
     length_skip = 3;
     length_check = 1'b1;
   endtask
@@ -1339,6 +1719,8 @@
     #3.1;
     rst_core_n = 1'b0;
     reg_write(REG_CTRL, 32'h0000_0003);
+    reg_write(REG_SLOT_LEN, 32'(traffic_slot_len));
+    cfg_slot_len = traffic_slot_len;
     wait_core(6);
     @(posedge hclk);
     #0.5;
@@ -1559,6 +1941,314 @@
     wait_macroticks(4);
   endtask
 
+  // Pulse rst_core_n for 20 clk_core cycles in the middle of a slot of
+  // 4096 clk_adc cycles, after SLOT was written to 1000. The slot grid and
+  // count run on. The slot in progress keeps its hop word and length. The
+  // slot after it finds nothing prepared and is idle, with its hop word
+  // unchanged. The one after that may be idle too, and from then on every
+  // slot carries its table entry and continued number.
+  task automatic core_reset_slot_grid();
+    logic [31:0] value;
+    logic [7:0]  held_word;
+    logic [7:0]  word;
+    int          number;
+    int          waited;
+    int          starts;
+    bit          started;
+    bit          idle;
+    bit          recovered;
+
+    note("slot grid through a core reset alone");
+
+    // start from slot 1000
+    restart_converter();
+    reg_write(REG_SLOT, 32'd1000);
+    hop_identify = 1'b0;
+    hop_check = 1'b1;
+    start_schedule(6, 16, '{KIND_TRANSMIT}, '{1}, '{15}, '{8'h61, 8'h62, 8'h63}, 1'b0, 1'b1);
+    slot_number = 999;
+    wait_slot_within(1024, started);
+    wait_slot_within(4096 + 64, started);
+    wait_hclk(100);
+    reg_read(REG_SLOT, value);
+    if (!started || value[15:0] != 16'd1001) begin
+      fail($sformatf("slot grid: SLOT reads 0x%08h in the second slot after SLOT was written to 1000", value));
+      return;
+    end
+
+    // reset in mid-slot
+    wait_adc(8 * 256 - (adc_cycle - slot_start_cycle));
+    held_word = hop_word;
+    number = slot_number;
+    starts = slot_starts;
+    hop_check = 1'b0;
+    fork
+      begin
+        #3.1;
+        rst_core_n = 1'b0;
+        wait_core(20);
+        #1.7;
+        rst_core_n = 1'b1;
+      end
+
+      // watch hop_word through the reset and the rest of the slot
+      begin
+        waited = 0;
+        while (slot_starts == starts && waited < 4096) begin
+          @(posedge clk_adc);
+          #0.1;
+          waited++;
+          if (slot_starts == starts && s_hop_word != held_word) begin
+            fail($sformatf("slot grid: hop_word changed from 0x%02h to 0x%02h in the slot in progress", held_word,
+                           s_hop_word));
+            break;
+          end
+        end
+      end
+    join
+    if (slot_starts == starts)
+      wait_slot_within(4096 - waited, started);
+    if (slot_starts == starts) begin
+      fail("slot grid: no slot start after the slot in progress");
+      return;
+    end
+    check(slot_length_seen == 4096,
+          $sformatf("slot grid: slot %0d lasted %0d clk_adc cycles through the core reset, expected 4096", number,
+                    slot_length_seen));
+
+    // check idle slots, then the table at the continued count
+    recovered = 1'b0;
+    for (int step = 1; step <= 4; step++) begin
+      if (step > 1) begin
+        wait_slot_within(4096 + 64, started);
+        if (!started || slot_length_seen != 4096) begin
+          fail($sformatf("slot grid: slot %0d after the core reset lasted %0d clk_adc cycles, expected 4096", step - 1,
+                         slot_length_seen));
+          return;
+        end
+      end
+      number = (number + 1) & 16'hFFFF;
+      word = s_hop_word;
+      wait_hclk(100);
+      reg_read(REG_SLOT, value);
+      idle = value[17:16] == KIND_IDLE && word == held_word;
+      if (step == 1 || (step == 2 && idle)) begin
+        if (!idle) begin
+          fail($sformatf("slot grid: slot %0d after the reset reads SLOT 0x%08h with hop_word 0x%02h, expected idle with 0x%02h",
+                         step, value, word, held_word));
+          return;
+        end
+        if (s_tx_en) begin
+          fail($sformatf("slot grid: tx_en high in idle slot %0d after the reset", step));
+          return;
+        end
+      end else begin
+        if (value[15:0] != 16'(number) || value[17:16] != KIND_TRANSMIT || word != model_hop[number % 3][7:0]) begin
+          fail($sformatf("slot grid: SLOT 0x%08h and hop_word 0x%02h, expected slot %0d of kind 2 with hop_table[%0d] = 0x%02h",
+                         value, word, number, number % 3, model_hop[number % 3][7:0]));
+          return;
+        end
+        if (!recovered)
+          note($sformatf("slot %0d is the first prepared after the core reset", number));
+        recovered = 1'b1;
+        slot_number = number;
+        hop_check = 1'b1;
+      end
+    end
+  endtask
+
+  // Post three frames after a long core reset, so the request toggle is
+  // odd, and pulse rst_core_n around one clk_core edge while the first frame
+  // is on air. With edge_on_hclk clear that edge is not an hclk edge. After
+  // STATUS.core_up every descriptor is gone and nothing is sent.
+  task automatic short_core_pulse(input string name, input bit edge_on_hclk);
+    TxFrame      frames[$];
+    logic [31:0] value;
+    bit          rose;
+    int          waited;
+
+    note($sformatf("%s: rst_core_n low around one clk_core edge during a transmission", name));
+    hop_check = 1'b0;
+
+    // clear both request toggles with a long core reset
+    wait_core(2);
+    #3.1;
+    rst_core_n = 1'b0;
+    wait_core(6);
+    #1.7;
+    rst_core_n = 1'b1;
+    length_skip = 3;
+    wait_status_up();
+
+    // post three frames, the last post being the last core-side transfer
+    for (int n = 0; n < 3; n++) begin
+      frames.push_back(make_telemetry($sformatf("telemetry U%0d", n + 1), '{32'h5500_0001 + n}, 8'(8'h91 + n), 6));
+      write_telemetry(100 + 16 * n, frames[n].words);
+    end
+    for (int n = 0; n < 3; n++)
+      post_ok(100 + 16 * n, 1, frames[n].seq, 100);
+    tx_expect.delete();
+    tx_expect.push_back(frames[0]);
+
+    // wait for the first frame on air
+    waited = 0;
+    while (!dac_active && waited < 4 * 4096) begin
+      @(posedge clk_adc);
+      waited++;
+    end
+    if (!dac_active) begin
+      fail($sformatf("%s: no transmission within four slots of the posts", name));
+      return;
+    end
+    wait_macroticks(2);
+
+    // The pulse falls 2.0 ns after one clk_core edge and rises 3.0 ns after
+    // the next, 1.12 periods wide.
+    do begin
+      @(posedge clk_core);
+      #0.1;
+    end while (hclk == edge_on_hclk);
+    #1.9;
+    rst_core_n = 1'b0;
+    tx_expect.delete();
+    @(posedge clk_core);
+    #0.1;
+    check(hclk == edge_on_hclk, $sformatf("%s: the edge inside the pulse has the wrong hclk phase", name));
+    #2.9;
+    rst_core_n = 1'b1;
+    length_skip = 3;
+
+    // check that nothing is left once the core is up
+    wait_status_up();
+    reg_read(REG_ARQ_STATUS, value);
+    check(value == 32'h0, $sformatf("%s: ARQ_STATUS 0x%08h once STATUS.core_up is 1, expected 0", name, value));
+    reg_read(REG_TX_STATS, value);
+    check(value == 32'h0, $sformatf("%s: TX_STATS 0x%08h once STATUS.core_up is 1, expected 0", name, value));
+    rose = 1'b0;
+    repeat (3 * 4096) begin
+      @(posedge clk_adc);
+      rose |= s_tx_en;
+    end
+    check(!rose, $sformatf("%s: tx_en high in the three slots after the core reset", name));
+    reg_read(REG_ARQ_STATUS, value);
+    check(value[6:0] == 0, $sformatf("%s: ARQ_STATUS 0x%08h three slots after the core reset", name, value));
+    reg_read(REG_TX_STATS, value);
+    check(value[15:0] == 0, $sformatf("%s: TX_STATS 0x%08h three slots after the core reset", name, value));
+  endtask
+
+  // Check that the rx_log pointers stand at the expected values and at most
+  // 256 words apart.
+  function automatic bit log_pointers_are(string what, logic [31:0] read_pointer, logic [31:0] write_pointer,
+                                          int expected_read, int expected_write);
+    int used;
+    used = (write_pointer[8:0] - read_pointer[8:0]) & 9'h1FF;
+    if (used > 256) begin
+      fail($sformatf("%s: RXLOG_WPTR %0d and RXLOG_RPTR %0d are %0d words apart", what, write_pointer, read_pointer,
+                     used));
+      return 1'b0;
+    end
+    if (read_pointer != expected_read || write_pointer != expected_write) begin
+      fail($sformatf("%s: RXLOG_RPTR %0d and RXLOG_WPTR %0d, expected %0d and %0d", what, read_pointer, write_pointer,
+                     expected_read, expected_write));
+      return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Log one frame and release it, reset one domain alone, and receive the
+  // given frames. Both pointers read 0 after the reset, and the frames are
+  // logged from there without a count in RX_DROPS.
+  task automatic log_across_reset(input string name, input bit host_reset, input AirFrame first,
+                                  input AirFrame after[$]);
+    LogRecord    records[$];
+    logic [31:0] read_pointer;
+    logic [31:0] write_pointer;
+    logic [31:0] drops;
+    int          slots[$];
+    int          slot_len;
+    int          slot;
+    bit          received;
+
+    note($sformatf("%s: rx_log pointers across the reset", name));
+
+    // start receive slots that each hold one frame
+    slot_len = air_macroticks(first.symbols.size(), 6) + 10;
+    restart_converter();
+    stream_frames.delete();
+    stream_count = 0;
+    hop_identify = 1'b0;
+    hop_check = 1'b0;
+    reg_read(REG_RXLOG_RPTR, read_pointer);
+    reg_read(REG_RXLOG_WPTR, write_pointer);
+    if (read_pointer != write_pointer) begin
+      fail($sformatf("%s: RXLOG_RPTR %0d and RXLOG_WPTR %0d before the first frame", name, read_pointer,
+                     write_pointer));
+      return;
+    end
+    start_schedule(6, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h45}, 1'b1, 1'b0);
+
+    // log one record and release it
+    receive_in_slot(first, 1'b1, received, slot);
+    if (!received) begin
+      fail($sformatf("%s: %s not received", name, first.name));
+      return;
+    end
+    read_log(records);
+    if (records.size() != 1) begin
+      fail($sformatf("%s: %0d rx_log records before the reset, expected 1", name, records.size()));
+      return;
+    end
+    check_log_record(first, records[0], slot & 8'hFF);
+    reg_read(REG_RX_DROPS, drops);
+
+    // reset one domain, then set up as after any reset of it
+    if (host_reset) begin
+      @(posedge hclk);
+      #6.3;
+      hresetn = 1'b0;
+      wait_hclk(3);
+      @(posedge hclk);
+      #0.5;
+      hresetn = 1'b1;
+      ahb_first_after_reset = 1'b1;
+      wait_status_up();
+      reg_write(REG_FRAME, {12'h0, 4'(frame_preamble), 8'(frame_sync_b), 8'(frame_sync_a)});
+      reg_write(REG_SLOT_LEN, 32'(slot_len));
+      reg_write(REG_TABLE_LEN, 32'h0);
+      reg_write(REG_CTRL, 32'h5);
+    end else begin
+      wait_core(2);
+      #3.1;
+      rst_core_n = 1'b0;
+      wait_core(6);
+      #1.7;
+      rst_core_n = 1'b1;
+      length_skip = 3;
+      wait_status_up();
+      drops = 0;
+    end
+    reg_read(REG_RXLOG_RPTR, read_pointer);
+    reg_read(REG_RXLOG_WPTR, write_pointer);
+    void'(log_pointers_are($sformatf("%s: after the reset", name), read_pointer, write_pointer, 0, 0));
+
+    // receive the next frames
+    foreach (after[n]) begin
+      receive_in_slot(after[n], 1'b0, received, slot);
+      if (!received) begin
+        fail($sformatf("%s: %s not received", name, after[n].name));
+        return;
+      end
+      slots.push_back(slot);
+    end
+    reg_read(REG_RXLOG_WPTR, write_pointer);
+    reg_read(REG_RXLOG_RPTR, read_pointer);
+    if (log_pointers_are($sformatf("%s: after %0d frames", name, after.size()), read_pointer, write_pointer, 0,
+                         2 * after.size()))
+      foreach (after[n])
+        check_log_at(after[n], 9'(2 * n), slots[n] & 8'hFF);
+    expect_read(REG_RX_DROPS, drops, 32'h0000_FFFF, $sformatf("%s: RX_DROPS 15:0 after the frames", name));
+  endtask
+
   // Collect release reports and fail on a seq seen twice.
   task automatic collect_releases(ref logic [31:0] reports[$]);
     logic [31:0] fresh[$];
@@ -2088,6 +2778,8 @@
       "stream": watchdog_us = 6000.0 * adc_ns / 13.1;
       "cut": watchdog_us = 12000.0 * adc_ns / 13.1;
       "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
+      "reset_core": watchdog_us = 30000.0 * adc_ns / 13.1;
+      "reset_host": watchdog_us = 2500.0 * adc_ns / 13.1;
       "sync_sweep": watchdog_us = sweep_watchdog_us();
       default: watchdog_us = 2000.0 * adc_ns / 13.1;
     endcase
@@ -2168,6 +2860,7 @@
       receive_after_quiet("control Q8 (after silence)", 8, BACKGROUND_ZERO, 224, '{32'h5138_0001}, 0);
       receive_after_drift("control V8 (after quiet receive slots with DC on chain 0)", 8,
                           '{32'h5638_0001, 32'h5638_0002});
+      frame_fills_window();
       run_done = 1'b1;
     end
   end
@@ -2184,6 +2877,7 @@
     if (test_name == "retransmit") begin
       run_known = 1'b1;
       test_retransmit();
+      transmit_enable_once();
       run_done = 1'b1;
     end
   end
@@ -2192,6 +2886,7 @@
     if (test_name == "arq") begin
       run_known = 1'b1;
       test_arq();
+      schedule_restart_count();
       run_done = 1'b1;
     end
   end
@@ -2199,6 +2894,16 @@
     wait (run_started);
     if (test_name == "reset_core") begin
       run_known = 1'b1;
+      // Run the core reset tests of the slot grid, the short pulse and the
+      // log first, because the table write sweep stops the run at its first
+      // unplanned slot start. Restart the converter side after them, so the
+      // sweep's schedule starts on a stopped slot timer.
+      core_reset_slot_grid();
+      short_core_pulse("short core reset on an hclk edge", 1'b1);
+      short_core_pulse("short core reset between hclk edges", 1'b0);
+      log_across_reset("core reset", 1'b0, make_control("control P1", '{32'h5031_0001}, 6),
+                       '{make_control("control P2", '{32'h5032_0001}, 6), make_control("control P3", '{32'h5033_0001}, 6)});
+      restart_converter();
       test_reset_core();
       run_done = 1'b1;
     end
@@ -2208,6 +2913,8 @@
     if (test_name == "reset_host") begin
       run_known = 1'b1;
       test_reset_host();
+      log_across_reset("host reset", 1'b1, make_control("control N1", '{32'h4E31_0001}, 6),
+                       '{make_control("control N2", '{32'h4E32_0001}, 6)});
       run_done = 1'b1;
     end
   end
