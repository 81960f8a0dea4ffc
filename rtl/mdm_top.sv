// mdm_top

module mdm_top #(
  parameter int ARQ_ENTRIES = 16,
  parameter int SCAN_CHAINS = 12
) (
  // converter side
  input  logic                   clk_adc,
  input  logic                   rst_adc_n,
  input  logic [9:0]             adc_ch0_i,
  input  logic [9:0]             adc_ch0_q,
  input  logic [9:0]             adc_ch1_i,
  input  logic [9:0]             adc_ch1_q,
  input  logic                   adc_valid,
  output logic [9:0]             dac_i,
  output logic [9:0]             dac_q,
  output logic [7:0]             hop_word,
  output logic                   hop_load,
  output logic                   tx_en,

  // host side
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [13:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic                   host_irq,

  // control-frame stream
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  output logic [31:0]            cf_data,
  output logic                   cf_valid,
  output logic                   cf_last,
  output logic                   cf_error,
  input  logic                   cf_ready,

  // test
  input  logic                   clk_scan,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // chains are stitched at layout
  assign scan_out = '0;

  // clock roots
  logic core_clk;
  logic host_clk;
  logic adc_clk;

  mdm_clock_mux u_clkmux_core (.clk_func(clk_core), .clk_scan(clk_scan), .select_scan(test_mode), .clk_out(core_clk));
  mdm_clock_mux u_clkmux_host (.clk_func(hclk),     .clk_scan(clk_scan), .select_scan(test_mode), .clk_out(host_clk));
  mdm_clock_mux u_clkmux_adc  (.clk_func(clk_adc),  .clk_scan(clk_scan), .select_scan(test_mode), .clk_out(adc_clk));

  // resets
  logic core_rst_n;
  logic core_rst_clk_n;
  logic host_rst_n;
  logic host_rst_clk_n;
  logic adc_rst_n;
  logic xa_core_rst_n;
  logic xa_adc_rst_n;
  logic xh_core_rst_n;
  logic xh_host_rst_n;
  logic adc_up_core;
  logic core_up_adc;
  logic core_up_host;
  logic adc_up_host;

  mdm_reset_ctrl u_reset_ctrl (
    .core_clk       (core_clk),
    .host_clk       (host_clk),
    .adc_clk        (adc_clk),
    .rst_core_n     (rst_core_n),
    .hresetn        (hresetn),
    .rst_adc_n      (rst_adc_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .core_rst_clk_n (core_rst_clk_n),
    .host_rst_n     (host_rst_n),
    .host_rst_clk_n (host_rst_clk_n),
    .adc_rst_n      (adc_rst_n),
    .xa_core_rst_n  (xa_core_rst_n),
    .xa_adc_rst_n   (xa_adc_rst_n),
    .xh_core_rst_n  (xh_core_rst_n),
    .xh_host_rst_n  (xh_host_rst_n),
    .adc_up_core    (adc_up_core),
    .core_up_adc    (core_up_adc),
    .core_up_host   (core_up_host),
    .adc_up_host    (adc_up_host)
  );

  // host configuration, read by the core as synchronous signals
  logic        cfg_rx_en;
  logic        cfg_tx_en;
  logic        cfg_sched_en;
  logic [1:0]  cfg_sf;
  logic [7:0]  cfg_sync_a;
  logic [7:0]  cfg_sync_b;
  logic [3:0]  cfg_preamble;
  logic [15:0] cfg_slot_len;
  logic [7:0]  cfg_table_len;
  logic [7:0]  cfg_hop_len;
  logic [15:0] cfg_rate_corr;
  logic [8:0]  cfg_rxlog_rptr;
  // the interrupt enables are applied inside the host interface
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]  cfg_irq_en;
  /* verilator lint_on UNUSEDSIGNAL */

  // host to core request
  logic        hreq_toggle;
  logic        hreq_write;
  logic [13:0] hreq_addr;
  logic [31:0] hreq_wdata;
  logic [3:0]  hreq_be;
  logic        hack_toggle;
  logic [31:0] hack_rdata;
  logic        hack_error;
  logic [4:0]  irq_status;

  // two-port SRAM A ports
  logic        telem_a_en;
  logic        telem_a_we;
  logic [8:0]  telem_a_addr;
  logic [31:0] telem_a_wdata;
  logic [31:0] telem_a_bm;
  logic [31:0] telem_a_rdata;
  logic        rxlog_a_en;
  logic [7:0]  rxlog_a_addr;
  logic [31:0] rxlog_a_rdata;

  mdm_host_if u_host_if (
    .clk            (host_clk),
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
    .cfg_rx_en      (cfg_rx_en),
    .cfg_tx_en      (cfg_tx_en),
    .cfg_sched_en   (cfg_sched_en),
    .cfg_sf         (cfg_sf),
    .cfg_sync_a     (cfg_sync_a),
    .cfg_sync_b     (cfg_sync_b),
    .cfg_preamble   (cfg_preamble),
    .cfg_slot_len   (cfg_slot_len),
    .cfg_table_len  (cfg_table_len),
    .cfg_hop_len    (cfg_hop_len),
    .cfg_rate_corr  (cfg_rate_corr),
    .cfg_rxlog_rptr (cfg_rxlog_rptr),
    .cfg_irq_en     (cfg_irq_en),
    .irq_status     (irq_status),
    .hreq_toggle    (hreq_toggle),
    .hreq_write     (hreq_write),
    .hreq_addr      (hreq_addr),
    .hreq_wdata     (hreq_wdata),
    .hreq_be        (hreq_be),
    .hack_toggle    (hack_toggle),
    .hack_rdata     (hack_rdata),
    .hack_error     (hack_error),
    .telem_a_en     (telem_a_en),
    .telem_a_we     (telem_a_we),
    .telem_a_addr   (telem_a_addr),
    .telem_a_wdata  (telem_a_wdata),
    .telem_a_bm     (telem_a_bm),
    .telem_a_rdata  (telem_a_rdata),
    .rxlog_a_en     (rxlog_a_en),
    .rxlog_a_addr   (rxlog_a_addr),
    .rxlog_a_rdata  (rxlog_a_rdata)
  );

  // core request port
  logic        tbl_req;
  logic        tbl_sel;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_be;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        post_req;
  logic [31:0] post_data;
  logic        post_ack;
  logic        post_err;
  logic        rel_req;
  logic        rel_ack;
  logic [31:0] rel_data;
  logic [31:0] arq_status;
  logic        ev_release;
  logic        ev_frame_logged;
  logic        ev_log_drop;
  logic        ev_tx_cut;
  logic        ev_crc_error;
  logic [15:0] slot_number;
  logic [1:0]  slot_kind;
  logic        slot_load;
  logic [15:0] slot_load_value;
  logic [8:0]  rxlog_wptr;
  logic [15:0] stat_rx_good;
  logic [15:0] stat_rx_crc;
  logic [15:0] stat_rx_drop;
  logic [15:0] stat_cf_overrun;
  logic [15:0] stat_tx_sent;
  logic [15:0] stat_tx_cut;
  logic [31:0] stat_fft0_count;
  logic [15:0] stat_fft0_maxcyc;
  logic [31:0] stat_fft1_count;
  logic [15:0] stat_fft1_maxcyc;

  mdm_core_port u_core_port (
    .clk              (core_clk),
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
    .tbl_req          (tbl_req),
    .tbl_sel          (tbl_sel),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_be           (tbl_be),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .post_req         (post_req),
    .post_data        (post_data),
    .post_ack         (post_ack),
    .post_err         (post_err),
    .rel_req          (rel_req),
    .rel_ack          (rel_ack),
    .rel_data         (rel_data),
    .arq_status       (arq_status),
    .ev_release       (ev_release),
    .ev_frame_logged  (ev_frame_logged),
    .ev_log_drop      (ev_log_drop),
    .ev_tx_cut        (ev_tx_cut),
    .ev_crc_error     (ev_crc_error),
    .irq_status       (irq_status),
    .slot_number      (slot_number),
    .slot_kind        (slot_kind),
    .slot_load        (slot_load),
    .slot_load_value  (slot_load_value),
    .rxlog_wptr       (rxlog_wptr),
    .stat_rx_good     (stat_rx_good),
    .stat_rx_crc      (stat_rx_crc),
    .stat_rx_drop     (stat_rx_drop),
    .stat_cf_overrun  (stat_cf_overrun),
    .stat_tx_sent     (stat_tx_sent),
    .stat_tx_cut      (stat_tx_cut),
    .stat_fft0_count  (stat_fft0_count),
    .stat_fft0_maxcyc (stat_fft0_maxcyc),
    .stat_fft1_count  (stat_fft1_count),
    .stat_fft1_maxcyc (stat_fft1_maxcyc)
  );

  // sample path, clk_adc to clk_core
  logic        smp_wr_valid;
  logic [47:0] smp_wr_data;
  logic        smp_wr_full;
  logic        smp_rd_valid;
  logic [47:0] smp_rd_data;

  mdm_frontend u_frontend (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .adc_ch0_i   (adc_ch0_i),
    .adc_ch0_q   (adc_ch0_q),
    .adc_ch1_i   (adc_ch1_i),
    .adc_ch1_q   (adc_ch1_q),
    .adc_valid   (adc_valid),
    .smp_valid   (smp_wr_valid),
    .smp_data    (smp_wr_data),
    .smp_full    (smp_wr_full)
  );

  // the dechirps take a sample in every cycle that one is there
  mdm_async_fifo #(.WIDTH(48)) u_sample_fifo (
    .wr_clk   (adc_clk),
    .wr_rst_n (xa_adc_rst_n),
    .wr_valid (smp_wr_valid),
    .wr_data  (smp_wr_data),
    .wr_full  (smp_wr_full),
    .rd_clk   (core_clk),
    .rd_rst_n (xa_core_rst_n),
    .rd_pop   (smp_rd_valid),
    .rd_data  (smp_rd_data),
    .rd_valid (smp_rd_valid)
  );

  // slot schedule
  logic        rx_active;
  logic        slot_start;
  logic        adc_reset_event;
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
  logic        gen_window;
  logic [1:0]  gen_sf;
  logic [9:0]  gen_dac_i;
  logic [9:0]  gen_dac_q;
  logic        gen_tx_en;
  logic        gen_cut;

  mdm_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .rst_clk_n       (core_rst_clk_n),
    .xrst_n          (xa_core_rst_n),
    .adc_up          (adc_up_core),
    .adc_clk         (adc_clk),
    .adc_rst_n       (adc_rst_n),
    .adc_xrst_n      (xa_adc_rst_n),
    .core_up_adc     (core_up_adc),
    .cfg_sched_en    (cfg_sched_en),
    .cfg_rx_en       (cfg_rx_en),
    .cfg_tx_en       (cfg_tx_en),
    .cfg_sf          (cfg_sf),
    .cfg_slot_len    (cfg_slot_len),
    .cfg_table_len   (cfg_table_len),
    .cfg_hop_len     (cfg_hop_len),
    .cfg_rate_corr   (cfg_rate_corr),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .slot_start      (slot_start),
    .slot_number     (slot_number),
    .slot_kind       (slot_kind),
    .rx_active       (rx_active),
    .adc_reset_event (adc_reset_event),
    .ev_tx_cut       (ev_tx_cut),
    .stat_tx_cut     (stat_tx_cut),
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
    .hop_word        (hop_word),
    .hop_load        (hop_load),
    .gen_window      (gen_window),
    .gen_sf          (gen_sf),
    .gen_dac_i       (gen_dac_i),
    .gen_dac_q       (gen_dac_q),
    .gen_tx_en       (gen_tx_en),
    .gen_cut         (gen_cut),
    .dac_i           (dac_i),
    .dac_q           (dac_q),
    .tx_en           (tx_en)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) slot_table (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (slot_a_en), .we (slot_a_we), .addr (slot_a_addr), .wdata (slot_a_wdata), .bm (slot_a_bm), .rdata (slot_a_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(16)) hop_table (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (hop_a_en), .we (hop_a_we), .addr (hop_a_addr), .wdata (hop_a_wdata), .bm (hop_a_bm), .rdata (hop_a_rdata)
  );

  // receive chains
  logic        det_slip_valid;
  logic [8:0]  det_slip_count;
  logic        det_loop_hold;
  logic        det_step_valid;
  logic [1:0]  det_step0;
  logic [1:0]  det_step1;
  logic        det_fft_start;

  logic        dch0_wr_en;
  logic [7:0]  dch0_wr_addr;
  logic [31:0] dch0_wr_data;
  logic        dch0_window_done;
  logic        dch1_wr_en;
  logic [7:0]  dch1_wr_addr;
  logic [31:0] dch1_wr_data;
  logic        dch1_window_done;

  mdm_dechirp u_dechirp0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_sf      (cfg_sf),
    .rx_active   (rx_active),
    .smp_valid   (smp_rd_valid),
    .smp_i       (smp_rd_data[11:0]),
    .smp_q       (smp_rd_data[23:12]),
    .slip_valid  (det_slip_valid),
    .slip_count  (det_slip_count),
    .loop_hold   (det_loop_hold),
    .step_valid  (det_step_valid),
    .step        (det_step0),
    .wr_en       (dch0_wr_en),
    .wr_addr     (dch0_wr_addr),
    .wr_data     (dch0_wr_data),
    .window_done (dch0_window_done)
  );

  mdm_dechirp u_dechirp1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .cfg_sf      (cfg_sf),
    .rx_active   (rx_active),
    .smp_valid   (smp_rd_valid),
    .smp_i       (smp_rd_data[35:24]),
    .smp_q       (smp_rd_data[47:36]),
    .slip_valid  (det_slip_valid),
    .slip_count  (det_slip_count),
    .loop_hold   (det_loop_hold),
    .step_valid  (det_step_valid),
    .step        (det_step1),
    .wr_en       (dch1_wr_en),
    .wr_addr     (dch1_wr_addr),
    .wr_data     (dch1_wr_data),
    .window_done (dch1_window_done)
  );

  logic        fft0_bin_valid;
  logic [7:0]  fft0_bin_index;
  logic [15:0] fft0_bin_i;
  logic [15:0] fft0_bin_q;
  logic        fft0_done;
  logic        fft1_bin_valid;
  logic [7:0]  fft1_bin_index;
  logic [15:0] fft1_bin_i;
  logic [15:0] fft1_bin_q;
  logic        fft1_done;

  logic        fft0_ping_en, fft0_ping_we, fft0_pong_en, fft0_pong_we;
  logic [7:0]  fft0_ping_addr, fft0_pong_addr;
  logic [31:0] fft0_ping_wdata, fft0_ping_rdata, fft0_pong_wdata, fft0_pong_rdata;
  logic        fft1_ping_en, fft1_ping_we, fft1_pong_en, fft1_pong_we;
  logic [7:0]  fft1_ping_addr, fft1_pong_addr;
  logic [31:0] fft1_ping_wdata, fft1_ping_rdata, fft1_pong_wdata, fft1_pong_rdata;

  mdm_fft u_fft0 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_sf       (cfg_sf),
    .wr_en        (dch0_wr_en),
    .wr_addr      (dch0_wr_addr),
    .wr_data      (dch0_wr_data),
    .window_done  (dch0_window_done),
    .start        (det_fft_start),
    .bin_valid    (fft0_bin_valid),
    .bin_index    (fft0_bin_index),
    .bin_i        (fft0_bin_i),
    .bin_q        (fft0_bin_q),
    .done         (fft0_done),
    .ping_en      (fft0_ping_en),
    .ping_we      (fft0_ping_we),
    .ping_addr    (fft0_ping_addr),
    .ping_wdata   (fft0_ping_wdata),
    .ping_rdata   (fft0_ping_rdata),
    .pong_en      (fft0_pong_en),
    .pong_we      (fft0_pong_we),
    .pong_addr    (fft0_pong_addr),
    .pong_wdata   (fft0_pong_wdata),
    .pong_rdata   (fft0_pong_rdata)
  );

  mdm_fft u_fft1 (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_sf       (cfg_sf),
    .wr_en        (dch1_wr_en),
    .wr_addr      (dch1_wr_addr),
    .wr_data      (dch1_wr_data),
    .window_done  (dch1_window_done),
    .start        (det_fft_start),
    .bin_valid    (fft1_bin_valid),
    .bin_index    (fft1_bin_index),
    .bin_i        (fft1_bin_i),
    .bin_q        (fft1_bin_q),
    .done         (fft1_done),
    .ping_en      (fft1_ping_en),
    .ping_we      (fft1_ping_we),
    .ping_addr    (fft1_ping_addr),
    .ping_wdata   (fft1_ping_wdata),
    .ping_rdata   (fft1_ping_rdata),
    .pong_en      (fft1_pong_en),
    .pong_we      (fft1_pong_we),
    .pong_addr    (fft1_pong_addr),
    .pong_wdata   (fft1_pong_wdata),
    .pong_rdata   (fft1_pong_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) fft0_ping (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (fft0_ping_en), .we (fft0_ping_we), .addr (fft0_ping_addr), .wdata (fft0_ping_wdata), .bm ('1), .rdata (fft0_ping_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) fft0_pong (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (fft0_pong_en), .we (fft0_pong_we), .addr (fft0_pong_addr), .wdata (fft0_pong_wdata), .bm ('1), .rdata (fft0_pong_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) fft1_ping (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (fft1_ping_en), .we (fft1_ping_we), .addr (fft1_ping_addr), .wdata (fft1_ping_wdata), .bm ('1), .rdata (fft1_ping_rdata)
  );

  mdm_sram_1p #(.WORDS(256), .BITS(32)) fft1_pong (
    .clk (core_clk), .rst_clk_n (core_rst_clk_n), .test_mode (test_mode),
    .en (fft1_pong_en), .we (fft1_pong_we), .addr (fft1_pong_addr), .wdata (fft1_pong_wdata), .bm ('1), .rdata (fft1_pong_rdata)
  );

  // symbol decisions and frame synchronization
  logic       sym_valid;
  logic [7:0] sym_value;
  logic       frm_start;
  logic       frm_abort;
  logic       frm_done;

  mdm_detector u_detector (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cfg_sf           (cfg_sf),
    .cfg_sync_a       (cfg_sync_a),
    .cfg_sync_b       (cfg_sync_b),
    .rx_active        (rx_active),
    .slot_start       (slot_start),
    .window_done0     (dch0_window_done),
    .window_done1     (dch1_window_done),
    .fft_start        (det_fft_start),
    .bin_valid0       (fft0_bin_valid),
    .bin_index0       (fft0_bin_index),
    .bin_i0           (fft0_bin_i),
    .bin_q0           (fft0_bin_q),
    .done0            (fft0_done),
    .bin_valid1       (fft1_bin_valid),
    .bin_index1       (fft1_bin_index),
    .bin_i1           (fft1_bin_i),
    .bin_q1           (fft1_bin_q),
    .done1            (fft1_done),
    .slip_valid       (det_slip_valid),
    .slip_count       (det_slip_count),
    .loop_hold        (det_loop_hold),
    .step_valid       (det_step_valid),
    .step0            (det_step0),
    .step1            (det_step1),
    .sym_valid        (sym_valid),
    .sym_value        (sym_value),
    .frm_start        (frm_start),
    .frm_abort        (frm_abort),
    .frm_done         (frm_done),
    .stat_fft0_count  (stat_fft0_count),
    .stat_fft0_maxcyc (stat_fft0_maxcyc),
    .stat_fft1_count  (stat_fft1_count),
    .stat_fft1_maxcyc (stat_fft1_maxcyc)
  );

  // decoder, stream and log
  logic        ack_valid;
  logic [7:0]  ack_seq;
  logic        rxlog_b_en;
  logic [7:0]  rxlog_b_addr;
  logic [31:0] rxlog_b_wdata;

  mdm_decoder u_decoder (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_sf          (cfg_sf),
    .slot_number     (slot_number),
    .sym_valid       (sym_valid),
    .sym_value       (sym_value),
    .frm_start       (frm_start),
    .frm_abort       (frm_abort),
    .frm_done        (frm_done),
    .cf_data         (cf_data),
    .cf_valid        (cf_valid),
    .cf_last         (cf_last),
    .cf_error        (cf_error),
    .cf_ready        (cf_ready),
    .rxlog_rptr      (cfg_rxlog_rptr),
    .rxlog_wptr      (rxlog_wptr),
    .log_en          (rxlog_b_en),
    .log_addr        (rxlog_b_addr),
    .log_wdata       (rxlog_b_wdata),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .ev_frame_logged (ev_frame_logged),
    .ev_log_drop     (ev_log_drop),
    .ev_crc_error    (ev_crc_error),
    .stat_rx_good    (stat_rx_good),
    .stat_rx_crc     (stat_rx_crc),
    .stat_rx_drop    (stat_rx_drop),
    .stat_cf_overrun (stat_cf_overrun)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mdm_sram_2p #(.WORDS(256), .BITS(32)) rx_log (
    .a_clk (host_clk), .a_rst_clk_n (host_rst_clk_n),
    .a_en (rxlog_a_en), .a_we (1'b0), .a_addr (rxlog_a_addr), .a_wdata ('0), .a_bm ('0), .a_rdata (rxlog_a_rdata),
    .b_clk (core_clk), .b_rst_clk_n (core_rst_clk_n),
    .b_en (rxlog_b_en), .b_we (1'b1), .b_addr (rxlog_b_addr), .b_wdata (rxlog_b_wdata), .b_bm ('1), .b_rdata (),
    .test_mode (test_mode)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // telemetry, ARQ and encoder
  logic        tx_req;
  logic [8:0]  tx_start;
  logic [5:0]  tx_len;
  logic [7:0]  tx_seq;
  logic        tx_done;
  logic        telem_b_en;
  logic [8:0]  telem_b_addr;
  logic [31:0] telem_b_rdata;
  logic        txs_wr_valid;
  logic [8:0]  txs_wr_data;
  logic        txs_wr_full;
  logic        txs_rd_valid;
  logic [8:0]  txs_rd_data;
  logic        txs_rd_pop;

  mdm_arq #(.ENTRIES(ARQ_ENTRIES)) u_arq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cfg_tx_en       (cfg_tx_en),
    .slot_start      (slot_start),
    .slot_number     (slot_number),
    .slot_kind       (slot_kind),
    .adc_reset_event (adc_reset_event),
    .post_req        (post_req),
    .post_data       (post_data),
    .post_ack        (post_ack),
    .post_err        (post_err),
    .rel_req         (rel_req),
    .rel_ack         (rel_ack),
    .rel_data        (rel_data),
    .arq_status      (arq_status),
    .ev_release      (ev_release),
    .ack_valid       (ack_valid),
    .ack_seq         (ack_seq),
    .tx_req          (tx_req),
    .tx_start        (tx_start),
    .tx_len          (tx_len),
    .tx_seq          (tx_seq),
    .tx_done         (tx_done),
    .stat_tx_sent    (stat_tx_sent)
  );

  mdm_encoder u_encoder (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cfg_sf       (cfg_sf),
    .cfg_sync_a   (cfg_sync_a),
    .cfg_sync_b   (cfg_sync_b),
    .cfg_preamble (cfg_preamble),
    .tx_req       (tx_req),
    .tx_start     (tx_start),
    .tx_len       (tx_len),
    .tx_seq       (tx_seq),
    .tx_done      (tx_done),
    .rd_en        (telem_b_en),
    .rd_addr      (telem_b_addr),
    .rd_data      (telem_b_rdata),
    .sym_valid    (txs_wr_valid),
    .sym_data     (txs_wr_data),
    .sym_full     (txs_wr_full)
  );

  mdm_sram_2p #(.WORDS(512), .BITS(32)) telemetry_buf (
    .a_clk (host_clk), .a_rst_clk_n (host_rst_clk_n),
    .a_en (telem_a_en), .a_we (telem_a_we), .a_addr (telem_a_addr), .a_wdata (telem_a_wdata), .a_bm (telem_a_bm), .a_rdata (telem_a_rdata),
    .b_clk (core_clk), .b_rst_clk_n (core_rst_clk_n),
    .b_en (telem_b_en), .b_we (1'b0), .b_addr (telem_b_addr), .b_wdata ('0), .b_bm ('0), .b_rdata (telem_b_rdata),
    .test_mode (test_mode)
  );

  // symbol path, clk_core to clk_adc
  mdm_async_fifo #(.WIDTH(9)) u_symbol_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (xa_core_rst_n),
    .wr_valid (txs_wr_valid),
    .wr_data  (txs_wr_data),
    .wr_full  (txs_wr_full),
    .rd_clk   (adc_clk),
    .rd_rst_n (xa_adc_rst_n),
    .rd_pop   (txs_rd_pop),
    .rd_data  (txs_rd_data),
    .rd_valid (txs_rd_valid)
  );

  // the generator resets with its FIFO, so a core reset never leaves it waiting for an end marker
  mdm_chirp_gen u_chirp_gen (
    .clk      (adc_clk),
    .rst_n    (xa_adc_rst_n),
    .sf       (gen_sf),
    .window   (gen_window),
    .slot_begin(hop_load),
    .sym_valid(txs_rd_valid),
    .sym_data (txs_rd_data),
    .sym_pop  (txs_rd_pop),
    .dac_i    (gen_dac_i),
    .dac_q    (gen_dac_q),
    .tx_en    (gen_tx_en),
    .cut      (gen_cut)
  );

endmodule
