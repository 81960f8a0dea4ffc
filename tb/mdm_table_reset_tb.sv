// Table access at rst_core_n testbench

`timescale 1ps/1ps

module mdm_table_reset_tb;

  localparam time CORE_HALF   = 4348;
  localparam time CORE_PERIOD = 2 * CORE_HALF;
  localparam longint PERIOD   = 2 * CORE_HALF;
  localparam time ADC_HALF    = 19531;
  localparam time WATCHDOG    = 64'd400_000_000;
  localparam int  WAIT_LIMIT  = 64;
  localparam int  UP_LIMIT    = 100;
  localparam int  RESET_EDGES = 6;

  localparam logic [13:0] ADDR_STATUS = 14'h2020;
  localparam logic [13:0] ADDR_WORD   = 14'h0C14;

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

  // units of the table access path, connected as in mdm_top
  logic        core_rst_n;
  logic        core_rst_host_n;
  logic        core_rst_clk_n;
  logic        host_rst_n;
  logic        host_rst_clk_n;
  logic        adc_rst_n;
  logic        xa_core_rst_n;
  logic        xa_adc_rst_n;
  logic        xh_core_rst_n;
  logic        xh_ack_rst_n;
  logic        xh_host_rst_n;
  logic        xh_host_next_n;
  logic        adc_up_core;
  logic        core_up_adc;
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
  logic        cfg_sched_en;
  logic        cfg_rx_en;
  logic [1:0]  cfg_sf;
  logic [15:0] cfg_slot_len;
  logic [7:0]  cfg_table_len;
  logic [7:0]  cfg_hop_len;
  logic [15:0] cfg_rate_corr;
  logic        tbl_req;
  logic        tbl_sel;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_be;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        slot_load;
  logic [15:0] slot_load_value;
  logic        slot_a_en;
  logic        slot_a_we;
  logic [7:0]  slot_a_addr;
  logic [31:0] slot_a_wdata;
  logic [31:0] slot_a_bm;
  logic [31:0] slot_a_rdata;
  logic        hop_a_en;
  logic        hop_a_we;
  logic [7:0]  hop_a_addr;
  logic [15:0] hop_a_wdata;
  logic [15:0] hop_a_bm;
  logic [15:0] hop_a_rdata;

  // The runner defines the *_RESET macros for the reset ports that the
  // release's units have. Without the host path's own reset, the scheduler
  // takes the clocked reset of the SRAM wrappers.
  mdm_reset_ctrl u_reset_ctrl (
    .core_clk        (clk_core),
    .host_clk        (hclk),
    .adc_clk         (clk_adc),
    .rst_core_n      (rst_core_n),
    .hresetn         (hresetn),
    .rst_adc_n       (rst_adc_n),
    .test_mode       (1'b0),
    .core_rst_n      (core_rst_n),
`ifdef RESET_CTRL_HOST_RESET
    .core_rst_host_n (core_rst_host_n),
`endif
    .core_rst_clk_n  (core_rst_clk_n),
    .host_rst_n      (host_rst_n),
    .host_rst_clk_n  (host_rst_clk_n),
    .adc_rst_n       (adc_rst_n),
    .xa_core_rst_n   (xa_core_rst_n),
    .xa_adc_rst_n    (xa_adc_rst_n),
    .xh_core_rst_n   (xh_core_rst_n),
    .xh_ack_rst_n    (xh_ack_rst_n),
    .xh_host_rst_n   (xh_host_rst_n),
    .xh_host_next_n  (xh_host_next_n),
    .adc_up_core     (adc_up_core),
    .core_up_adc     (core_up_adc),
    .core_up_host    (core_up_host),
    .adc_up_host     (adc_up_host)
  );

`ifndef RESET_CTRL_HOST_RESET
  assign core_rst_host_n = core_rst_clk_n;
`endif

  mdm_host_if u_host_if (
    .clk            (hclk),
    .rst_n          (host_rst_n),
    .rst_clk_n      (host_rst_clk_n),
    .xrst_n         (xh_host_rst_n),
    .xrst_next_n    (xh_host_next_n),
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
    .cfg_rx_en      (cfg_rx_en),
    .cfg_tx_en      (),
    .cfg_sched_en   (cfg_sched_en),
    .cfg_sf         (cfg_sf),
    .cfg_sync_a     (),
    .cfg_sync_b     (),
    .cfg_preamble   (),
    .cfg_slot_len   (cfg_slot_len),
    .cfg_table_len  (cfg_table_len),
    .cfg_hop_len    (cfg_hop_len),
    .cfg_rate_corr  (cfg_rate_corr),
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

  // The bench addresses only slot_table, never a core register, POST or
  // RELEASE.
  mdm_core_port u_core_port (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
`ifdef CORE_PORT_CLOCKED_RESET
    .rst_clk_n        (core_rst_host_n),
`endif
    .xrst_n           (xh_core_rst_n),
    .ack_rst_n        (xh_ack_rst_n),
    .scan_en          (1'b0),
    .hreq_toggle      (hreq_toggle),
    .hreq_write       (hreq_write),
    .hreq_addr        (hreq_addr),
    .hreq_wdata       (hreq_wdata),
    .hreq_be          (hreq_be),
    .hack_toggle      (hack_toggle),
    .hack_rdata       (hack_rdata),
    .hack_error       (hack_error),
    .tbl_req          (tbl_req),
    .tbl_sel          (tbl_sel),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_be           (tbl_be),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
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
    .slot_load        (slot_load),
    .slot_load_value  (slot_load_value),
    .rxlog_wptr       (9'd0),
    .stat_rx_good     (16'd0),
    .stat_rx_crc      (16'd0),
    .stat_rx_drop     (16'd0),
    .stat_cf_overrun  (16'd0),
    .stat_tx_sent     (16'd0),
    .stat_tx_cut      (16'd0),
    .stat_fft0_count  (32'd0),
    .stat_fft0_maxcyc (16'd0),
    .stat_fft1_count  (32'd0),
    .stat_fft1_maxcyc (16'd0)
  );

  // the schedule stays stopped, since CTRL.sched_en keeps its reset value
  mdm_scheduler u_scheduler (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .rst_clk_n       (core_rst_host_n),
    .xrst_n          (xa_core_rst_n),
    .scan_en         (1'b0),
    .adc_up          (adc_up_core),
    .adc_clk         (clk_adc),
    .adc_rst_n       (adc_rst_n),
    .adc_xrst_n      (xa_adc_rst_n),
    .core_up_adc     (core_up_adc),
    .cfg_sched_en    (cfg_sched_en),
    .cfg_rx_en       (cfg_rx_en),
    .cfg_sf          (cfg_sf),
    .cfg_slot_len    (cfg_slot_len),
    .cfg_table_len   (cfg_table_len),
    .cfg_hop_len     (cfg_hop_len),
    .cfg_rate_corr   (cfg_rate_corr),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .slot_start      (),
    .slot_number     (),
    .slot_kind       (),
    .rx_active       (),
    .adc_reset_event (),
    .ev_tx_cut       (),
    .stat_tx_cut     (),
    .tbl_req         (tbl_req),
    .tbl_sel         (tbl_sel),
    .tbl_we          (tbl_we),
    .tbl_addr        (tbl_addr),
    .tbl_wdata       (tbl_wdata),
    .tbl_be          (tbl_be),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .slot_a_en       (slot_a_en),
    .slot_a_we       (slot_a_we),
    .slot_a_addr     (slot_a_addr),
    .slot_a_wdata    (slot_a_wdata),
    .slot_a_bm       (slot_a_bm),
    .slot_a_rdata    (slot_a_rdata),
    .hop_a_en        (hop_a_en),
    .hop_a_we        (hop_a_we),
    .hop_a_addr      (hop_a_addr),
    .hop_a_wdata     (hop_a_wdata),
    .hop_a_bm        (hop_a_bm),
    .hop_a_rdata     (hop_a_rdata),
    .hop_word        (),
    .hop_load        (),
    .gen_slot_begin  (),
    .gen_window      (),
    .gen_sf          (),
    .gen_dac_i       (10'd0),
    .gen_dac_q       (10'd0),
    .gen_tx_en       (1'b0),
    .gen_cut         (1'b0),
    .dac_i           (),
    .dac_q           (),
    .tx_en           ()
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) slot_table (
    .clk (clk_core), .rst_clk_n (core_rst_clk_n), .test_mode (1'b0),
    .en (slot_a_en), .we (slot_a_we), .addr (slot_a_addr), .wdata (slot_a_wdata), .bm (slot_a_bm), .rdata (slot_a_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(16)) hop_table (
    .clk (clk_core), .rst_clk_n (core_rst_clk_n), .test_mode (1'b0),
    .en (hop_a_en), .we (hop_a_we), .addr (hop_a_addr), .wdata (hop_a_wdata), .bm (hop_a_bm), .rdata (hop_a_rdata)
  );

  // checks and failures
  string case_name = "start";
  int    checks    = 0;
  int    failures  = 0;

  function automatic void fail(input string text);
    failures++;
    $display("TABLE RESET FAIL %s: %s", case_name, text);
  endfunction

  function automatic bit check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      fail(text);
    end
    return ok;
  endfunction

  // Note the clk_core edges at which the request toggle changes and at
  // which the wrapper takes a write, 1 ps after the edge.
  time request_time = 0;
  time issue_time   = 0;
  time answer_time  = 0;
  int  requests     = 0;
  logic request_seen = 1'b0;
  logic answer_seen  = 1'b0;

  always @(posedge clk_core) begin
    #1;
    if (hreq_toggle !== request_seen) begin
      request_time = $time - 1;
      requests++;
    end
    if (slot_table.en_q === 1'b1 && slot_table.we_q === 1'b1) begin
      issue_time = $time - 1;
    end
    if (hack_toggle !== answer_seen) begin
      answer_time = $time - 1;
    end
    request_seen = hreq_toggle;
    answer_seen  = hack_toggle;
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

  task automatic wait_core_up();
    logic [31:0] value;
    logic        error;
    bit          answered;
    for (int poll = 0; poll < UP_LIMIT; poll++) begin
      ahb(1'b0, ADDR_STATUS, 32'd0, value, error, answered);
      void'(check(answered && error === 1'b0, $sformatf("STATUS read answered %b, hresp %b", answered, error)));
      if (value[0] === 1'b1) begin
        return;
      end
    end
    void'(check(1'b0, "STATUS.core_up never rose"));
  endtask

  // read the table word once the core is up
  task automatic read_word(output logic [31:0] value, output logic error, output bit answered);
    ahb(1'b0, ADDR_WORD, 32'd0, value, error, answered);
  endtask

  // The flops that outlive rst_core_n and take a table access's outcome at
  // the edge that issues or answers it.
  localparam int FLOPS = 5;
  string flop_names[FLOPS] = '{"slot_table.en_q", "slot_table.we_q", "u_core_port.hack_toggle",
                               "u_core_port.hack_error", "u_core_port.hack_rdata"};

  logic [31:0] seen_values[FLOPS];
  logic [31:0] before_values[FLOPS];

  task automatic sample_flops();
    seen_values[0] = 32'(slot_table.en_q);
    seen_values[1] = 32'(slot_table.we_q);
    seen_values[2] = 32'(u_core_port.hack_toggle);
    seen_values[3] = 32'(u_core_port.hack_error);
    seen_values[4] = u_core_port.hack_rdata;
  endtask

  // Give one flop the value that it took with the fall before the edge.
  task automatic earlier_value(input int index);
    case (index)
      0: slot_table.en_q = before_values[0][0];
      1: slot_table.we_q = before_values[1][0];
      2: u_core_port.hack_toggle = before_values[2][0];
      3: u_core_port.hack_error = before_values[3][0];
      default: u_core_port.hack_rdata = before_values[4];
    endcase
  endtask

  // the edge offsets from the request, found without a reset
  int  issue_edges  = -1;
  int  answer_edges = -1;
  logic [31:0] stored = 32'd0;
  bit          racing[FLOPS];
  bit          mixed[FLOPS];

  // Make one access with rst_core_n falling at edge_time + offset, where
  // edge_time is the issuing edge of a write or the answer edge of a read.
  // With sample set, note the outliving flops 1 ps after that edge; with mix
  // set, give the flops marked in mixed their values of the fall before the
  // edge then, after a fall 2 ps after the edge. Then judge the access: a
  // write lands and is answered OKAY, or is dropped and answered ERROR; a
  // read gives the word or ERROR.
  task automatic fall_access(input string name, input bit write, input logic [31:0] data, input longint offset,
                             input bit sample, input bit mix);
    logic [31:0] value;
    logic        error;
    bit          answered;
    bit          placed;
    logic [31:0] word;
    logic        word_error;
    bit          word_answered;
    string       outcome;
    case_name = name;
    placed    = 1'b0;
    fork
      ahb(write, ADDR_WORD, data, value, error, answered);
      begin
        int     requests_at_start;
        longint edge_time;
        longint fall_time;
        requests_at_start = requests;
        wait (requests == requests_at_start + 1);
        edge_time = longint'(request_time) + (write ? issue_edges : answer_edges) * PERIOD;
        fall_time = edge_time + offset;
        if (check(fall_time > longint'($time) + 1 && edge_time + 1 > longint'($time),
                  "the fall time lies before the request was seen")) begin
          if (offset < 1) begin
            #(fall_time - longint'($time));
            rst_core_n = 1'b0;
            placed = 1'b1;
          end
          #(edge_time + 1 - longint'($time));
          if (sample) begin
            sample_flops();
          end
          for (int index = 0; index < FLOPS; index++) begin
            if (mix && mixed[index]) begin
              earlier_value(index);
            end
          end
          if (offset >= 1) begin
            #(fall_time - longint'($time));
            rst_core_n = 1'b0;
            placed = 1'b1;
          end
        end
      end
    join
    if (!placed) begin
      rst_core_n = 1'b0;
    end

    // release rst_core_n and read the word once the core is up
    repeat (RESET_EDGES) @(posedge clk_core);
    #1700;
    rst_core_n = 1'b1;
    wait_core_up();
    read_word(word, word_error, word_answered);
    if (!check(word_answered && word_error === 1'b0,
               $sformatf("the read after the reset answered %b, hresp %b", word_answered, word_error))) begin
      return;
    end
    if (!check(answered, $sformatf("no answer to the access within %0d hclk cycles", WAIT_LIMIT))) begin
      outcome = "no answer";
    end else if (error === 1'b1) begin
      outcome = "ERROR";
    end else if (error === 1'b0) begin
      outcome = "OKAY";
    end else begin
      outcome = "unknown response";
    end
    $display("table_reset: %s: %s, the word reads 0x%08h", name, outcome, word);
    if (write) begin
      if (outcome == "OKAY") begin
        void'(check(word === data, $sformatf("the write was answered OKAY but the word reads 0x%08h, expected 0x%08h",
                                             word, data)));
      end else if (outcome == "ERROR") begin
        void'(check(word === stored, $sformatf("the write was answered ERROR but the word reads 0x%08h, expected 0x%08h",
                                               word, stored)));
      end else begin
        void'(check(1'b0, $sformatf("the write ended with %s", outcome)));
      end
      if (word === data || word === stored) begin
        stored = word;
      end
    end else begin
      if (outcome == "OKAY") begin
        void'(check(value === stored, $sformatf("the read was answered OKAY with 0x%08h, expected 0x%08h", value,
                                                stored)));
      end else if (outcome != "ERROR") begin
        void'(check(1'b0, $sformatf("the read ended with %s", outcome)));
      end
    end
    void'(check(word === stored, $sformatf("the word reads 0x%08h after the reset, expected 0x%08h", word, stored)));
  endtask

  // Fall 1 ps before and 2 ps after the edge, and list the outliving flops
  // that take a different value at that edge in the two cases: inside the
  // setup window each of them may resolve either way. Then run the access
  // once for every other mix of those values; each must end as one of the
  // two cases does.
  task automatic phase_pair(input string name, input bit write, input logic [31:0] first, input logic [31:0] second,
                            input logic [31:0] third);
    string list;
    int    count;
    int    positions[$];
    fall_access({name, ", fall 1 ps before the edge"}, write, first, -1, 1'b1, 1'b0);
    for (int index = 0; index < FLOPS; index++) begin
      before_values[index] = seen_values[index];
    end
    fall_access({name, ", fall 2 ps after the edge"}, write, second, 2, 1'b1, 1'b0);
    list = "";
    count = 0;
    for (int index = 0; index < FLOPS; index++) begin
      // the word register of a write is never read
      racing[index] = (!write || index < 4) && before_values[index] !== seen_values[index];
      if (racing[index]) begin
        list = {list, count > 0 ? ", " : "", flop_names[index]};
        positions.push_back(index);
        count++;
      end
    end
    if (count == 0) begin
      list = "no outliving flop";
    end
    $display("table_reset: %s, fall at the edge: %s depends on the phase of the fall", name, list);
    for (int mask = 1; mask < (1 << count) - 1; mask++) begin
      string kept;
      kept = "";
      for (int index = 0; index < FLOPS; index++) begin
        mixed[index] = 1'b0;
      end
      foreach (positions[bit_index]) begin
        if (mask & (1 << bit_index)) begin
          mixed[positions[bit_index]] = 1'b1;
          kept = {kept, kept.len() > 0 ? ", " : "", flop_names[positions[bit_index]]};
        end
      end
      fall_access($sformatf("%s, fall at the edge, %s as with the fall before it", name, kept), write,
                  third + 32'(mask), 2, 1'b0, 1'b1);
    end
  endtask

  task automatic end_run();
    $display("table_reset: end of the run, %0d checks, %0d failed", checks, failures);
    $finish;
  endtask

  initial begin
    #WATCHDOG;
    fail($sformatf("watchdog at %0t ps", $time));
    end_run();
  end

  initial begin
    logic [31:0] value;
    logic        error;
    bit          answered;

    // release the resets, hresetn on an hclk edge
    #200_000;
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;
    wait_core_up();
    $display("table_reset: resets released, core up");

    // find the issuing edge of a write and the answer edge of a read
    case_name = "no reset";
    ahb(1'b1, ADDR_WORD, 32'h1357_9BDF, value, error, answered);
    if (check(answered && error === 1'b0, $sformatf("write answered %b, hresp %b", answered, error))
        && check(issue_time > request_time, "the write reached no table")) begin
      issue_edges = int'((issue_time - request_time) / CORE_PERIOD);
      stored = 32'h1357_9BDF;
    end
    ahb(1'b0, ADDR_WORD, 32'd0, value, error, answered);
    if (check(answered && error === 1'b0 && value === stored,
              $sformatf("read answered %b, hresp %b, 0x%08h, expected 0x%08h", answered, error, value, stored))
        && check(answer_time > request_time, "the read flipped no acknowledge")) begin
      answer_edges = int'((answer_time - request_time) / CORE_PERIOD);
    end
    $display("table_reset: no reset: write issued %0d and read answered %0d clk_core edges after the request",
             issue_edges, answer_edges);
    if (issue_edges < 1 || answer_edges < 1) begin
      end_run();
    end

    // move the fall around the issuing edge of a write
    fall_access("write, fall two periods before the issuing edge", 1'b1, 32'hA000_0001, -2 * PERIOD - 1, 1'b0, 1'b0);
    fall_access("write, fall one period before the issuing edge", 1'b1, 32'hA000_0002, -PERIOD - 1, 1'b0, 1'b0);
    phase_pair("write", 1'b1, 32'hA000_0003, 32'hA000_0004, 32'hA000_0005);
    fall_access("write, fall one period after the issuing edge", 1'b1, 32'hA000_0006, PERIOD + 2, 1'b0, 1'b0);
    fall_access("write, fall two periods after the issuing edge", 1'b1, 32'hA000_0007, 2 * PERIOD + 2, 1'b0, 1'b0);

    // and around the answer edge of a read
    fall_access("read, fall one period before the answer edge", 1'b0, 32'd0, -PERIOD - 1, 1'b0, 1'b0);
    phase_pair("read", 1'b0, 32'd0, 32'd0, 32'd0);
    fall_access("read, fall one period after the answer edge", 1'b0, 32'd0, PERIOD + 2, 1'b0, 1'b0);
    end_run();
  end

endmodule
