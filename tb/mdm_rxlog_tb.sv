// rx_log unit testbench

`timescale 1ps/1ps

module mdm_rxlog_tb;

  localparam time CORE_HALF   = 4348;
  localparam time ADC_HALF    = 19531;
  localparam time WATCHDOG    = 64'd4_000_000_000;
  localparam int  CASE_WORDS  = 16384;
  localparam int  MAX_SHOWN   = 20;
  localparam int  POLL_LIMIT  = 32;
  localparam int  CLOSE_LIMIT = 400;

  localparam logic [13:0] ADDR_RXLOG      = 14'h0800;
  localparam logic [13:0] ADDR_CTRL       = 14'h2004;
  localparam logic [13:0] ADDR_RXLOG_RPTR = 14'h2018;
  localparam logic [13:0] ADDR_IRQ_EN     = 14'h201C;
  localparam logic [13:0] ADDR_STATUS     = 14'h2020;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h210C;
  localparam logic [13:0] ADDR_RXLOG_WPTR = 14'h2114;
  localparam logic [13:0] ADDR_RX_DROPS   = 14'h211C;

  localparam int OP_FRAME = 1;
  localparam int OP_DRAIN = 2;
  localparam int OP_RING  = 3;

  localparam logic [31:0] END_MARK = 32'h0045_4E44;

  localparam int RELEASE_EACH = 0;
  localparam int RELEASE_LAST = 1;
  localparam int READ_ONLY    = 2;

  localparam logic [31:0] IRQ_LOGGED    = 32'h0000_0002;
  localparam logic [31:0] IRQ_DROP      = 32'h0000_0004;
  localparam logic [31:0] IRQ_CRC_ERROR = 32'h0000_0010;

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

  // AHB master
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
  logic        host_irq;

  // one slave, so hready follows its hreadyout
  assign hready = hreadyout;

  // symbol decisions into the decoder
  logic        sym_valid   = 1'b0;
  logic [7:0]  sym_value   = '0;
  logic        frm_start   = 1'b0;
  logic [15:0] slot_number = '0;
  logic        frm_done;
  logic [31:0] cf_data;
  logic        cf_valid;
  logic        cf_last;
  logic        cf_error;

  // units of the rx_log path, connected as in mdm_top
  logic        core_rst_n;
  logic        core_rst_clk_n;
  logic        host_rst_n;
  logic        host_rst_clk_n;
  logic        xh_core_rst_n;
  logic        xh_host_rst_n;
  logic        core_up_host;
  logic        adc_up_host;
  logic [1:0]  cfg_sf;
  logic [8:0]  cfg_rxlog_rptr;
  logic [4:0]  irq_status;
  logic        hreq_toggle;
  logic        hreq_write;
  logic [13:0] hreq_addr;
  logic [31:0] hreq_wdata;
  logic [3:0]  hreq_be;
  logic        hack_toggle;
  logic [31:0] hack_rdata;
  logic        hack_error;
  logic        rxlog_a_en;
  logic [7:0]  rxlog_a_addr;
  logic [31:0] rxlog_a_rdata;
  logic        rxlog_b_en;
  logic [7:0]  rxlog_b_addr;
  logic [31:0] rxlog_b_wdata;
  logic [8:0]  rxlog_wptr;
  logic        ev_frame_logged;
  logic        ev_log_drop;
  logic        ev_crc_error;
  logic [15:0] stat_rx_good;
  logic [15:0] stat_rx_crc;
  logic [15:0] stat_rx_drop;
  logic [15:0] stat_cf_overrun;

  /* verilator lint_off PINCONNECTEMPTY */
  mdm_reset_ctrl u_reset_ctrl (
    .core_clk       (clk_core),
    .host_clk       (hclk),
    .adc_clk        (clk_adc),
    .rst_core_n     (rst_core_n),
    .hresetn        (hresetn),
    .rst_adc_n      (rst_adc_n),
    .test_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .core_rst_clk_n (core_rst_clk_n),
    .host_rst_n     (host_rst_n),
    .host_rst_clk_n (host_rst_clk_n),
    .adc_rst_n      (),
    .xa_core_rst_n  (),
    .xa_adc_rst_n   (),
    .xh_core_rst_n  (xh_core_rst_n),
    .xh_host_rst_n  (xh_host_rst_n),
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
    .host_irq       (host_irq),
    .core_up        (core_up_host),
    .adc_up         (adc_up_host),
    .cfg_rx_en      (),
    .cfg_tx_en      (),
    .cfg_sched_en   (),
    .cfg_sf         (cfg_sf),
    .cfg_sync_a     (),
    .cfg_sync_b     (),
    .cfg_preamble   (),
    .cfg_slot_len   (),
    .cfg_table_len  (),
    .cfg_hop_len    (),
    .cfg_rate_corr  (),
    .cfg_rxlog_rptr (cfg_rxlog_rptr),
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
    .rxlog_a_en     (rxlog_a_en),
    .rxlog_a_addr   (rxlog_a_addr),
    .rxlog_a_rdata  (rxlog_a_rdata)
  );

  // The table, ARQ and statistics targets are left out, so the bench never
  // addresses them.
  mdm_core_port u_core_port (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .xrst_n           (xh_core_rst_n),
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
    .ev_frame_logged  (ev_frame_logged),
    .ev_log_drop      (ev_log_drop),
    .ev_tx_cut        (1'b0),
    .ev_crc_error     (ev_crc_error),
    .irq_status       (irq_status),
    .slot_number      (slot_number),
    .slot_kind        (2'd0),
    .slot_load        (),
    .slot_load_value  (),
    .rxlog_wptr       (rxlog_wptr),
    .stat_rx_good     (stat_rx_good),
    .stat_rx_crc      (stat_rx_crc),
    .stat_rx_drop     (stat_rx_drop),
    .stat_cf_overrun  (stat_cf_overrun),
    .stat_tx_sent     (16'd0),
    .stat_tx_cut      (16'd0),
    .stat_fft0_count  (32'd0),
    .stat_fft0_maxcyc (16'd0),
    .stat_fft1_count  (32'd0),
    .stat_fft1_maxcyc (16'd0)
  );

  mdm_decoder u_decoder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_sf          (cfg_sf),
    .slot_number     (slot_number),
    .sym_valid       (sym_valid),
    .sym_value       (sym_value),
    .frm_start       (frm_start),
    .frm_abort       (1'b0),
    .frm_done        (frm_done),
    .cf_data         (cf_data),
    .cf_valid        (cf_valid),
    .cf_last         (cf_last),
    .cf_error        (cf_error),
    .cf_ready        (1'b1),
    .rxlog_rptr      (cfg_rxlog_rptr),
    .rxlog_wptr      (rxlog_wptr),
    .log_en          (rxlog_b_en),
    .log_addr        (rxlog_b_addr),
    .log_wdata       (rxlog_b_wdata),
    .ack_valid       (),
    .ack_seq         (),
    .ev_frame_logged (ev_frame_logged),
    .ev_log_drop     (ev_log_drop),
    .ev_crc_error    (ev_crc_error),
    .stat_rx_good    (stat_rx_good),
    .stat_rx_crc     (stat_rx_crc),
    .stat_rx_drop    (stat_rx_drop),
    .stat_cf_overrun (stat_cf_overrun)
  );

  mdm_sram_2p #(.WORDS(256), .BITS(32)) rx_log (
    .a_clk (hclk), .a_rst_clk_n (host_rst_clk_n),
    .a_en (rxlog_a_en), .a_we (1'b0), .a_addr (rxlog_a_addr), .a_wdata ('0), .a_bm ('0), .a_rdata (rxlog_a_rdata),
    .b_clk (clk_core), .b_rst_clk_n (core_rst_clk_n),
    .b_en (rxlog_b_en), .b_we (1'b1), .b_addr (rxlog_b_addr), .b_wdata (rxlog_b_wdata), .b_bm ('1), .b_rdata (),
    .test_mode (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // failures
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_SHOWN) begin
      $display("rxlog: FAIL at %0t ps: %s", $time, text);
    end
  endtask

  // case file
  logic [31:0] case_words [CASE_WORDS];
  string       case_path;
  int          symbol_gap;

  // AHB single transfer
  task automatic ahb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = 3'b010;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < 64) begin
      waited++;
      @(posedge hclk);
    end
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    waited = 0;
    @(posedge hclk);
    while (hreadyout !== 1'b1 && waited < 64) begin
      waited++;
      @(posedge hclk);
    end
    rdata = hrdata;
    error = hresp;
    if (waited >= 64) begin
      fail($sformatf("no AHB response at 0x%04h", address));
    end
  endtask

  task automatic read_word(input logic [13:0] address, output logic [31:0] value);
    logic error;
    ahb(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%04h answered ERROR", address));
    end
  endtask

  task automatic write_word(input logic [13:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, address, value, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%04h answered ERROR", address));
    end
  endtask

  task automatic expect_register(input string name, input logic [13:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      fail($sformatf("%s 0x%08h, expected 0x%08h", name, value, expected));
    end
  endtask

  // Check every rx_log write on port B against the released region: the
  // decoder may write only the words from RXLOG_WPTR up to RXLOG_RPTR + 256.
  always @(posedge clk_core) begin
    if (core_rst_n && rxlog_b_en === 1'b1) begin
      int held;
      int ahead;
      held  = 32'(9'(rxlog_wptr - cfg_rxlog_rptr));
      ahead = 32'(8'(rxlog_b_addr - rxlog_wptr[7:0]));
      if (ahead >= 256 - held) begin
        fail($sformatf("rx_log word %0d written with RXLOG_WPTR 0x%03h and RXLOG_RPTR 0x%03h", rxlog_b_addr,
                       rxlog_wptr, cfg_rxlog_rptr));
      end
    end
  end

  // stream of the frame in flight, checked word by word
  int stream_base  = 0;
  int stream_count = 0;
  int stream_index = 0;
  bit stream_open  = 1'b0;
  bit stream_done  = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n && cf_valid === 1'b1) begin
      if (!stream_open || stream_index >= stream_count) begin
        fail($sformatf("stream word 0x%08h outside a frame", cf_data));
      end else begin
        logic [31:0] data;
        logic [1:0]  flags;
        data  = case_words[stream_base + 2 * stream_index];
        flags = case_words[stream_base + 2 * stream_index + 1][1:0];
        if (cf_data !== data || {cf_last, cf_error} !== flags) begin
          fail($sformatf("stream word %0d: 0x%08h last %b error %b, expected 0x%08h last %b error %b",
                         stream_index, cf_data, cf_last, cf_error, data, flags[1], flags[0]));
        end
        stream_index++;
        if (cf_last === 1'b1) begin
          stream_done = 1'b1;
        end
      end
    end
  end

  // records published and not yet released, oldest first
  int record_offset [$];
  int record_start [$];
  logic [8:0] host_rptr = '0;

  // feed one frame of symbol decisions and wait for its closing word
  task automatic play_frame(input int offset);
    int symbols;
    int waited;
    symbols = case_words[offset][15:0];
    stream_base  = offset + 4 + symbols;
    stream_count = case_words[offset + 3][15:0];
    stream_index = 0;
    stream_done  = 1'b0;
    stream_open  = 1'b1;

    @(posedge clk_core);
    #1;
    slot_number = case_words[offset + 1][15:0];
    frm_start   = 1'b1;
    @(posedge clk_core);
    #1;
    frm_start = 1'b0;
    for (int index = 0; index < symbols; index++) begin
      repeat (symbol_gap - 1) @(posedge clk_core);
      #1;
      sym_valid = 1'b1;
      sym_value = case_words[offset + 4 + index][7:0];
      @(posedge clk_core);
      #1;
      sym_valid = 1'b0;
    end

    waited = 0;
    while (!stream_done && waited < CLOSE_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (!stream_done) begin
      fail($sformatf("no closing word within %0d cycles of the final decision", CLOSE_LIMIT));
    end else if (stream_index != stream_count) begin
      fail($sformatf("%0d stream words, expected %0d", stream_index, stream_count));
    end
    stream_open = 1'b0;
  endtask

  // check the frame's outcome at the registers, then clear its interrupt causes
  task automatic frame_outcome(input int offset);
    logic        logged;
    logic        crc_ok;
    logic [8:0]  wptr;
    logic [15:0] drops;
    logic [31:0] value;
    logic [31:0] expected_irq;
    int          polls;
    logged = case_words[offset + 1][16];
    crc_ok = case_words[offset + 1][17];
    wptr   = case_words[offset + 2][24:16];
    drops  = case_words[offset + 2][15:0];
    expected_irq = (logged ? IRQ_LOGGED : IRQ_DROP) | (crc_ok ? 32'd0 : IRQ_CRC_ERROR);

    // wait for the publish or the drop
    polls = 0;
    do begin
      read_word(ADDR_IRQ_STATUS, value);
      polls++;
    end while ((value & (IRQ_LOGGED | IRQ_DROP)) == 32'd0 && polls < POLL_LIMIT);
    if (value !== expected_irq) begin
      fail($sformatf("IRQ_STATUS 0x%08h, expected 0x%08h", value, expected_irq));
    end
    expect_register("RXLOG_WPTR", ADDR_RXLOG_WPTR, {23'd0, wptr});
    expect_register("RX_DROPS", ADDR_RX_DROPS, {16'd0, drops});

    // only the drop cause is enabled onto host_irq
    if (host_irq !== !logged) begin
      fail($sformatf("host_irq %b after a frame that was %s", host_irq, logged ? "logged" : "dropped"));
    end
    write_word(ADDR_IRQ_STATUS, IRQ_LOGGED | IRQ_DROP | IRQ_CRC_ERROR);
    expect_register("IRQ_STATUS after clear", ADDR_IRQ_STATUS, 32'd0);
    if (host_irq !== 1'b0) begin
      fail("host_irq high after IRQ_STATUS was cleared");
    end

    if (logged) begin
      record_offset.push_back(offset + 4 + case_words[offset][15:0] + 2 * case_words[offset + 3][15:0]);
      record_start.push_back(case_words[offset + 3][24:16]);
    end
  endtask

  // release the ring up to pointer, with the unused bits of the write set
  task automatic release_to(input logic [8:0] pointer);
    write_word(ADDR_RXLOG_RPTR, {23'h7F_FFFF, pointer});
    expect_register("RXLOG_RPTR", ADDR_RXLOG_RPTR, {23'd0, pointer});
  endtask

  // read count records from RXLOG_RPTR on, each against the model's record
  task automatic drain(input int mode, input int count, input logic [8:0] expected_rptr);
    logic [8:0]  pointer;
    logic [31:0] header;
    logic [31:0] value;
    int          length;
    int          offset;
    pointer = host_rptr;
    for (int record = 0; record < count; record++) begin
      if (record >= record_offset.size()) begin
        fail("drain past the published records");
        break;
      end
      offset = record_offset[record];
      if (record_start[record] != pointer) begin
        fail($sformatf("record %0d of the drain starts at 0x%03h, the host is at 0x%03h", record,
                       record_start[record], pointer));
      end

      // header, then the payload it announces
      read_word(ADDR_RXLOG + {4'd0, pointer[7:0], 2'b00}, header);
      if (header !== case_words[offset]) begin
        fail($sformatf("header at word %0d: 0x%08h, expected 0x%08h", pointer[7:0], header, case_words[offset]));
      end
      length = case_words[offset][4:0];
      for (int word = 1; word <= length; word++) begin
        logic [7:0] index;
        index = pointer[7:0] + 8'(word);
        read_word(ADDR_RXLOG + {4'd0, index, 2'b00}, value);
        if (value !== case_words[offset + word]) begin
          fail($sformatf("record at 0x%03h, word %0d (ring word %0d): 0x%08h, expected 0x%08h", pointer, word,
                         index, value, case_words[offset + word]));
        end
      end
      pointer = pointer + 9'(length + 1);
      if (mode == RELEASE_EACH) begin
        release_to(pointer);
      end
    end

    if (mode == RELEASE_LAST) begin
      release_to(pointer);
    end
    if (mode != READ_ONLY) begin
      if (pointer !== expected_rptr) begin
        fail($sformatf("RXLOG_RPTR 0x%03h after the drain, the model has 0x%03h", pointer, expected_rptr));
      end
      for (int record = 0; record < count && record_offset.size() > 0; record++) begin
        void'(record_offset.pop_front());
        void'(record_start.pop_front());
      end
      host_rptr = pointer;
    end
  endtask

  // read the whole ring
  task automatic ring(input int offset);
    logic [31:0] value;
    for (int word = 0; word < 256; word++) begin
      read_word(ADDR_RXLOG + 14'(4 * word), value);
      if (value !== case_words[offset + word]) begin
        fail($sformatf("ring word %0d: 0x%08h, expected 0x%08h", word, value, case_words[offset + word]));
      end
    end
  endtask

  // words of a frame step in the case file
  function automatic int frame_size(input int offset);
    int size;
    size = 4 + case_words[offset][15:0] + 2 * case_words[offset + 3][15:0];
    if (case_words[offset + 1][16]) begin
      size += case_words[offset + size][4:0] + 1;
    end
    return size;
  endfunction

  task automatic report_frame(input int step, input int offset);
    string outcome;
    if (case_words[offset + 1][16]) begin
      outcome = $sformatf("logged at 0x%03h", case_words[offset + 3][24:16]);
    end else begin
      outcome = "dropped";
    end
    $display("rxlog: step %0d, SF%0d frame of %0d symbols %s, RXLOG_WPTR 0x%03h", step, case_words[offset][23:16],
             case_words[offset][15:0], outcome, case_words[offset + 2][24:16]);
  endtask

  initial begin
    #WATCHDOG;
    $display("rxlog: FAIL watchdog at %0t ps", $time);
    $display("RXLOG FAIL");
    $finish;
  end

  initial begin
    int          case_file;
    int          steps;
    int          offset;
    int          op;
    int          frames;
    int          drops;
    int          drains;
    logic [1:0]  sf;
    logic [31:0] value;

    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/rxlog_wrap.hex";
    end
    if (!$value$plusargs("gap=%d", symbol_gap)) begin
      symbol_gap = 16;
    end
    case_file = $fopen(case_path, "r");
    if (case_file == 0) begin
      fail($sformatf("cannot open %s", case_path));
    end else begin
      $fclose(case_file);
      $readmemh(case_path, case_words);
    end
    steps = case_words[0];
    if (steps == 0) begin
      fail($sformatf("%s holds no steps", case_path));
    end
    $display("rxlog: %s, %0d steps, a decision every %0d clk_core cycles", case_path, steps, symbol_gap);

    // release the resets, hresetn on an hclk edge
    #200_000;
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;

    // wait for the core
    for (int poll = 0; poll < 100; poll++) begin
      read_word(ADDR_STATUS, value);
      if (value[0] === 1'b1) begin
        break;
      end
    end
    if (value[0] !== 1'b1) begin
      fail("STATUS.core_up never rose");
    end
    expect_register("RXLOG_RPTR at reset", ADDR_RXLOG_RPTR, 32'd0);
    expect_register("RXLOG_WPTR at reset", ADDR_RXLOG_WPTR, 32'd0);
    expect_register("RX_DROPS at reset", ADDR_RX_DROPS, 32'd0);
    write_word(ADDR_IRQ_EN, IRQ_DROP);

    // play the steps
    sf = 2'd0;
    write_word(ADDR_CTRL, 32'd0);
    offset = 1;
    frames = 0;
    drops  = 0;
    drains = 0;
    for (int step = 0; step < steps; step++) begin
      op = case_words[offset][31:24];
      if (op == OP_FRAME) begin
        logic [1:0] frame_sf;
        frame_sf = 2'(case_words[offset][23:16] - 6);
        if (frame_sf != sf) begin
          write_word(ADDR_CTRL, {26'd0, frame_sf, 4'd0});
          sf = frame_sf;
        end
        play_frame(offset);
        frame_outcome(offset);
        frames++;
        drops += !case_words[offset + 1][16];
        report_frame(step, offset);
        offset += frame_size(offset);
      end else if (op == OP_DRAIN) begin
        int mode;
        int count;
        logic [8:0] expected_rptr;
        mode  = case_words[offset][17:16];
        count = case_words[offset][15:0];
        expected_rptr = case_words[offset + 1][8:0];
        drains++;

        // run a drain marked for it while the next frame is decoded
        if (case_words[offset][20]) begin
          int next;
          logic [1:0] frame_sf;
          next = offset + 2;
          if (case_words[next][31:24] != OP_FRAME) begin
            fail($sformatf("step %0d: a drain during a frame needs a frame next", step));
            break;
          end
          frame_sf = 2'(case_words[next][23:16] - 6);
          if (frame_sf != sf) begin
            write_word(ADDR_CTRL, {26'd0, frame_sf, 4'd0});
            sf = frame_sf;
          end
          fork
            play_frame(next);
            drain(mode, count, expected_rptr);
          join
          $display("rxlog: step %0d, %0d records read and released during the next frame, RXLOG_RPTR 0x%03h",
                   step, count, host_rptr);
          frame_outcome(next);
          frames++;
          drops += !case_words[next + 1][16];
          step++;
          report_frame(step, next);
          offset = next + frame_size(next);
        end else begin
          drain(mode, count, expected_rptr);
          if (mode == READ_ONLY) begin
            $display("rxlog: step %0d, %0d records read, RXLOG_RPTR 0x%03h", step, count, host_rptr);
          end else begin
            $display("rxlog: step %0d, %0d records read and released, RXLOG_RPTR 0x%03h", step, count, host_rptr);
          end
          offset += 2;
        end
      end else if (op == OP_RING) begin
        ring(offset + 1);
        $display("rxlog: step %0d, all 256 rx_log words read", step);
        offset += 1 + 256;
      end else begin
        fail($sformatf("step %0d: unknown step 0x%08h at word %0d", step, case_words[offset], offset));
        break;
      end
    end

    // the case must end right after its last step
    if (case_words[offset] !== END_MARK) begin
      fail($sformatf("the steps end at word %0d, where the case holds 0x%08h instead of its end mark", offset,
                     case_words[offset]));
    end

    $display("rxlog: %0d frames (%0d dropped), %0d drains, %0d errors", frames, drops, drains, errors);
    if (errors == 0) begin
      $display("RXLOG PASS");
    end else begin
      $display("RXLOG FAIL");
    end
    $finish;
  end

endmodule
