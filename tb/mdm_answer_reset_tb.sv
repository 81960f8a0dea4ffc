// Core read answer at rst_core_n testbench

`timescale 1ps/1ps

module mdm_answer_reset_tb;

  localparam time CORE_HALF   = 4348;
  localparam time CORE_PERIOD = 2 * CORE_HALF;
  localparam longint PERIOD   = 2 * CORE_HALF;
  localparam longint HALF     = CORE_HALF;
  localparam time ADC_HALF    = 19531;
  localparam time WATCHDOG    = 64'd200_000_000;
  localparam int  WAIT_LIMIT  = 64;
  localparam int  UP_LIMIT    = 100;
  localparam int  RESET_EDGES = 6;

  localparam logic [13:0] ADDR_STATUS   = 14'h2020;
  localparam logic [13:0] ADDR_TX_STATS = 14'h2120;

  // TX_STATS as the stand-in counters give it
  localparam logic [15:0] TX_SENT = 16'h5A3C;
  localparam logic [15:0] TX_CUT  = 16'hC3A5;
  localparam logic [31:0] TX_WORD = {TX_CUT, TX_SENT};

  // clocks and resets
  logic clk_core   = 1'b0;
  logic hclk       = 1'b0;
  logic clk_adc    = 1'b0;
  logic rst_core_n = 1'b0;
  logic hresetn    = 1'b0;
  logic rst_adc_n  = 1'b0;

  // Toggle clk_core and hclk in one process, so that their rising edges fall
  // in the same simulation step as they do at the pins.
  always begin
    #CORE_HALF;
    clk_core = ~clk_core;
    if (clk_core) begin
      hclk = ~hclk;
    end
  end

  always #ADC_HALF clk_adc = ~clk_adc;

  // AHB master, one slave
  logic        hsel   = 1'b0;
  logic [13:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  assign hready = hreadyout;

  // units of the core read path, connected as in mdm_top
  logic        core_rst_n;
  logic        core_rst_host_n;
  logic        host_rst_n;
  logic        host_rst_clk_n;
  logic        xh_core_rst_n;
  logic        xh_ack_rst_n;
  logic        xh_host_rst_n;
  logic        xh_host_next_n;
  logic        core_up_host;
  logic        adc_up_host;
  logic [4:0]  irq_status;
  logic        hreq_toggle;
  logic        hreq_write;
  logic [13:0] hreq_addr;
  logic [31:0] hreq_wdata;
  logic [3:0]  hreq_be;
  logic        hack_toggle;
  logic [31:0] hack_rdata;
  logic        hack_error;
  logic [15:0] stat_tx_sent;
  logic [15:0] stat_tx_cut;

  // The transmit counters are registers that rst_core_n clears at once.
  assign stat_tx_sent = core_rst_n ? TX_SENT : 16'd0;
  assign stat_tx_cut  = core_rst_n ? TX_CUT : 16'd0;

  // The runner defines the *_RESET macros for the reset ports that the
  // release's units have.
  mdm_reset_ctrl u_reset_ctrl (
    .core_clk       (clk_core),
    .host_clk       (hclk),
    .adc_clk        (clk_adc),
    .rst_core_n     (rst_core_n),
    .hresetn        (hresetn),
    .rst_adc_n      (rst_adc_n),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
`ifdef RESET_CTRL_HOST_RESET
    .core_rst_host_n (core_rst_host_n),
`endif
    .core_rst_clk_n (),
    .host_rst_n     (host_rst_n),
    .host_rst_clk_n (host_rst_clk_n),
    .adc_rst_n      (),
    .xa_core_rst_n  (),
    .xa_adc_rst_n   (),
    .xh_core_rst_n  (xh_core_rst_n),
`ifdef RESET_CTRL_ACK_RESET
    .xh_ack_rst_n   (xh_ack_rst_n),
`endif
    .xh_host_rst_n  (xh_host_rst_n),
`ifdef RESET_CTRL_NEXT_RESET
    .xh_host_next_n (xh_host_next_n),
`endif
    .adc_up_core    (),
    .core_up_adc    (),
    .core_up_host   (core_up_host),
    .adc_up_host    (adc_up_host)
  );

  mdm_host_if u_host_if (
    .clk            (hclk),
    .rst_n          (host_rst_n),
    .rst_clk_n      (host_rst_clk_n),
    .xrst_n         (xh_host_rst_n),
`ifdef HOST_IF_NEXT_RESET
    .xrst_next_n    (xh_host_next_n),
`endif
    .scan_en        (1'b0),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .host_irq       (),
    .core_up        (core_up_host),
    .adc_up         (adc_up_host),
    .cfg_rx_en      (),
    .cfg_tx_en      (),
    .cfg_sched_en   (),
    .cfg_sf         (),
    .cfg_sync_a     (),
    .cfg_sync_b     (),
    .cfg_preamble   (),
    .cfg_slot_len   (),
    .cfg_table_len  (),
    .cfg_hop_len    (),
    .cfg_rate_corr  (),
    .cfg_rxlog_rptr (),
    .cfg_irq_en     (),
    .irq_status     (irq_status),
    .hreq_toggle    (hreq_toggle),
    .hreq_write     (hreq_write),
    .hreq_addr      (hreq_addr),
    .hreq_wdata     (hreq_wdata),
    .hreq_be        (hreq_be),
    .hack_toggle    (hack_toggle),
    .hack_rdata     (hack_rdata),
    .hack_error     (hack_error),
    .telem_a_en     (),
    .telem_a_we     (),
    .telem_a_addr   (),
    .telem_a_wdata  (),
    .telem_a_bm     (),
    .telem_a_rdata  (32'd0),
    .rxlog_a_en     (),
    .rxlog_a_addr   (),
    .rxlog_a_rdata  (32'd0)
  );

  // The bench addresses only core registers, never a table, POST or
  // RELEASE.
  mdm_core_port u_core_port (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
`ifdef CORE_PORT_CLOCKED_RESET
    .rst_clk_n        (core_rst_host_n),
`endif
    .xrst_n           (xh_core_rst_n),
`ifdef CORE_PORT_ACK_RESET
    .ack_rst_n        (xh_ack_rst_n),
`endif
    .scan_en          (1'b0),
    .hreq_toggle      (hreq_toggle),
    .hreq_write       (hreq_write),
    .hreq_addr        (hreq_addr),
    .hreq_wdata       (hreq_wdata),
    .hreq_be          (hreq_be),
    .hack_toggle      (hack_toggle),
    .hack_rdata       (hack_rdata),
    .hack_error       (hack_error),
    .tbl_req          (),
    .tbl_sel          (),
    .tbl_we           (),
    .tbl_addr         (),
    .tbl_wdata        (),
    .tbl_be           (),
    .tbl_ack          (1'b0),
    .tbl_rdata        (32'd0),
    .post_req         (),
    .post_data        (),
    .post_ack         (1'b0),
    .post_err         (1'b0),
    .rel_req          (),
    .rel_ack          (1'b0),
    .rel_data         (32'd0),
    .arq_status       (32'd0),
    .ev_release       (1'b0),
    .ev_frame_logged  (1'b0),
    .ev_log_drop      (1'b0),
    .ev_tx_cut        (1'b0),
    .ev_crc_error     (1'b0),
    .irq_status       (irq_status),
    .slot_number      (16'd0),
    .slot_kind        (2'd0),
    .slot_load        (),
    .slot_load_value  (),
    .rxlog_wptr       (9'd0),
    .stat_rx_good     (16'd0),
    .stat_rx_crc      (16'd0),
    .stat_rx_drop     (16'd0),
    .stat_cf_overrun  (16'd0),
    .stat_tx_sent     (stat_tx_sent),
    .stat_tx_cut      (stat_tx_cut),
    .stat_fft0_count  (32'd0),
    .stat_fft0_maxcyc (16'd0),
    .stat_fft1_count  (32'd0),
    .stat_fft1_maxcyc (16'd0)
  );

  // checks and failures
  string case_name = "start";
  int    checks    = 0;
  int    failures  = 0;

  function automatic void fail(input string text);
    failures++;
    $display("ANSWER RESET FAIL %s: %s", case_name, text);
  endfunction

  function automatic bit check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      fail(text);
    end
    return ok;
  endfunction

  // Note the clk_core edges at which the request and acknowledge toggles
  // and the answer word change, 1 ps after the edge.
  time request_time = 0;
  time answer_time  = 0;
  time word_time    = 0;
  int  requests     = 0;
  int  answers      = 0;
  logic request_seen = 1'b0;
  logic answer_seen  = 1'b0;
  logic [31:0] word_seen = 'x;

  always @(posedge clk_core) begin
    #1;
    if (hreq_toggle !== request_seen) begin
      request_time = $time - 1;
      requests++;
    end
    if (hack_toggle !== answer_seen) begin
      answer_time = $time - 1;
      answers++;
    end
    if (hack_rdata !== word_seen) begin
      word_time = $time - 1;
    end
    request_seen = hreq_toggle;
    answer_seen  = hack_toggle;
    word_seen    = hack_rdata;
  end

  // run one AHB transfer
  task automatic ahb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output bit answered);
    int waited;
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'b010;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      @(posedge hclk);
    end
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      waited++;
      @(posedge hclk);
    end
    rdata    = hrdata;
    error    = hresp;
    answered = waited < WAIT_LIMIT;
  endtask

  task automatic read_status(output logic [31:0] value);
    logic error;
    bit   answered;
    ahb(1'b0, ADDR_STATUS, 32'd0, value, error, answered);
    void'(check(answered && error === 1'b0, $sformatf("STATUS read answered %b, hresp %b", answered, error)));
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    for (int poll = 0; poll < UP_LIMIT; poll++) begin
      read_status(value);
      if (value[0] === 1'b1) begin
        return;
      end
    end
    void'(check(1'b0, "STATUS.core_up never rose"));
  endtask

  // Read TX_STATS and judge the answer: ERROR, or OKAY with the word as it
  // was before any fall of rst_core_n.
  task automatic read_judged(output string outcome);
    logic [31:0] value;
    logic        error;
    bit          answered;
    ahb(1'b0, ADDR_TX_STATS, 32'd0, value, error, answered);
    if (!check(answered, $sformatf("no answer to the TX_STATS read within %0d hclk cycles", WAIT_LIMIT))) begin
      outcome = "no answer";
    end else if (error === 1'b1) begin
      outcome = "ERROR";
    end else begin
      void'(check(error === 1'b0 && value === TX_WORD,
                  $sformatf("TX_STATS read ended OKAY with 0x%08h (hresp %b), expected ERROR or 0x%08h", value,
                            error, TX_WORD)));
      outcome = $sformatf("OKAY 0x%08h", value);
    end
  endtask

  // Read TX_STATS with the core up and no reset. The word must arrive, and
  // the edges that load the word and flip the acknowledge set the place of
  // the falls.
  int answer_edges = -1;
  int word_edges   = -1;

  task automatic plain_read();
    logic [31:0] value;
    logic        error;
    bit          answered;
    int          answers_at_start;
    case_name = "no reset";
    answers_at_start = answers;
    ahb(1'b0, ADDR_TX_STATS, 32'd0, value, error, answered);
    if (check(answered && error === 1'b0 && value === TX_WORD,
              $sformatf("TX_STATS read answered %b, hresp %b, 0x%08h, expected OKAY with 0x%08h", answered, error,
                        value, TX_WORD))
        && check(answers == answers_at_start + 1 && answer_time > request_time,
                 "the read flipped no acknowledge after its request")) begin
      answer_edges = int'((answer_time - request_time) / CORE_PERIOD);
      if (word_edges < 0 && check(word_time > request_time && word_time <= answer_time,
                                  "the word was not loaded between the request and the acknowledge")) begin
        word_edges = int'((word_time - request_time) / CORE_PERIOD);
      end
      $display("answer_reset: no reset: OKAY 0x%08h, word %0d and acknowledge %0d clk_core edges after the request",
               value, word_edges, answer_edges);
    end
  endtask

  // Read TX_STATS with rst_core_n falling offset after the word edge, or
  // after the answer edge with at_answer, 1 ps after that time, so that the
  // flops take an edge there as the RTL gives it. With unknown_word the word
  // that the port loads at the edge of the fall is made unknown right after
  // it, as a capture inside the setup window of the clearing counters can
  // leave it. With held the acknowledge is taken back right after the edge
  // of the fall, as a toggle that resolves to its old value leaves it.
  task automatic fall_read(input string name, input bit at_answer, input longint offset, input bit unknown_word,
                           input bit held);
    string outcome;
    longint fall_time;
    bit     placed;
    case_name = name;
    placed    = 1'b0;
    fork
      read_judged(outcome);
      begin
        int   requests_at_start;
        logic toggle_before;
        logic loading;
        requests_at_start = requests;
        wait (requests == requests_at_start + 1);
        fall_time = longint'(request_time) + (at_answer ? answer_edges : word_edges) * PERIOD + offset + 1;
        if (check(fall_time >= longint'($time) + ((unknown_word || held) ? 2 : 0),
                  "the fall time lies before the request was seen")) begin
          // see the loads just ahead of the edge
          if (unknown_word || held) begin
            #(fall_time - 2 - longint'($time));
            toggle_before = hack_toggle;
            loading = u_core_port.done & u_core_port.owed_q;
          end
          #(fall_time - longint'($time));
          rst_core_n = 1'b0;
          placed = 1'b1;
          if (unknown_word) begin
            if (check(loading === 1'b1, "the port loaded no word at the edge of the fall")) begin
              u_core_port.hack_rdata = 'x;
            end
          end
          if (held) begin
            if (check(hack_toggle !== toggle_before, "the acknowledge did not flip at the edge of the fall")) begin
              u_core_port.hack_toggle = toggle_before;
            end
          end
        end
      end
    join
    $display("answer_reset: %s: %s", name, outcome);

    // release rst_core_n and read again once the core is up
    if (!placed) begin
      rst_core_n = 1'b0;
    end
    repeat (RESET_EDGES) @(posedge clk_core);
    #1700;
    rst_core_n = 1'b1;
    wait_core_up();
    case_name = {name, ", read after the reset"};
    read_judged(outcome);
    void'(check(outcome == $sformatf("OKAY 0x%08h", TX_WORD),
                $sformatf("TX_STATS read once STATUS.core_up is 1 gave %s", outcome)));
  endtask

  task automatic end_run();
    $display("answer_reset: end of the run, %0d checks, %0d failed", checks, failures);
    $finish;
  endtask

  initial begin
    #WATCHDOG;
    fail($sformatf("watchdog at %0t ps", $time));
    end_run();
  end

  initial begin
    // release the resets, hresetn on an hclk edge
    #200_000;
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;
    wait_core_up();
    $display("answer_reset: resets released, core up");

    // find the answer edge
    plain_read();
    if (answer_edges < 0) begin
      end_run();
    end

    // let rst_core_n fall at the word edge with the word unknown, and at
    // the answer edge with the acknowledge held
    fall_read("fall at the word edge, word unknown", 1'b0, 0, 1'b1, 1'b0);
    fall_read("fall at the answer edge, acknowledge held", 1'b1, 0, 1'b0, 1'b1);

    // move the fall around the answer edge, in zero delay
    fall_read("fall at the answer edge", 1'b1, 0, 1'b0, 1'b0);
    fall_read("fall two clk_core periods before the answer edge", 1'b1, -2 * PERIOD, 1'b0, 1'b0);
    fall_read("fall one and a half periods before the answer edge", 1'b1, -2 * PERIOD + HALF, 1'b0, 1'b0);
    fall_read("fall one period before the answer edge", 1'b1, -PERIOD, 1'b0, 1'b0);
    fall_read("fall half a period before the answer edge", 1'b1, -HALF, 1'b0, 1'b0);
    fall_read("fall half a period after the answer edge", 1'b1, HALF, 1'b0, 1'b0);
    fall_read("fall one period after the answer edge", 1'b1, PERIOD, 1'b0, 1'b0);
    fall_read("fall two periods after the answer edge", 1'b1, 2 * PERIOD, 1'b0, 1'b0);

    // read once more without a reset
    plain_read();
    end_run();
  end

endmodule
