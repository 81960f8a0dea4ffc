// Converter crossing reset testbench

`timescale 1ps/1ps

module mdm_crossing_reset_tb;

  localparam time CORE_HALF   = 4348;
  localparam time CORE_PERIOD = 2 * CORE_HALF;
  localparam time ADC_PHASE   = 3217;
  localparam time WATCHDOG    = 64'd5_000_000_000;

  // A change may reach a synchronizer up to the bound on crossing paths
  // after it leaves its flop, so an edge that comes sooner can still take
  // the old value.
  localparam time CROSSING_BOUND = 8400;

  localparam int  REPEATS       = 12;
  localparam int  TRAFFIC_EDGES = 40;
  localparam int  MIN_TAKES     = 4;
  localparam int  UP_LIMIT      = 400;
  localparam int  SYMBOL_BITS   = 9;
  localparam logic [15:0] SAMPLE_MARK = 16'hC0DE;

  // clocks and resets
  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic clk_adc    = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic rst_adc_n  = 1'b0;
  int   adc_period = 39062;
  int   seed       = 1;

  // Toggle clk_core and hclk in one process, so that their rising edges fall
  // in the same simulation step as they do at the pins.
  always begin
    #CORE_HALF;
    clk_core = ~clk_core;
    if (clk_core) begin
      hclk = ~hclk;
    end
  end

  initial begin
    #ADC_PHASE;
    forever begin
      clk_adc = 1'b1;
      #(adc_period / 2);
      clk_adc = 1'b0;
      #(adc_period - adc_period / 2);
    end
  end

  // reset controller outputs
  logic core_rst_n;
  logic adc_rst_n;
  logic xa_core_rst_n;
  logic xa_adc_rst_n;
  logic xh_ack_rst_n;
  logic xh_host_next_n;
  logic adc_up_core;
  logic core_up_adc;

  // The runner defines the *_RESET macros for the reset ports that the
  // release's controller has.
  mdm_reset_ctrl u_reset_ctrl (
    .core_clk       (clk_core),
    .host_clk       (hclk),
    .adc_clk        (clk_adc),
    .rst_core_n     (rst_core_n),
    .hresetn        (hresetn),
    .rst_adc_n      (rst_adc_n),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .core_rst_clk_n (),
    .host_rst_n     (),
    .host_rst_clk_n (),
    .adc_rst_n      (adc_rst_n),
    .xa_core_rst_n  (xa_core_rst_n),
    .xa_adc_rst_n   (xa_adc_rst_n),
    .xh_core_rst_n  (),
`ifdef RESET_CTRL_ACK_RESET
    .xh_ack_rst_n   (xh_ack_rst_n),
`endif
    .xh_host_rst_n  (),
`ifdef RESET_CTRL_NEXT_RESET
    .xh_host_next_n (xh_host_next_n),
`endif
    .adc_up_core    (adc_up_core),
    .core_up_adc    (core_up_adc),
    .core_up_host   (),
    .adc_up_host    ()
  );

  // sample path, clk_adc to clk_core, popped whenever a word is there
  logic        sample_want = 1'b0;
  logic        sample_wr_valid;
  logic [47:0] sample_wr_data = '0;
  logic        sample_wr_full;
  logic        sample_rd_valid;
  logic [47:0] sample_rd_data;

  assign sample_wr_valid = sample_want & adc_rst_n;

  mdm_async_fifo #(.WIDTH(48)) u_sample_fifo (
    .wr_clk   (clk_adc),
    .wr_rst_n (xa_adc_rst_n),
    .wr_valid (sample_wr_valid),
    .wr_data  (sample_wr_data),
    .wr_full  (sample_wr_full),
    .rd_clk   (clk_core),
    .rd_rst_n (xa_core_rst_n),
    .rd_pop   (sample_rd_valid),
    .rd_data  (sample_rd_data),
    .rd_valid (sample_rd_valid)
  );

  // symbol path, clk_core to clk_adc
  logic                   symbol_want = 1'b0;
  logic                   symbol_ready = 1'b0;
  logic                   symbol_wr_valid;
  logic [SYMBOL_BITS-1:0] symbol_wr_data = '0;
  logic                   symbol_wr_full;
  logic                   symbol_rd_pop;
  logic                   symbol_rd_valid;
  logic [SYMBOL_BITS-1:0] symbol_rd_data;

  assign symbol_wr_valid = symbol_want & core_rst_n;
  assign symbol_rd_pop   = symbol_ready & symbol_rd_valid & adc_rst_n;

  mdm_async_fifo #(.WIDTH(SYMBOL_BITS)) u_symbol_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (xa_core_rst_n),
    .wr_valid (symbol_wr_valid),
    .wr_data  (symbol_wr_data),
    .wr_full  (symbol_wr_full),
    .rd_clk   (clk_adc),
    .rd_rst_n (xa_adc_rst_n),
    .rd_pop   (symbol_rd_pop),
    .rd_data  (symbol_rd_data),
    .rd_valid (symbol_rd_valid)
  );

  // checks and failures
  string case_name = "power-up";
  int    checks    = 0;
  int    failures  = 0;
  int    lines     = 0;
  string printed [$];
  bit    checking  = 1'b0;

  // Print each failure text once, with the detail of its first occurrence.
  function automatic void fail(input string text, input string detail);
    string line;
    failures++;
    line = $sformatf("%s: %s", case_name, text);
    foreach (printed[index]) begin
      if (printed[index] == line) begin
        return;
      end
    end
    printed.push_back(line);
    lines++;
    $display("CROSSING RESET FAIL %s", line);
    $display("crossing_reset: detail: %s at %0t ps", detail, $time);
  endfunction

  function automatic bit check(input bit ok, input string text, input string detail);
    checks++;
    if (!ok) begin
      fail(text, detail);
    end
    return ok;
  endfunction

  function automatic int random_below(input int limit);
    return int'($unsigned($random(seed)) % limit);
  endfunction

  // Synchronizer resolution. When the input of a synchronizer's first
  // stage changed less than the crossing bound before an edge, the stage
  // takes the new value at that edge or, by a seeded coin, one edge later:
  // the bench writes the old value back 1 ps after the edge, before the
  // second stage can sample it. A reset synchronizer's release is treated
  // alike. The runner lists every synchronizer of the units in
  // crossing_syncs.svh.
  int late_count = 0;

  bit late_on = 1'b1;

  function automatic bit late_now(input time changed_at, input logic previous, input logic current);
    if (!late_on || changed_at == 0 || $time - changed_at >= CROSSING_BOUND || previous === current) begin
      return 1'b0;
    end
    if (random_below(2) == 0) begin
      return 1'b0;
    end
    late_count++;
    return 1'b1;
  endfunction

`define SYNC_LATE(NAME, PATH) \
  if (1) begin : NAME \
    time  changed_at = 0; \
    logic previous = 1'bx; \
    logic current = 1'bx; \
    always @(PATH.d) begin \
      previous = current; \
      current = PATH.d; \
      changed_at = $time; \
    end \
    always @(posedge PATH.clk) begin \
      if (PATH.rst_n === 1'b1 && late_now(changed_at, previous, current)) begin \
        #1; \
        if (PATH.rst_n === 1'b1) begin \
          PATH.sync_stage1_q = previous; \
        end \
      end \
    end \
  end

`define RESET_SYNC_LATE(NAME, PATH) \
  if (1) begin : NAME \
    time changed_at = 0; \
    always @(posedge PATH.rst_in_n) begin \
      changed_at = $time; \
    end \
    always @(posedge PATH.clk) begin \
      if (PATH.rst_in_n === 1'b1 && PATH.sync_stage1_q === 1'b0 && late_now(changed_at, 1'b0, 1'b1)) begin \
        #1; \
        if (PATH.rst_in_n === 1'b1) begin \
          PATH.sync_stage1_q = 1'b0; \
        end \
      end \
    end \
  end

`include "crossing_syncs.svh"

  // Writers number their words. A word counts as written when the FIFO's
  // write side takes it. Words taken while that side is in reset are lost.
  int sample_next = 1;
  int symbol_next = 1;

  always @(posedge clk_adc) begin
    if (sample_wr_valid === 1'b1 && sample_wr_full === 1'b0) begin
      sample_next++;
    end
    #1;
    sample_want    = random_below(2) == 1;
    sample_wr_data = {SAMPLE_MARK, 32'(sample_next)};
  end

  always @(posedge clk_core) begin
    if (symbol_wr_valid === 1'b1 && symbol_wr_full === 1'b0) begin
      symbol_next++;
    end
    #1;
    symbol_want    = random_below(2) == 1;
    symbol_wr_data = SYMBOL_BITS'(symbol_next);
  end

  // A reader that restarts may begin only at a word written after the
  // crossing's release: after its own half last cleared and after the
  // writer's half last left reset.
  int sample_from = 1;
  int symbol_from = 1;

  always @(negedge xa_core_rst_n) begin
    sample_from = sample_next;
  end

  always @(posedge xa_adc_rst_n) begin
    sample_from = sample_next;
  end

  always @(negedge xa_adc_rst_n) begin
    symbol_from = symbol_next;
  end

  always @(posedge xa_core_rst_n) begin
    symbol_from = symbol_next;
  end

  // Each reader forgets its place while its domain or its half is in reset.
  int sample_last  = -1;
  int symbol_last  = -1;
  int sample_takes = 0;
  int symbol_takes = 0;

  always @(negedge core_rst_n or negedge xa_core_rst_n) begin
    sample_last = -1;
  end

  always @(negedge adc_rst_n or negedge xa_adc_rst_n) begin
    symbol_last = -1;
  end

  // Judge one word that a running reader took: the next number after its
  // previous word, or on a restart a word written after the release.
  task automatic judge(input string fifo, input string reader, input bit known, input int word, input int next,
                       input int from, inout int last, inout int takes);
    if (!check(known, $sformatf("%s: the %s reader took an unknown word", fifo, reader),
               $sformatf("%s word unknown", fifo))) begin
      last = -1;
      return;
    end
    if (!check(word < next, $sformatf("%s: the %s reader took a word never written", fifo, reader),
               $sformatf("word %0d, %0d written so far", word, next - 1))) begin
      last = -1;
      return;
    end
    if (last >= 0) begin
      void'(check(word == last + 1, $sformatf("%s: the %s reader took a word that is not the next one written", fifo,
                                              reader), $sformatf("word %0d after word %0d", word, last)));
    end else begin
      void'(check(word >= from, $sformatf("%s: the %s reader restarted at a word written before the crossing's release",
                                          fifo, reader), $sformatf("word %0d, first word after the release %0d", word,
                                                                   from)));
    end
    last = word;
    takes++;
  endtask

  // The dechirps take a sample at every clk_core edge at which one is there.
  always @(posedge clk_core) begin
    if (checking) begin
      void'(check(sample_rd_valid !== 1'bx, "u_sample_fifo: rd_valid unknown", "rd_valid x"));
      if (sample_rd_valid === 1'b1 && core_rst_n === 1'b1) begin
        judge("u_sample_fifo", "clk_core", !$isunknown(sample_rd_data), int'(sample_rd_data[31:0]), sample_next,
              sample_from, sample_last, sample_takes);
      end
    end
  end

  // The generator pops a symbol at some clk_adc edges. The 9-bit word is
  // taken as the latest number written with those low bits.
  always @(posedge clk_adc) begin
    if (checking) begin
      void'(check(symbol_rd_valid !== 1'bx, "u_symbol_fifo: rd_valid unknown", "rd_valid x"));
      if (symbol_rd_pop === 1'b1) begin
        int word;
        word = symbol_next - 1 - int'(SYMBOL_BITS'(symbol_next - 1 - int'(symbol_rd_data)));
        judge("u_symbol_fifo", "clk_adc", !$isunknown(symbol_rd_data), word, symbol_next, symbol_from, symbol_last,
              symbol_takes);
      end
    end
    #1;
    symbol_ready = random_below(2) == 1;
  end

  // Note when each half clears, and check at each release of a reader's
  // half that the writer's half has cleared since the reset began.
  bit core_half_cleared = 1'b1;
  bit adc_half_cleared  = 1'b1;

  always @(negedge xa_core_rst_n) begin
    core_half_cleared = 1'b1;
  end

  always @(negedge xa_adc_rst_n) begin
    adc_half_cleared = 1'b1;
  end

  always @(posedge xa_core_rst_n) begin
    if (checking) begin
      void'(check(adc_half_cleared,
                  "u_sample_fifo: the clk_core half (reader) left reset before the clk_adc half (writer) had cleared",
                  "xa_core_rst_n rose"));
    end
  end

  always @(posedge xa_adc_rst_n) begin
    if (checking) begin
      void'(check(core_half_cleared,
                  "u_symbol_fifo: the clk_adc half (reader) left reset before the clk_core half (writer) had cleared",
                  "xa_adc_rst_n rose"));
    end
  end

  // wait until both domains and both halves are out of reset and report up
  task automatic wait_all_up(output bit up);
    up = 1'b0;
    for (int poll = 0; poll < UP_LIMIT; poll++) begin
      @(posedge clk_adc);
      if (core_rst_n === 1'b1 && adc_rst_n === 1'b1 && xa_core_rst_n === 1'b1 && xa_adc_rst_n === 1'b1 &&
          adc_up_core === 1'b1 && core_up_adc === 1'b1) begin
        up = 1'b1;
        return;
      end
    end
  endtask

  // Pulse one pin at a random phase, wait for the crossing to come back,
  // run traffic, and check that both halves cleared and words flow again.
  task automatic pulse(input bit core_pin, input int width, input string width_name);
    bit    up;
    int    sample_start;
    int    symbol_start;
    string pin;
    pin = "rst_adc_n";
    if (core_pin) begin
      pin = "rst_core_n";
    end
    case_name = $sformatf("clk_adc %0d ps, %s low for %s", adc_period, pin, width_name);
    core_half_cleared = 1'b0;
    adc_half_cleared  = 1'b0;

    // drop the pin at a random phase of both clocks
    @(posedge clk_adc);
    #(random_below(adc_period + CORE_PERIOD));
    if (core_pin) begin
      rst_core_n = 1'b0;
    end else begin
      rst_adc_n = 1'b0;
    end
    #(width);
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;

    wait_all_up(up);
    if (!check(up, "the crossing did not come out of reset", $sformatf("within %0d clk_adc edges", UP_LIMIT))) begin
      return;
    end
    sample_start = sample_takes;
    symbol_start = symbol_takes;
    repeat (TRAFFIC_EDGES) @(posedge clk_adc);
    void'(check(core_half_cleared && adc_half_cleared, "the crossing was not reset in full",
                $sformatf("clk_core half cleared %0d, clk_adc half cleared %0d", core_half_cleared,
                          adc_half_cleared)));
    void'(check(sample_takes - sample_start >= MIN_TAKES, "u_sample_fifo: no words crossed after the reset",
                $sformatf("%0d words in %0d clk_adc cycles", sample_takes - sample_start, TRAFFIC_EDGES)));
    void'(check(symbol_takes - symbol_start >= MIN_TAKES, "u_symbol_fifo: no words crossed after the reset",
                $sformatf("%0d words in %0d clk_adc cycles", symbol_takes - symbol_start, TRAFFIC_EDGES)));
  endtask

  // pulse each pin alone, under one and about two periods of the other
  // clock, and long
  task automatic pulses(input bit core_pin);
    int    other;
    string other_name;
    string pin;
    other      = int'(CORE_PERIOD);
    other_name = "clk_core";
    pin        = "rst_adc_n";
    if (core_pin) begin
      other      = adc_period;
      other_name = "clk_adc";
      pin        = "rst_core_n";
    end
    for (int repeat_index = 0; repeat_index < REPEATS; repeat_index++) begin
      pulse(core_pin, other * 2 / 5, {"0.4 ", other_name, " periods"});
      pulse(core_pin, other * 2, {"2 ", other_name, " periods"});
      pulse(core_pin, 20 * adc_period, "20 clk_adc periods");
    end
    $display("crossing_reset: %s alone: %0d pulses, %0d samples and %0d symbols taken, %0d late resolutions so far",
             pin, 3 * REPEATS, sample_takes, symbol_takes, late_count);
  endtask

  task automatic end_run();
    $display("crossing_reset: end of the run, %0d checks, %0d failed, %0d failure lines", checks, failures, lines);
    $finish;
  endtask

  initial begin
    bit    up;
    string mode;
    void'($value$plusargs("adc_period=%d", adc_period));
    void'($value$plusargs("seed=%d", seed));
    late_on = !$test$plusargs("zero_delay");
    mode = "resolving late at random";
    if (!late_on) begin
      mode = "in zero delay";
    end
    $display("crossing_reset: clk_adc period %0d ps, clk_core period %0d ps, seed %0d, %0d synchronizers %s",
             adc_period, CORE_PERIOD, seed, SYNC_COUNT, mode);

    // release the resets, hresetn on an hclk edge
    #200_000;
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;
    wait_all_up(up);
    if (!check(up, "the crossing did not come out of reset", "after power-up")) begin
      end_run();
    end
    repeat (TRAFFIC_EDGES) @(posedge clk_adc);
    checking = 1'b1;
    $display("crossing_reset: resets released, traffic running");

    pulses(1'b0);
    pulses(1'b1);
    end_run();
  end

  initial begin
    #WATCHDOG;
    fail("watchdog", "simulation time limit");
    end_run();
  end

endmodule
