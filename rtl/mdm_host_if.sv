// AHB-Lite host interface

module mdm_host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clk_n,
  input  logic        xrst_n,

  input  logic        hsel,
  input  logic [13:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        host_irq,

  input  logic        core_up,
  input  logic        adc_up,

  output logic        cfg_rx_en,
  output logic        cfg_tx_en,
  output logic        cfg_sched_en,
  output logic [1:0]  cfg_sf,
  output logic [7:0]  cfg_sync_a,
  output logic [7:0]  cfg_sync_b,
  output logic [3:0]  cfg_preamble,
  output logic [15:0] cfg_slot_len,
  output logic [7:0]  cfg_table_len,
  output logic [7:0]  cfg_hop_len,
  output logic [15:0] cfg_rate_corr,
  output logic [8:0]  cfg_rxlog_rptr,
  output logic [4:0]  cfg_irq_en,
  input  logic [4:0]  irq_status,

  output logic        hreq_toggle,
  output logic        hreq_write,
  output logic [13:0] hreq_addr,
  output logic [31:0] hreq_wdata,
  output logic [3:0]  hreq_be,
  input  logic        hack_toggle,
  input  logic [31:0] hack_rdata,
  input  logic        hack_error,

  output logic        telem_a_en,
  output logic        telem_a_we,
  output logic [8:0]  telem_a_addr,
  output logic [31:0] telem_a_wdata,
  output logic [31:0] telem_a_bm,
  input  logic [31:0] telem_a_rdata,
  output logic        rxlog_a_en,
  output logic [7:0]  rxlog_a_addr,
  input  logic [31:0] rxlog_a_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_4D31;

  localparam logic [3:0] REG_ID         = 4'd0;
  localparam logic [3:0] REG_CTRL       = 4'd1;
  localparam logic [3:0] REG_FRAME      = 4'd2;
  localparam logic [3:0] REG_SLOT_LEN   = 4'd3;
  localparam logic [3:0] REG_TABLE_LEN  = 4'd4;
  localparam logic [3:0] REG_RATE_CORR  = 4'd5;
  localparam logic [3:0] REG_RXLOG_RPTR = 4'd6;
  localparam logic [3:0] REG_IRQ_EN     = 4'd7;
  localparam logic [3:0] REG_STATUS     = 4'd8;

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [1:0] SOURCE_DATA  = 2'd0;
  localparam logic [1:0] SOURCE_TELEM = 2'd1;
  localparam logic [1:0] SOURCE_RXLOG = 2'd2;

  typedef enum logic [3:0] {
    ST_READY,
    ST_REG_WRITE,
    ST_REG_READ,
    ST_ERROR1,
    ST_ERROR2,
    ST_READ1,
    ST_READ2,
    ST_READ_HOLD,
    ST_READ_ISSUE,
    ST_WRITE,
    ST_WRITE_ISSUE,
    ST_WRITE_HOLD,
    ST_CORE_HOLD,
    ST_CORE_ISSUE,
    ST_CORE_SEND,
    ST_CORE_WAIT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        port_ready_q;
  logic [1:0]  source_q;
  logic [31:0] data_q;
  logic [31:0] telem_rdata_q;
  logic [31:0] rxlog_rdata_q;
  logic [13:0] dp_addr_q;
  logic [3:0]  dp_be_q;
  logic        dp_write_q;
  logic        dp_telem_q;
  logic [31:0] write_data_q;
  logic        write_issue_q;
  logic        read_late_q;
  logic        core_issue_q;
  logic        core_send_q;
  logic        irq_q;

  // host registers
  logic        rx_en_q;
  logic        tx_en_q;
  logic        sched_en_q;
  logic [1:0]  sf_q;
  logic [7:0]  sync_a_q;
  logic [7:0]  sync_b_q;
  logic [3:0]  preamble_q;
  logic [15:0] slot_len_q;
  logic [7:0]  table_len_q;
  logic [7:0]  hop_len_q;
  logic [15:0] rate_corr_q;
  logic [8:0]  rxlog_rptr_q;
  logic [4:0]  irq_en_q;

  // address phase decode
  logic        transfer;
  logic        in_telem;
  logic        in_rxlog;
  logic        in_slot;
  logic        in_hop;
  logic        in_host_reg;
  logic        in_core_reg;
  logic        size_sram_ok;
  logic        size_reg_ok;
  logic        host_reg_exists;
  logic        host_reg_read_only;
  logic        sram_ok;
  logic        reg_ok;
  logic        go_error;
  logic        go_telem_read;
  logic        go_telem_write;
  logic        go_rxlog_read;
  logic        go_reg_read;
  logic        go_reg_write;
  logic        go_core;
  logic [3:0]  byte_enable;
  logic        accept;
  logic        state_ready;
  logic        read_now;
  logic        core_path_ready;
  logic        core_done;
  logic [31:0] reg_read_data;
  logic [3:0]  dp_index;

  // decode the address phase
  assign transfer = hsel & hready & ((htrans == HTRANS_NONSEQ) | (htrans == HTRANS_SEQ));

  assign in_telem    = (haddr[13:11] == 3'b000);
  assign in_rxlog    = (haddr[13:10] == 4'b0010);
  assign in_slot     = (haddr[13:10] == 4'b0011);
  assign in_hop      = (haddr[13:10] == 4'b0100);
  assign in_host_reg = (haddr[13:6] == 8'h80);
  assign in_core_reg = (haddr[13:6] == 8'h84);

  // check size and alignment
  assign size_sram_ok = (hsize == 3'd0)
                      | ((hsize == 3'd1) & ~haddr[0])
                      | ((hsize == 3'd2) & (haddr[1:0] == 2'b00));
  assign size_reg_ok  = (hsize == 3'd2) & (haddr[1:0] == 2'b00);

  assign host_reg_exists    = (haddr[5:2] <= REG_STATUS);
  assign host_reg_read_only = (haddr[5:2] == REG_ID) | (haddr[5:2] == REG_STATUS);

  assign sram_ok = size_sram_ok & (in_telem | (in_rxlog & ~hwrite) | in_slot | in_hop);
  assign reg_ok  = size_reg_ok & ((in_host_reg & host_reg_exists & ~(hwrite & host_reg_read_only)) | in_core_reg);

  assign go_error       = ~(sram_ok | reg_ok);
  assign go_telem_read  = sram_ok & in_telem & ~hwrite;
  assign go_telem_write = sram_ok & in_telem & hwrite;
  assign go_rxlog_read  = sram_ok & in_rxlog;
  assign go_reg_read    = reg_ok & in_host_reg & ~hwrite;
  assign go_reg_write   = reg_ok & in_host_reg & hwrite;
  assign go_core        = (sram_ok & (in_slot | in_hop)) | (reg_ok & in_core_reg);

  // form byte lanes
  always_comb begin
    case (hsize[1:0])
      2'd0:    byte_enable = 4'b0001 << haddr[1:0];
      2'd1:    byte_enable = haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  // accept in every cycle that ends a data phase of this slave
  assign state_ready = (state_q == ST_READY) | (state_q == ST_REG_WRITE) | (state_q == ST_ERROR2);
  assign accept      = transfer & state_ready;

  // Start an SRAM read from the address phase itself, so that the data is
  // registered after two wait states. port_ready_q is on the clocked reset,
  // so the wrapper enable never follows an asynchronous reset edge.
  assign read_now = transfer & port_ready_q & (go_telem_read | go_rxlog_read);

  // wait for the crossing after a host reset
  assign core_path_ready = xrst_n & rst_clk_n;
  assign core_done       = (hack_toggle == hreq_toggle);

  // next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_READY, ST_REG_WRITE, ST_ERROR2: begin
        state_next = ST_READY;
        if (accept) begin
          if (go_error) begin
            state_next = ST_ERROR1;
          end else if (go_reg_write) begin
            state_next = ST_REG_WRITE;
          end else if (go_reg_read) begin
            state_next = ST_REG_READ;
          end else if (go_telem_read | go_rxlog_read) begin
            if (port_ready_q) begin
              state_next = ST_READ1;
            end else begin
              state_next = ST_READ_HOLD;
            end
          end else if (go_telem_write) begin
            if (rst_clk_n) begin
              state_next = ST_WRITE;
            end else begin
              state_next = ST_WRITE_HOLD;
            end
          end else if (go_core & !core_up) begin
            state_next = ST_ERROR1;
          end else if (go_core) begin
            if (core_path_ready) begin
              state_next = ST_CORE_ISSUE;
            end else begin
              state_next = ST_CORE_HOLD;
            end
          end
        end
      end
      ST_REG_READ: begin
        state_next = ST_READY;
      end
      ST_ERROR1: begin
        state_next = ST_ERROR2;
      end
      ST_READ1: begin
        state_next = ST_READ2;
      end
      ST_READ2: begin
        state_next = ST_READY;
      end
      ST_READ_HOLD: begin
        if (rst_clk_n) begin
          state_next = ST_READ_ISSUE;
        end
      end
      ST_READ_ISSUE: begin
        state_next = ST_READ1;
      end
      ST_WRITE: begin
        state_next = ST_WRITE_ISSUE;
      end
      ST_WRITE_ISSUE: begin
        state_next = ST_READY;
      end
      ST_WRITE_HOLD: begin
        if (rst_clk_n) begin
          state_next = ST_WRITE;
        end
      end
      ST_CORE_HOLD: begin
        if (!core_up) begin
          state_next = ST_ERROR1;
        end else if (core_path_ready) begin
          state_next = ST_CORE_ISSUE;
        end
      end
      ST_CORE_ISSUE: begin
        if (!core_up) begin
          state_next = ST_ERROR1;
        end else if (dp_write_q) begin
          state_next = ST_CORE_SEND;
        end else begin
          state_next = ST_CORE_WAIT;
        end
      end
      ST_CORE_SEND: begin
        if (!core_up) begin
          state_next = ST_ERROR1;
        end else begin
          state_next = ST_CORE_WAIT;
        end
      end
      // Take an acknowledge ahead of a core reset. A table write is
      // acknowledged at the edge that commits it, and the crossing keeps the
      // toggles until the second clk_core edge after rst_core_n falls, so the
      // first hclk edge after the fall still sees a committed write.
      ST_CORE_WAIT: begin
        if (core_done) begin
          if (hack_error) begin
            state_next = ST_ERROR1;
          end else begin
            state_next = ST_READY;
          end
        end else if (!core_up) begin
          state_next = ST_ERROR1;
        end
      end
      default: begin
        state_next = ST_READY;
      end
    endcase
  end

  // slave state and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= ST_READY;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end else begin
      state_q     <= state_next;
      hreadyout_q <= (state_next == ST_READY) | (state_next == ST_REG_WRITE) | (state_next == ST_ERROR2);
      hresp_q     <= (state_next == ST_ERROR1) | (state_next == ST_ERROR2);
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp     = hresp_q;

  // hold the accepted transfer
  always_ff @(posedge clk) begin
    if (accept) begin
      dp_addr_q  <= haddr;
      dp_be_q    <= byte_enable;
      dp_write_q <= hwrite;
      dp_telem_q <= in_telem;
    end
  end

  assign dp_index = dp_addr_q[5:2];

  // issue reads on the clocked reset
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      port_ready_q <= 1'b0;
      read_late_q  <= 1'b0;
    end else begin
      port_ready_q <= (state_next == ST_READY) | (state_next == ST_REG_WRITE) | (state_next == ST_ERROR2);
      read_late_q  <= (state_next == ST_READ_ISSUE);
    end
  end

  // take write data in the first data phase cycle
  always_ff @(posedge clk) begin
    if (state_q == ST_WRITE) begin
      write_data_q <= hwdata;
    end
  end

  // The master may drive hwdata to its reset value as soon as hresetn falls.
  // Writes and write requests are therefore issued one edge after their data
  // is taken, from flops that hresetn clears at once, so a write goes ahead
  // only if hresetn stayed high up to the issuing edge. The SRAM enable flops
  // and the request toggle keep their clocked resets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issue_q <= 1'b0;
      core_issue_q  <= 1'b0;
      core_send_q   <= 1'b0;
    end else begin
      write_issue_q <= (state_next == ST_WRITE_ISSUE);
      core_issue_q  <= (state_next == ST_CORE_ISSUE);
      core_send_q   <= (state_next == ST_CORE_SEND);
    end
  end

  // drive telemetry_buf port A
  assign telem_a_en    = write_issue_q | (read_late_q & dp_telem_q) | (read_now & in_telem);
  assign telem_a_we    = write_issue_q;
  assign telem_a_addr  = (write_issue_q | read_late_q) ? dp_addr_q[10:2] : haddr[10:2];
  assign telem_a_wdata = write_data_q;
  assign telem_a_bm    = {{8{dp_be_q[3]}}, {8{dp_be_q[2]}}, {8{dp_be_q[1]}}, {8{dp_be_q[0]}}};

  // drive rx_log port A
  assign rxlog_a_en   = (read_late_q & ~dp_telem_q) | (read_now & in_rxlog);
  assign rxlog_a_addr = read_late_q ? dp_addr_q[9:2] : haddr[9:2];

  // register SRAM read data with nothing in front
  always_ff @(posedge clk) begin
    telem_rdata_q <= telem_a_rdata;
    rxlog_rdata_q <= rxlog_a_rdata;
  end

  // pass the request to the core
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      hreq_toggle <= 1'b0;
    end else if (core_send_q | (core_issue_q & ~dp_write_q)) begin
      hreq_toggle <= ~hreq_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_issue_q) begin
      hreq_write <= dp_write_q;
      hreq_addr  <= dp_addr_q;
      hreq_wdata <= hwdata;
      hreq_be    <= dp_be_q;
    end
  end

  // read host registers
  always_comb begin
    case (dp_index)
      REG_ID:         reg_read_data = ID_VALUE;
      REG_CTRL:       reg_read_data = {26'd0, sf_q, 1'b0, sched_en_q, tx_en_q, rx_en_q};
      REG_FRAME:      reg_read_data = {12'd0, preamble_q, sync_b_q, sync_a_q};
      REG_SLOT_LEN:   reg_read_data = {16'd0, slot_len_q};
      REG_TABLE_LEN:  reg_read_data = {16'd0, hop_len_q, table_len_q};
      REG_RATE_CORR:  reg_read_data = {16'd0, rate_corr_q};
      REG_RXLOG_RPTR: reg_read_data = {23'd0, rxlog_rptr_q};
      REG_IRQ_EN:     reg_read_data = {27'd0, irq_en_q};
      REG_STATUS:     reg_read_data = {30'd0, adc_up, core_up & xrst_n};
      default:        reg_read_data = 32'd0;
    endcase
  end

  // select read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_q <= SOURCE_DATA;
      data_q   <= 32'd0;
    end else begin
      if (accept) begin
        source_q <= go_telem_read ? SOURCE_TELEM : go_rxlog_read ? SOURCE_RXLOG : SOURCE_DATA;
      end
      if (state_q == ST_REG_READ) begin
        data_q <= reg_read_data;
      end else if ((state_q == ST_CORE_WAIT) && core_done) begin
        data_q <= hack_rdata;
      end
    end
  end

  always_comb begin
    case (source_q)
      SOURCE_TELEM: hrdata = telem_rdata_q;
      SOURCE_RXLOG: hrdata = rxlog_rdata_q;
      default:      hrdata = data_q;
    endcase
  end

  // write host registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en_q      <= 1'b0;
      tx_en_q      <= 1'b0;
      sched_en_q   <= 1'b0;
      sf_q         <= 2'd0;
      sync_a_q     <= 8'h08;
      sync_b_q     <= 8'h10;
      preamble_q   <= 4'd8;
      slot_len_q   <= 16'd1000;
      table_len_q  <= 8'd0;
      hop_len_q    <= 8'd0;
      rate_corr_q  <= 16'd0;
      rxlog_rptr_q <= 9'd0;
      irq_en_q     <= 5'd0;
    end else if (state_q == ST_REG_WRITE) begin
      case (dp_index)
        REG_CTRL: begin
          rx_en_q    <= hwdata[0];
          tx_en_q    <= hwdata[1];
          sched_en_q <= hwdata[2];
          sf_q       <= hwdata[5:4];
        end
        REG_FRAME: begin
          sync_a_q   <= hwdata[7:0];
          sync_b_q   <= hwdata[15:8];
          preamble_q <= hwdata[19:16];
        end
        REG_SLOT_LEN: begin
          slot_len_q <= hwdata[15:0];
        end
        REG_TABLE_LEN: begin
          table_len_q <= hwdata[7:0];
          hop_len_q   <= hwdata[15:8];
        end
        REG_RATE_CORR: begin
          rate_corr_q <= hwdata[15:0];
        end
        REG_RXLOG_RPTR: begin
          rxlog_rptr_q <= hwdata[8:0];
        end
        REG_IRQ_EN: begin
          irq_en_q <= hwdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // hand the configuration to the core
  assign cfg_rx_en      = rx_en_q;
  assign cfg_tx_en      = tx_en_q;
  assign cfg_sched_en   = sched_en_q;
  assign cfg_sf         = (sf_q == 2'd3) ? 2'd2 : sf_q;
  assign cfg_sync_a     = sync_a_q;
  assign cfg_sync_b     = sync_b_q;
  assign cfg_preamble   = preamble_q;
  assign cfg_slot_len   = (slot_len_q < 16'd16) ? 16'd16 : slot_len_q;
  assign cfg_table_len  = table_len_q;
  assign cfg_hop_len    = hop_len_q;
  assign cfg_rate_corr  = rate_corr_q;
  assign cfg_rxlog_rptr = rxlog_rptr_q;
  assign cfg_irq_en     = irq_en_q;

  // raise the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status & irq_en_q);
    end
  end

  assign host_irq = irq_q;

endmodule
