// rx_log pointer reset testbench

`timescale 1ps/1ps

module mdm_rxlog_reset_tb;

  localparam time CORE_HALF    = 4348;
  localparam time ADC_HALF     = 19531;
  localparam time WATCHDOG     = 64'd2_000_000_000;
  localparam int  CASE_WORDS   = 8192;
  localparam int  CASE_FRAMES  = 64;
  localparam int  POLL_LIMIT   = 32;
  localparam int  CLOSE_LIMIT  = 400;
  localparam int  STATUS_LIMIT = 100;
  localparam int  RING_WORDS   = 256;

  // clk_core cycles between symbol decisions, the spacing of the latency proof
  localparam int SYMBOL_GAP = 16;

  localparam logic [13:0] ADDR_RXLOG      = 14'h0800;
  localparam logic [13:0] ADDR_CTRL       = 14'h2004;
  localparam logic [13:0] ADDR_RXLOG_RPTR = 14'h2018;
  localparam logic [13:0] ADDR_IRQ_EN     = 14'h201C;
  localparam logic [13:0] ADDR_STATUS     = 14'h2020;
  localparam logic [13:0] ADDR_IRQ_STATUS = 14'h210C;
  localparam logic [13:0] ADDR_RXLOG_WPTR = 14'h2114;
  localparam logic [13:0] ADDR_RX_DROPS   = 14'h211C;

  localparam logic [31:0] IRQ_LOGGED    = 32'h0000_0002;
  localparam logic [31:0] IRQ_DROP      = 32'h0000_0004;
  localparam logic [31:0] IRQ_CRC_ERROR = 32'h0000_0010;
  localparam logic [31:0] IRQ_ALL       = IRQ_LOGGED | IRQ_DROP | IRQ_CRC_ERROR;

  localparam logic [31:0] END_MARK = 32'h0045_4E44;

  // frame roles of the case file
  localparam int ROLE_FILL        = 1;
  localparam int ROLE_HOST_AFTER  = 2;
  localparam int ROLE_HOST_CUT    = 3;
  localparam int ROLE_CORE_BEFORE = 4;
  localparam int ROLE_CORE_AFTER  = 5;
  localparam int ROLE_CORE_CUT    = 6;

  // A reset in mid-frame falls this many decisions into the frame, well
  // after the decoder has judged the room with the first block.
  localparam int CUT_DECISIONS = 40;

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
  logic        core_rst_host_n;
  logic        host_rst_n;
  logic        host_rst_clk_n;
  logic        xh_core_rst_n;
  logic        xh_ack_rst_n;
  logic        xh_host_rst_n;
  logic        xh_host_next_n;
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

  // The runner defines the *_RESET macros for the reset ports that the
  // release's units have, so that one bench builds on releases 3.0 to 3.2.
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
`ifdef RESET_CTRL_HOST_RESET
    .core_rst_host_n (core_rst_host_n),
`endif
    .core_rst_clk_n (core_rst_clk_n),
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
`ifdef DECODER_CROSSING_RESET
    .xrst_n          (xh_core_rst_n),
`endif
    .scan_en         (1'b0),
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

  // checks and failures
  string test_name;
  string case_name = "start";
  int    checks    = 0;
  int    failures  = 0;

  function automatic void fail(input string text);
    failures++;
    $display("RXLOG RESET FAIL %s: %s", case_name, text);
  endfunction

  function automatic bit check(input bit ok, input string text);
    checks++;
    if (!ok) begin
      fail(text);
    end
    return ok;
  endfunction

  // case file
  logic [31:0] case_words [CASE_WORDS];
  int          frame_offset [CASE_FRAMES];
  int          frame_count = 0;
  bit          frame_used [CASE_FRAMES];

  function automatic int frame_role(input int offset);
    return case_words[offset][31:24];
  endfunction

  function automatic int frame_sf(input int offset);
    return case_words[offset][23:16];
  endfunction

  function automatic int frame_symbols(input int offset);
    return case_words[offset][15:0];
  endfunction

  function automatic int frame_stream(input int offset);
    return case_words[offset + 2][15:0];
  endfunction

  function automatic int frame_record(input int offset);
    return case_words[offset + 2][31:16];
  endfunction

  function automatic int record_base(input int offset);
    return offset + 3 + frame_symbols(offset) + 2 * frame_stream(offset);
  endfunction

  // next unused frame of a role, in file order
  function automatic int next_frame(input int role);
    for (int index = 0; index < frame_count; index++) begin
      if (!frame_used[index] && frame_role(frame_offset[index]) == role) begin
        frame_used[index] = 1'b1;
        return frame_offset[index];
      end
    end
    return -1;
  endfunction

  // read the case and index its frames
  function automatic bit load_case(input string path);
    int handle;
    int offset;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    $readmemh(path, case_words);
    offset = 1;
    for (int index = 0; index < case_words[0]; index++) begin
      if (index >= CASE_FRAMES || offset >= CASE_WORDS - 3) begin
        fail($sformatf("%s holds more than the bench takes", path));
        return 1'b0;
      end
      frame_offset[index] = offset;
      frame_used[index] = 1'b0;
      offset = record_base(offset) + frame_record(offset);
    end
    frame_count = case_words[0];
    if (frame_count == 0 || case_words[offset] !== END_MARK) begin
      fail($sformatf("%s: no frames, or no end mark after its last frame (word %0d)", path, offset));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // AHB single transfer; with at_once the address phase starts without
  // waiting for an hclk edge first
  task automatic ahb(input logic write, input logic [13:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, input bit at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(posedge hclk);
      #1;
    end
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

  task automatic read_word(input logic [13:0] address, output logic [31:0] value, input bit at_once = 1'b0);
    logic error;
    ahb(1'b0, address, 32'd0, value, error, at_once);
    void'(check(error === 1'b0, $sformatf("read of 0x%04h answered ERROR", address)));
  endtask

  task automatic write_word(input logic [13:0] address, input logic [31:0] value, input bit at_once = 1'b0);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, address, value, unused, error, at_once);
    void'(check(error === 1'b0, $sformatf("write of 0x%04h answered ERROR", address)));
  endtask

  task automatic wait_core_up();
    logic [31:0] value;
    for (int poll = 0; poll < STATUS_LIMIT; poll++) begin
      read_word(ADDR_STATUS, value);
      if (value[0] === 1'b1) begin
        return;
      end
    end
    void'(check(1'b0, "STATUS.core_up never rose"));
  endtask

  function automatic logic [31:0] ctrl_for(input int sf);
    return {26'd0, 2'(sf - 6), 4'd0};
  endfunction

  // CTRL.sf in force, as the bench last wrote it
  int current_sf = 0;

  task automatic set_sf(input int sf);
    if (sf != current_sf) begin
      write_word(ADDR_CTRL, ctrl_for(sf));
      current_sf = sf;
    end
  endtask

  // Check every rx_log write against the released region: the decoder may
  // write only the words from RXLOG_WPTR up to RXLOG_RPTR + 256. Sample half
  // a cycle ahead of the write edge. Judge only while the host crossing is
  // out of reset, because a write issued at the edge where the crossing
  // reset falls lands an edge later against cleared pointers, and the reset
  // has then dropped every record that it could overwrite.
  bit write_reported = 1'b0;

  always @(negedge clk_core) begin
    if (core_rst_n && xh_core_rst_n && xh_host_rst_n && rxlog_b_en === 1'b1 && !write_reported) begin
      int held;
      int ahead;
      held  = 32'(9'(rxlog_wptr - cfg_rxlog_rptr));
      ahead = 32'(8'(rxlog_b_addr - rxlog_wptr[7:0]));
      if (!check(ahead < RING_WORDS - held,
                 $sformatf("rx_log word %0d written with RXLOG_WPTR %0d and RXLOG_RPTR %0d at the decoder",
                           rxlog_b_addr, rxlog_wptr, cfg_rxlog_rptr))) begin
        write_reported = 1'b1;
      end
    end
  end

  // The pointers that the decoder compares never hold more than a ring's
  // worth of words once both halves of the host crossing are out of reset.
  bit held_reported = 1'b0;

  always @(negedge clk_core) begin
    if (core_rst_n && host_rst_n && xh_core_rst_n && xh_host_rst_n && !held_reported) begin
      int held;
      held = 32'(9'(rxlog_wptr - cfg_rxlog_rptr));
      if (held > RING_WORDS) begin
        fail($sformatf("RXLOG_WPTR %0d and RXLOG_RPTR %0d at the decoder hold %0d words with both domains running",
                       rxlog_wptr, cfg_rxlog_rptr, held));
        held_reported = 1'b1;
      end
    end
  end

  // stream of the frame in flight, checked word by word
  int stream_base  = 0;
  int stream_count = 0;
  int stream_index = 0;
  bit stream_open  = 1'b0;
  bit stream_done  = 1'b0;
  int decisions    = 0;

  always @(posedge clk_core) begin
    if (core_rst_n && cf_valid === 1'b1) begin
      if (!stream_open || stream_index >= stream_count) begin
        void'(check(1'b0, $sformatf("stream word 0x%08h outside a frame", cf_data)));
      end else begin
        logic [31:0] data;
        logic [1:0]  flags;
        data  = case_words[stream_base + 2 * stream_index];
        flags = case_words[stream_base + 2 * stream_index + 1][1:0];
        void'(check(cf_data === data && {cf_last, cf_error} === flags,
                    $sformatf("stream word %0d: 0x%08h last %b error %b, expected 0x%08h last %b error %b",
                              stream_index, cf_data, cf_last, cf_error, data, flags[1], flags[0])));
        stream_index++;
        if (cf_last === 1'b1) begin
          stream_done = 1'b1;
        end
      end
    end
  end

  // A core reset ends the frame on the stream without a closing word.
  always @(negedge rst_core_n) begin
    stream_open = 1'b0;
  end

  // Feed a frame's symbol decisions and wait for its closing word. With fed
  // at 0 or more, only that many decisions are fed, and the task returns
  // after the last of them.
  task automatic play_frame(input int offset, input int fed = -1);
    int symbols;
    int waited;
    symbols = frame_symbols(offset);
    if (fed >= 0 && fed < symbols) begin
      symbols = fed;
    end
    stream_base  = offset + 3 + frame_symbols(offset);
    stream_count = frame_stream(offset);
    stream_index = 0;
    stream_done  = 1'b0;
    stream_open  = 1'b1;
    decisions    = 0;

    @(posedge clk_core);
    #1;
    slot_number = case_words[offset + 1][15:0];
    frm_start   = 1'b1;
    @(posedge clk_core);
    #1;
    frm_start = 1'b0;
    for (int index = 0; index < symbols; index++) begin
      repeat (SYMBOL_GAP - 1) @(posedge clk_core);
      #1;
      sym_valid = 1'b1;
      sym_value = case_words[offset + 3 + index][7:0];
      @(posedge clk_core);
      #1;
      sym_valid = 1'b0;
      decisions++;
    end
    if (symbols < frame_symbols(offset)) begin
      return;
    end

    waited = 0;
    while (!stream_done && waited < CLOSE_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (check(stream_done, $sformatf("no closing word within %0d cycles of the final decision", CLOSE_LIMIT))) begin
      void'(check(stream_index == stream_count,
                  $sformatf("%0d stream words, expected %0d", stream_index, stream_count)));
    end
    stream_open = 1'b0;
  endtask

  // read the record at start against the case, in place in the ring
  task automatic check_record(input int offset, input logic [8:0] start, input string what);
    logic [31:0] value;
    int          base;
    base = record_base(offset);
    for (int word = 0; word < frame_record(offset); word++) begin
      logic [7:0] index;
      index = start[7:0] + 8'(word);
      read_word(ADDR_RXLOG + {4'd0, index, 2'b00}, value);
      if (!check(value === case_words[base + word],
                 $sformatf("%s: record word %0d (ring word %0d) 0x%08h, expected 0x%08h", what, word, index, value,
                           case_words[base + word]))) begin
        return;
      end
    end
  endtask

  // Wait for the frame's publish or drop, then check that it was logged at
  // start with the record in place. Clear the interrupt causes after.
  task automatic expect_logged(input int offset, input logic [8:0] start, input string what, output bit logged);
    logic [31:0] status;
    logic [31:0] pointer;
    logic [8:0]  expected;
    int          polls;
    expected = start + 9'(frame_record(offset));
    polls = 0;
    do begin
      read_word(ADDR_IRQ_STATUS, status);
      polls++;
    end while ((status & (IRQ_LOGGED | IRQ_DROP)) == 32'd0 && polls < POLL_LIMIT);
    read_word(ADDR_RXLOG_WPTR, pointer);
    logged = check((status & (IRQ_LOGGED | IRQ_DROP)) == IRQ_LOGGED && pointer == {23'd0, expected},
                   $sformatf("%s not logged: IRQ_STATUS 0x%08h and RXLOG_WPTR %0d, expected 0x%08h and %0d", what,
                             status, pointer, IRQ_LOGGED, expected));
    if (logged) begin
      check_record(offset, start, what);
    end
    write_word(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  // release the ring up to pointer and read it back
  task automatic release_to(input logic [8:0] pointer);
    logic [31:0] value;
    write_word(ADDR_RXLOG_RPTR, {23'd0, pointer});
    read_word(ADDR_RXLOG_RPTR, value);
    void'(check(value == {23'd0, pointer}, $sformatf("RXLOG_RPTR %0d after its write of %0d", value, pointer)));
  endtask

  // Read both pointers and check them against the expected values, and that
  // they never show more than 256 words published.
  function automatic bit pointers_are(input string what, input logic [31:0] read_pointer,
                                      input logic [31:0] write_pointer, input int expected_read,
                                      input int expected_write);
    int published;
    published = 32'(9'(write_pointer[8:0] - read_pointer[8:0]));
    if (!check(published <= RING_WORDS,
               $sformatf("%s: RXLOG_WPTR %0d and RXLOG_RPTR %0d show %0d words published, at most %0d", what,
                         write_pointer, read_pointer, published, RING_WORDS))) begin
      return 1'b0;
    end
    return check(read_pointer == expected_read && write_pointer == expected_write,
                 $sformatf("%s: RXLOG_RPTR %0d and RXLOG_WPTR %0d, expected %0d and %0d", what, read_pointer,
                           write_pointer, expected_read, expected_write));
  endfunction

  task automatic read_pointers(output logic [31:0] read_pointer, output logic [31:0] write_pointer);
    read_word(ADDR_RXLOG_RPTR, read_pointer);
    read_word(ADDR_RXLOG_WPTR, write_pointer);
  endtask

  // Pulse hresetn alone across three hclk edges, and start the host's set-up
  // with a CTRL write whose address phase takes the first hclk edge after
  // the reset. The write must land.
  task automatic pulse_host_reset();
    logic [31:0] value;
    @(posedge hclk);
    #6300;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #500;
    hresetn = 1'b1;
    write_word(ADDR_CTRL, ctrl_for(current_sf), 1'b1);
    write_word(ADDR_IRQ_EN, IRQ_DROP);
    read_word(ADDR_CTRL, value);
    void'(check(value == ctrl_for(current_sf),
                $sformatf("CTRL 0x%08h after its write in the first cycle after hresetn, expected 0x%08h", value,
                          ctrl_for(current_sf))));
    wait_core_up();
  endtask

  // Pulse rst_core_n alone for six clk_core cycles, and read RXLOG_RPTR with
  // an address phase on the first hclk edge after the reset. A host register
  // answers while the core comes up.
  task automatic pulse_core_reset(output logic [31:0] read_pointer);
    @(posedge clk_core);
    #3100;
    rst_core_n = 1'b0;
    repeat (6) @(posedge clk_core);
    #1700;
    rst_core_n = 1'b1;
    read_word(ADDR_RXLOG_RPTR, read_pointer, 1'b1);
    wait_core_up();
  endtask

  // Take the next frame of a role, or stop the case when the case file has none.
  function automatic int take_frame(input int role);
    int offset;
    offset = next_frame(role);
    void'(check(offset >= 0, $sformatf("the case file has no frame left of role %0d", role)));
    return offset;
  endfunction

  // Host case: log about 310 words and release them, so that both pointers
  // are past the ring wrap, then reset the host side alone, while idle and
  // in mid-frame. Both pointers must read 0 after each reset, and the next
  // frames must be logged from word 0.
  task automatic host_case();
    logic [31:0] read_pointer;
    logic [31:0] write_pointer;
    logic [31:0] value;
    logic [8:0]  pointer;
    bit          logged;
    int          offset;
    int          filled;
    case_name = "host reset";
    $display("rxlog_reset: host reset case, frames logged and released up to about 310 words");

    // log and release
    pointer = 9'd0;
    filled  = 0;
    for (offset = next_frame(ROLE_FILL); offset >= 0; offset = next_frame(ROLE_FILL)) begin
      set_sf(frame_sf(offset));
      play_frame(offset);
      expect_logged(offset, pointer, $sformatf("fill frame %0d", filled), logged);
      if (!logged) begin
        return;
      end
      pointer = pointer + 9'(frame_record(offset));
      release_to(pointer);
      filled++;
      $display("rxlog_reset: host reset: fill frame %0d of %0d words logged and released, RXLOG_RPTR %0d", filled,
               frame_record(offset), pointer);
    end
    read_pointers(read_pointer, write_pointer);
    void'(check(filled > 0 && read_pointer == write_pointer && read_pointer == {23'd0, pointer},
                $sformatf("before the reset: RXLOG_RPTR %0d and RXLOG_WPTR %0d, expected %0d and %0d", read_pointer,
                          write_pointer, pointer, pointer)));

    // reset the host side alone while idle
    $display("rxlog_reset: host reset: hresetn pulsed alone with RXLOG_RPTR and RXLOG_WPTR at %0d", pointer);
    pulse_host_reset();
    read_pointers(read_pointer, write_pointer);
    void'(pointers_are("after the reset", read_pointer, write_pointer, 0, 0));
    $display("rxlog_reset: host reset: after the reset RXLOG_RPTR %0d and RXLOG_WPTR %0d", read_pointer,
             write_pointer);

    // log two frames from word 0, then release them
    pointer = 9'd0;
    for (int frame = 1; frame <= 2; frame++) begin
      offset = take_frame(ROLE_HOST_AFTER);
      if (offset < 0) begin
        return;
      end
      set_sf(frame_sf(offset));
      play_frame(offset);
      expect_logged(offset, pointer, $sformatf("frame %0d after the reset", frame), logged);
      if (!logged) begin
        $display("rxlog_reset: host reset: the rest of the case is skipped");
        return;
      end
      pointer = pointer + 9'(frame_record(offset));
      $display("rxlog_reset: host reset: frame %0d after the reset logged, RXLOG_WPTR %0d", frame, pointer);
    end
    release_to(pointer);

    // reset the host side alone in mid-frame, with the core decoding on
    offset = take_frame(ROLE_HOST_CUT);
    if (offset < 0) begin
      return;
    end
    $display("rxlog_reset: host reset: hresetn pulsed alone %0d decisions into a frame, RXLOG_WPTR %0d",
             CUT_DECISIONS, pointer);
    set_sf(frame_sf(offset));
    decisions = 0;
    fork
      play_frame(offset);
      begin
        wait (decisions == CUT_DECISIONS);
        pulse_host_reset();
      end
    join
    read_pointers(read_pointer, write_pointer);
    void'(pointers_are("after the reset in mid-frame", read_pointer, write_pointer, 0, 0));
    read_word(ADDR_IRQ_STATUS, value);
    void'(check((value & IRQ_LOGGED) == 32'd0,
                $sformatf("the frame in progress at the reset was logged: IRQ_STATUS 0x%08h", value)));
    write_word(ADDR_IRQ_STATUS, IRQ_ALL);

    // the next frame goes to word 0
    offset = take_frame(ROLE_HOST_AFTER);
    if (offset < 0) begin
      return;
    end
    set_sf(frame_sf(offset));
    play_frame(offset);
    expect_logged(offset, 9'd0, "frame after the reset in mid-frame", logged);
    if (logged) begin
      $display("rxlog_reset: host reset: frame after the reset in mid-frame logged at word 0, RXLOG_WPTR %0d",
               frame_record(offset));
    end
  endtask

  // Core case: log one frame and release it, so that RXLOG_RPTR reads 2,
  // then reset the core alone, while idle and in mid-frame. Both pointers
  // must read 0 after each reset, and the next frames must be logged from
  // word 0 with no count in RX_DROPS.
  task automatic core_case();
    logic [31:0] read_pointer;
    logic [31:0] write_pointer;
    logic [31:0] drops;
    logic [8:0]  pointer;
    bit          logged;
    int          offset;
    int          after [2];
    case_name = "core reset";
    $display("rxlog_reset: core reset case, one frame logged and released before rst_core_n");

    // log one record and release it
    offset = take_frame(ROLE_CORE_BEFORE);
    if (offset < 0) begin
      return;
    end
    set_sf(frame_sf(offset));
    play_frame(offset);
    expect_logged(offset, 9'd0, "frame before the reset", logged);
    if (!logged) begin
      return;
    end
    pointer = 9'(frame_record(offset));
    release_to(pointer);
    $display("rxlog_reset: core reset: frame logged and released, RXLOG_RPTR %0d", pointer);

    // reset the core alone while idle
    pulse_core_reset(read_pointer);
    read_word(ADDR_RXLOG_WPTR, write_pointer);
    void'(pointers_are("after the reset", read_pointer, write_pointer, 0, 0));
    $display("rxlog_reset: core reset: after the reset RXLOG_RPTR %0d and RXLOG_WPTR %0d", read_pointer,
             write_pointer);

    // log two frames from word 0 without a release
    pointer = 9'd0;
    for (int frame = 0; frame < 2; frame++) begin
      after[frame] = take_frame(ROLE_CORE_AFTER);
      if (after[frame] < 0) begin
        return;
      end
      set_sf(frame_sf(after[frame]));
      play_frame(after[frame]);
      expect_logged(after[frame], pointer, $sformatf("frame %0d after the reset", frame + 1), logged);
      if (!logged) begin
        $display("rxlog_reset: core reset: the rest of the case is skipped");
        return;
      end
      pointer = pointer + 9'(frame_record(after[frame]));
      $display("rxlog_reset: core reset: frame %0d after the reset logged, RXLOG_WPTR %0d", frame + 1, pointer);
    end
    read_pointers(read_pointer, write_pointer);
    void'(pointers_are("after 2 frames", read_pointer, write_pointer, 0, pointer));
    check_record(after[0], 9'd0, "frame 1 after the reset, read after frame 2");
    read_word(ADDR_RX_DROPS, drops);
    void'(check(drops[15:0] == 16'd0, $sformatf("RX_DROPS 15:0 %0d after the frames, expected 0", drops[15:0])));
    release_to(pointer);

    // reset the core alone in mid-frame
    offset = take_frame(ROLE_CORE_CUT);
    if (offset < 0) begin
      return;
    end
    $display("rxlog_reset: core reset: rst_core_n pulsed alone %0d decisions into a frame, RXLOG_WPTR %0d",
             CUT_DECISIONS, pointer);
    set_sf(frame_sf(offset));
    play_frame(offset, CUT_DECISIONS);
    pulse_core_reset(read_pointer);
    read_word(ADDR_RXLOG_WPTR, write_pointer);
    void'(pointers_are("after the reset in mid-frame", read_pointer, write_pointer, 0, 0));
    void'(check(!stream_done, "the frame cut by the reset closed on the stream"));

    // the next frame goes to word 0
    offset = take_frame(ROLE_CORE_AFTER);
    if (offset < 0) begin
      return;
    end
    set_sf(frame_sf(offset));
    play_frame(offset);
    expect_logged(offset, 9'd0, "frame after the reset in mid-frame", logged);
    if (logged) begin
      $display("rxlog_reset: core reset: frame after the reset in mid-frame logged at word 0, RXLOG_WPTR %0d",
               frame_record(offset));
    end
    read_word(ADDR_RX_DROPS, drops);
    void'(check(drops[15:0] == 16'd0, $sformatf("RX_DROPS 15:0 %0d at the end, expected 0", drops[15:0])));
  endtask

  task automatic end_run();
    $display("rxlog_reset: end of the %s case, %0d checks, %0d failed", test_name, checks, failures);
    $finish;
  endtask

  initial begin
    #WATCHDOG;
    fail($sformatf("watchdog at %0t ps", $time));
    end_run();
  end

  initial begin
    string case_path;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/rxlog_reset.hex";
    end
    if (test_name != "host" && test_name != "core") begin
      fail($sformatf("+test=%s names no case, give +test=host or +test=core", test_name));
      end_run();
    end
    if (!load_case(case_path)) begin
      end_run();
    end
    $display("rxlog_reset: %s, %0d frames, %s case", case_path, frame_count, test_name);

    // release the resets, hresetn on an hclk edge
    #200_000;
    rst_core_n = 1'b1;
    rst_adc_n  = 1'b1;
    @(posedge hclk);
    #500;
    hresetn = 1'b1;

    // wait for the core, then clear the interrupt causes
    wait_core_up();
    write_word(ADDR_IRQ_EN, IRQ_DROP);

    if (test_name == "host") begin
      host_case();
    end else begin
      core_case();
    end
    end_run();
  end

endmodule
