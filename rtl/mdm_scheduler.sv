// Slot scheduler

module mdm_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clk_n,
  input  logic        xrst_n,
  input  logic        adc_up,
  input  logic        adc_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        adc_rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        adc_xrst_n,
  input  logic        core_up_adc,

  input  logic        cfg_sched_en,
  input  logic        cfg_rx_en,
  input  logic        cfg_tx_en,
  input  logic [1:0]  cfg_sf,
  input  logic [15:0] cfg_slot_len,
  input  logic [7:0]  cfg_table_len,
  input  logic [7:0]  cfg_hop_len,
  input  logic [15:0] cfg_rate_corr,
  input  logic        slot_load,
  input  logic [15:0] slot_load_value,

  output logic        slot_start,
  output logic [15:0] slot_number,
  output logic [1:0]  slot_kind,
  output logic        rx_active,
  output logic        adc_reset_event,
  output logic        ev_tx_cut,
  output logic [15:0] stat_tx_cut,

  input  logic        tbl_req,
  input  logic        tbl_sel,
  input  logic        tbl_we,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  input  logic [3:0]  tbl_be,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata,

  output logic        slot_a_en,
  output logic        slot_a_we,
  output logic [7:0]  slot_a_addr,
  output logic [31:0] slot_a_wdata,
  output logic [31:0] slot_a_bm,
  input  logic [31:0] slot_a_rdata,
  output logic        hop_a_en,
  output logic        hop_a_we,
  output logic [7:0]  hop_a_addr,
  output logic [15:0] hop_a_wdata,
  output logic [15:0] hop_a_bm,
  input  logic [15:0] hop_a_rdata,

  output logic [7:0]  hop_word,
  output logic        hop_load,
  output logic        gen_window,
  output logic [1:0]  gen_sf,
  input  logic [9:0]  gen_dac_i,
  input  logic [9:0]  gen_dac_q,
  input  logic        gen_tx_en,
  input  logic        gen_cut,
  output logic [9:0]  dac_i,
  output logic [9:0]  dac_q,
  output logic        tx_en
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    FETCH,
    HANDOVER
  } state_t;

  state_t      state;
  logic [3:0]  divide_count;
  logic [7:0]  slot_divisor;
  logic [7:0]  hop_divisor;
  logic [7:0]  slot_index;
  logic [7:0]  hop_index;
  logic [8:0]  slot_partial;
  logic [8:0]  hop_partial;
  logic [7:0]  slot_reduced;
  logic [7:0]  hop_reduced;
  logic [15:0] next_number;
  logic [15:0] following_number;
  logic [2:0]  fetch_delay;
  logic        load_pending;
  logic [15:0] load_value;

  logic        req_toggle;
  logic        ack_sync;
  logic        acknowledged;
  logic        report_cut;
  logic        ack_toggle;
  logic        begin_divide;

  logic        next_run;
  logic [1:0]  next_kind;
  logic        next_window_en;
  logic [9:0]  next_open;
  logic [9:0]  next_close;
  logic [7:0]  next_channel;
  logic [1:0]  next_sf;
  logic [15:0] next_slot_last;
  logic [15:0] next_rate_step;
  logic        next_rate_negative;

  logic        sched_read;
  logic        host_pending;
  logic        host_issue;
  logic [2:0]  host_delay;
  logic [31:0] slot_rdata_q;
  logic [15:0] hop_rdata_q;
  logic        adc_up_q;

  // see the slot start once the adc side has taken the held slot
  mdm_sync u_ack_sync (
    .clk   (clk),
    .rst_n (xrst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  assign acknowledged = (state == HANDOVER) & (ack_sync == req_toggle);

  // number the next slot
  assign following_number = load_pending ? load_value : next_number + 16'd1;
  assign begin_divide     = ((state == IDLE) & cfg_sched_en & adc_up) | (acknowledged & next_run);

  // reduce the slot number modulo each table length, one bit per cycle
  assign slot_partial = {slot_index, next_number[4'd15 - divide_count]};
  assign hop_partial  = {hop_index, next_number[4'd15 - divide_count]};
  assign slot_reduced = (slot_partial > {1'b0, slot_divisor}) ? 8'(slot_partial - {1'b0, slot_divisor} - 9'd1) : slot_partial[7:0];
  assign hop_reduced  = (hop_partial > {1'b0, hop_divisor}) ? 8'(hop_partial - {1'b0, hop_divisor} - 9'd1) : hop_partial[7:0];

  // walk the table
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      state        <= IDLE;
      divide_count <= '0;
      slot_divisor <= '0;
      hop_divisor  <= '0;
      slot_index   <= '0;
      hop_index    <= '0;
      next_number  <= '0;
      fetch_delay  <= '0;
      req_toggle   <= 1'b0;
    end else begin
      fetch_delay <= {fetch_delay[1:0], sched_read & (state == FETCH)};
      if (begin_divide) begin
        state        <= DIVIDE;
        divide_count <= '0;
        slot_divisor <= cfg_table_len;
        hop_divisor  <= cfg_hop_len;
        slot_index   <= '0;
        hop_index    <= '0;
        if (state == IDLE) begin
          next_number <= load_pending ? load_value : 16'd0;
        end else begin
          next_number <= following_number;
        end
      end else if (acknowledged) begin
        state <= IDLE;
      end else if (state == DIVIDE) begin
        divide_count <= divide_count + 4'd1;
        slot_index   <= slot_reduced;
        hop_index    <= hop_reduced;
        if (divide_count == 4'd15) begin
          state <= FETCH;
        end
      end else if (fetch_delay[2]) begin
        state      <= HANDOVER;
        req_toggle <= ~req_toggle;
      end
    end
  end

  // take a host write to SLOT at the next numbering
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      load_pending <= 1'b0;
      load_value   <= '0;
    end else if (slot_load) begin
      load_pending <= 1'b1;
      load_value   <= slot_load_value;
    end else if (begin_divide) begin
      load_pending <= 1'b0;
    end
  end

  // hold the next slot for the adc side
  always_ff @(posedge clk) begin
    if (fetch_delay[2]) begin
      next_run           <= cfg_sched_en;
      next_kind          <= slot_rdata_q[1:0];
      next_window_en     <= (slot_rdata_q[1:0] == 2'd2) & cfg_tx_en;
      next_open          <= slot_rdata_q[11:2];
      next_close         <= slot_rdata_q[21:12];
      next_channel       <= hop_rdata_q[7:0];
      next_sf            <= cfg_sf;
      next_slot_last     <= (cfg_slot_len < 16'd16) ? 16'd15 : cfg_slot_len - 16'd1;
      next_rate_step     <= cfg_rate_corr[15] ? 16'd0 - cfg_rate_corr : cfg_rate_corr;
      next_rate_negative <= cfg_rate_corr[15];
    end
  end

  // publish the slot that has started
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      slot_start  <= 1'b0;
      slot_number <= '0;
      slot_kind   <= '0;
      ev_tx_cut   <= 1'b0;
    end else begin
      slot_start <= acknowledged & next_run;
      ev_tx_cut  <= acknowledged & report_cut;
      if (acknowledged) begin
        slot_kind <= next_run ? next_kind : 2'd0;
        if (next_run) begin
          slot_number <= next_number;
        end
      end
    end
  end

  assign rx_active = (slot_kind == 2'd1) & cfg_rx_en;

  // count cut frames and report adc resets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_tx_cut     <= '0;
      adc_up_q        <= 1'b0;
      adc_reset_event <= 1'b0;
    end else begin
      if (ev_tx_cut & (stat_tx_cut != 16'hffff)) begin
        stat_tx_cut <= stat_tx_cut + 16'd1;
      end
      adc_up_q        <= adc_up;
      adc_reset_event <= adc_up_q & ~adc_up;
    end
  end

  // give the table reads priority over host accesses
  assign host_issue = host_pending & ~sched_read;

  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      sched_read <= 1'b0;
    end else begin
      sched_read <= (state == DIVIDE) & (divide_count == 4'd15);
    end
  end

  // Drop a waiting host access as soon as rst_core_n falls. A write then
  // reaches the table only if it was issued before the fall, which is also
  // when its acknowledge leaves, so the host never sees ERROR for a write
  // that landed or OKAY for one that did not.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else if (tbl_req) begin
      host_pending <= 1'b1;
    end else if (host_issue) begin
      host_pending <= 1'b0;
    end
  end

  assign slot_a_en    = sched_read | (host_issue & ~tbl_sel);
  assign slot_a_we    = host_issue & ~tbl_sel & tbl_we;
  assign slot_a_addr  = sched_read ? slot_index : tbl_addr;
  assign slot_a_wdata = tbl_wdata;
  assign slot_a_bm    = {{8{tbl_be[3]}}, {8{tbl_be[2]}}, {8{tbl_be[1]}}, {8{tbl_be[0]}}};

  assign hop_a_en    = sched_read | (host_issue & tbl_sel);
  assign hop_a_we    = host_issue & tbl_sel & tbl_we;
  assign hop_a_addr  = sched_read ? hop_index : tbl_addr;
  assign hop_a_wdata = tbl_wdata[15:0];
  assign hop_a_bm    = {{8{tbl_be[1]}}, {8{tbl_be[0]}}};

  // register the read data, valid three cycles after the access
  always_ff @(posedge clk) begin
    slot_rdata_q <= slot_a_rdata;
    hop_rdata_q  <= hop_a_rdata;
  end

  // acknowledge a write as it is issued and a read with its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_delay <= '0;
    end else begin
      host_delay <= {host_delay[1:0], host_issue & ~tbl_we};
    end
  end

  assign tbl_ack   = tbl_we ? host_issue : host_delay[2];
  assign tbl_rdata = tbl_sel ? {16'd0, hop_rdata_q} : slot_rdata_q;

  // run the slot timer on clk_adc
  mdm_slot_timer u_slot_timer (
    .clk                (adc_clk),
    .rst_n              (adc_xrst_n),
    .core_up            (core_up_adc),
    .req_toggle         (req_toggle),
    .next_run           (next_run),
    .next_window_en     (next_window_en),
    .next_open          (next_open),
    .next_close         (next_close),
    .next_channel       (next_channel),
    .next_sf            (next_sf),
    .next_slot_last     (next_slot_last),
    .next_rate_step     (next_rate_step),
    .next_rate_negative (next_rate_negative),
    .ack_toggle         (ack_toggle),
    .report_cut         (report_cut),
    .hop_word           (hop_word),
    .hop_load           (hop_load),
    .gen_window         (gen_window),
    .gen_sf             (gen_sf),
    .gen_dac_i          (gen_dac_i),
    .gen_dac_q          (gen_dac_q),
    .gen_tx_en          (gen_tx_en),
    .gen_cut            (gen_cut),
    .dac_i              (dac_i),
    .dac_q              (dac_q),
    .tx_en              (tx_en)
  );

endmodule
