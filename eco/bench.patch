diff --git a/Makefile b/Makefile
--- a/Makefile
+++ b/Makefile
@@ -25,7 +25,7 @@
 help:
 	@echo "make test      the CI sequence (what .ci/run calls)"
 	@echo "make bench     testbench runs on the RTL through the sign-off tool"
-	@echo "make rxlog-test  rx_log unit testbench (ring wrap, release, drops)"
+	@echo "make rxlog-test  rx_log unit testbench (ring wrap, release, drops, cut frames)"
 	@echo "make model     Murphi models of the ARQ protocol (outside CI)"
 	@echo "make vectors   regenerate the bench vectors and compare them"
 	@echo "make ci-flow   the flow through global placement with its checks"
@@ -42,11 +42,12 @@
 rxlog-test:
 	python3 tests/test_rxlog.py --out build/rxlog --threads $(THREADS)
 
-# Each copy of the RTL with one wrap fault must fail the unit testbench, so
-# this target passes only when both do.
+# Each copy of the RTL with one planted fault must fail the unit testbench, so
+# this target passes only when every copy does.
 rxlog-test-broken:
 	python3 tests/test_rxlog.py --out build/rxlog/broken_wrap_bit --broken wrap-bit --threads $(THREADS)
 	python3 tests/test_rxlog.py --out build/rxlog/broken_index_254 --broken index-254 --threads $(THREADS)
+	python3 tests/test_rxlog.py --out build/rxlog/broken_rptr_late --broken rptr-late --threads $(THREADS)
 
 # run the bench and its mutants
 mutants:
diff --git a/tb/mdm_rxlog_tb.sv b/tb/mdm_rxlog_tb.sv
index d183c5f..b16ba35 100644
--- a/tb/mdm_rxlog_tb.sv
+++ b/tb/mdm_rxlog_tb.sv
@@ -19,6 +19,7 @@ module mdm_rxlog_tb;
   localparam logic [13:0] ADDR_STATUS     = 14'h2020;
   localparam logic [13:0] ADDR_IRQ_STATUS = 14'h210C;
   localparam logic [13:0] ADDR_RXLOG_WPTR = 14'h2114;
+  localparam logic [13:0] ADDR_RX_STATS   = 14'h2118;
   localparam logic [13:0] ADDR_RX_DROPS   = 14'h211C;
 
   localparam int OP_FRAME = 1;
@@ -35,6 +36,10 @@ module mdm_rxlog_tb;
   localparam logic [31:0] IRQ_DROP      = 32'h0000_0004;
   localparam logic [31:0] IRQ_CRC_ERROR = 32'h0000_0010;
 
+  // The decoder takes a block three clk_core edges after the edge that
+  // samples its eighth symbol: symbol register, Gray stage, decode stage.
+  localparam int TAKE_DELAY = 3;
+
   // clocks and resets
   logic clk_core   = 1'b0;
   logic hclk       = 1'b0;
@@ -44,9 +49,15 @@ module mdm_rxlog_tb;
   logic rst_adc_n  = 1'b0;
 
   // Toggle clk_core and hclk in one process, so that their rising edges fall
-  // in the same simulation step as they do at the pins.
+  // in the same simulation step as they do at the pins. core_edge counts the
+  // rising edges of clk_core and holds the number of the latest.
+  int core_edge = 0;
+
   always begin
     #CORE_HALF;
+    if (!clk_core) begin
+      core_edge++;
+    end
     clk_core = ~clk_core;
     if (clk_core) begin
       hclk = ~hclk;
@@ -75,6 +86,7 @@ module mdm_rxlog_tb;
   logic        sym_valid   = 1'b0;
   logic [7:0]  sym_value   = '0;
   logic        frm_start   = 1'b0;
+  logic        frm_abort   = 1'b0;
   logic [15:0] slot_number = '0;
   logic        frm_done;
   logic [31:0] cf_data;
@@ -253,7 +265,7 @@ module mdm_rxlog_tb;
     .sym_valid       (sym_valid),
     .sym_value       (sym_value),
     .frm_start       (frm_start),
-    .frm_abort       (1'b0),
+    .frm_abort       (frm_abort),
     .frm_done        (frm_done),
     .cf_data         (cf_data),
     .cf_valid        (cf_valid),
@@ -381,6 +393,7 @@ module mdm_rxlog_tb;
   int stream_index = 0;
   bit stream_open  = 1'b0;
   bit stream_done  = 1'b0;
+  bit stream_cut   = 1'b0;
 
   always @(posedge clk_core) begin
     if (core_rst_n && cf_valid === 1'b1) begin
@@ -391,6 +404,14 @@ module mdm_rxlog_tb;
         logic [1:0]  flags;
         data  = case_words[stream_base + 2 * stream_index];
         flags = case_words[stream_base + 2 * stream_index + 1][1:0];
+
+        // close a cut frame with cf_error, and ignore the data of that word
+        if (stream_cut) begin
+          flags = (stream_index == stream_count - 1) ? 2'b11 : 2'b00;
+          if (flags[1]) begin
+            data = cf_data;
+          end
+        end
         if (cf_data !== data || {cf_last, cf_error} !== flags) begin
           fail($sformatf("stream word %0d: 0x%08h last %b error %b, expected 0x%08h last %b error %b",
                          stream_index, cf_data, cf_last, cf_error, data, flags[1], flags[0]));
@@ -408,22 +429,45 @@ module mdm_rxlog_tb;
   int record_start [$];
   logic [8:0] host_rptr = '0;
 
-  // feed one frame of symbol decisions and wait for its closing word
-  task automatic play_frame(input int offset);
+  // payload words that leave on the stream before an abort after this many decisions
+  function automatic int words_before_cut(input int offset, input int symbols);
+    int nibbles;
+    int words;
+    nibbles = (symbols / 8) * case_words[offset][23:16];
+    words = nibbles >= 10 ? (nibbles - 2) / 8 : 0;
+    if (words > case_words[offset + 3][15:0] - 1) begin
+      words = case_words[offset + 3][15:0] - 1;
+    end
+    return words;
+  endfunction
+
+  // Feed one frame of symbol decisions and wait for its closing word. With
+  // cut_after at 0 or more, frm_abort takes the place of the decision after
+  // that many. start_delay delays the frame start by that many clk_core cycles.
+  int take_edge = 0;
+
+  task automatic play_frame(input int offset, input int cut_after = -1, input int start_delay = 0);
     int symbols;
     int waited;
     symbols = case_words[offset][15:0];
     stream_base  = offset + 4 + symbols;
     stream_count = case_words[offset + 3][15:0];
+    stream_cut   = cut_after >= 0;
+    if (stream_cut) begin
+      stream_count = words_before_cut(offset, cut_after) + 1;
+      symbols = cut_after;
+    end
     stream_index = 0;
     stream_done  = 1'b0;
     stream_open  = 1'b1;
 
     @(posedge clk_core);
+    repeat (start_delay) @(posedge clk_core);
     #1;
     slot_number = case_words[offset + 1][15:0];
     frm_start   = 1'b1;
     @(posedge clk_core);
+    take_edge = core_edge + 8 * symbol_gap + TAKE_DELAY;
     #1;
     frm_start = 1'b0;
     for (int index = 0; index < symbols; index++) begin
@@ -436,6 +480,16 @@ module mdm_rxlog_tb;
       sym_valid = 1'b0;
     end
 
+    // cut the frame where its next decision would come
+    if (stream_cut) begin
+      repeat (symbol_gap - 1) @(posedge clk_core);
+      #1;
+      frm_abort = 1'b1;
+      @(posedge clk_core);
+      #1;
+      frm_abort = 1'b0;
+    end
+
     waited = 0;
     while (!stream_done && waited < CLOSE_LIMIT) begin
       @(posedge clk_core);
@@ -574,6 +628,199 @@ module mdm_rxlog_tb;
     return size;
   endfunction
 
+  // first frame of the case at this SF, logged with a good CRC, of at least min_words words
+  function automatic int find_frame(input int sf, input int min_words);
+    int offset;
+    offset = 1;
+    for (int step = 0; step < case_words[0]; step++) begin
+      case (case_words[offset][31:24])
+        OP_FRAME: begin
+          if (case_words[offset][23:16] == sf && case_words[offset + 1][17:16] == 2'b11 &&
+              case_words[offset + 3][15:0] >= min_words) begin
+            return offset;
+          end
+          offset += frame_size(offset);
+        end
+        OP_DRAIN: offset += 2;
+        default:  offset += 1 + 256;
+      endcase
+    end
+    return -1;
+  endfunction
+
+  // Cut a frame with frm_abort after cut_after decisions, with room in rx_log
+  // or with rx_log full. The frame is never logged, and is counted once in
+  // RX_DROPS 15:0 when the decoder had taken its first block.
+  task automatic cut_case(input int offset, input int cut_after, input bit full);
+    logic [31:0] wptr;
+    logic [31:0] drops;
+    logic [31:0] stats;
+    bit          counted;
+    string       room;
+    string       what;
+    string       outcome;
+    counted = cut_after >= 8;
+    room = full ? "rx_log full" : "room in rx_log";
+    what = $sformatf("frame cut after %0d decisions, %s", cut_after, room);
+    read_word(ADDR_RXLOG_WPTR, wptr);
+    read_word(ADDR_RX_DROPS, drops);
+    read_word(ADDR_RX_STATS, stats);
+
+    // fill the ring by putting the release pointer a lap behind
+    if (full) begin
+      release_to(wptr[8:0] ^ 9'h100);
+    end
+    play_frame(offset, cut_after);
+
+    // check the counters, then clear the interrupt causes
+    expect_register($sformatf("%s: IRQ_STATUS", what), ADDR_IRQ_STATUS, counted ? IRQ_DROP : 32'd0);
+    expect_register($sformatf("%s: RX_DROPS", what), ADDR_RX_DROPS, drops + 32'(counted));
+    expect_register($sformatf("%s: RX_STATS", what), ADDR_RX_STATS, stats);
+    expect_register($sformatf("%s: RXLOG_WPTR", what), ADDR_RXLOG_WPTR, wptr);
+    if (host_irq !== counted) begin
+      fail($sformatf("%s: host_irq %b", what, host_irq));
+    end
+    write_word(ADDR_IRQ_STATUS, IRQ_LOGGED | IRQ_DROP | IRQ_CRC_ERROR);
+    if (full) begin
+      release_to(wptr[8:0]);
+    end
+    outcome = counted ? "counted in RX_DROPS" : "counted nowhere";
+    $display("rxlog: %s, stream words %0d, checked as %s", what, stream_index, outcome);
+  endtask
+
+  // Write a register over AHB so that it takes the new value at clk_core edge
+  // update_edge, which must be an hclk edge.
+  task automatic write_at_edge(input logic [13:0] address, input logic [31:0] value, input int update_edge);
+    if (core_edge > update_edge - 4) begin
+      fail($sformatf("write of 0x%04h for edge %0d asked at edge %0d", address, update_edge, core_edge));
+      return;
+    end
+    while (core_edge < update_edge - 4) begin
+      @(posedge clk_core);
+    end
+    if (hclk !== 1'b1) begin
+      fail($sformatf("edge %0d of clk_core is not an hclk edge", update_edge));
+    end
+
+    // drive the address phase, then the data phase
+    #1;
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    hwrite = 1'b1;
+    haddr  = address;
+    hsize  = 3'b010;
+    @(posedge hclk);
+    #1;
+    hsel   = 1'b0;
+    htrans = 2'b00;
+    hwrite = 1'b0;
+    hwdata = value;
+    @(posedge hclk);
+    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
+      fail($sformatf("timed write of 0x%04h: hreadyout %b hresp %b", address, hreadyout, hresp));
+    end
+  endtask
+
+  // clk_core edge at which RXLOG_RPTR last reached the decoder
+  int rptr_edge = 0;
+
+  always @(cfg_rxlog_rptr) begin
+    rptr_edge = core_edge;
+  end
+
+  // check that a frame was logged at wptr with the model's record, or dropped
+  task automatic logged_outcome(input int offset, input logic [31:0] wptr, input logic [31:0] drops,
+                                input bit logged, input string what, output bit seen);
+    logic [31:0] value;
+    logic [7:0]  index;
+    int          polls;
+    int          need;
+    int          record;
+    string       outcome;
+    need = case_words[offset + 3][15:0] + 1;
+    outcome = logged ? "logged" : "dropped";
+    polls = 0;
+    do begin
+      read_word(ADDR_IRQ_STATUS, value);
+      polls++;
+    end while ((value & (IRQ_LOGGED | IRQ_DROP)) == 32'd0 && polls < POLL_LIMIT);
+    seen = value[1];
+    if (value !== (logged ? IRQ_LOGGED : IRQ_DROP)) begin
+      fail($sformatf("%s: IRQ_STATUS 0x%08h, expected the frame %s", what, value, outcome));
+    end
+    expect_register($sformatf("%s: RXLOG_WPTR", what), ADDR_RXLOG_WPTR,
+                    logged ? {23'd0, 9'(wptr[8:0] + 9'(need))} : wptr);
+    expect_register($sformatf("%s: RX_DROPS", what), ADDR_RX_DROPS, logged ? drops : drops + 32'd1);
+
+    // compare the record with the model's
+    if (logged && seen) begin
+      record = offset + 4 + case_words[offset][15:0] + 2 * case_words[offset + 3][15:0];
+      for (int word = 0; word < need; word++) begin
+        index = wptr[7:0] + 8'(word);
+        read_word(ADDR_RXLOG + {4'd0, index, 2'b00}, value);
+        if (value !== case_words[record + word]) begin
+          fail($sformatf("%s: record word %0d is 0x%08h, expected 0x%08h", what, word, value,
+                         case_words[record + word]));
+        end
+      end
+    end
+    write_word(ADDR_IRQ_STATUS, IRQ_LOGGED | IRQ_DROP | IRQ_CRC_ERROR);
+  endtask
+
+  // Release the last word that a frame needs so that the new RXLOG_RPTR
+  // reaches the decoder one clk_core edge before the edge that takes the
+  // frame's first block (early), or at that edge. Only the early release
+  // counts for this frame, and the late one counts from the next frame.
+  task automatic rptr_case(input int offset, input bit early);
+    logic [31:0] wptr;
+    logic [31:0] drops;
+    int          need;
+    int          update_edge;
+    bit          seen;
+    string       what;
+    string       outcome;
+    need = case_words[offset + 3][15:0] + 1;
+    what = early ? "release one clk_core edge before the first block" : "release at the edge of the first block";
+    read_word(ADDR_RXLOG_WPTR, wptr);
+    read_word(ADDR_RX_DROPS, drops);
+
+    // leave one word fewer than the record needs
+    release_to(wptr[8:0] + 9'(need) - 9'd1 + 9'h100);
+
+    // The frame starts two clk_core edges after an hclk edge, one more for
+    // the late release, so that the release edge is an hclk edge.
+    @(posedge hclk);
+    take_edge = 0;
+    update_edge = 0;
+    fork
+      play_frame(offset, -1, early ? 0 : 1);
+      begin
+        wait (take_edge != 0);
+        update_edge = early ? take_edge - 1 : take_edge;
+        write_at_edge(ADDR_RXLOG_RPTR, {23'd0, 9'(wptr[8:0] + 9'(need) + 9'h100)}, update_edge);
+      end
+    join
+    if (rptr_edge != update_edge) begin
+      fail($sformatf("%s: RXLOG_RPTR reached the decoder at edge %0d, the first block was taken at edge %0d", what,
+                     rptr_edge, take_edge));
+    end
+    logged_outcome(offset, wptr, drops, early, what, seen);
+    outcome = seen ? "logged" : "dropped";
+    $display("rxlog: %s: RXLOG_RPTR at edge %0d, first block at edge %0d, frame %s", what, rptr_edge, take_edge,
+             outcome);
+
+    // show that the late release counts from the next frame on
+    if (!early) begin
+      play_frame(offset);
+      logged_outcome(offset, wptr, drops + 32'd1, 1'b1, "the frame after a release at the edge of the first block",
+                     seen);
+      outcome = seen ? "logged" : "dropped";
+      $display("rxlog: the next frame is %s", outcome);
+    end
+    read_word(ADDR_RXLOG_WPTR, wptr);
+    release_to(wptr[8:0]);
+  endtask
+
   task automatic report_frame(input int step, input int offset);
     string outcome;
     if (case_words[offset + 1][16]) begin
@@ -727,6 +974,25 @@ module mdm_rxlog_tb;
                      case_words[offset]));
     end
 
+    // cut frames at SF6, before and after the first block, with room and full
+    offset = find_frame(6, 3);
+    if (offset < 0) begin
+      fail("the case holds no logged SF6 frame of 3 words or more with a good CRC");
+    end else begin
+      write_word(ADDR_CTRL, 32'd0);
+      cut_case(offset, 7, 1'b0);
+      cut_case(offset, 8, 1'b0);
+      cut_case(offset, 20, 1'b0);
+      cut_case(offset, 20, 1'b1);
+      cut_case(offset, 5, 1'b1);
+
+      // time releases of RXLOG_RPTR against the edge that takes the first block
+      rptr_case(offset, 1'b1);
+      rptr_case(offset, 1'b0);
+      frames += 8;
+      drops += 4;
+    end
+
     $display("rxlog: %0d frames (%0d dropped), %0d drains, %0d errors", frames, drops, drains, errors);
     if (errors == 0) begin
       $display("RXLOG PASS");
diff --git a/tb/mdm_tb_tests.svh b/tb/mdm_tb_tests.svh
index 80d14c0..4655d30 100644
--- a/tb/mdm_tb_tests.svh
+++ b/tb/mdm_tb_tests.svh
@@ -656,12 +656,68 @@
     end
   endtask
 
+  // Send the symbols of a frame that end before its receive slot does,
+  // starting offset macroticks into the current slot, and check what the
+  // frame cut by the slot end leaves behind.
+  task automatic cut_frame(AirFrame frame, int offset, int slot_len, bit counted);
+    logic [31:0] drops;
+    logic [31:0] stats;
+    logic [31:0] pointer;
+    string       outcome;
+    reg_read(REG_RX_DROPS, drops);
+    reg_read(REG_RX_STATS, stats);
+    reg_read(REG_RXLOG_WPTR, pointer);
+    stream_frames.delete();
+    stream_count = 0;
+
+    // drop the symbols that would fall into the next slot
+    while (air_macroticks(frame.symbols.size(), frame.sf) > slot_len - offset)
+      void'(frame.symbols.pop_back());
+    if (adc_cycle - slot_start_cycle > offset * 256)
+      fail($sformatf("%s: the slot is %0d clk_adc cycles old, past the frame start", frame.name,
+                     adc_cycle - slot_start_cycle));
+    wait_adc(offset * 256 - (adc_cycle - slot_start_cycle));
+    play_frame(frame);
+    wait_stream_frames(1, 2000, frame.name);
+
+    // check the close with cf_error after a prefix of its words
+    if (stream_frames.size() == 1) begin
+      check(stream_frames[0].error, $sformatf("%s: closed with cf_error 0", frame.name));
+      check(stream_frames[0].words.size() <= frame.stream_data.size(),
+            $sformatf("%s: %0d stream words", frame.name, stream_frames[0].words.size()));
+      for (int n = 0; n + 1 < stream_frames[0].words.size() && n < frame.stream_data.size(); n++)
+        check(stream_frames[0].words[n] == frame.stream_data[n],
+              $sformatf("%s: stream word %0d is 0x%08h, expected 0x%08h", frame.name, n, stream_frames[0].words[n],
+                        frame.stream_data[n]));
+    end else begin
+      fail($sformatf("%s: %0d stream frames, expected 1", frame.name, stream_frames.size()));
+    end
+
+    // check one count in RX_DROPS 15:0 after the length block, else none
+    expect_read(REG_RX_DROPS, drops + 32'(counted), 32'hFFFF_FFFF, $sformatf("RX_DROPS after %s", frame.name));
+    expect_read(REG_RX_STATS, stats, 32'hFFFF_FFFF, $sformatf("RX_STATS after %s", frame.name));
+    expect_read(REG_RXLOG_WPTR, pointer, 32'hFFFF_FFFF, $sformatf("RXLOG_WPTR after %s", frame.name));
+    expect_read(REG_IRQ_STATUS, counted ? 32'h04 : 32'h0, 32'h1E, $sformatf("IRQ_STATUS after %s", frame.name));
+    wait_hclk(4);
+    check(s_host_irq == counted, $sformatf("host_irq %0d after %s, with log drop enabled", s_host_irq, frame.name));
+    reg_write(REG_IRQ_STATUS, 32'h1F);
+    outcome = counted ? "counted in RX_DROPS" : "counted nowhere";
+    note($sformatf("%s: stream words %0d, cf_error %0d, checked as %s", frame.name,
+                   stream_frames.size() == 1 ? stream_frames[0].words.size() : 0,
+                   stream_frames.size() == 1 ? stream_frames[0].error : 0, outcome));
+  endtask
+
   task automatic test_stream();
     AirFrame     first;
     AirFrame     second;
+    AirFrame     cut_early;
+    AirFrame     cut_room;
+    AirFrame     cut_full;
     logic [31:0] value;
     logic [31:0] pointer;
+    logic [31:0] drops;
     int          slot_len;
+    int          cut_slot_len;
     int          gap;
 
     // S2 is the model's frame with an invalid length byte, taken as 16 words
@@ -678,7 +734,35 @@
     gap = 2 * 64 * 16;
     slot_len = air_macroticks(first.symbols.size() + second.symbols.size() + 6, 6) + 8;
     reg_write(REG_IRQ_EN, 32'h06);
-    start_schedule(6, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h7E}, 1'b1, 1'b0);
+
+    // Cut three frames with the end of their receive slot, in slots of 136
+    // macroticks. The slot ends 4 data symbols after the sync of X1, and 23
+    // after the sync of X2 and X3, well after their first block of 8. X1 starts
+    // 80 macroticks into its slot, because on the all-zero input of the bench
+    // the detector locks on silence, and a frame that starts after 12 to 16
+    // silent symbols is not synchronized.
+    cut_early = make_control("control X1 (cut before its length block)", '{32'h5831_0001}, 6);
+    cut_room = make_control("control X2 (cut after its length block, room in rx_log)",
+                            '{32'h5832_0001, 32'h5832_0002, 32'h5832_0003, 32'h5832_0004}, 6);
+    cut_full = make_control("control X3 (cut after its length block, rx_log full)",
+                            '{32'h5833_0001, 32'h5833_0002, 32'h5833_0003, 32'h5833_0004}, 6);
+    cut_slot_len = 136;
+    start_schedule(6, cut_slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h7E}, 1'b1, 1'b0);
+    catch_slot_index(0);
+    note("frame cut by its slot end before its length block");
+    cut_frame(cut_early, cut_slot_len - air_macroticks(14, 6), cut_slot_len, 1'b0);
+
+    // lengthen the slots from the slot after the next on
+    set_slot_len(slot_len);
+    note("frame cut by its slot end after its length block, room in rx_log");
+    cut_frame(cut_room, 3, cut_slot_len, 1'b1);
+    note("frame cut by its slot end after its length block, rx_log full");
+    reg_read(REG_RXLOG_WPTR, pointer);
+    reg_write(REG_RXLOG_RPTR, (pointer - 256) & 32'h1FF);
+    cut_frame(cut_full, 3, cut_slot_len, 1'b1);
+    stream_frames.delete();
+    stream_count = 0;
+    reg_read(REG_RX_DROPS, drops);
 
     // Leave one rx_log word free, one fewer than the S1 record. The release
     // pointer stands in the other lap of the ring, so the wrap bit decides.
@@ -691,7 +775,7 @@
     wait_macroticks(1);
     play_frame(first);
     wait_adc(gap);
-    expect_read(REG_RX_DROPS, 32'h0000_0001, 32'hFFFF_FFFF, "RX_DROPS after S1 met one free word");
+    expect_read(REG_RX_DROPS, drops + 32'h0000_0001, 32'hFFFF_FFFF, "RX_DROPS after S1 met one free word");
     expect_read(REG_RXLOG_WPTR, pointer, 32'hFFFF_FFFF, "RXLOG_WPTR after S1 was dropped");
 
     // release exactly the 17 words of the S2 record
@@ -715,7 +799,7 @@
                 $sformatf("overrun frame word %0d is 0x%08h", n, stream_frames[1].words[n]));
     end
     expect_read(REG_RX_STATS, 32'h0001_0001, 32'hFFFF_FFFF, "RX_STATS after a good frame and an invalid length");
-    expect_read(REG_RX_DROPS, 32'h0001_0001, 32'hFFFF_FFFF, "RX_DROPS after one log drop and one overrun");
+    expect_read(REG_RX_DROPS, drops + 32'h0001_0001, 32'hFFFF_FFFF, "RX_DROPS after one log drop and one overrun");
 
     // S2 logged whole into the released words, which fills the ring
     expect_read(REG_RXLOG_WPTR, (pointer + 17) & 32'h1FF, 32'hFFFF_FFFF, "RXLOG_WPTR after S2");
@@ -1643,7 +1727,8 @@
       "workload": watchdog_us = 6000.0;
       "schedule": watchdog_us = 2000.0;
       "sf6": watchdog_us = 4000.0 * adc_ns / 13.1;
-      "sf7", "stream": watchdog_us = 4500.0 * adc_ns / 13.1;
+      "sf7": watchdog_us = 4500.0 * adc_ns / 13.1;
+      "stream": watchdog_us = 6000.0 * adc_ns / 13.1;
       "cut", "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
       default: watchdog_us = 2000.0 * adc_ns / 13.1;
     endcase
diff --git a/tests/test_rxlog.py b/tests/test_rxlog.py
index 01a7b37..1edca5f 100644
--- a/tests/test_rxlog.py
+++ b/tests/test_rxlog.py
@@ -1,8 +1,9 @@
 #!/usr/bin/env python3
 """rx_log unit testbench run.
 
-With --broken FAULT the bench runs on a copy of the RTL with one wrap fault
-planted, and the script passes only when the bench fails on one of its checks.
+With --broken FAULT the bench runs on a copy of the RTL with one fault planted,
+and the script passes only when the bench fails on one of its checks, and on
+the check that the fault names when it names one.
 """
 
 import argparse
@@ -22,16 +23,26 @@ UNITS = ["mdm_sync.sv", "mdm_reset_sync.sv", "mdm_reset_ctrl.sv", "mdm_sram_2p.s
 BENCH = os.path.join(ROOT, "tb", "mdm_rxlog_tb.sv")
 CASE = os.path.join(ROOT, "tests", "cases", "rxlog_wrap.hex")
 
-# Each fault is one text change in one RTL file.
+# Each fault is one text change in one RTL file, with the text of the first
+# failure that it must cause, if any.
 FAULTS = {
     "wrap-bit": ("mdm_decoder.sv",
                  "assign log_need = {1'b0, rxlog_wptr - rxlog_rptr}",
                  "assign log_need = {2'b0, rxlog_wptr[7:0] - rxlog_rptr[7:0]}",
-                 "the decoder's room check ignores the wrap bits of RXLOG_WPTR and RXLOG_RPTR"),
+                 "the decoder's room check ignores the wrap bits of RXLOG_WPTR and RXLOG_RPTR",
+                 None),
     "index-254": ("mdm_decoder.sv",
                   "log_addr  <= rxlog_wptr[7:0] + 8'd1 + {4'd0, word_index_q};",
                   "log_addr  <= 8'((9'(rxlog_wptr[7:0]) + 9'd1 + {5'd0, word_index_q}) % 9'd255);",
-                  "payload words wrap from ring word 254 to word 0, so ring word 255 is skipped"),
+                  "payload words wrap from ring word 254 to word 0, so ring word 255 is skipped",
+                  None),
+    "rptr-late": ("mdm_decoder.sv",
+                  "  assign log_need = {1'b0, rxlog_wptr - rxlog_rptr}",
+                  "  logic [8:0] rxlog_rptr_late;\n"
+                  "  always_ff @(posedge clk) rxlog_rptr_late <= rxlog_rptr;\n"
+                  "  assign log_need = {1'b0, rxlog_wptr - rxlog_rptr_late}",
+                  "the room check reads a copy of RXLOG_RPTR registered one clk_core cycle later",
+                  "release one clk_core edge before the first block"),
 }
 
 
@@ -46,7 +57,7 @@ def count_errors(lines):
 
 parser = argparse.ArgumentParser()
 parser.add_argument("--out", default=os.path.join(ROOT, "build", "rxlog"))
-parser.add_argument("--broken", choices=sorted(FAULTS), help="plant this wrap fault in a copy of the RTL")
+parser.add_argument("--broken", choices=sorted(FAULTS), help="plant this fault in a copy of the RTL")
 parser.add_argument("--gap", type=int, default=16, help="clk_core cycles between symbol decisions")
 parser.add_argument("--threads", type=int, default=4, help="build jobs")
 parser.add_argument("--timeout", type=int, default=300)
@@ -62,7 +73,7 @@ rtl_dir = os.path.join(ROOT, "rtl")
 
 # plant the fault in a copy
 if arguments.broken:
-    name, old, new, text = FAULTS[arguments.broken]
+    name, old, new, text, expected_failure = FAULTS[arguments.broken]
     rtl_dir = os.path.join(out, "rtl")
     shutil.rmtree(rtl_dir, ignore_errors=True)
     shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
@@ -108,13 +119,16 @@ elif arguments.broken:
     # the copy must fail on a check of the bench, not on a crash
     caught = verdicts == ["RXLOG FAIL"] and failures and not errors
     first = failures[0] if failures else "none"
+    if expected_failure and expected_failure not in first:
+        caught = False
     tally.item(bool(caught), f"the bench fails on the copy with fault {arguments.broken} ({count_errors(lines)} "
                              f"errors), first {first}")
 else:
     for line in errors:
         tally.item(False, f"simulation reported: {line}")
     if verdicts == ["RXLOG PASS"] and status == 0:
-        tally.item(True, "every record, RXLOG_RPTR, RXLOG_WPTR, RX_DROPS, the interrupt and the ring against the model")
+        tally.item(True, "every record, RXLOG_RPTR, RXLOG_WPTR, RX_DROPS, the interrupt and the ring against the model, "
+                         "cut frames and the release timing")
     else:
         tally.item(False, f"the bench failed with {count_errors(lines)} errors, see {out}/sim.log")
 sys.exit(tally.finish())
