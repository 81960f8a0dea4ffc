diff -ruN a/rtl/mdm_arq.sv b/rtl/mdm_arq.sv
--- a/rtl/mdm_arq.sv
+++ b/rtl/mdm_arq.sv
@@ -57,6 +57,27 @@
   logic [5:0]  length [ENTRIES];
   logic [15:0] deadline [ENTRIES];
 
+  // Open the state clock on every event that can move an entry, and in the
+  // cycle after a selection or a pop, when the winners and reports load.
+  // Keep it open in reset, so that a reset already low at the first clock
+  // edge still reaches the bank.
+  logic apply_valid;
+  logic pop_wait;
+  logic select_valid_q;
+  logic pop_valid_q;
+  logic state_enable;
+  logic state_clk;
+
+  assign state_enable = post_req | slot_start | adc_reset_event | apply_valid | ack_valid | tx_done
+                      | rel_req | pop_wait | select_valid_q | pop_valid_q | ~rst_n;
+
+  mdm_clock_gate u_state_gate (
+    .clk     (clk),
+    .enable  (state_enable),
+    .scan_en (scan_en),
+    .gclk    (state_clk)
+  );
+
   // slot count in force at the end of the cycle
   logic [15:0] slot_count;
   logic [15:0] slot_next;
@@ -72,7 +93,6 @@
   end
 
   // slot pipeline: compare cycle, then apply cycle
-  logic apply_valid;
   logic apply_transmit;
   logic compare_now;
 
@@ -80,19 +100,25 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_count     <= 16'd0;
       apply_valid    <= 1'b0;
       apply_transmit <= 1'b0;
     end else begin
-      slot_count     <= slot_next;
       apply_valid    <= compare_now;
       apply_transmit <= compare_now & (slot_kind == 2'd2) & cfg_tx_en;
     end
   end
 
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_count <= 16'd0;
+    end else begin
+      slot_count <= slot_next;
+    end
+  end
+
   // Compare deadlines only at a slot start. The hits are read only in the apply
   // cycle that follows, so they keep their value in between.
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge state_clk or negedge rst_n) begin
     if (!rst_n) begin
       hit <= '0;
     end else if (compare_now) begin
@@ -186,9 +212,11 @@
 
   // Keep the post order as an upper triangle: bit j of row i (j > i) is set when
   // entry i was posted before entry j. The bits on and below the diagonal stay 0.
-  logic [ENTRIES-1:0] older [ENTRIES];
+  // The rows are a packed array, so that they are read as flops behind the gate
+  // and not as a memory.
+  logic [ENTRIES-1:0][ENTRIES-1:0] older;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge state_clk) begin
     for (int i = 0; i < ENTRIES; i++) begin
       older[i] <= (older[i] | post_take) & ~{ENTRIES{post_take[i]}} & (~ENTRIES'(0) << (i + 1));
     end
@@ -199,7 +227,6 @@
   logic               arbiter_select;
   logic               select_enable;
   logic               pop_request;
-  logic               pop_wait;
   logic               pop_now;
   logic [ENTRIES-1:0] select_candidate;
   logic [ENTRIES-1:0] arbiter_candidate;
@@ -225,15 +252,20 @@
   // Pick the oldest candidate. An entry wins when no other candidate is older;
   // the older entries of e are column e above the diagonal and the clear bits of row e.
   logic [ENTRIES-1:0] older_than;
+  logic [ENTRIES-1:0] older_row;
 
+  // Each row is copied out before its bit is taken, because the four-state
+  // simulator takes no loop variable as the index of a packed array's bit.
   always_comb begin
     arbiter_winner = arbiter_candidate;
     older_than     = '0;
+    older_row      = '0;
     if (|arbiter_candidate) begin
       for (int e = 0; e < ENTRIES; e++) begin
         older_than = ~older[e] & (~ENTRIES'(0) << (e + 1));
         for (int f = 0; f < e; f++) begin
-          older_than[f] = older[f][e];
+          older_row     = older[f];
+          older_than[f] = older_row[e];
         end
         arbiter_winner[e] = arbiter_candidate[e] & ~|(arbiter_candidate & older_than);
       end
@@ -296,11 +328,10 @@
   assign held_next      = is_held | pop;
   assign free_next      = held_next & ~hold_high_next & ~hold_low_next;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge state_clk or negedge rst_n) begin
     if (!rst_n) begin
       is_pending  <= '0;
       is_inflight <= '0;
-      is_done     <= '0;
       is_held     <= '0;
       hold_high   <= '0;
       hold_low    <= '0;
@@ -309,7 +340,6 @@
     end else begin
       is_pending  <= post_take | sent_return | (is_pending & ~select & ~pending_leave);
       is_inflight <= select | (is_inflight & ~{ENTRIES{tx_done}});
-      is_done     <= release_now | (is_done & ~held_next);
       is_held     <= held_next & ~free_next;
 
       hold_high <= release_now | (hold_high_next & (is_done | is_held)) | (hold_high & ~(is_done | is_held));
@@ -325,8 +355,19 @@
     end
   end
 
+  // Keep is_done on the free clock. It holds with the gate closed only
+  // because no entry is done and held at once, which the induction of the
+  // gate proof cannot show.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      is_done <= '0;
+    end else begin
+      is_done <= release_now | (is_done & ~held_next);
+    end
+  end
+
   // count retries, saturating at 15, one vector per bit
-  logic [ENTRIES-1:0] retry [4];
+  logic [3:0][ENTRIES-1:0] retry;
   logic [ENTRIES-1:0] retry_carry [4];
 
   assign retry_carry[0] = sent_return & ~(retry[0] & retry[1] & retry[2] & retry[3]);
@@ -336,7 +377,7 @@
       assign retry_carry[b + 1] = retry_carry[b] & retry[b];
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge state_clk or negedge rst_n) begin
       if (!rst_n) begin
         retry[b] <= '0;
       end else begin
@@ -347,24 +388,28 @@
 
   // register the winners, then read their fields; the descriptor of an entry in flight or held cannot change meanwhile
   logic [ENTRIES-1:0] select_q;
-  logic               select_valid_q;
   logic [ENTRIES-1:0] pop_q;
-  logic               pop_valid_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      select_q       <= '0;
       select_valid_q <= 1'b0;
-      pop_q          <= '0;
       pop_valid_q    <= 1'b0;
     end else begin
-      select_q       <= select;
       select_valid_q <= select_ok;
-      pop_q          <= pop;
       pop_valid_q    <= pop_now;
     end
   end
 
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      select_q <= '0;
+      pop_q    <= '0;
+    end else begin
+      select_q <= select;
+      pop_q    <= pop;
+    end
+  end
+
   // read the selected fields only while a winner is registered
   logic [8:0] select_start;
   logic [5:0] select_length;
@@ -386,12 +431,18 @@
   // encoder start
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      tx_req   <= 1'b0;
+      tx_req <= 1'b0;
+    end else begin
+      tx_req <= select_valid_q;
+    end
+  end
+
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n) begin
       tx_start <= 9'd0;
       tx_len   <= 6'd0;
       tx_seq   <= 8'd0;
     end else begin
-      tx_req <= select_valid_q;
       if (select_valid_q) begin
         tx_start <= select_start;
         tx_len   <= select_length;
@@ -424,10 +475,16 @@
   // release report
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      rel_ack  <= 1'b0;
-      rel_data <= 32'd0;
+      rel_ack <= 1'b0;
     end else begin
       rel_ack <= pop_valid_q;
+    end
+  end
+
+  always_ff @(posedge state_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rel_data <= 32'd0;
+    end else begin
       if (pop_valid_q) begin
         rel_data <= {|pop_q, pop_cause, 2'd0, pop_retries, 2'd0, 6'(pop_index), 8'd0, pop_seq};
       end
@@ -499,7 +556,7 @@
   assign arq_status = {17'd0, 7'(done_count), 1'b0, 7'(used_count)};
 
   // frames sent
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge state_clk or negedge rst_n) begin
     if (!rst_n) begin
       stat_tx_sent <= 16'd0;
     end else if (tx_done && stat_tx_sent != 16'hFFFF) begin
diff -ruN a/rtl/mdm_cf_queue.sv b/rtl/mdm_cf_queue.sv
--- a/rtl/mdm_cf_queue.sv
+++ b/rtl/mdm_cf_queue.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        push,
   input  logic [31:0] push_data,
   input  logic        push_last,
@@ -17,20 +18,35 @@
   input  logic        cf_ready
 );
 
-  logic [31:0]      entry_data [DEPTH];
-  logic [DEPTH-1:0] entry_last;
-  logic [DEPTH-1:0] entry_error;
-  logic [DEPTH-1:0] entry_valid;
-  logic             pop;
-  logic [DEPTH-1:0] valid_after_pop;
-  logic [DEPTH-1:0] load_new;
-  logic [DEPTH-1:0] load_next;
+  logic [DEPTH-1:0][31:0] entry_data;
+  logic [DEPTH-1:0]       entry_last;
+  logic [DEPTH-1:0]       entry_error;
+  logic [DEPTH-1:0]       entry_valid;
+  logic                   pop;
+  logic [DEPTH-1:0]       valid_after_pop;
+  logic [DEPTH-1:0]       load_new;
+  logic [DEPTH-1:0]       load_next;
 
   // occupancy before this cycle's pop
   assign room_for_two = ~entry_valid[DEPTH-2];
 
   assign pop = entry_valid[0] & cf_ready;
 
+  // Open the queue clock on a push or while the head is valid. A pop needs a
+  // valid head, so cf_ready, which comes late from the port, stays out of the
+  // enable.
+  logic queue_clock_enable;
+  logic queue_clk;
+
+  assign queue_clock_enable = push | entry_valid[0];
+
+  mdm_clock_gate u_queue_gate (
+    .clk     (clk),
+    .enable  (queue_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (queue_clk)
+  );
+
   // entries move toward the head on a pop
   assign valid_after_pop = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
 
@@ -46,7 +62,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge queue_clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int index = 0; index < DEPTH; index++) begin
         entry_data[index] <= '0;
diff -ruN a/rtl/mdm_core_port.sv b/rtl/mdm_core_port.sv
--- a/rtl/mdm_core_port.sv
+++ b/rtl/mdm_core_port.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        xrst_n,
+  input  logic        scan_en,
 
   input  logic        hreq_toggle,
   input  logic        hreq_write,
@@ -123,8 +124,31 @@
 
   assign start = link_ready_q & (hreq_toggle != copy_q) & (state_q == ST_IDLE);
 
+  // gate the request fields and the answer between accesses
+  logic request_clock_enable;
+  logic answer_clock_enable;
+  logic request_clk;
+  logic answer_clk;
+
+  assign request_clock_enable = start;
+  assign answer_clock_enable  = owed_q;
+
+  mdm_clock_gate u_request_gate (
+    .clk     (clk),
+    .enable  (request_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (request_clk)
+  );
+
+  mdm_clock_gate u_answer_gate (
+    .clk     (clk),
+    .enable  (answer_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (answer_clk)
+  );
+
   // take the request and hold its fields for the target
-  always_ff @(posedge clk) begin
+  always_ff @(posedge request_clk) begin
     if (start) begin
       write_q        <= hreq_write;
       index_q        <= hreq_addr[9:2];
@@ -283,7 +307,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge answer_clk) begin
     if (done & owed_q) begin
       hack_rdata <= done_data;
     end
diff -ruN a/rtl/mdm_dechirp.sv b/rtl/mdm_dechirp.sv
--- a/rtl/mdm_dechirp.sv
+++ b/rtl/mdm_dechirp.sv
@@ -3,6 +3,7 @@
 module mdm_dechirp (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [1:0]  cfg_sf,
   input  logic        rx_active,
   input  logic        smp_valid,
@@ -33,8 +34,43 @@
 
   assign accept = smp_valid && rx_active && (drop_count == 9'd0);
 
+  // gate the sample registers
+  logic [1:0] wait_count;
+  logic [7:0] mu;
+  logic [1:0] pending_step;
+  logic [7:0] chip;
+  logic [8:0] square;
+  logic       rx_active_q;
+  logic       rx_fall;
+  logic       loop_clear;
+  logic       sample_clock_enable;
+  logic       sample_clk;
+
+  // delay the receive flag by a cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      rx_active_q <= 1'b0;
+    end else begin
+      rx_active_q <= rx_active;
+    end
+  end
+
+  // An inactive receive path clears these registers in its first cycle, and
+  // the loop hold clears mu and the pending step only while they are not
+  // zero, so neither keeps the clock open through a transmit slot or a search.
+  assign rx_fall = rx_active_q && !rx_active;
+  assign loop_clear = loop_hold && (mu != 8'd0 || pending_step != 2'b00);
+  assign sample_clock_enable = (smp_valid && rx_active) || slip_valid || step_valid || loop_clear || rx_fall;
+
+  mdm_clock_gate u_sample_gate (
+    .clk     (clk),
+    .enable  (sample_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (sample_clk)
+  );
+
+  always_ff @(posedge sample_clk or negedge rst_n) begin
+    if (!rst_n) begin
       drop_count <= 9'd0;
     end else if (!rx_active) begin
       drop_count <= 9'd0;
@@ -47,11 +83,6 @@
 
   // A chip is formed when the sample after x[m] arrives. The next chip needs
   // two more samples, or one and three when mu wraps at a window boundary.
-  logic [1:0]  wait_count;
-  logic [7:0]  mu;
-  logic [1:0]  pending_step;
-  logic [7:0]  chip;
-  logic [8:0]  square;
   logic        trigger;
   logic        window_end;
 
@@ -63,7 +94,7 @@
 
   assign mu_stepped = $signed({2'b00, mu}) + $signed({{5{pending_step[1]}}, pending_step, 3'b000});
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge sample_clk or negedge rst_n) begin
     if (!rst_n) begin
       wait_count <= 2'd2;
       mu <= 8'd0;
@@ -132,7 +163,7 @@
   logic        [11:0] last_i;
   logic        [11:0] last_q;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sample_clk) begin
     if (accept) begin
       last_i <= smp_i;
       last_q <= smp_q;
@@ -171,6 +202,32 @@
     end
   end
 
+  // gate the registers loaded in the steps of a chip
+  logic sequence_flush;
+  logic sequence_clock_enable;
+  logic sequence_clk;
+
+  // The table index loads on every edge, so the clock stays open for one
+  // more cycle after an inactive receive path clears the step, and after reset.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sequence_flush <= 1'b1;
+    end else begin
+      sequence_flush <= rx_fall;
+    end
+  end
+
+  // The step decode repeats busy for steps 1 to 9, which only busy reaches,
+  // so that the enable covers every load condition by itself.
+  assign sequence_clock_enable = busy || (sequence_step != 4'd0 && sequence_step < 4'd10) || sequence_flush;
+
+  mdm_clock_gate u_sequence_gate (
+    .clk     (clk),
+    .enable  (sequence_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (sequence_clk)
+  );
+
   // fold the phase onto the quarter-wave table, cosine then minus sine
   logic [8:0] table_phase;
   logic [7:0] table_offset;
@@ -180,7 +237,7 @@
   assign table_phase = (sequence_step == 4'd0) ? chip_phase : chip_phase - 9'd128;
   assign table_offset = {1'b0, table_phase[6:0]};
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     table_index <= table_phase[7] ? 8'd128 - table_offset : table_offset;
     table_negate <= (table_phase[8] ^ table_phase[7]) ^ (sequence_step != 4'd0);
   end
@@ -197,7 +254,7 @@
 
   assign table_signed = table_negate ? -$signed({1'b0, table_value}) : $signed({1'b0, table_value});
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (sequence_step == 4'd1) begin
       reference_i <= table_signed;
     end
@@ -262,8 +319,13 @@
   assign real_sum = product_q - product;
   assign imag_sum = product_q + product;
 
+  // Keep the multiplier and product_q on the free clock. Between chips they
+  // hold only because their operands do, which the gate proof cannot show.
   always_ff @(posedge clk) begin
     product_q <= product;
+  end
+
+  always_ff @(posedge sequence_clk) begin
     if (sequence_step == 4'd2) begin
       y_i <= 12'($signed(first_i) + step_fraction);
     end
@@ -281,7 +343,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge sequence_clk) begin
     if (sequence_step == 4'd7) begin
       wr_data[15:0] <= 16'(real_sum >>> 8);
     end
diff -ruN a/rtl/mdm_decoder.sv b/rtl/mdm_decoder.sv
--- a/rtl/mdm_decoder.sv
+++ b/rtl/mdm_decoder.sv
@@ -3,6 +3,7 @@
 module mdm_decoder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [1:0]  cfg_sf,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0] slot_number,
@@ -78,8 +79,52 @@
     end
   end
 
+  // pipeline flags that open the clock gates
+  logic        symbol_valid_q;
+  logic        block_ready;
+  logic [5:0]  whitening_count;
+  logic        block_valid;
+  logic        length_valid_q;
+  logic        word_valid_q;
+  logic        close_pending;
+  logic        publish_wait;
+
+  // gate the frame datapath between its events
+  logic symbol_clock_enable;
+  logic block_clock_enable;
+  logic log_clock_enable;
+  logic symbol_clk;
+  logic block_clk;
+  logic log_clk;
+
+  // Take sym_valid and frm_abort in place of symbol_take and abort_take. The
+  // enables then need no frame state and stay shallow for the gating check.
+  assign symbol_clock_enable = sym_valid | frm_start | symbol_valid_q | block_ready | (whitening_count != 6'd0);
+  assign block_clock_enable  = frm_start | block_valid | length_valid_q | word_valid_q;
+  assign log_clock_enable    = frm_start | frm_abort | word_valid_q | close_pending | publish_wait;
+
+  mdm_clock_gate u_symbol_gate (
+    .clk     (clk),
+    .enable  (symbol_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (symbol_clk)
+  );
+
+  mdm_clock_gate u_block_gate (
+    .clk     (clk),
+    .enable  (block_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (block_clk)
+  );
+
+  mdm_clock_gate u_log_gate (
+    .clk     (clk),
+    .enable  (log_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (log_clk)
+  );
+
   // stage 1: carry the decision in
-  logic       symbol_valid_q;
   logic [2:0] symbol_slot_q;
   logic [7:0] symbol_q;
 
@@ -93,15 +138,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge symbol_clk) begin
     if (symbol_take) begin
       symbol_q <= sym_value;
     end
   end
 
   // stage 2: Gray decode into the block store
-  logic [7:0] gray_symbol [8];
-  logic       block_ready;
+  logic [7:0][7:0] gray_symbol;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -111,7 +155,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge symbol_clk) begin
     if (symbol_valid_q) begin
       gray_symbol[symbol_slot_q] <= symbol_q ^ {1'b0, symbol_q[7:1]};
     end
@@ -120,9 +164,8 @@
   // whitening sequence for the next block, generated one bit a cycle
   logic [8:0]  whitening_state;
   logic [31:0] whitening_bits;
-  logic [5:0]  whitening_count;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge symbol_clk or negedge rst_n) begin
     if (!rst_n) begin
       whitening_state <= 9'h1FF;
       whitening_bits  <= '0;
@@ -143,19 +186,22 @@
 
   // stage 3: de-interleave, Hamming decode and de-whiten
   logic [7:0]  codeword [8];
+  logic [7:0]  symbol_bits;
   logic [3:0]  nibble [8];
   logic [31:0] nibbles_aligned;
   logic [31:0] block_data;
-  logic        block_valid;
 
-  // bit j of codeword m comes from bit (m - j) mod SF of symbol j
+  // Bit j of codeword m comes from bit (m - j) mod SF of symbol j. Each symbol
+  // is copied to symbol_bits first, because Icarus rejects a bit select by a
+  // loop index on the packed symbol store.
   always_comb begin
     for (int m = 0; m < 8; m++) begin
       for (int j = 0; j < 8; j++) begin
+        symbol_bits = gray_symbol[j];
         case (sf_code)
-          2'd0:    codeword[m][j] = (m < 6) ? gray_symbol[j][(m - j + 12) % 6] : 1'b0;
-          2'd1:    codeword[m][j] = (m < 7) ? gray_symbol[j][(m - j + 14) % 7] : 1'b0;
-          default: codeword[m][j] = gray_symbol[j][(m - j + 16) % 8];
+          2'd0:    codeword[m][j] = (m < 6) ? symbol_bits[(m - j + 12) % 6] : 1'b0;
+          2'd1:    codeword[m][j] = (m < 7) ? symbol_bits[(m - j + 14) % 7] : 1'b0;
+          default: codeword[m][j] = symbol_bits[(m - j + 16) % 8];
         endcase
       end
     end
@@ -185,7 +231,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge symbol_clk) begin
     if (block_ready) begin
       block_data <= nibbles_aligned ^ whitening_bits;
     end
@@ -249,12 +295,10 @@
   assign log_need = {1'b0, rxlog_wptr - rxlog_rptr} + {5'd0, length_words} + 10'd1;
 
   logic [31:0] word_q;
-  logic        word_valid_q;
   logic        word_last_q;
   logic [3:0]  word_index_q;
   logic [15:0] crc_received;
   logic        crc_valid_q;
-  logic        length_valid_q;
   logic [7:0]  length_byte_q;
   logic [4:0]  frame_words;
   logic        frame_length_bad;
@@ -263,32 +307,37 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      word_valid_q   <= 1'b0;
+      word_last_q    <= 1'b0;
+      word_index_q   <= 4'd0;
+      crc_valid_q    <= 1'b0;
+      length_valid_q <= 1'b0;
+      final_block    <= 1'b0;
+    end else begin
+      word_valid_q   <= word_found & ~abort_take;
+      word_last_q    <= last_word;
+      word_index_q   <= word_index;
+      crc_valid_q    <= crc_found & ~abort_take;
+      length_valid_q <= block_valid & first_block & ~abort_take;
+
+      // the next block is the last when the CRC ends in it
+      final_block <= length_known & ~first_block & item_ends & (item_is_crc | (last_word & crc_follows));
+    end
+  end
+
+  always_ff @(posedge block_clk or negedge rst_n) begin
+    if (!rst_n) begin
       first_block      <= 1'b1;
       length_known     <= 1'b0;
       item_is_crc      <= 1'b0;
       item_left        <= 4'd0;
       words_left       <= 4'd0;
       word_index       <= 4'd0;
-      word_valid_q     <= 1'b0;
-      word_last_q      <= 1'b0;
-      word_index_q     <= 4'd0;
-      crc_valid_q      <= 1'b0;
-      length_valid_q   <= 1'b0;
       frame_words      <= 5'd0;
       frame_length_bad <= 1'b0;
       log_space        <= 1'b0;
       last_held        <= 1'b0;
-      final_block      <= 1'b0;
     end else begin
-      word_valid_q   <= word_found & ~abort_take;
-      word_last_q    <= last_word;
-      word_index_q   <= word_index;
-      crc_valid_q    <= crc_found & ~abort_take;
-      length_valid_q <= block_valid & first_block & ~abort_take;
-
-      // the next block is the last when the CRC ends in it
-      final_block <= length_known & ~first_block & item_ends & (item_is_crc | (last_word & crc_follows));
-
       if (frm_start) begin
         first_block  <= 1'b1;
         length_known <= 1'b0;
@@ -321,7 +370,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge block_clk) begin
     if (word_found) begin
       word_q <= word_next;
     end
@@ -338,7 +387,6 @@
   logic [15:0] crc;
   logic [15:0] crc_after_length;
   logic [15:0] crc_after_word;
-  logic        close_pending;
   logic        link_ack;
   logic [7:0]  link_seq;
 
@@ -356,12 +404,18 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      crc           <= 16'hFFFF;
       close_pending <= 1'b0;
-      link_ack      <= 1'b0;
-      link_seq      <= 8'd0;
     end else begin
       close_pending <= crc_valid_q & ~abort_take;
+    end
+  end
+
+  always_ff @(posedge block_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crc      <= 16'hFFFF;
+      link_ack <= 1'b0;
+      link_seq <= 8'd0;
+    end else begin
       if (frm_start) begin
         crc      <= 16'hFFFF;
         link_ack <= 1'b0;
@@ -428,6 +482,7 @@
   mdm_cf_queue #(.DEPTH(16)) u_queue (
     .clk          (clk),
     .rst_n        (rst_n),
+    .scan_en      (scan_en),
     .push         (push),
     .push_data    (push_data),
     .push_last    (push_last),
@@ -443,7 +498,7 @@
   // frame end slot, taken with the final symbol decision
   logic [7:0] end_slot;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge symbol_clk) begin
     if (final_take) begin
       end_slot <= slot_number[7:0];
     end
@@ -451,7 +506,6 @@
 
   // log writes, header last, then publish
   logic header_written;
-  logic publish_wait;
   logic overrun_close;
   logic frame_skipped;
 
@@ -461,20 +515,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       log_en          <= 1'b0;
-      log_addr        <= 8'd0;
-      log_wdata       <= 32'd0;
       header_written  <= 1'b0;
       publish_wait    <= 1'b0;
-      rxlog_wptr      <= 9'd0;
       ack_valid       <= 1'b0;
-      ack_seq         <= 8'd0;
       ev_frame_logged <= 1'b0;
       ev_log_drop     <= 1'b0;
       ev_crc_error    <= 1'b0;
-      stat_rx_good    <= 16'd0;
-      stat_rx_crc     <= 16'd0;
-      stat_rx_drop    <= 16'd0;
-      stat_cf_overrun <= 16'd0;
     end else begin
       log_en          <= 1'b0;
       header_written  <= 1'b0;
@@ -486,16 +532,52 @@
 
       // write a payload word as soon as it is decoded
       if (word_valid_q && log_space && !abort_take) begin
-        log_en    <= 1'b1;
-        log_addr  <= rxlog_wptr[7:0] + 8'd1 + {4'd0, word_index_q};
-        log_wdata <= word_q;
+        log_en <= 1'b1;
       end
 
       // close a decoded frame
       if (close_pending) begin
         ack_valid    <= frame_good & link_ack;
-        ack_seq      <= link_seq;
         ev_crc_error <= ~frame_good;
+        if (log_space) begin
+          log_en         <= 1'b1;
+          header_written <= 1'b1;
+        end else begin
+          ev_log_drop <= 1'b1;
+        end
+      end
+
+      // count a frame cut by an abort once its length has been taken
+      if (abort_take && length_known) begin
+        ev_log_drop <= 1'b1;
+      end
+
+      // publish once the header write has landed
+      if (publish_wait) begin
+        ev_frame_logged <= 1'b1;
+      end
+    end
+  end
+
+  // hold the log address, data, pointer and counters on the gated clock
+  always_ff @(posedge log_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      log_addr        <= 8'd0;
+      log_wdata       <= 32'd0;
+      rxlog_wptr      <= 9'd0;
+      ack_seq         <= 8'd0;
+      stat_rx_good    <= 16'd0;
+      stat_rx_crc     <= 16'd0;
+      stat_rx_drop    <= 16'd0;
+      stat_cf_overrun <= 16'd0;
+    end else begin
+      if (word_valid_q && log_space && !abort_take) begin
+        log_addr  <= rxlog_wptr[7:0] + 8'd1 + {4'd0, word_index_q};
+        log_wdata <= word_q;
+      end
+
+      if (close_pending) begin
+        ack_seq <= link_seq;
         if (frame_good) begin
           if (stat_rx_good != 16'hFFFF) begin
             stat_rx_good <= stat_rx_good + 16'd1;
@@ -506,30 +588,23 @@
           end
         end
         if (log_space) begin
-          log_en         <= 1'b1;
-          log_addr       <= rxlog_wptr[7:0];
-          log_wdata      <= {frame_good, 7'd0, end_slot, 8'd0, 3'd0, frame_words};
-          header_written <= 1'b1;
+          log_addr  <= rxlog_wptr[7:0];
+          log_wdata <= {frame_good, 7'd0, end_slot, 8'd0, 3'd0, frame_words};
         end else begin
-          ev_log_drop <= 1'b1;
           if (stat_rx_drop != 16'hFFFF) begin
             stat_rx_drop <= stat_rx_drop + 16'd1;
           end
         end
       end
 
-      // count a frame cut by an abort once its length has been taken
       if (abort_take && length_known) begin
-        ev_log_drop <= 1'b1;
         if (stat_rx_drop != 16'hFFFF) begin
           stat_rx_drop <= stat_rx_drop + 16'd1;
         end
       end
 
-      // publish once the header write has landed
       if (publish_wait) begin
-        rxlog_wptr      <= rxlog_wptr + {4'd0, frame_words} + 9'd1;
-        ev_frame_logged <= 1'b1;
+        rxlog_wptr <= rxlog_wptr + {4'd0, frame_words} + 9'd1;
       end
 
       if ((overrun_close || frame_skipped) && stat_cf_overrun != 16'hFFFF) begin
diff -ruN a/rtl/mdm_detector.sv b/rtl/mdm_detector.sv
--- a/rtl/mdm_detector.sv
+++ b/rtl/mdm_detector.sv
@@ -3,6 +3,7 @@
 module mdm_detector (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [1:0]  cfg_sf,
   input  logic [7:0]  cfg_sync_a,
   input  logic [7:0]  cfg_sync_b,
@@ -105,10 +106,34 @@
     end
   end
 
+  // gate the bin pipeline up to the sum
+  logic [1:0] magnitude_flush;
+  logic       bin_clock_enable;
+  logic       bin_clk;
+
+  // The magnitude's registers load on every edge, so reset keeps the clock
+  // open for two cycles to settle them on zero operands.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude_flush <= 2'b11;
+    end else begin
+      magnitude_flush <= {magnitude_flush[0], 1'b0};
+    end
+  end
+
+  assign bin_clock_enable = bin_valid0 || valid1 || valid2 || valid3 || magnitude_flush != 2'b00;
+
+  mdm_clock_gate u_bin_gate (
+    .clk     (clk),
+    .enable  (bin_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (bin_clk)
+  );
+
   logic [7:0] index1;
   logic [7:0] index3;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bin_clk) begin
     if (valid1) begin
       index1 <= bin_index0;
     end
@@ -122,13 +147,16 @@
   logic signed [15:0] operand_q;
   logic [31:0]        magnitude;
 
-  assign operand_i = valid1 ? bin_i1 : bin_i0;
-  assign operand_q = valid1 ? bin_q1 : bin_q0;
+  // Hold the operands at zero outside the two bin cycles. The engines load
+  // their bin outputs in every stage of a transform, and the magnitude is
+  // read only in the last one.
+  assign operand_i = valid1 ? bin_i1 : bin_valid0 ? bin_i0 : 16'sd0;
+  assign operand_q = valid1 ? bin_q1 : bin_valid0 ? bin_q0 : 16'sd0;
 
   mdm_square_sum #(
     .WIDTH (16)
   ) u_magnitude (
-    .clk    (clk),
+    .clk    (bin_clk),
     .x      (operand_i),
     .y      (operand_q),
     .result (magnitude)
@@ -139,7 +167,7 @@
   logic [31:0] magnitude1;
   logic [32:0] sum;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge bin_clk) begin
     if (valid2) begin
       magnitude0 <= magnitude;
     end
@@ -220,8 +248,21 @@
   assign direction0 = (lower0 > upper0) ? 2'b01 : (lower0 < upper0) ? 2'b11 : 2'b00;
   assign direction1 = (lower1 > upper1) ? 2'b01 : (lower1 < upper1) ? 2'b11 : 2'b00;
 
+  // gate the peak search and the transform statistics
+  logic peak_clock_enable;
+  logic peak_clk;
+
+  assign peak_clock_enable = valid4 || bin_valid0 || bin_valid1 || done0 || done1;
+
+  mdm_clock_gate u_peak_gate (
+    .clk     (clk),
+    .enable  (peak_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (peak_clk)
+  );
+
   // update the peak and its neighbours
-  always_ff @(posedge clk) begin
+  always_ff @(posedge peak_clk) begin
     if (valid4) begin
       history0_1 <= magnitude0;
       history0_2 <= history0_1;
@@ -322,7 +363,22 @@
   assign near_zero = from_zero == 8'd0 || from_zero == 8'd1 || from_zero == bin_last;
   assign near_sync_a = from_sync_a == 8'd0 || from_sync_a == 8'd1 || from_sync_a == bin_last;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // gate the frame state
+  logic frame_clock_enable;
+  logic frame_clk;
+
+  // An inactive receive path opens the clock only while the state is left to
+  // clear, so it does not hold the gate open through a transmit slot.
+  assign frame_clock_enable = last_decided || slot_start || frm_done || slip_valid || step_valid || sym_valid || frm_start || frm_abort || (!rx_active && (state != SEARCH || lock_count != 2'd0 || discard));
+
+  mdm_clock_gate u_frame_gate (
+    .clk     (clk),
+    .enable  (frame_clock_enable),
+    .scan_en (scan_en),
+    .gclk    (frame_clk)
+  );
+
+  always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= SEARCH;
       lock_count <= 2'd0;
@@ -427,16 +483,22 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       transform_cycles <= 13'd0;
-      longest0 <= 13'd0;
-      longest1 <= 13'd0;
-      stat_fft0_count <= 32'd0;
-      stat_fft1_count <= 32'd0;
     end else begin
       if (start_now) begin
         transform_cycles <= 13'd1;
       end else if (transform_cycles != 13'h1fff) begin
         transform_cycles <= transform_cycles + 13'd1;
       end
+    end
+  end
+
+  always_ff @(posedge peak_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      longest0 <= 13'd0;
+      longest1 <= 13'd0;
+      stat_fft0_count <= 32'd0;
+      stat_fft1_count <= 32'd0;
+    end else begin
       if (bin_valid0 && bin_index0 == bin_last && transform_cycles > longest0) begin
         longest0 <= transform_cycles;
       end
diff -ruN a/rtl/mdm_encoder.sv b/rtl/mdm_encoder.sv
--- a/rtl/mdm_encoder.sv
+++ b/rtl/mdm_encoder.sv
@@ -3,6 +3,7 @@
 module mdm_encoder (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [1:0]  cfg_sf,
   input  logic [7:0]  cfg_sync_a,
   input  logic [7:0]  cfg_sync_b,
@@ -36,6 +37,9 @@
     PADDING
   } part_t;
 
+  // gated frame clock
+  logic frame_clk;
+
   // request latch; a request may arrive while the previous frame's tail is still coded
   logic       request_pending;
   logic [8:0] request_start;
@@ -46,7 +50,7 @@
 
   assign frame_begin = request_pending & (phase == IDLE);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
       request_pending <= 1'b0;
       request_start   <= 9'd0;
@@ -101,11 +105,13 @@
 
   assign read_issue = (phase != IDLE) & ~word_ready & ~rd_en & ~read_stage1 & ~read_stage2 & (reads_left != 7'd0);
 
+  // Keep word_data on the free clock, because it follows rd_data in every
+  // cycle and its input is not known to hold.
   always_ff @(posedge clk) begin
     word_data <= rd_data;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
       rd_en       <= 1'b0;
       rd_addr     <= 9'd0;
@@ -168,6 +174,23 @@
   assign nibble_step      = (phase == FILL) & nibble_available;
   assign word_consumed    = nibble_step & (part == PAYLOAD) & (nibble_index == 3'd7);
 
+  // Open the frame clock in every cycle that can change a frame register,
+  // and in reset, so that a reset already low at the first clock edge still
+  // reaches the bank.
+  logic emit_load;
+  logic frame_enable;
+
+  assign emit_load    = (phase != IDLE) & (phase != FILL) & out_load;
+  assign frame_enable = tx_req | frame_begin | read_issue | rd_en | read_stage1 | read_stage2 | read_last1 | read_last2
+                      | tx_done | nibble_step | sym_valid | emit_load | ~rst_n;
+
+  mdm_clock_gate u_frame_gate (
+    .clk     (clk),
+    .enable  (frame_enable),
+    .scan_en (scan_en),
+    .gclk    (frame_clk)
+  );
+
   mdm_crc24_update #(.WIDTH(4)) u_crc (
     .crc_in  (crc),
     .data    (raw_nibble),
@@ -196,8 +219,9 @@
     .codeword (codeword_new)
   );
 
-  // block of SF codewords; while emitting, entry i holds codeword (i + j) mod SF shifted right by j
-  logic [7:0] block [8];
+  // Block of SF codewords; while emitting, entry i holds codeword (i + j) mod SF shifted right by j.
+  // The block is a packed array, so that it is read as flops behind the gate and not as a memory.
+  logic [7:0][7:0] block;
   logic [2:0] fill_index;
   logic [2:0] emit_index;
   logic       final_block;
@@ -207,9 +231,16 @@
 
   assign block_full = nibble_step & ({1'b0, fill_index} == sf - 4'd1);
 
+  // Each codeword is copied out before its bit is taken, because the
+  // four-state simulator takes no loop variable as the index of a packed
+  // array's bit.
+  logic [7:0] block_row;
+
   always_comb begin
+    block_row = '0;
     for (int i = 0; i < 8; i++) begin
-      interleaved[i] = ({1'b0, 3'(i)} < sf) ? block[i][0] : 1'b0;
+      block_row      = block[i];
+      interleaved[i] = ({1'b0, 3'(i)} < sf) ? block_row[0] : 1'b0;
     end
   end
 
@@ -220,7 +251,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge frame_clk) begin
     if (nibble_step) begin
       block[fill_index] <= codeword_new;
     end else if (phase == EMIT && out_load) begin
@@ -234,7 +265,7 @@
   end
 
   // frame sequence
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge frame_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase           <= IDLE;
       sf_code         <= 2'd0;
diff -ruN a/rtl/mdm_host_if.sv b/rtl/mdm_host_if.sv
--- a/rtl/mdm_host_if.sv
+++ b/rtl/mdm_host_if.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        rst_clk_n,
   input  logic        xrst_n,
+  input  logic        scan_en,
 
   input  logic        hsel,
   input  logic [13:0] haddr,
@@ -338,8 +339,38 @@
   assign hreadyout = hreadyout_q;
   assign hresp     = hresp_q;
 
+  // Open the transfer clock when a transfer is accepted and in the data
+  // phase cycles that load read or write data. accept comes from the
+  // address phase inputs, so this enable is timed from the ports.
+  // Every gate is also open while its reset is low, so that a reset which
+  // is already low when the clock starts still reaches the bank.
+  logic transfer_enable;
+  logic transfer_clk;
+
+  assign transfer_enable = accept | (state_q == ST_REG_READ) | ((state_q == ST_CORE_WAIT) & core_done) | (state_q == ST_WRITE) | ~rst_n;
+
+  mdm_clock_gate u_transfer_gate (
+    .clk     (clk),
+    .enable  (transfer_enable),
+    .scan_en (scan_en),
+    .gclk    (transfer_clk)
+  );
+
+  // open the configuration clock only for a register write
+  logic config_enable;
+  logic config_clk;
+
+  assign config_enable = (state_q == ST_REG_WRITE) | ~rst_n;
+
+  mdm_clock_gate u_config_gate (
+    .clk     (clk),
+    .enable  (config_enable),
+    .scan_en (scan_en),
+    .gclk    (config_clk)
+  );
+
   // hold the accepted transfer
-  always_ff @(posedge clk) begin
+  always_ff @(posedge transfer_clk) begin
     if (accept) begin
       dp_addr_q  <= haddr;
       dp_be_q    <= byte_enable;
@@ -362,7 +393,7 @@
   end
 
   // take write data in the first data phase cycle
-  always_ff @(posedge clk) begin
+  always_ff @(posedge transfer_clk) begin
     if (state_q == ST_WRITE) begin
       write_data_q <= hwdata;
     end
@@ -437,7 +468,7 @@
   end
 
   // select read data
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge transfer_clk or negedge rst_n) begin
     if (!rst_n) begin
       source_q <= SOURCE_DATA;
       data_q   <= 32'd0;
@@ -462,7 +493,7 @@
   end
 
   // write host registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       rx_en_q      <= 1'b0;
       tx_en_q      <= 1'b0;
diff -ruN a/rtl/mdm_scheduler.sv b/rtl/mdm_scheduler.sv
--- a/rtl/mdm_scheduler.sv
+++ b/rtl/mdm_scheduler.sv
@@ -5,6 +5,7 @@
   input  logic        rst_n,
   input  logic        rst_clk_n,
   input  logic        xrst_n,
+  input  logic        scan_en,
   input  logic        adc_up,
   input  logic        adc_clk,
   /* verilator lint_off UNUSEDSIGNAL */
@@ -130,6 +131,24 @@
   assign following_number = load_pending ? load_value : next_number + 16'd1;
   assign begin_divide     = ((state == IDLE) & cfg_sched_en & adc_up) | (acknowledged & next_run);
 
+  // Open the walk clock while the table is walked, on the events that load
+  // the slot, the host value or the cut count, and in either reset. It stays
+  // closed while the next slot waits for the adc side, which is most of
+  // every slot. The reset terms let a reset already low at the first clock
+  // edge reach the bank.
+  logic walk_enable;
+  logic walk_clk;
+
+  assign walk_enable = begin_divide | acknowledged | (state == DIVIDE) | sched_read | (|fetch_delay) | slot_load | ev_tx_cut
+                     | ~xrst_n | ~rst_n;
+
+  mdm_clock_gate u_walk_gate (
+    .clk     (clk),
+    .enable  (walk_enable),
+    .scan_en (scan_en),
+    .gclk    (walk_clk)
+  );
+
   // reduce the slot number modulo each table length, one bit per cycle
   assign slot_partial = {slot_index, next_number[4'd15 - divide_count]};
   assign hop_partial  = {hop_index, next_number[4'd15 - divide_count]};
@@ -137,7 +156,7 @@
   assign hop_reduced  = (hop_partial > {1'b0, hop_divisor}) ? 8'(hop_partial - {1'b0, hop_divisor} - 9'd1) : hop_partial[7:0];
 
   // walk the table
-  always_ff @(posedge clk or negedge xrst_n) begin
+  always_ff @(posedge walk_clk or negedge xrst_n) begin
     if (!xrst_n) begin
       state        <= IDLE;
       divide_count <= '0;
@@ -147,7 +166,6 @@
       hop_index    <= '0;
       next_number  <= '0;
       fetch_delay  <= '0;
-      req_toggle   <= 1'b0;
     end else begin
       fetch_delay <= {fetch_delay[1:0], sched_read & (state == FETCH)};
       if (begin_divide) begin
@@ -172,15 +190,28 @@
           state <= FETCH;
         end
       end else if (fetch_delay[2]) begin
-        state      <= HANDOVER;
-        req_toggle <= ~req_toggle;
+        state <= HANDOVER;
       end
     end
   end
 
-  // take a host write to SLOT at the next numbering
+  // Toggle the request on the free clock, because it crosses to clk_adc.
+  // It flips exactly where the walk enters HANDOVER.
+  logic handover_start;
+
+  assign handover_start = ~begin_divide & ~acknowledged & (state != DIVIDE) & fetch_delay[2];
+
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
+      req_toggle <= 1'b0;
+    end else if (handover_start) begin
+      req_toggle <= ~req_toggle;
+    end
+  end
+
+  // take a host write to SLOT at the next numbering
+  always_ff @(posedge walk_clk or negedge xrst_n) begin
+    if (!xrst_n) begin
       load_pending <= 1'b0;
       load_value   <= '0;
     end else if (slot_load) begin
@@ -210,13 +241,19 @@
   // publish the slot that has started
   always_ff @(posedge clk or negedge xrst_n) begin
     if (!xrst_n) begin
-      slot_start  <= 1'b0;
-      slot_number <= '0;
-      slot_kind   <= '0;
-      ev_tx_cut   <= 1'b0;
+      slot_start <= 1'b0;
+      ev_tx_cut  <= 1'b0;
     end else begin
       slot_start <= acknowledged & next_run;
       ev_tx_cut  <= acknowledged & report_cut;
+    end
+  end
+
+  always_ff @(posedge walk_clk or negedge xrst_n) begin
+    if (!xrst_n) begin
+      slot_number <= '0;
+      slot_kind   <= '0;
+    end else begin
       if (acknowledged) begin
         slot_kind <= next_run ? next_kind : 2'd0;
         if (next_run) begin
@@ -232,16 +269,23 @@
   // took or gave in the slot before.
   assign rx_active = (slot_kind == 2'd1) & cfg_rx_en & ~slot_start;
 
-  // count cut frames and report adc resets
-  always_ff @(posedge clk or negedge rst_n) begin
+  // count cut frames
+  always_ff @(posedge walk_clk or negedge rst_n) begin
     if (!rst_n) begin
-      stat_tx_cut     <= '0;
-      adc_up_q        <= 1'b0;
-      adc_reset_event <= 1'b0;
+      stat_tx_cut <= '0;
     end else begin
       if (ev_tx_cut & (stat_tx_cut != 16'hffff)) begin
         stat_tx_cut <= stat_tx_cut + 16'd1;
       end
+    end
+  end
+
+  // report adc resets
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      adc_up_q        <= 1'b0;
+      adc_reset_event <= 1'b0;
+    end else begin
       adc_up_q        <= adc_up;
       adc_reset_event <= adc_up_q & ~adc_up;
     end
diff -ruN a/rtl/mdm_top.sv b/rtl/mdm_top.sv
--- a/rtl/mdm_top.sv
+++ b/rtl/mdm_top.sv
@@ -147,6 +147,7 @@
     .rst_n          (host_rst_n),
     .rst_clk_n      (host_rst_clk_n),
     .xrst_n         (xh_host_rst_n),
+    .scan_en        (scan_en),
     .hsel           (hsel),
     .haddr          (haddr),
     .htrans         (htrans),
@@ -235,6 +236,7 @@
     .clk              (core_clk),
     .rst_n            (core_rst_n),
     .xrst_n           (xh_core_rst_n),
+    .scan_en          (scan_en),
     .hreq_toggle      (hreq_toggle),
     .hreq_write       (hreq_write),
     .hreq_addr        (hreq_addr),
@@ -344,6 +346,7 @@
     .rst_n           (core_rst_n),
     .rst_clk_n       (core_rst_clk_n),
     .xrst_n          (xa_core_rst_n),
+    .scan_en         (scan_en),
     .adc_up          (adc_up_core),
     .adc_clk         (adc_clk),
     .adc_rst_n       (adc_rst_n),
@@ -430,6 +433,7 @@
   mdm_dechirp u_dechirp0 (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .cfg_sf      (cfg_sf),
     .rx_active   (rx_active),
     .smp_valid   (smp_rd_valid),
@@ -449,6 +453,7 @@
   mdm_dechirp u_dechirp1 (
     .clk         (core_clk),
     .rst_n       (core_rst_n),
+    .scan_en     (scan_en),
     .cfg_sf      (cfg_sf),
     .rx_active   (rx_active),
     .smp_valid   (smp_rd_valid),
@@ -567,6 +572,7 @@
   mdm_detector u_detector (
     .clk              (core_clk),
     .rst_n            (core_rst_n),
+    .scan_en          (scan_en),
     .cfg_sf           (cfg_sf),
     .cfg_sync_a       (cfg_sync_a),
     .cfg_sync_b       (cfg_sync_b),
@@ -612,6 +618,7 @@
   mdm_decoder u_decoder (
     .clk             (core_clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .cfg_sf          (cfg_sf),
     .slot_number     (slot_number),
     .sym_valid       (sym_valid),
@@ -697,6 +704,7 @@
   mdm_encoder u_encoder (
     .clk          (core_clk),
     .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
     .cfg_sf       (cfg_sf),
     .cfg_sync_a   (cfg_sync_a),
     .cfg_sync_b   (cfg_sync_b),
