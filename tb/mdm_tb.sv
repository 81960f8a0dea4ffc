// mdm_top testbench

`timescale 1ns/1ps

module mdm_tb;

  import mdm_tb_pkg::*;

  // ---------------------------------------------------------------- ports

  logic        clk_core;
  logic        rst_core_n;
  logic        hclk;
  logic        hresetn;
  logic        clk_adc;
  logic        rst_adc_n;
  logic [9:0]  adc_ch0_i;
  logic [9:0]  adc_ch0_q;
  logic [9:0]  adc_ch1_i;
  logic [9:0]  adc_ch1_q;
  logic        adc_valid;
  logic [9:0]  dac_i;
  logic [9:0]  dac_q;
  logic [7:0]  hop_word;
  logic        hop_load;
  logic        tx_en;
  logic        hsel;
  logic [13:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        host_irq;
  logic [31:0] cf_data;
  logic        cf_valid;
  logic        cf_last;
  logic        cf_error;
  logic        cf_ready;
  logic        clk_scan;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  mdm_top dut (
    .clk_adc   (clk_adc),
    .rst_adc_n (rst_adc_n),
    .adc_ch0_i (adc_ch0_i),
    .adc_ch0_q (adc_ch0_q),
    .adc_ch1_i (adc_ch1_i),
    .adc_ch1_q (adc_ch1_q),
    .adc_valid (adc_valid),
    .dac_i     (dac_i),
    .dac_q     (dac_q),
    .hop_word  (hop_word),
    .hop_load  (hop_load),
    .tx_en     (tx_en),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .host_irq  (host_irq),
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .cf_data   (cf_data),
    .cf_valid  (cf_valid),
    .cf_last   (cf_last),
    .cf_error  (cf_error),
    .cf_ready  (cf_ready),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // single slave on the bus
  assign hready = hreadyout;

  // ---------------------------------------------------------------- run control

  string test_name;
  real   period_ns;
  int    error_count;
  bit    monitors_on;

  // Print a progress line.
  function automatic void note(string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Report a failure and stop after too many.
  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s (at %0.3f us)", test_name, message, $realtime / 1000.0);
    if (error_count >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  // Print the verdict as the last line.
  task automatic finish_run();
    wait_hclk(4);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------- clocks

  // Output copies taken just before each rising edge, so every check sees
  // what the flops of that edge sample.
  logic        s_hreadyout;
  logic        s_hresp;
  logic [31:0] s_hrdata;
  logic        s_host_irq;
  logic        s_hresetn;
  logic        s_cf_valid;
  logic        s_cf_last;
  logic        s_cf_error;
  logic [31:0] s_cf_data;
  logic        s_cf_ready;
  logic        s_rst_core_n;
  logic [9:0]  s_dac_i;
  logic [9:0]  s_dac_q;
  logic        s_tx_en;
  logic        s_hop_load;
  logic [7:0]  s_hop_word;
  logic        s_rst_adc_n;
  int          core_edges;
  bit          hclk_rise_odd;
  int          adc_edge_core_edges;
  int          s_adc_edge_core_edges;

  // Sample the outputs of both clk_core phases before the edge.
  function automatic void sample_core_outputs();
    s_cf_valid = cf_valid;
    s_cf_last = cf_last;
    s_cf_error = cf_error;
    s_cf_data = cf_data;
    s_cf_ready = cf_ready;
    s_rst_core_n = rst_core_n;
    if (!hclk) begin
      s_hreadyout = hreadyout;
      s_hresp = hresp;
      s_hrdata = hrdata;
      s_host_irq = host_irq;
      s_hresetn = hresetn;
    end
  endfunction

  // Start a clk_core cycle, with hclk at half its rate.
  function automatic void rise_core();
    sample_core_outputs();
    core_edges++;
    clk_core = 1'b1;
    hclk = !hclk;
    if (hclk)
      hclk_rise_odd = core_edges[0];
  endfunction

  // Every delay in the bench is a constant. Verilator 5.046 evaluates the
  // whole design in its active region once any delay is computed at run time,
  // which slows every run by a quarter or more. Each speed grade therefore
  // has its own loop.
  initial begin
    clk_core = 1'b0;
    hclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.6957;
    if (period_ns == 8.6957) begin
      forever begin
        #4.348;
        rise_core();
        #4.348;
        clk_core = 1'b0;
      end
    end else if (period_ns == 7.6923) begin
      forever begin
        #3.846;
        rise_core();
        #3.846;
        clk_core = 1'b0;
      end
    end else begin
      $display("BENCH FAIL: +period_ns=%0.4f, the bench runs clk_core at 8.6957 or 7.6923 ns", period_ns);
      $finish;
    end
  end

  // clk_adc runs at 39.0625 ns with its own phase at either grade. Runs that
  // measure no rate may shorten it to the fast rate of their grade, 13.1 ns
  // at 8.6957 ns and 11.6 ns at 7.6923 ns: the plan's 12 clk_core cycles a
  // sample (8 clk_adc cycles) at a window boundary, 1.5 clk_core periods,
  // plus about 0.5%. The dechirp's sequence assertion holds while chips
  // start 11 or more clk_core edges apart (a chip keeps it busy for 10), so
  // the RTL fails below 11 cycles a sample, 1.375 clk_core periods. The
  // probe rates 13.0 and 11.5 ns lie just below the plan's bound, and 11.9
  // and 10.5 ns just below the RTL's. The runs at all four are expected to
  // fail on the dechirp's sequence assertion; those at 13.0 and 11.5 ns were
  // seen to pass.
  real adc_ns;

  // Sample the clk_adc outputs and the clk_core edge count before the edge.
  function automatic void sample_adc_outputs();
    s_dac_i = dac_i;
    s_dac_q = dac_q;
    s_tx_en = tx_en;
    s_hop_load = hop_load;
    s_hop_word = hop_word;
    s_rst_adc_n = rst_adc_n;
    s_adc_edge_core_edges = adc_edge_core_edges;
    adc_edge_core_edges = core_edges;
  endfunction

  // Run one of the clk_adc loops, once period_ns is known.
  initial begin
    if (!$value$plusargs("adc_ns=%f", adc_ns))
      adc_ns = 39.0625;
    clk_adc = 1'b0;
    #3.217;
    if (adc_ns == 39.0625) begin
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #19.531;
        clk_adc = 1'b0;
        #19.531;
      end
    end else if (adc_ns == 13.1 && period_ns == 8.6957) begin
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #6.55;
        clk_adc = 1'b0;
        #6.55;
      end
    end else if (adc_ns == 11.6 && period_ns == 7.6923) begin
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #5.8;
        clk_adc = 1'b0;
        #5.8;
      end
    end else if (adc_ns == 13.0 && period_ns == 8.6957) begin
      $display("clk_adc at the probe rate of 13.0 ns, below the bound of %0.3f ns: this run is expected to fail",
               1.5 * period_ns);
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #6.5;
        clk_adc = 1'b0;
        #6.5;
      end
    end else if (adc_ns == 11.5 && period_ns == 7.6923) begin
      $display("clk_adc at the probe rate of 11.5 ns, below the bound of %0.3f ns: this run is expected to fail",
               1.5 * period_ns);
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #5.75;
        clk_adc = 1'b0;
        #5.75;
      end
    end else if (adc_ns == 11.9 && period_ns == 8.6957) begin
      $display("clk_adc at the probe rate of 11.9 ns, below the bound of %0.3f ns: this run is expected to fail",
               1.375 * period_ns);
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #5.95;
        clk_adc = 1'b0;
        #5.95;
      end
    end else if (adc_ns == 10.5 && period_ns == 7.6923) begin
      $display("clk_adc at the probe rate of 10.5 ns, below the bound of %0.3f ns: this run is expected to fail",
               1.375 * period_ns);
      forever begin
        sample_adc_outputs();
        clk_adc = 1'b1;
        #5.25;
        clk_adc = 1'b0;
        #5.25;
      end
    end else begin
      $display("BENCH FAIL: +adc_ns=%0.4f with +period_ns=%0.4f, the bench runs clk_adc at 39.0625 ns, %s", adc_ns,
               period_ns, "at 13.1, 13.0 or 11.9 ns with clk_core at 8.6957 ns, and at 11.6, 11.5 or 10.5 ns with 7.6923 ns");
      $finish;
    end
  end

  // ---------------------------------------------------------------- tables

  int cos_table[1024];
  int sin_table[1024];

  initial begin
    for (int p = 0; p < 1024; p++) begin
      cos_table[p] = round_away(511.0 * $cos(2.0 * 3.14159265358979323846 * p / 1024.0));
      sin_table[p] = round_away(511.0 * $sin(2.0 * 3.14159265358979323846 * p / 1024.0));
    end
  end

  // Advance the transmit chirp by one sample.
  function automatic void chirp_step(input int symbol, input int sf, input int sample,
                                     inout logic [19:0] phase, output int out_i, output int out_q);
    int samples;
    int k;
    samples = 16 << sf;
    k = (16 * symbol + sample) % samples;
    out_i = cos_table[phase[19:10]];
    out_q = sin_table[phase[19:10]];
    phase = phase + 20'((k - samples / 2) << (12 - sf));
  endfunction

  // ---------------------------------------------------------------- frames

  class AirFrame;
    string       name;
    int          sf;
    int          symbols[$];
    logic [31:0] stream_data[$];
    bit          stream_last[$];
    bit          stream_error[$];
    logic [31:0] log_words[$];
    bit          check_data;
    int          flags;
    int          length;
    int          ack_seq;
    int          gain0;
    int          gain1;
    int          sample_first;
    int          sample_count;
    realtime     end_time;
  endclass

  class TxFrame;
    string       name;
    int          sf;
    logic [7:0]  seq;
    logic [31:0] words[$];
    int          symbols[$];
  endclass

  class StreamFrame;
    logic [31:0] words[$];
    bit          error;
    realtime     close_time;
    bit          ready_steady;
  endclass

  class LogRecord;
    logic [31:0] header;
    logic [31:0] words[$];
  endclass

  // ---------------------------------------------------------------- AHB-Lite master

  logic [13:0] xfer_addr[$];
  bit          xfer_write[$];
  logic [2:0]  xfer_size[$];
  logic [31:0] xfer_wdata[$];
  logic [31:0] xfer_rdata[$];
  bit          xfer_error[$];
  int          xfer_waits[$];
  bit          ahb_aborted;
  bit          ahb_first_after_reset;

  function automatic bit host_side(logic [13:0] addr);
    return (addr < 14'h0C00) || (addr >= 14'h2000 && addr < 14'h2040);
  endfunction

  function automatic void ahb_queue(logic [13:0] addr, bit write, logic [2:0] size, logic [31:0] wdata);
    xfer_addr.push_back(addr);
    xfer_write.push_back(write);
    xfer_size.push_back(size);
    xfer_wdata.push_back(wdata);
  endfunction

  function automatic void ahb_clear();
    xfer_addr.delete();
    xfer_write.delete();
    xfer_size.delete();
    xfer_wdata.delete();
  endfunction

  task automatic ahb_drive_address(int index);
    if (index < 0) begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = 14'h0;
      hsize = 3'b010;
    end else begin
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = xfer_addr[index];
      hwrite = xfer_write[index];
      hsize = xfer_size[index];
    end
  endtask

  // Transfers run in one bus process, so the protocol code exists once.
  bit ahb_pending;
  bit ahb_aligned;

  // Run the queued transfers back to back. With aligned set, the caller is
  // already just after an hclk edge and the first address phase goes out now.
  task automatic ahb_run(bit aligned = 1'b0);
    ahb_aligned = aligned;
    ahb_pending = 1'b1;
    wait (!ahb_pending);
  endtask

  initial begin
    int count;
    int address_index;
    int data_index;
    int next;
    int waits;
    bit error_first;
    bit first_cycle;

    ahb_pending = 1'b0;
    forever begin
      wait (ahb_pending);
      count = xfer_addr.size();
      address_index = -1;
      data_index = -1;
      next = 0;
      waits = 0;
      error_first = 1'b0;
      first_cycle = 1'b1;
      ahb_aborted = 1'b0;
      xfer_rdata.delete();
      xfer_error.delete();
      xfer_waits.delete();

      if (!ahb_aligned) begin
        @(posedge hclk);
        #0.5;
      end
      if (count > 0) begin
        address_index = 0;
        next = 1;
        ahb_drive_address(0);
      end
      while (xfer_rdata.size() < count) begin
        @(posedge hclk);
        #0.5;

        // abandon everything while hresetn is low
        if (!s_hresetn) begin
          ahb_drive_address(-1);
          ahb_aborted = 1'b1;
          while (xfer_rdata.size() < count) begin
            xfer_rdata.push_back(32'h0);
            xfer_error.push_back(1'b1);
            xfer_waits.push_back(0);
          end
          break;
        end

        // data phase
        if (data_index >= 0) begin
          if (s_hreadyout) begin
            if (s_hresp && !error_first)
              fail($sformatf("AHB ERROR at 0x%04h ended in one cycle", xfer_addr[data_index]));
            if (!s_hresp && error_first)
              fail($sformatf("AHB ERROR at 0x%04h withdrawn in its second cycle", xfer_addr[data_index]));
            xfer_rdata.push_back(s_hrdata);
            xfer_error.push_back(s_hresp);
            xfer_waits.push_back(waits);
            if (host_side(xfer_addr[data_index]) && !ahb_first_after_reset && waits > (s_hresp ? 3 : 2))
              fail($sformatf("AHB access to 0x%04h took %0d wait states", xfer_addr[data_index], waits));
            ahb_first_after_reset = 1'b0;
            waits = 0;
            error_first = 1'b0;
          end else begin
            if (s_hresp)
              error_first = 1'b1;
            else if (error_first)
              fail($sformatf("AHB ERROR at 0x%04h lost its second cycle", xfer_addr[data_index]));
            waits++;
            if (waits > 3000) begin
              fail($sformatf("AHB access to 0x%04h never completed", xfer_addr[data_index]));
              ahb_drive_address(-1);
              ahb_aborted = 1'b1;
              break;
            end
          end
        end else if (!s_hreadyout && !first_cycle && !ahb_first_after_reset) begin
          fail("AHB wait state after an IDLE transfer");
        end
        first_cycle = 1'b0;

        // address phase accepted
        if (s_hreadyout) begin
          data_index = address_index;
          if (data_index >= 0)
            hwdata = xfer_wdata[data_index];
          if (next < count) begin
            address_index = next;
            next++;
            ahb_drive_address(address_index);
          end else begin
            address_index = -1;
            ahb_drive_address(-1);
          end
        end
      end
      while (xfer_rdata.size() < count) begin
        xfer_rdata.push_back(32'h0);
        xfer_error.push_back(1'b1);
        xfer_waits.push_back(0);
      end
      ahb_clear();
      ahb_pending = 1'b0;
    end
  end

  // Clear hwdata and htrans as soon as hresetn falls, as a master in reset does.
  always @(negedge hresetn) begin
    hwdata = 32'h0;
    htrans = 2'b00;
  end

  task automatic ahb_single(input logic [13:0] addr, input bit write, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    ahb_clear();
    ahb_queue(addr, write, size, wdata);
    ahb_run();
    rdata = xfer_rdata[0];
    error = xfer_error[0];
  endtask

  task automatic reg_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_single(addr, 1'b1, 3'b010, data, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%04h answered ERROR", data, addr));
  endtask

  task automatic reg_read(input logic [13:0] addr, output logic [31:0] data);
    bit error;
    ahb_single(addr, 1'b0, 3'b010, 32'h0, data, error);
    if (error)
      fail($sformatf("read of 0x%04h answered ERROR", addr));
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, data, expected, mask));
  endtask

  task automatic expect_error(input logic [13:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    bit error;
    ahb_single(addr, write, size, wdata, rdata, error);
    if (!error)
      fail($sformatf("%s: %s of size %0d at 0x%04h answered OKAY, expected ERROR", what,
                     write ? "write" : "read", size, addr));
  endtask

  // ---------------------------------------------------------------- slot and hop monitor

  int          adc_cycle;
  int          slot_start_cycle;
  int          slot_length_seen;
  int          slot_starts;
  int          slot_number;
  int          slot_index;
  int          cfg_slot_len;
  int          cfg_rate_corr;
  int          cfg_sf;
  int          model_slots;
  int          model_hops;
  int          model_kind[256];
  int          model_open[256];
  int          model_close[256];
  int          model_hop[256];
  bit          hop_identify;
  bit          hop_check;
  bit          length_check;
  bit          guard_check;
  int          length_skip;
  int          hop_core_edge;
  event        slot_started;

  function automatic int kind_of_index(int index);
    if (index < 0)
      return KIND_IDLE;
    return model_kind[index];
  endfunction

  always @(posedge clk_adc) begin
    adc_cycle++;
    if (monitors_on && s_rst_adc_n && s_hop_load) begin
      slot_length_seen = adc_cycle - slot_start_cycle;
      slot_start_cycle = adc_cycle;
      slot_starts++;
      hop_core_edge = s_adc_edge_core_edges;
      slot_number = slot_number < 0 ? 0 : (slot_number + 1) & 16'hFFFF;
      if (hop_identify) begin
        slot_index = -1;
        for (int j = 0; j < model_hops; j++)
          if (model_hop[j][7:0] == s_hop_word)
            slot_index = j;
        if (slot_index < 0)
          fail($sformatf("hop_word 0x%02h is not in the hop table", s_hop_word));
      end else begin
        slot_index = (slot_number >= 0) ? slot_number % model_slots : -1;
      end
      if (hop_check && slot_number >= 0 && s_hop_word != model_hop[slot_number % model_hops][7:0])
        fail($sformatf("slot %0d: hop_word 0x%02h, expected hop_table[%0d] = 0x%02h", slot_number, s_hop_word,
                       slot_number % model_hops, model_hop[slot_number % model_hops][7:0]));
      if (length_skip > 0) begin
        length_skip--;
      end else if (length_check) begin
        int nominal;
        int low;
        int high;
        nominal = (cfg_slot_len < 16 ? 16 : cfg_slot_len) * 256;
        low = nominal;
        high = nominal;
        if (cfg_rate_corr != 0) begin
          int magnitude;
          int carries;
          magnitude = cfg_rate_corr < 0 ? -cfg_rate_corr : cfg_rate_corr;
          carries = ((cfg_slot_len < 16 ? 16 : cfg_slot_len) * magnitude) / 65536;
          low = nominal + (cfg_rate_corr > 0 ? carries : -(carries + 1));
          high = nominal + (cfg_rate_corr > 0 ? carries + 1 : -carries);
          if (((cfg_slot_len < 16 ? 16 : cfg_slot_len) * magnitude) % 65536 == 0) begin
            low = nominal + (cfg_rate_corr > 0 ? carries : -carries);
            high = low;
          end
        end
        if (slot_length_seen < low || slot_length_seen > high)
          fail($sformatf("slot lasted %0d clk_adc cycles, expected %0d to %0d", slot_length_seen, low, high));
      end
      -> slot_started;
    end
  end

  // Check that hop_load is a single-cycle pulse.
  logic hop_load_before;
  always @(posedge clk_adc) begin
    if (monitors_on && s_rst_adc_n && s_hop_load && hop_load_before)
      fail("hop_load high for more than one cycle");
    hop_load_before = s_hop_load && s_rst_adc_n;
  end

  task automatic wait_slot();
    @(slot_started);
  endtask

  task automatic wait_slot_index(int index);
    do
      @(slot_started);
    while (slot_index != index);
  endtask

  task automatic wait_adc(int count);
    repeat (count)
      @(posedge clk_adc);
  endtask

  task automatic wait_hclk(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  task automatic wait_core(int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  task automatic wait_macroticks(int count);
    wait_adc(count * 256);
  endtask

  // ---------------------------------------------------------------- DAC monitor

  TxFrame      tx_expect[$];
  bit          dac_active;
  int          dac_symbol;
  int          dac_sample;
  logic [19:0] dac_phase;
  int          dac_mismatches;
  TxFrame      dac_frame;
  TxFrame      dac_last;
  bit          dac_unexpected;
  int          tx_completed;
  int          tx_cut;
  int          tx_cut_symbols;
  int          tx_rise_offset;
  int          tx_fall_offset;
  int          guard_tolerance;
  event        tx_frame_done;
  event        tx_frame_cut;

  always @(posedge clk_adc) begin
    if (monitors_on) begin
      if (s_tx_en) begin
        int offset;
        int kind;
        offset = adc_cycle - slot_start_cycle;
        kind = kind_of_index(slot_index);

        // window guard
        if (guard_check) begin
          int tolerance;
          tolerance = guard_tolerance + (cfg_rate_corr != 0 ? model_close[slot_index < 0 ? 0 : slot_index] : 0);
          if (kind != KIND_TRANSMIT)
            fail($sformatf("tx_en high in a slot of kind %0d", kind));
          else if (offset < model_open[slot_index] * 256 - tolerance ||
                   offset >= model_close[slot_index] * 256 + tolerance)
            fail($sformatf("tx_en high %0d cycles after slot start, window is %0d to %0d macroticks",
                           offset, model_open[slot_index], model_close[slot_index]));
        end

        // frame start
        if (!dac_active) begin
          dac_active = 1'b1;
          dac_symbol = 0;
          dac_sample = 0;
          dac_phase = 20'h0;
          dac_mismatches = 0;
          tx_rise_offset = offset;
          if (tx_expect.size() == 0) begin
            fail($sformatf("tx_en rose %0d cycles into slot %0d with no frame pending", offset, slot_number));
            dac_frame = dac_last;
            dac_unexpected = 1'b1;
          end else begin
            dac_unexpected = 1'b0;
            dac_frame = tx_expect[0];
            note($sformatf("transmission of %s starts %0d cycles into the slot", dac_frame.name, offset));
          end
        end

        // samples
        if (dac_frame != null) begin
          if (dac_symbol >= dac_frame.symbols.size()) begin
            if (dac_mismatches == 0 && !dac_unexpected)
              fail($sformatf("tx_en stays high after the last sample of %s", dac_frame.name));
            dac_mismatches++;
          end else begin
            int want_i;
            int want_q;
            logic [19:0] phase;

            // Pass the phase through a local, because Verilator 5.046 dropped the
            // update of a module variable passed as inout from this block.
            phase = dac_phase;
            chirp_step(dac_frame.symbols[dac_symbol], dac_frame.sf, dac_sample, phase, want_i, want_q);
            dac_phase = phase;
            if (s_dac_i != want_i[9:0] || s_dac_q != want_q[9:0]) begin
              if (dac_mismatches == 0 && !dac_unexpected)
                fail($sformatf("%s symbol %0d (value %0d) sample %0d: DAC %0d/%0d, expected %0d/%0d",
                               dac_frame.name, dac_symbol, dac_frame.symbols[dac_symbol], dac_sample,
                               $signed(s_dac_i), $signed(s_dac_q), want_i, want_q));
              dac_mismatches++;
            end
            dac_sample++;
            if (dac_sample == (16 << dac_frame.sf)) begin
              dac_sample = 0;
              dac_symbol++;
            end
          end
        end
      end else begin
        if (s_dac_i != 10'h0 || s_dac_q != 10'h0)
          fail($sformatf("DAC output %0d/%0d with tx_en low", $signed(s_dac_i), $signed(s_dac_q)));

        // frame end
        if (dac_active) begin
          dac_active = 1'b0;
          tx_fall_offset = adc_cycle - slot_start_cycle;
          if (dac_unexpected) begin
            if (dac_frame != null)
              note($sformatf("unexpected transmission ended after %0d symbols, %s as %s", dac_symbol,
                             dac_mismatches == 0 ? "identical" : "not identical", dac_frame.name));
            dac_frame = null;
          end else if (dac_symbol == dac_frame.symbols.size() && dac_sample == 0) begin
            note($sformatf("transmission of %s complete, %0d symbols", dac_frame.name, dac_symbol));
            tx_completed++;
            dac_last = dac_frame;
            if (tx_expect.size() > 0 && tx_expect[0] == dac_frame)
              void'(tx_expect.pop_front());
            -> tx_frame_done;
          end else begin
            note($sformatf("transmission of %s cut after %0d symbols", dac_frame.name, dac_symbol));
            tx_cut++;
            tx_cut_symbols = dac_symbol;
            -> tx_frame_cut;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- ADC stimulus

  AirFrame     adc_frame;
  bit          adc_busy;
  bit          adc_valid_on;
  int          adc_symbol;
  int          adc_sample;
  logic [19:0] adc_phase;
  event        adc_frame_done;

  // samples from a vector file, one pair per cycle
  localparam int SAMPLE_WORDS = 393216;
  logic [31:0] sample_memory[SAMPLE_WORDS];
  int          sample_at;
  int          sample_end;
  bit          adc_from_file;

  always @(posedge clk_adc) begin
    adc_valid <= adc_valid_on;
    if (adc_busy && adc_from_file) begin
      adc_valid <= 1'b1;
      adc_ch0_i <= sample_memory[sample_at][9:0];
      adc_ch0_q <= sample_memory[sample_at][19:10];
      adc_ch1_i <= sample_memory[sample_at + 1][9:0];
      adc_ch1_q <= sample_memory[sample_at + 1][19:10];
      sample_at += 2;
      if (sample_at >= sample_end) begin
        adc_busy = 1'b0;
        adc_frame.end_time = $realtime;
        -> adc_frame_done;
      end
    end else if (adc_busy && adc_valid_on) begin
      int dac_value_i;
      int dac_value_q;
      int value;
      logic [19:0] phase;
      phase = adc_phase;
      chirp_step(adc_frame.symbols[adc_symbol], adc_frame.sf, adc_sample, phase, dac_value_i, dac_value_q);
      adc_phase = phase;
      value = (dac_value_i * adc_frame.gain0) >>> 8;
      adc_ch0_i <= value[9:0];
      value = (dac_value_q * adc_frame.gain0) >>> 8;
      adc_ch0_q <= value[9:0];
      value = (dac_value_i * adc_frame.gain1) >>> 8;
      adc_ch1_i <= value[9:0];
      value = (dac_value_q * adc_frame.gain1) >>> 8;
      adc_ch1_q <= value[9:0];
      adc_sample++;
      if (adc_sample == (16 << adc_frame.sf)) begin
        adc_sample = 0;
        adc_symbol++;
        if (adc_symbol == adc_frame.symbols.size()) begin
          adc_busy = 1'b0;
          adc_frame.end_time = $realtime;
          -> adc_frame_done;
        end
      end
    end else begin
      adc_ch0_i <= 10'h0;
      adc_ch0_q <= 10'h0;
      adc_ch1_i <= 10'h0;
      adc_ch1_q <= 10'h0;
    end
  end

  // Send one frame on both antenna inputs and wait for its last sample.
  task automatic play_frame(AirFrame frame);
    if (frame.sample_count < 0) begin
      note($sformatf("%s came with the samples before", frame.name));
      return;
    end
    @(posedge clk_adc);
    adc_frame = frame;
    adc_from_file = frame.sample_count > 0;
    sample_at = frame.sample_first;
    sample_end = frame.sample_first + 2 * frame.sample_count;
    adc_symbol = 0;
    adc_sample = 0;
    adc_phase = 20'h0;
    adc_busy = 1'b1;
    note($sformatf("sending %s on air, %0d symbols at SF%0d, gains %0d and %0d", frame.name,
                   frame.symbols.size(), frame.sf, frame.gain0, frame.gain1));
    @(adc_frame_done);
    if (frame.sample_count > 0)
      adc_valid_on = 1'b1;
  endtask

  // ---------------------------------------------------------------- control-frame stream sink

  StreamFrame  stream_frames[$];
  int          stream_count;
  logic [31:0] stream_words[$];
  int          ready_mode;
  logic [15:0] ready_lfsr;
  bit          ready_low_seen;
  bit          stall_before;
  logic [31:0] stall_data;
  logic        stall_last;
  logic        stall_error;
  bit          core_reset_before;
  event        stream_frame_done;

  initial begin
    cf_ready = 1'b1;
    ready_lfsr = 16'hACE1;
  end

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (!s_rst_core_n) begin
        if (core_reset_before && s_cf_valid)
          fail("cf_valid high while clk_core is in reset");
        stream_words.delete();
        stall_before = 1'b0;
      end else begin
        // hold while stalled
        if (stall_before) begin
          if (!s_cf_valid)
            fail("cf_valid fell while cf_ready was low");
          else if (s_cf_data !== stall_data || s_cf_last !== stall_last || s_cf_error !== stall_error)
            fail("cf_data, cf_last or cf_error changed while cf_ready was low");
        end
        stall_before = s_cf_valid && !s_cf_ready;
        stall_data = s_cf_data;
        stall_last = s_cf_last;
        stall_error = s_cf_error;
        if (!s_cf_ready)
          ready_low_seen = 1'b1;

        // word transfer
        if (s_cf_valid && s_cf_ready) begin
          stream_words.push_back(s_cf_data);
          if (s_cf_last) begin
            StreamFrame frame;
            frame = new();
            frame.words = stream_words;
            frame.error = s_cf_error;
            frame.close_time = $realtime;
            frame.ready_steady = !ready_low_seen;
            stream_frames.push_back(frame);
            stream_count = stream_frames.size();
            stream_words.delete();
            ready_low_seen = 1'b0;
            note($sformatf("stream frame of %0d words closed, cf_error %0d", frame.words.size(), frame.error));
            -> stream_frame_done;
          end
        end
      end
      core_reset_before = !s_rst_core_n;
    end

    // next ready value
    ready_lfsr <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: cf_ready <= 1'b1;
      1: cf_ready <= 1'b0;
      default: cf_ready <= ready_lfsr[0] | ready_lfsr[1];
    endcase
  end

  // ---------------------------------------------------------------- vectors

  localparam int VECTOR_WORDS = 65536;
  logic [31:0] vector_memory[VECTOR_WORDS];
  AirFrame     vector_rx[$];
  TxFrame      vector_tx[$];
  bit          vector_rx_ok[$];

  // Read one vector file, failing when it is absent or empty.
  task automatic read_vectors(string path, output bit ok);
    for (int n = 0; n < VECTOR_WORDS; n++)
      vector_memory[n] = 32'hFFFF_FFFF;
    $readmemh(path, vector_memory);
    ok = vector_memory[0] != 32'hFFFF_FFFF && vector_memory[0] != 32'h0;
    if (!ok)
      fail($sformatf("vector file %s is missing or empty", path));
  endtask

  task automatic load_rx_vectors();
    bit ok;
    int at;
    int count;
    read_vectors("tests/cases/rx_frames.hex", ok);
    if (!ok)
      return;
    count = vector_memory[0];
    at = 1;
    for (int n = 0; n < count; n++) begin
      AirFrame frame;
      int symbols;
      int stream;
      int log_words;
      logic [31:0] flags;
      frame = new();
      frame.sample_count = 0;
      frame.sf = vector_memory[at][31:24];
      symbols = vector_memory[at + 1][31:16];
      stream = vector_memory[at + 1][15:0];
      frame.gain0 = vector_memory[at + 2][31:16];
      frame.gain1 = vector_memory[at + 2][15:0];
      flags = vector_memory[at + 4];
      log_words = vector_memory[at + 5];
      frame.check_data = !flags[19];
      frame.flags = flags[31:16];
      frame.length = flags[7:0];
      frame.ack_seq = flags[15:8];
      frame.name = $sformatf("vector frame %0d (SF%0d, L %0d, flags %0h)", n, frame.sf, flags[7:0], flags[31:16]);
      at += 6;
      for (int s = 0; s < symbols; s++)
        frame.symbols.push_back(vector_memory[at + s]);
      at += symbols;
      for (int w = 0; w < stream; w++) begin
        frame.stream_data.push_back(vector_memory[at + 2 * w]);
        frame.stream_last.push_back(vector_memory[at + 2 * w + 1][1]);
        frame.stream_error.push_back(vector_memory[at + 2 * w + 1][0]);
      end
      at += 2 * stream;
      for (int w = 0; w < log_words; w++)
        frame.log_words.push_back(vector_memory[at + w]);
      at += log_words;
      vector_rx.push_back(frame);
    end
    note($sformatf("read %0d receive vectors", vector_rx.size()));
  endtask

  // Read the sample streams. The first frame of a stream carries its
  // samples, which stay in sample_memory, and the others ride on them.
  task automatic load_sample_vectors(ref AirFrame frames[$]);
    int at;
    int count;
    for (int n = 0; n < SAMPLE_WORDS; n++)
      sample_memory[n] = 32'hFFFF_FFFF;
    $readmemh("tests/cases/rx_samples.hex", sample_memory);
    if (sample_memory[0] == 32'hFFFF_FFFF || sample_memory[0] == 32'h0) begin
      fail("vector file tests/cases/rx_samples.hex is missing or empty");
      return;
    end
    count = sample_memory[0];
    at = 1;
    for (int n = 0; n < count; n++) begin
      int sf;
      int samples;
      int parts;
      sf = sample_memory[at][31:24];
      samples = sample_memory[at + 1];
      parts = sample_memory[at + 2];
      at += 3;
      for (int part = 0; part < parts; part++) begin
        AirFrame frame;
        int symbols;
        int stream;
        int log_words;
        logic [31:0] flags;
        frame = new();
        frame.sf = sf;
        symbols = sample_memory[at][31:16];
        stream = sample_memory[at][15:0];
        flags = sample_memory[at + 1];
        log_words = sample_memory[at + 2];
        frame.check_data = 1'b1;
        frame.flags = flags[31:16];
        frame.length = flags[7:0];
        frame.name = $sformatf("sample stream %0d frame %0d (SF%0d, L %0d, flags %0h)", n, part, sf, flags[7:0],
                               flags[31:16]);
        at += 3;
        for (int s = 0; s < symbols; s++)
          frame.symbols.push_back(sample_memory[at + s]);
        at += symbols;
        for (int w = 0; w < stream; w++) begin
          frame.stream_data.push_back(sample_memory[at + 2 * w]);
          frame.stream_last.push_back(sample_memory[at + 2 * w + 1][1]);
          frame.stream_error.push_back(sample_memory[at + 2 * w + 1][0]);
        end
        at += 2 * stream;
        for (int w = 0; w < log_words; w++)
          frame.log_words.push_back(sample_memory[at + w]);
        at += log_words;
        frame.sample_count = part == 0 ? samples : -1;
        frames.push_back(frame);
      end
      frames[frames.size() - parts].sample_first = at;
      at += 2 * samples;
      if (at > SAMPLE_WORDS || sample_memory[at - 1] === 32'hFFFF_FFFF) begin
        fail($sformatf("sample stream %0d: sample file ends early", n));
        return;
      end
    end
    note($sformatf("read %0d sample stream frames", frames.size()));
  endtask

  task automatic load_tx_vectors();
    bit ok;
    int at;
    int count;
    read_vectors("tests/cases/tx_frames.hex", ok);
    if (!ok)
      return;
    count = vector_memory[0];
    at = 1;
    for (int n = 0; n < count; n++) begin
      TxFrame frame;
      int symbols;
      int length;
      frame = new();
      frame.sf = vector_memory[at][31:24];
      symbols = vector_memory[at + 1][31:16];
      frame.seq = vector_memory[at + 1][15:8];
      length = vector_memory[at + 1][7:0];
      frame.name = $sformatf("vector telemetry %0d (SF%0d, seq 0x%02h, L %0d)", n, frame.sf, frame.seq, length);
      at += 2;
      for (int w = 0; w < length; w++)
        frame.words.push_back(vector_memory[at + w]);
      at += length;
      for (int s = 0; s < symbols; s++) begin
        frame.symbols.push_back(vector_memory[at + s][7:0]);
        if (vector_memory[at + s][8] != (s == symbols - 1))
          fail($sformatf("%s: end marker on symbol %0d of %0d", frame.name, s, symbols));
      end
      at += symbols;
      vector_tx.push_back(frame);
    end
    note($sformatf("read %0d transmit vectors", vector_tx.size()));
  endtask

  // Check the bench's own chirp against the model's DAC samples.
  task automatic check_dac_vectors();
    bit ok;
    int at;
    int count;
    int checked;
    read_vectors("tests/cases/dac_samples.hex", ok);
    if (!ok)
      return;
    count = vector_memory[0];
    at = 1;
    checked = 0;
    for (int n = 0; n < count; n++) begin
      int sf;
      int index;
      int first;
      int samples;
      logic [19:0] phase;
      int symbol;
      int sample;
      int value_i;
      int value_q;
      sf = vector_memory[at][31:24];
      index = vector_memory[at][15:0];
      first = vector_memory[at + 1];
      samples = vector_memory[at + 2];
      at += 3;
      if (index >= vector_tx.size()) begin
        fail($sformatf("DAC vector segment %0d names telemetry frame %0d", n, index));
        at += samples;
        continue;
      end
      phase = 20'h0;
      symbol = 0;
      sample = 0;
      for (int m = 0; m < first + samples; m++) begin
        chirp_step(vector_tx[index].symbols[symbol], sf, sample, phase, value_i, value_q);
        if (m >= first) begin
          logic [31:0] want;
          want = {12'h0, 10'(value_q), 10'(value_i)};
          if (vector_memory[at + m - first] != want) begin
            fail($sformatf("DAC vector segment %0d sample %0d: model 0x%08h, bench chirp 0x%08h", n, m,
                           vector_memory[at + m - first], want));
            break;
          end
          checked++;
        end
        sample++;
        if (sample == (16 << sf)) begin
          sample = 0;
          symbol++;
        end
      end
      at += samples;
    end
    note($sformatf("bench chirp agrees with %0d model DAC samples", checked));
  endtask

  // Check the bench's own coder against the model's symbol lists.
  task automatic check_coder_vectors();
    int compared;
    compared = 0;
    foreach (vector_tx[n]) begin
      int data[$];
      int expected[$];
      telemetry_symbols(vector_tx[n].words, vector_tx[n].seq, vector_tx[n].sf, data);
      frame_on_air(8, 8'h08, 8'h10, data, expected);
      if (expected != vector_tx[n].symbols)
        fail($sformatf("%s: bench coder and model disagree", vector_tx[n].name));
      compared++;
    end
    foreach (vector_rx[n]) begin
      // only clean frames carry their payload unchanged
      if (vector_rx[n].stream_data.size() > 0 && !vector_rx[n].stream_error[vector_rx[n].stream_error.size() - 1]
          && vector_rx[n].name.len() > 0) begin
        int data[$];
        int expected[$];
        int preamble;
        logic [31:0] words[$];
        preamble = vector_rx[n].symbols.size();
        words = vector_rx[n].stream_data;
        control_symbols(words, vector_rx[n].sf, 1'b0, data);
        preamble = vector_rx[n].symbols.size() - data.size() - 2;
        if (preamble < 8) begin
          fail($sformatf("%s: %0d symbols, too few for its payload", vector_rx[n].name, vector_rx[n].symbols.size()));
          continue;
        end
        frame_on_air(preamble, 8'h08, 8'h10, data, expected);
        if (expected != vector_rx[n].symbols) begin
          int differ;
          differ = 0;
          foreach (expected[s])
            if (expected[s] != vector_rx[n].symbols[s])
              differ++;
          // the corrected frames differ in exactly one symbol by one bin
          if (differ != 1)
            fail($sformatf("%s: bench coder and model disagree in %0d symbols", vector_rx[n].name, differ));
        end
        compared++;
      end
    end
    note($sformatf("bench coder agrees with %0d model frames", compared));
  endtask

  // ---------------------------------------------------------------- helpers

  int frame_preamble;
  int frame_sync_a;
  int frame_sync_b;

  // Build a control frame from payload words.
  function automatic AirFrame make_control(string name, logic [31:0] words[$], int sf, bit bad_crc = 1'b0,
                                           int moved_symbol = -1);
    AirFrame frame;
    int data[$];
    frame = new();
    frame.name = name;
    frame.sf = sf;
    frame.gain0 = 256;
    frame.gain1 = 112;
    frame.sample_count = 0;
    frame.check_data = 1'b1;
    control_symbols(words, sf, bad_crc, data);
    if (moved_symbol >= 0)
      data[moved_symbol] = (data[moved_symbol] + 1) % (1 << sf);
    frame_on_air(frame_preamble, frame_sync_a, frame_sync_b, data, frame.symbols);
    foreach (words[n]) begin
      frame.stream_data.push_back(words[n]);
      frame.stream_last.push_back(n == words.size() - 1);
      frame.stream_error.push_back((n == words.size() - 1) && bad_crc);
    end
    frame.log_words.push_back({!bad_crc, 7'h0, 8'h0, 8'h0, 8'(words.size())});
    foreach (words[n])
      frame.log_words.push_back(words[n]);
    return frame;
  endfunction

  // Build a telemetry frame as the encoder must send it.
  function automatic TxFrame make_telemetry(string name, logic [31:0] words[$], logic [7:0] seq, int sf);
    TxFrame frame;
    int data[$];
    int preamble;
    frame = new();
    frame.name = name;
    frame.sf = sf;
    frame.seq = seq;
    frame.words = words;
    telemetry_symbols(words, seq, sf, data);
    preamble = frame_preamble < 8 ? 8 : frame_preamble;
    frame_on_air(preamble, frame_sync_a, frame_sync_b, data, frame.symbols);
    return frame;
  endfunction

  // Write a telemetry frame's words into telemetry_buf.
  task automatic write_telemetry(int start, logic [31:0] words[$]);
    ahb_clear();
    foreach (words[n])
      ahb_queue(ADDR_TELEMETRY + 14'(((start + n) % 512) * 4), 1'b1, 3'b010, words[n]);
    ahb_run();
  endtask

  // Post a descriptor and return whether it was accepted.
  task automatic post(input int start, input int length, input logic [7:0] seq, input int lifetime,
                      output bit accepted);
    logic [31:0] rdata;
    bit error;
    logic [31:0] value;
    value = {9'(lifetime), seq, 6'(length - 1), 9'(start)};
    ahb_single(REG_POST, 1'b1, 3'b010, value, rdata, error);
    accepted = !error;
  endtask

  task automatic post_ok(int start, int length, logic [7:0] seq, int lifetime);
    bit accepted;
    post(start, length, seq, lifetime, accepted);
    if (!accepted)
      fail($sformatf("post of seq 0x%02h answered ERROR", seq));
  endtask

  function automatic logic [31:0] slot_entry(int kind, int open, int close);
    return {10'h0, 10'(close), 10'(open), 2'(kind)};
  endfunction

  // Load the slot and hop tables and the host registers, then start the schedule.
  task automatic start_schedule(input int sf, input int slot_len, input int kinds[$], input int opens[$],
                                input int closes[$], input int hops[$], input bit rx_enable,
                                input bit tx_enable, input int rate_corr = 0);
    ahb_clear();
    foreach (kinds[j]) begin
      ahb_queue(ADDR_SLOT_TABLE + 14'(j * 4), 1'b1, 3'b010, slot_entry(kinds[j], opens[j], closes[j]));
      model_kind[j] = kinds[j];
      model_open[j] = opens[j];
      model_close[j] = closes[j];
    end
    foreach (hops[j]) begin
      ahb_queue(ADDR_HOP_TABLE + 14'(j * 4), 1'b1, 3'b010, {16'h0, 16'(hops[j])});
      model_hop[j] = hops[j];
    end
    ahb_run();
    model_slots = kinds.size();
    model_hops = hops.size();
    cfg_sf = sf;
    cfg_slot_len = slot_len;
    cfg_rate_corr = rate_corr;
    reg_write(REG_FRAME, {12'h0, 4'(frame_preamble), 8'(frame_sync_b), 8'(frame_sync_a)});
    reg_write(REG_SLOT_LEN, 32'(slot_len));
    reg_write(REG_TABLE_LEN, {16'h0, 8'(hops.size() - 1), 8'(kinds.size() - 1)});
    reg_write(REG_RATE_CORR, {16'h0, 16'(rate_corr)});
    slot_number = -1;
    slot_index = -1;
    length_skip = 1;
    reg_write(REG_CTRL, {26'h0, 2'(sf - 6), 1'b0, 1'b1, tx_enable, rx_enable});
    note($sformatf("schedule started: SF%0d, %0d slots of %0d macroticks, %0d hops", sf, kinds.size(), slot_len,
                   hops.size()));
  endtask

  // Read every published rx_log record and release them.
  task automatic read_log(ref LogRecord records[$]);
    logic [31:0] write_pointer;
    logic [31:0] read_pointer;
    logic [31:0] word;
    int used;
    reg_read(REG_RXLOG_WPTR, write_pointer);
    reg_read(REG_RXLOG_RPTR, read_pointer);
    used = (write_pointer[8:0] - read_pointer[8:0]) & 9'h1FF;
    if (used > 256)
      fail($sformatf("rx_log pointers apart by %0d words", used));
    while (used > 0) begin
      LogRecord record;
      int length;
      record = new();
      reg_read(ADDR_RXLOG + 14'(read_pointer[7:0] * 4), word);
      record.header = word;
      length = word[7:0];
      if (length + 1 > used || length == 0) begin
        fail($sformatf("rx_log header 0x%08h gives %0d words, %0d published", word, length, used));
        break;
      end
      for (int n = 1; n <= length; n++) begin
        reg_read(ADDR_RXLOG + 14'(((read_pointer[7:0] + n) & 8'hFF) * 4), word);
        record.words.push_back(word);
      end
      records.push_back(record);
      read_pointer = (read_pointer + length + 1) & 32'h1FF;
      used -= length + 1;
    end
    reg_write(REG_RXLOG_RPTR, read_pointer);
  endtask

  // Compare one received frame with its expected stream.
  function automatic void check_stream_frame(AirFrame frame, StreamFrame got);
    int expected_words;
    expected_words = frame.stream_data.size();
    if (got.words.size() != expected_words) begin
      fail($sformatf("%s: %0d stream words, expected %0d", frame.name, got.words.size(), expected_words));
      return;
    end
    if (got.error != frame.stream_error[expected_words - 1])
      fail($sformatf("%s: cf_error %0d, expected %0d", frame.name, got.error, frame.stream_error[expected_words - 1]));
    if (frame.check_data)
      foreach (got.words[n])
        if (got.words[n] !== frame.stream_data[n])
          fail($sformatf("%s: stream word %0d is 0x%08h, expected 0x%08h", frame.name, n, got.words[n],
                         frame.stream_data[n]));
  endfunction

  // Compare one rx_log record with its expected words.
  function automatic void check_log_record(AirFrame frame, LogRecord record, int slot);
    logic [31:0] header;
    header = frame.log_words[0];
    header[23:16] = 8'(slot);
    if (record.header !== header)
      fail($sformatf("%s: rx_log header 0x%08h, expected 0x%08h", frame.name, record.header, header));
    if (record.words.size() != frame.log_words.size() - 1)
      fail($sformatf("%s: rx_log record of %0d words, expected %0d", frame.name, record.words.size(),
                     frame.log_words.size() - 1));
    else if (frame.check_data)
      foreach (record.words[n])
        if (record.words[n] !== frame.log_words[n + 1])
          fail($sformatf("%s: rx_log word %0d is 0x%08h, expected 0x%08h", frame.name, n, record.words[n],
                         frame.log_words[n + 1]));
  endfunction

  // Check the port-side latency of a frame's closing word.
  //
  // The final symbol decision is inside the block. The closing word must
  // leave within the front-end delay (three chips of 16 clk_adc cycles), one
  // transform and 8 cycles of the end of the final symbol at the ADC inputs.
  function automatic void check_latency(AirFrame frame, StreamFrame got, int transform_cycles);
    real cycles;
    real bound;
    if (!got.ready_steady || frame.sample_count != 0)
      return;
    cycles = (got.close_time - frame.end_time) / period_ns;
    bound = 3.0 * 16.0 * adc_ns / period_ns + transform_cycles + 8.0;
    if (cycles > bound)
      fail($sformatf("%s: closing word %0.1f cycles after its final symbol, bound %0.1f", frame.name, cycles,
                     bound));
    else
      note($sformatf("%s: closing word %0.1f cycles after its final symbol on air (bound %0.1f)", frame.name,
                     cycles, bound));
  endfunction

  // Wait for the release of all resets and the status bits.
  task automatic wait_status_up();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[1:0] != 2'b11 && tries < 200);
    if (status[1:0] != 2'b11)
      fail($sformatf("STATUS stays 0x%08h after reset", status));
  endtask

  // Read the release queue until it reports empty.
  task automatic drain_releases(ref logic [31:0] reports[$]);
    logic [31:0] value;
    int count;
    count = 0;
    do begin
      reg_read(REG_RELEASE, value);
      if (value[31])
        reports.push_back(value);
      count++;
    end while (value[31] && count < 100);
  endtask

  // Fail when any release report is queued.
  task automatic expect_no_release(string what);
    logic [31:0] value;
    reg_read(REG_ARQ_STATUS, value);
    if (value[14:8] != 0)
      fail($sformatf("%s: ARQ_STATUS 0x%08h has %0d reports queued", what, value, value[14:8]));
  endtask

  // ---------------------------------------------------------------- reset and start

  task automatic reset_all();
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    rst_adc_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 12'h0;
    clk_scan = 1'b0;
    hsel = 1'b0;
    haddr = 14'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
    adc_valid = 1'b0;
    adc_ch0_i = 10'h0;
    adc_ch0_q = 10'h0;
    adc_ch1_i = 10'h0;
    adc_ch1_q = 10'h0;
    wait_adc(8);
    #1.3;
    rst_adc_n = 1'b1;
    wait_core(3);
    #1.1;
    rst_core_n = 1'b1;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    ahb_first_after_reset = 1'b1;
    wait_hclk(4);
    monitors_on = 1'b1;
    wait_status_up();
    note("out of reset");
  endtask

  initial begin
    error_count = 0;
    core_edges = 0;
    monitors_on = 1'b0;
    adc_cycle = 0;
    slot_start_cycle = 0;
    slot_starts = 0;
    slot_number = -1;
    slot_index = -1;
    model_slots = 1;
    model_hops = 1;
    hop_identify = 1'b0;
    hop_check = 1'b0;
    length_check = 1'b1;
    guard_check = 1'b1;
    guard_tolerance = 3;
    length_skip = 1;
    cfg_rate_corr = 0;
    cfg_slot_len = 1000;
    dac_active = 1'b0;
    dac_last = null;
    dac_unexpected = 1'b0;
    tx_completed = 0;
    tx_cut = 0;
    adc_busy = 1'b0;
    adc_from_file = 1'b0;
    adc_valid_on = 1'b1;
    ready_mode = 0;
    stream_count = 0;
    ready_low_seen = 1'b0;
    stall_before = 1'b0;
    core_reset_before = 1'b0;
    hop_load_before = 1'b0;
    frame_preamble = 8;
    frame_sync_a = 8'h08;
    frame_sync_b = 8'h10;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // keep adc_valid low until the sample stream, which starts the decimation count
    if (test_name == "sf6")
      adc_valid_on = 1'b0;
  end

`include "mdm_tb_tests.svh"

endmodule
