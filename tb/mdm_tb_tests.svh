// mdm_top testbench runs

  // ---------------------------------------------------------------- common waits

  // Wait until the stream holds count frames.
  task automatic wait_stream_frames(int count, int timeout_cycles, string what);
    int waited;
    waited = 0;
    while (stream_count < count && waited < timeout_cycles) begin
      wait_core(200);
      waited += 200;
    end
    if (stream_frames.size() < count)
      fail($sformatf("%s: %0d stream frames after %0d cycles, expected %0d", what, stream_frames.size(),
                     timeout_cycles, count));
  endtask

  // Take the current slot when it has this index and began fewer than 8
  // macroticks ago, else wait for the next start of that index.
  task automatic catch_slot_index(int index);
    if (!(slot_index == index && slot_number >= 0 && adc_cycle - slot_start_cycle < 8 * 256))
      wait_slot_index(index);
  endtask

  // Macroticks taken on air by a frame.
  function automatic int air_macroticks(int symbols, int sf);
    return symbols * (1 << sf) / 16;
  endfunction

  // Poll RELEASE until a report arrives or the slot count runs out.
  task automatic wait_release(input int slots, output logic [31:0] report);
    int start;
    start = slot_starts;
    do begin
      reg_read(REG_RELEASE, report);
      if (!report[31])
        wait_hclk(200);
    end while (!report[31] && slot_starts - start <= slots);
  endtask

  // Read both transform counters and the longest transform time.
  task automatic read_transforms(output int count0, output int count1, output int longest);
    logic [31:0] value;
    logic [31:0] max0;
    logic [31:0] max1;
    reg_read(REG_FFT0_COUNT, value);
    count0 = value;
    reg_read(REG_FFT1_COUNT, value);
    count1 = value;
    reg_read(REG_FFT0_MAXCYC, max0);
    reg_read(REG_FFT1_MAXCYC, max1);
    if (max0[31:16] != 0 || max1[31:16] != 0)
      fail($sformatf("FFTn_MAXCYC upper bits set: 0x%08h 0x%08h", max0, max1));
    longest = max0[15:0] > max1[15:0] ? max0[15:0] : max1[15:0];
    if (count0 != count1)
      fail($sformatf("FFT0_COUNT %0d and FFT1_COUNT %0d differ, the engines run in lockstep", count0, count1));
  endtask

  // ---------------------------------------------------------------- link runs

  // Move SLOT_LEN while the schedule runs. Wait first until the core has
  // prepared the next slot, so the slot after it is the first of the new
  // length, and the monitor skips the two slots in between.
  task automatic set_slot_len(int slot_len);
    wait_hclk(100);
    reg_write(REG_SLOT_LEN, 32'(slot_len));
    cfg_slot_len = slot_len;
    length_skip = 2;
  endtask

  // Play frames in the current receive slot and check stream, log and counters.
  task automatic receive_frames(int sf, AirFrame receive[$], int rx_start);
    LogRecord    records[$];
    logic [31:0] value;
    int          count0;
    int          count1;
    int          longest;
    int          windows;
    int          log_slot;
    int          good;
    int          failed;

    foreach (receive[n]) begin
      play_frame(receive[n]);
      wait_stream_frames(n + 1, 3 * (16 << sf) * 72, receive[n].name);
      if (n < receive.size() - 1)
        wait_adc(16 << sf);
    end
    reg_read(REG_SLOT, value);
    log_slot = value[15:0];
    read_transforms(count0, count1, longest);
    windows = (adc_cycle - rx_start) / (16 << sf);
    note($sformatf("%0d transforms per chain in %0d windows of the receive slot, longest %0d cycles", count0,
                   windows, longest));
    if (count0 > windows || count0 < windows - 2)
      fail($sformatf("FFT0_COUNT %0d, expected %0d to %0d windows", count0, windows - 2, windows));
    if (sf == 8)
      $display("FIGURE transform_cycles %0d", longest);
    if (longest > 4200)
      fail($sformatf("longest transform %0d cycles, the budget is 4200", longest));
    if (longest == 0)
      fail("FFTn_MAXCYC reads 0 after receiving");

    // stream and log against the expected frames
    if (stream_frames.size() != receive.size())
      fail($sformatf("%0d stream frames, expected %0d", stream_frames.size(), receive.size()));
    else
      foreach (receive[n]) begin
        check_stream_frame(receive[n], stream_frames[n]);
        check_latency(receive[n], stream_frames[n], longest);
      end
    read_log(records);
    if (records.size() != receive.size())
      fail($sformatf("%0d rx_log records, expected %0d", records.size(), receive.size()));
    else
      foreach (receive[n])
        check_log_record(receive[n], records[n], log_slot & 8'hFF);
    good = 0;
    failed = 0;
    foreach (receive[n])
      if (receive[n].log_words[0][31])
        good++;
      else
        failed++;
    expect_read(REG_RX_STATS, {16'(failed), 16'(good)}, 32'hFFFF_FFFF, "RX_STATS");
    expect_read(REG_RX_DROPS, 32'h0, 32'hFFFF_FFFF, "RX_DROPS");
  endtask

  // Receive a control frame at SF8 that acknowledges the pending T1.
  //
  // Every clock runs at its own period here, so the transform time is seen
  // against the real symbol rate. T1 never meets a transmit slot, and the ack
  // releases it from PENDING.
  task automatic test_workload();
    AirFrame     receive[$];
    TxFrame      first;
    logic [31:0] report;
    logic [31:0] value;
    int          slot_len;
    int          rx_start;

    load_rx_vectors();
    load_tx_vectors();
    check_dac_vectors();
    check_coder_vectors();

    first = make_telemetry("telemetry T1 (SF8, seq 0x5A, 1 word)", '{32'h5445_4C31}, 8'h5A, 8);
    receive.push_back(make_control("control W1 (SF8, ack of 0x5A)", '{32'h0001_5A00}, 8));
    receive[0].gain0 = 256;
    receive[0].gain1 = 96;
    slot_len = air_macroticks(receive[0].symbols.size(), 8) + 3 * 16;

    write_telemetry(0, first.words);
    post_ok(0, 1, first.seq, 200);
    hop_check = 1'b1;
    start_schedule(8, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h15, 8'h2A, 8'h3F}, 1'b1, 1'b1);

    catch_slot_index(0);
    rx_start = slot_start_cycle;
    note($sformatf("receive slot %0d", slot_number));
    wait_macroticks(1);
    receive_frames(8, receive, rx_start);

    wait_release(1, report);
    if (!report[31] || report[30] != 1'b1 || report[7:0] != first.seq)
      fail($sformatf("RELEASE 0x%08h after the ack, expected seq 0x%02h acknowledged", report, first.seq));
    else
      note($sformatf("T1 released as acknowledged while pending, entry %0d", report[21:16]));
    expect_read(REG_ARQ_STATUS, 32'h0, 32'h0000_7F00, "ARQ_STATUS after the release was read");
    reg_read(REG_TX_STATS, value);
    check(value == 32'h0, $sformatf("TX_STATS 0x%08h, T1 was never in a transmit slot", value));
  endtask

  // Build a control frame with one bit error in every codeword. The bit
  // moves by one place from block to block, and codeword 6 takes its error
  // in a data bit.
  function automatic AirFrame make_corrected(string name, logic [31:0] words[$], int sf);
    AirFrame frame;
    int data[$];
    int blocks;
    frame = make_control(name, words, sf);
    data = frame.symbols[frame_preamble + 2:$];
    blocks = data.size() / 8;
    for (int block = 0; block < blocks; block++)
      for (int codeword = 0; codeword < sf; codeword++)
        flip_codeword_bit(data, sf, block, codeword, (codeword + block + 6) % 8);
    frame_on_air(frame_preamble, frame_sync_a, frame_sync_b, data, frame.symbols);
    return frame;
  endfunction

  // Receive vector frames at one SF, then send T1 in the next slot.
  //
  // The receive frames are the model's frames of this SF up to a length whose
  // flags match. T1 stays pending after it is sent, because no ack comes.
  // Without send the run ends after the receive slot.
  task automatic test_link(int sf, int symbol_limit, int flag_mask, int flag_value, bit send);
    AirFrame     receive[$];
    TxFrame      first;
    logic [31:0] value;
    int          slot_len;
    int          need;
    int          gap;
    int          rx_start;

    load_rx_vectors();
    load_tx_vectors();
    check_dac_vectors();
    check_coder_vectors();

    foreach (vector_rx[n])
      if (vector_rx[n].sf == sf && vector_rx[n].symbols.size() <= symbol_limit &&
          (vector_rx[n].flags & flag_mask) == flag_value)
        receive.push_back(vector_rx[n]);
    if (receive.size() == 0) begin
      fail($sformatf("no SF%0d receive vectors of at most %0d symbols", sf, symbol_limit));
      return;
    end
    // the sample stream goes first, while the decimation count starts
    if (sf == 6) begin
      AirFrame noisy[$];
      load_sample_vectors(noisy);
      receive = {noisy, receive};
    end
    if (sf == 7)
      receive.push_back(make_corrected("control H1 (SF7, one bit error in every codeword)",
                                       '{32'h3C5A_0F96, 32'hE1D2_7B48}, sf));

    // T1 from the vectors when one fits, else a one-word frame
    first = null;
    foreach (vector_tx[n])
      if (vector_tx[n].sf == sf && vector_tx[n].symbols.size() <= symbol_limit && first == null)
        first = vector_tx[n];
    if (first == null)
      first = make_telemetry("telemetry T1", '{32'h5445_4C31}, 8'h51, sf);
    first.name = $sformatf("telemetry T1 (SF%0d, seq 0x%02h, %0d words)", sf, first.seq, first.words.size());

    // size the slots for the receive frames, the transmit slot ends the run
    gap = 2 * (1 << sf) / 16;
    slot_len = air_macroticks(first.symbols.size(), sf) + 4;
    need = 4;
    foreach (receive[n]) begin
      if (receive[n].sample_count > 0)
        need += (receive[n].sample_count + 255) / 256 + gap;
      else if (receive[n].sample_count == 0)
        need += air_macroticks(receive[n].symbols.size(), sf) + gap;
      receive[n].gain0 = 200;
      receive[n].gain1 = 256 - 48 * n;
    end
    if (need > slot_len)
      slot_len = need;

    if (send) begin
      write_telemetry(0, first.words);
      post_ok(0, first.words.size(), first.seq, 200);
      tx_expect.push_back(first);
    end
    hop_check = 1'b1;
    start_schedule(sf, slot_len, '{KIND_RECEIVE, KIND_TRANSMIT}, '{0, 2}, '{0, slot_len - 1},
                   '{8'h15, 8'h2A, 8'h3F}, 1'b1, 1'b1);

    catch_slot_index(0);
    rx_start = slot_start_cycle;
    note($sformatf("receive slot %0d", slot_number));
    wait_macroticks(1);
    receive_frames(sf, receive, rx_start);
    if (!send)
      return;

    // T1 goes out in the transmit slot and stays pending
    wait_slot_index(1);
    @(tx_frame_done);
    wait_macroticks(4);
    reg_read(REG_ARQ_STATUS, value);
    check(value[6:0] == 7'd1 && value[14:8] == 7'd0,
          $sformatf("ARQ_STATUS 0x%08h, T1 stays pending without an ack", value));
    reg_read(REG_TX_STATS, value);
    check(value == 32'h0000_0001, $sformatf("TX_STATS 0x%08h, expected one frame sent", value));
  endtask

  // ---------------------------------------------------------------- AHB run

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] report;
    bit          error;
    logic [31:0] reports[$];
    logic [13:0] read_only[$];

    read_only = '{REG_RELEASE, REG_ARQ_STATUS, REG_RXLOG_WPTR, REG_RX_STATS, REG_RX_DROPS, REG_TX_STATS,
                  REG_FFT0_COUNT, REG_FFT0_MAXCYC, REG_FFT1_COUNT, REG_FFT1_MAXCYC};

    note("reset values");
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL");
    expect_read(REG_FRAME, 32'h0008_1008, 32'hFFFF_FFFF, "FRAME");
    expect_read(REG_SLOT_LEN, 32'd1000, 32'hFFFF_FFFF, "SLOT_LEN");
    expect_read(REG_TABLE_LEN, 32'h0, 32'hFFFF_FFFF, "TABLE_LEN");
    expect_read(REG_RATE_CORR, 32'h0, 32'hFFFF_FFFF, "RATE_CORR");
    expect_read(REG_RXLOG_RPTR, 32'h0, 32'hFFFF_FFFF, "RXLOG_RPTR");
    expect_read(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN");
    expect_read(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "STATUS");
    expect_read(REG_RELEASE, 32'h0, 32'h8000_0000, "RELEASE");
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS");
    expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    expect_read(REG_RXLOG_WPTR, 32'h0, 32'hFFFF_FFFF, "RXLOG_WPTR");
    expect_read(REG_RX_STATS, 32'h0, 32'hFFFF_FFFF, "RX_STATS");
    expect_read(REG_RX_DROPS, 32'h0, 32'hFFFF_FFFF, "RX_DROPS");
    expect_read(REG_TX_STATS, 32'h0, 32'hFFFF_FFFF, "TX_STATS");
    expect_read(REG_FFT0_COUNT, 32'h0, 32'hFFFF_FFFF, "FFT0_COUNT");
    expect_read(REG_FFT1_COUNT, 32'h0, 32'hFFFF_FFFF, "FFT1_COUNT");
    expect_read(REG_FFT0_MAXCYC, 32'h0, 32'hFFFF_FFFF, "FFT0_MAXCYC");
    expect_read(REG_FFT1_MAXCYC, 32'h0, 32'hFFFF_FFFF, "FFT1_MAXCYC");

    note("register fields");
    reg_write(REG_FRAME, 32'hFFFF_FFFF);
    expect_read(REG_FRAME, 32'h000F_FFFF, 32'hFFFF_FFFF, "FRAME fields");
    reg_write(REG_FRAME, 32'h0008_1008);
    reg_write(REG_SLOT_LEN, 32'hFFFF_FFFF);
    expect_read(REG_SLOT_LEN, 32'h0000_FFFF, 32'hFFFF_FFFF, "SLOT_LEN fields");
    reg_write(REG_SLOT_LEN, 32'd1000);
    reg_write(REG_TABLE_LEN, 32'hFFFF_FFFF);
    expect_read(REG_TABLE_LEN, 32'h0000_FFFF, 32'hFFFF_FFFF, "TABLE_LEN fields");
    reg_write(REG_TABLE_LEN, 32'h0);
    reg_write(REG_RATE_CORR, 32'hFFFF_FFFF);
    expect_read(REG_RATE_CORR, 32'h0000_FFFF, 32'hFFFF_FFFF, "RATE_CORR fields");
    reg_write(REG_RATE_CORR, 32'h0);
    reg_write(REG_IRQ_EN, 32'hFFFF_FFFF);
    expect_read(REG_IRQ_EN, 32'h0000_001F, 32'hFFFF_FFFF, "IRQ_EN fields");
    reg_write(REG_IRQ_EN, 32'h0);
    reg_write(REG_CTRL, 32'hFFFF_FFC8);
    expect_read(REG_CTRL, 32'h0000_0000, 32'hFFFF_FFFF, "CTRL unused fields");

    note("word, byte and halfword access to telemetry_buf");
    write_telemetry(0, '{32'h0123_4567, 32'h89AB_CDEF, 32'h5A5A_A5A5, 32'hFFFF_0000, 32'h0});
    ahb_clear();
    ahb_queue(14'h0010, 1'b1, 3'b000, 32'h0000_0011);
    ahb_queue(14'h0011, 1'b1, 3'b000, 32'h0000_2200);
    ahb_queue(14'h0012, 1'b1, 3'b000, 32'h0033_0000);
    ahb_queue(14'h0013, 1'b1, 3'b000, 32'h4400_0000);
    ahb_queue(14'h0002, 1'b1, 3'b000, 32'h00A5_0000);
    ahb_queue(14'h0004, 1'b1, 3'b001, 32'h0000_BEEF);
    ahb_queue(14'h000A, 1'b1, 3'b001, 32'hC0DE_0000);
    ahb_queue(14'h0010, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0000, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0004, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0008, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0001, 1'b0, 3'b000, 32'h0);
    ahb_queue(14'h0006, 1'b0, 3'b001, 32'h0);
    ahb_run();
    foreach (xfer_error[n])
      if (xfer_error[n])
        fail($sformatf("telemetry_buf transfer %0d answered ERROR", n));
    check(xfer_rdata[7] == 32'h4433_2211, $sformatf("byte writes assembled 0x%08h, expected 0x44332211", xfer_rdata[7]));
    check(xfer_rdata[8] == 32'h01A5_4567, $sformatf("byte write into a word gave 0x%08h, expected 0x01A54567", xfer_rdata[8]));
    check(xfer_rdata[9] == 32'h89AB_BEEF, $sformatf("halfword write gave 0x%08h, expected 0x89ABBEEF", xfer_rdata[9]));
    check(xfer_rdata[10] == 32'hC0DE_A5A5, $sformatf("upper halfword write gave 0x%08h, expected 0xC0DEA5A5", xfer_rdata[10]));
    check(xfer_rdata[11][15:8] == 8'h45, $sformatf("byte read lane 1 gave 0x%02h, expected 0x45", xfer_rdata[11][15:8]));
    check(xfer_rdata[12][31:16] == 16'h89AB, $sformatf("halfword read gave 0x%04h, expected 0x89AB", xfer_rdata[12][31:16]));

    note("back-to-back transfers with read after write");
    ahb_clear();
    ahb_queue(14'h0040, 1'b1, 3'b010, 32'hCAFE_0001);
    ahb_queue(14'h0040, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0044, 1'b1, 3'b010, 32'hCAFE_0002);
    ahb_queue(14'h0044, 1'b1, 3'b000, 32'h0000_0077);
    ahb_queue(14'h0044, 1'b0, 3'b010, 32'h0);
    ahb_queue(REG_ID, 1'b0, 3'b010, 32'h0);
    ahb_queue(ADDR_SLOT_TABLE + 14'h0C, 1'b1, 3'b010, 32'h0012_3456);
    ahb_queue(ADDR_SLOT_TABLE + 14'h0D, 1'b1, 3'b000, 32'h0000_AB00);
    ahb_queue(ADDR_SLOT_TABLE + 14'h0C, 1'b0, 3'b010, 32'h0);
    ahb_queue(ADDR_HOP_TABLE + 14'h08, 1'b1, 3'b010, 32'hFFFF_1234);
    ahb_queue(ADDR_HOP_TABLE + 14'h08, 1'b0, 3'b010, 32'h0);
    ahb_queue(ADDR_HOP_TABLE + 14'h09, 1'b1, 3'b000, 32'h0000_5600);
    ahb_queue(ADDR_HOP_TABLE + 14'h08, 1'b0, 3'b001, 32'h0);
    ahb_queue(14'h0040, 1'b0, 3'b010, 32'h0);
    ahb_run();
    foreach (xfer_error[n])
      if (xfer_error[n])
        fail($sformatf("back-to-back transfer %0d answered ERROR", n));
    check(xfer_rdata[1] == 32'hCAFE_0001, $sformatf("read after write gave 0x%08h", xfer_rdata[1]));
    check(xfer_rdata[4] == 32'hCAFE_0077, $sformatf("read after byte write gave 0x%08h", xfer_rdata[4]));
    check(xfer_rdata[5] == ID_VALUE, $sformatf("ID in a burst gave 0x%08h", xfer_rdata[5]));
    check(xfer_rdata[8] == 32'h0012_AB56, $sformatf("slot_table byte lane gave 0x%08h, expected 0x0012AB56", xfer_rdata[8]));
    check(xfer_rdata[10] == 32'h0000_1234, $sformatf("hop_table read 0x%08h, expected 0x00001234", xfer_rdata[10]));
    check(xfer_rdata[12][15:0] == 16'h5634, $sformatf("hop_table byte lane gave 0x%04h, expected 0x5634", xfer_rdata[12][15:0]));
    check(xfer_rdata[13] == 32'hCAFE_0001, $sformatf("telemetry word after the burst 0x%08h", xfer_rdata[13]));
    note($sformatf("wait states: telemetry read %0d, slot_table read %0d, hop_table read %0d", xfer_waits[1],
                   xfer_waits[8], xfer_waits[10]));

    // write one table, then the other at the same indices
    note("slot_table and hop_table words at the same indices");
    for (int order = 0; order < 2; order++) begin
      ahb_clear();
      for (int j = 40; j < 44; j++)
        ahb_queue((order == 0 ? ADDR_HOP_TABLE : ADDR_SLOT_TABLE) + 14'(j * 4), 1'b1, 3'b010, 32'h0000_C300 + j);
      for (int j = 40; j < 44; j++)
        ahb_queue((order == 0 ? ADDR_SLOT_TABLE : ADDR_HOP_TABLE) + 14'(j * 4), 1'b1, 3'b010, 32'h0005_A000 + j);
      for (int j = 40; j < 44; j++)
        ahb_queue((order == 0 ? ADDR_HOP_TABLE : ADDR_SLOT_TABLE) + 14'(j * 4), 1'b0, 3'b010, 32'h0);
      ahb_run();
      for (int j = 0; j < 4; j++)
        check(!xfer_error[8 + j] && xfer_rdata[8 + j] == 32'h0000_C300 + 40 + j,
              $sformatf("%s word %0d read 0x%08h after writes to the other table", order == 0 ? "hop_table" :
                        "slot_table", 40 + j, xfer_rdata[8 + j]));
    end

    note("ERROR responses");
    expect_error(14'h0000, 1'b0, 3'b011, 32'h0, "64-bit transfer");
    expect_error(14'h0000, 1'b1, 3'b100, 32'h0, "128-bit transfer");
    expect_error(14'h1400, 1'b0, 3'b010, 32'h0, "unused address");
    expect_error(14'h1FFC, 1'b1, 3'b010, 32'h0, "unused address");
    expect_error(14'h2040, 1'b0, 3'b010, 32'h0, "unused address");
    expect_error(14'h20FC, 1'b1, 3'b010, 32'h0, "unused address");
    expect_error(14'h2140, 1'b0, 3'b010, 32'h0, "unused address");
    expect_error(14'h3FFC, 1'b1, 3'b010, 32'h0, "unused address");
    expect_error(ADDR_RXLOG, 1'b1, 3'b010, 32'h1234_5678, "write to rx_log");
    expect_error(ADDR_RXLOG + 14'h3FD, 1'b1, 3'b000, 32'h0, "byte write to rx_log");
    expect_error(REG_CTRL, 1'b1, 3'b000, 32'h0000_0007, "byte write to CTRL");
    expect_error(REG_SLOT_LEN, 1'b1, 3'b001, 32'h0000_0010, "halfword write to SLOT_LEN");
    expect_error(REG_ID, 1'b0, 3'b001, 32'h0, "halfword read of ID");
    expect_error(REG_SLOT, 1'b0, 3'b000, 32'h0, "byte read of SLOT");
    expect_error(REG_POST, 1'b1, 3'b001, 32'h0000_0001, "halfword write to POST");
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after refused byte write");
    expect_read(REG_SLOT_LEN, 32'd1000, 32'hFFFF_FFFF, "SLOT_LEN after refused halfword write");
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS after refused post");

    // write every read-only core register
    expect_error(REG_POST, 1'b0, 3'b010, 32'h0, "read of POST");
    foreach (read_only[n])
      expect_error(read_only[n], 1'b1, 3'b010, 32'hFFFF_FFFF, "write to a read-only core register");
    expect_read(REG_RELEASE, 32'h0, 32'hFFFF_FFFF, "RELEASE after a refused write");
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS after a refused write");
    expect_read(REG_RXLOG_WPTR, 32'h0, 32'hFFFF_FFFF, "RXLOG_WPTR after a refused write");
    expect_read(REG_RX_STATS, 32'h0, 32'hFFFF_FFFF, "RX_STATS after a refused write");
    expect_read(REG_RX_DROPS, 32'h0, 32'hFFFF_FFFF, "RX_DROPS after a refused write");
    expect_read(REG_TX_STATS, 32'h0, 32'hFFFF_FFFF, "TX_STATS after a refused write");
    expect_read(REG_FFT0_COUNT, 32'h0, 32'hFFFF_FFFF, "FFT0_COUNT after a refused write");
    expect_read(REG_FFT0_MAXCYC, 32'h0, 32'hFFFF_FFFF, "FFT0_MAXCYC after a refused write");
    expect_read(REG_FFT1_COUNT, 32'h0, 32'hFFFF_FFFF, "FFT1_COUNT after a refused write");
    expect_read(REG_FFT1_MAXCYC, 32'h0, 32'hFFFF_FFFF, "FFT1_MAXCYC after a refused write");
    ahb_clear();
    ahb_queue(REG_ID, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h1400, 1'b0, 3'b010, 32'h0);
    ahb_queue(REG_ID, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h3000, 1'b1, 3'b010, 32'h0);
    ahb_queue(14'h0040, 1'b0, 3'b010, 32'h0);
    ahb_run();
    check(!xfer_error[0] && xfer_rdata[0] == ID_VALUE, "ID before an ERROR in a burst");
    check(xfer_error[1], "unused address in a burst answered OKAY");
    check(!xfer_error[2] && xfer_rdata[2] == ID_VALUE, "ID after an ERROR in a burst");
    check(xfer_error[3], "unused write in a burst answered OKAY");
    check(!xfer_error[4] && xfer_rdata[4] == 32'hCAFE_0001, "telemetry read after an ERROR in a burst");

    note("IDLE, BUSY and unselected transfers");
    @(posedge hclk);
    #0.5;
    hsel = 1'b1;
    haddr = REG_CTRL;
    hwrite = 1'b1;
    htrans = 2'b01;
    @(posedge hclk);
    #0.5;
    htrans = 2'b00;
    hwdata = 32'h0000_0007;
    @(posedge hclk);
    #0.5;
    check(s_hreadyout && !s_hresp, "BUSY transfer not answered with a zero-wait OKAY");
    hsel = 1'b0;
    htrans = 2'b10;
    @(posedge hclk);
    #0.5;
    check(s_hreadyout && !s_hresp, "IDLE transfer not answered with a zero-wait OKAY");
    htrans = 2'b00;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.5;
    expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after BUSY, IDLE and unselected writes");

    note("table writes and posts while the scheduler reads");
    hop_check = 1'b0;
    start_schedule(6, 16, '{KIND_IDLE, KIND_IDLE, KIND_IDLE, KIND_IDLE}, '{1, 2, 3, 4}, '{5, 6, 7, 8},
                   '{8'h01, 8'h02, 8'h03, 8'h04}, 1'b0, 1'b0);
    for (int round = 0; round < 6; round++) begin
      ahb_clear();
      for (int j = 0; j < 4; j++) begin
        ahb_queue(ADDR_SLOT_TABLE + 14'(j * 4), 1'b1, 3'b010, slot_entry(KIND_IDLE, round + j, 100 + round));
        ahb_queue(ADDR_HOP_TABLE + 14'(j * 4), 1'b1, 3'b010, 32'(8'h10 * round + j));
      end
      for (int j = 0; j < 4; j++) begin
        ahb_queue(ADDR_SLOT_TABLE + 14'(j * 4), 1'b0, 3'b010, 32'h0);
        ahb_queue(ADDR_HOP_TABLE + 14'(j * 4), 1'b0, 3'b010, 32'h0);
      end
      ahb_run();
      for (int j = 0; j < 4; j++) begin
        if (xfer_error[8 + 2 * j] || xfer_rdata[8 + 2 * j] != slot_entry(KIND_IDLE, round + j, 100 + round))
          fail($sformatf("slot_table word %0d read 0x%08h in round %0d", j, xfer_rdata[8 + 2 * j], round));
        if (xfer_error[9 + 2 * j] || xfer_rdata[9 + 2 * j] != 32'(8'h10 * round + j))
          fail($sformatf("hop_table word %0d read 0x%08h in round %0d", j, xfer_rdata[9 + 2 * j], round));
      end
      wait_hclk(700 + 300 * round);
    end

    // two posts back to back, then a duplicate seq
    wait_slot();
    reg_write(REG_IRQ_EN, 32'h1);
    ahb_clear();
    ahb_queue(REG_POST, 1'b1, 3'b010, {9'd2, 8'h61, 6'd0, 9'd0});
    ahb_queue(REG_POST, 1'b1, 3'b010, {9'd2, 8'h62, 6'd1, 9'd4});
    ahb_queue(REG_POST, 1'b1, 3'b010, {9'd2, 8'h61, 6'd0, 9'd8});
    ahb_queue(REG_ARQ_STATUS, 1'b0, 3'b010, 32'h0);
    ahb_run();
    check(!xfer_error[0] && !xfer_error[1], "back-to-back posts answered ERROR");
    check(xfer_error[2], "post with a held seq answered OKAY");
    check(xfer_rdata[3][6:0] == 7'd2, $sformatf("ARQ_STATUS 0x%08h after two posts", xfer_rdata[3]));
    check(!s_host_irq, "host_irq high with no release queued");
    wait_slot();
    wait_slot();
    wait_hclk(300);
    reg_read(REG_ARQ_STATUS, data);
    check(data[14:8] == 7'd2, $sformatf("ARQ_STATUS 0x%08h after two expiries", data));
    check(s_host_irq, "host_irq low with release reports queued and enabled");
    drain_releases(reports);
    check(reports.size() == 2, $sformatf("%0d release reports, expected 2", reports.size()));
    foreach (reports[n])
      check(reports[n][30] == 1'b0 && reports[n][7:0] == (8'h61 + n),
            $sformatf("release report 0x%08h, expected seq 0x%02h expired", reports[n], 8'h61 + n));
    wait_hclk(4);
    check(!s_host_irq, "host_irq stays high after the reports were read");
  endtask

  // ---------------------------------------------------------------- schedule run

  // Check two consecutive slots against their summed length.
  task automatic measure_two_slots(input int low, input int high, input string what);
    int total;
    total = 0;
    for (int n = 0; n < 2; n++) begin
      wait_slot();
      total += slot_length_seen;
      check_slot_register();
    end
    if (total < low || total > high)
      fail($sformatf("2 slots at %s took %0d cycles, expected %0d to %0d", what, total, low, high));
    else
      note($sformatf("2 slots at %s took %0d clk_adc cycles", what, total));
  endtask

  task automatic check_slot_register();
    logic [31:0] value;
    wait_hclk(100);
    reg_read(REG_SLOT, value);
    if (value[15:0] != slot_number || value[17:16] != model_kind[slot_number % model_slots])
      fail($sformatf("SLOT reads 0x%08h in slot %0d of kind %0d", value, slot_number,
                     model_kind[slot_number % model_slots]));
  endtask

  task automatic test_schedule();
    int low;

    note("hop sequence, slot numbers and rate correction +32767");
    hop_check = 1'b1;
    start_schedule(6, 5, '{KIND_IDLE, KIND_RECEIVE, KIND_TRANSMIT}, '{0, 0, 3}, '{0, 0, 9},
                   '{8'h10, 8'h27, 8'h3C, 8'h41, 8'h5E}, 1'b0, 1'b0, 32767);
    wait_slot();
    check_slot_register();
    low = 2 * 4096 + (2 * 16 * 32767) / 65536;
    measure_two_slots(low, low + 1, "RATE_CORR +32767");

    // the next slot is already prepared, so the new values start a slot later
    note("rate correction -32768 and a longer slot");
    reg_write(REG_RATE_CORR, 32'h0000_8000);
    reg_write(REG_SLOT_LEN, 32'd18);
    cfg_rate_corr = -32768;
    cfg_slot_len = 18;
    length_skip = 2;
    repeat (2) begin
      wait_slot();
      check_slot_register();
    end
    measure_two_slots(2 * (18 * 256 - 9), 2 * (18 * 256 - 9), "RATE_CORR -32768");
  endtask

  // ---------------------------------------------------------------- window cut run

  // The frame is sent at SF8, which no other run transmits.
  task automatic test_cut();
    TxFrame      frame;
    logic [31:0] value;
    int          slot_len;

    // set bits in both sync symbols that the default values leave clear
    frame_sync_a = 8'h5D;
    frame_sync_b = 8'hA6;
    frame = make_telemetry("telemetry C1 (SF8)", '{32'h1357_9BDF}, 8'h4C, 8);
    slot_len = air_macroticks(frame.symbols.size(), 8) + 4;
    write_telemetry(511, frame.words);
    post_ok(511, 1, 8'h4C, 300);
    tx_expect.push_back(frame);
    reg_write(REG_IRQ_EN, 32'h8);
    hop_check = 1'b1;
    start_schedule(8, 32, '{KIND_TRANSMIT, KIND_IDLE, KIND_TRANSMIT, KIND_IDLE}, '{1, 0, 2, 0},
                   '{30, 0, slot_len - 1, 0}, '{8'h61, 8'h62, 8'h63, 8'h64}, 1'b0, 1'b1);

    // cut at window close, then lengthen the slots from slot 2 on
    catch_slot_index(0);
    set_slot_len(slot_len);
    @(tx_frame_cut);
    note($sformatf("tx_en from cycle %0d to %0d of the slot", tx_rise_offset, tx_fall_offset));
    if (tx_rise_offset < 256 - guard_tolerance || tx_rise_offset > 256 + 16)
      fail($sformatf("transmission began %0d cycles into the slot, window opens at 256", tx_rise_offset));
    if (tx_fall_offset < 30 * 256 - guard_tolerance || tx_fall_offset > 30 * 256 + guard_tolerance)
      fail($sformatf("cut frame ended %0d cycles into the slot, window closes at %0d", tx_fall_offset, 30 * 256));
    reg_read(REG_RELEASE, value);
    check(!value[31], $sformatf("RELEASE 0x%08h after a cut, the frame stays pending", value));

    // reported at the next slot start
    wait_slot_index(1);
    wait_hclk(100);
    reg_read(REG_TX_STATS, value);
    check(value[31:16] == 16'd1, $sformatf("TX_STATS 0x%08h, expected one frame cut", value));
    reg_read(REG_IRQ_STATUS, value);
    check(value[3], $sformatf("IRQ_STATUS 0x%08h without transmit cut", value));
    wait_hclk(4);
    check(s_host_irq, "host_irq low with transmit cut enabled");
    reg_write(REG_IRQ_STATUS, 32'h8);
    reg_read(REG_IRQ_STATUS, value);
    check(!value[3], $sformatf("IRQ_STATUS 0x%08h after clearing transmit cut", value));

    // sent again from its start
    wait_slot_index(2);
    @(tx_frame_done);
    wait_macroticks(4);
    if (tx_rise_offset < 512 - guard_tolerance || tx_rise_offset > 512 + 16)
      fail($sformatf("retransmission began %0d cycles into the slot, window opens at 512", tx_rise_offset));
    reg_read(REG_ARQ_STATUS, value);
    check(value[6:0] == 7'd1 && value[14:8] == 7'd0, $sformatf("ARQ_STATUS 0x%08h after the retransmission", value));
    reg_read(REG_TX_STATS, value);
    check(value[31:16] == 16'd1, $sformatf("TX_STATS 0x%08h, expected one frame cut", value));
    wait_hclk(4);
    check(!s_host_irq, "host_irq high after clearing transmit cut");
  endtask

  // ---------------------------------------------------------------- stream run

  // Check one rx_log record in place.
  task automatic check_log_at(AirFrame frame, logic [8:0] pointer, int slot);
    logic [31:0] value;
    logic [31:0] header;
    reg_read(ADDR_RXLOG + 14'(pointer[7:0] * 4), value);
    header = frame.log_words[0];
    header[23:16] = 8'(slot);
    check(value == header, $sformatf("%s: rx_log header 0x%08h, expected 0x%08h", frame.name, value, header));
    for (int n = 1; n < frame.log_words.size(); n++) begin
      reg_read(ADDR_RXLOG + 14'(((pointer[7:0] + n) & 8'hFF) * 4), value);
      check(value == frame.log_words[n], $sformatf("%s: rx_log word %0d is 0x%08h", frame.name, n, value));
    end
  endtask

  task automatic test_stream();
    AirFrame     first;
    AirFrame     second;
    logic [31:0] value;
    logic [31:0] pointer;
    int          slot_len;
    int          gap;

    // S2 is the model's frame with an invalid length byte, taken as 16 words
    load_rx_vectors();
    second = null;
    foreach (vector_rx[n])
      if (vector_rx[n].sf == 6 && vector_rx[n].length == 16 && !vector_rx[n].flags[0])
        second = vector_rx[n];
    if (second == null) begin
      fail("no SF6 vector frame with an invalid length byte");
      return;
    end
    first = make_control("control S1 (1 word)", '{32'hB000_0011}, 6);
    gap = 2 * 64 * 16;
    slot_len = air_macroticks(first.symbols.size() + second.symbols.size() + 6, 6) + 8;
    reg_write(REG_IRQ_EN, 32'h06);
    start_schedule(6, slot_len, '{KIND_RECEIVE}, '{0}, '{0}, '{8'h7E}, 1'b1, 1'b0);

    // Leave one rx_log word free, one fewer than the S1 record. The release
    // pointer stands in the other lap of the ring, so the wrap bit decides.
    reg_read(REG_RXLOG_WPTR, pointer);
    reg_write(REG_RXLOG_RPTR, (pointer - 255) & 32'h1FF);

    note("two frames while cf_ready is low, S1 finds rx_log full");
    catch_slot_index(0);
    ready_mode = 1;
    wait_macroticks(1);
    play_frame(first);
    wait_adc(gap);
    expect_read(REG_RX_DROPS, 32'h0000_0001, 32'hFFFF_FFFF, "RX_DROPS after S1 met one free word");
    expect_read(REG_RXLOG_WPTR, pointer, 32'hFFFF_FFFF, "RXLOG_WPTR after S1 was dropped");

    // release exactly the 17 words of the S2 record
    reg_write(REG_RXLOG_RPTR, (pointer - 239) & 32'h1FF);
    play_frame(second);
    wait_adc(gap);
    check(stream_frames.size() == 0, "stream moved while cf_ready was low");
    ready_mode = 2;
    wait_stream_frames(2, 2000, "stalled frames");
    ready_mode = 0;

    // S1 whole, S2 overrun after fourteen words
    if (stream_frames.size() == 2) begin
      check_stream_frame(first, stream_frames[0]);
      if (stream_frames[1].words.size() != 15 || !stream_frames[1].error)
        fail($sformatf("overrun frame gave %0d words, cf_error %0d, expected 14 words and a closing word with cf_error",
                       stream_frames[1].words.size(), stream_frames[1].error));
      else
        for (int n = 0; n < 14; n++)
          check(stream_frames[1].words[n] == second.stream_data[n],
                $sformatf("overrun frame word %0d is 0x%08h", n, stream_frames[1].words[n]));
    end
    expect_read(REG_RX_STATS, 32'h0001_0001, 32'hFFFF_FFFF, "RX_STATS after a good frame and an invalid length");
    expect_read(REG_RX_DROPS, 32'h0001_0001, 32'hFFFF_FFFF, "RX_DROPS after one log drop and one overrun");

    // S2 logged whole into the released words, which fills the ring
    expect_read(REG_RXLOG_WPTR, (pointer + 17) & 32'h1FF, 32'hFFFF_FFFF, "RXLOG_WPTR after S2");
    check_log_at(second, pointer[8:0], slot_number & 8'hFF);
    reg_read(REG_IRQ_STATUS, value);
    check(value[2:1] == 2'b11, $sformatf("IRQ_STATUS 0x%08h, expected frame logged and log drop", value));
    wait_hclk(4);
    check(s_host_irq, "host_irq low with frame logged and log drop enabled");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    expect_read(REG_IRQ_STATUS, 32'h0, 32'h1E, "IRQ_STATUS after write 1 to clear");
    wait_hclk(4);
    check(!s_host_irq, "host_irq high after IRQ_STATUS was cleared");
  endtask

  // ---------------------------------------------------------------- ARQ run

  task automatic test_arq();
    logic [31:0] value;
    logic [31:0] reports[$];
    logic [31:0] posted[$];
    bit          accepted;
    int          count;

    hop_check = 1'b0;
    hop_identify = 1'b0;
    start_schedule(6, 16, '{KIND_IDLE}, '{0}, '{0}, '{8'h11}, 1'b0, 1'b0);

    note("fill every descriptor");
    wait_slot();
    post(0, 1, 8'h80, 2, accepted);
    check(accepted, "first post answered ERROR");
    posted.push_back(8'h80);
    post(1, 1, 8'h80, 2, accepted);
    check(!accepted, "post with the seq of a pending entry answered OKAY");
    count = 1;
    do begin
      post(count, 1, 8'(8'h80 + count), 2, accepted);
      if (accepted) begin
        posted.push_back(8'h80 + count);
        count++;
      end
    end while (accepted && count < 64);
    note($sformatf("%0d descriptors accepted before ERROR", count));
    if (count < 16 || count > 48)
      fail($sformatf("%0d descriptors accepted, the table holds 16 to 48", count));
    post(100, 1, 8'h20, 2, accepted);
    check(!accepted, "post to a full table answered OKAY");
    reg_read(REG_ARQ_STATUS, value);
    check(value[6:0] == 7'(count) && value[14:8] == 0, $sformatf("ARQ_STATUS 0x%08h with %0d posted", value, count));

    note("expiry of every descriptor at the second slot start");
    wait_slot();
    wait_hclk(300);
    expect_no_release("one slot after the posts");
    wait_slot();
    wait_hclk(300);
    reg_read(REG_ARQ_STATUS, value);
    check(value[14:8] == 7'(count), $sformatf("ARQ_STATUS 0x%08h at the deadline, expected %0d reports", value, count));
    drain_releases(reports);
    check(reports.size() == count, $sformatf("%0d release reports, expected %0d", reports.size(), count));
    foreach (reports[n]) begin
      int found;
      found = -1;
      foreach (posted[m])
        if (posted[m][7:0] == reports[n][7:0])
          found = m;
      if (reports[n][30] != 1'b0 || found < 0)
        fail($sformatf("release report 0x%08h is not an expiry of a posted seq", reports[n]));
      else
        posted.delete(found);
    end
    check(posted.size() == 0, $sformatf("%0d posted seqs never reported", posted.size()));

    note("released seqs held for two slot starts");
    post(0, 1, 8'h80, 1, accepted);
    check(!accepted, "post with a held seq answered OKAY after its report was read");
    reg_read(REG_ARQ_STATUS, value);
    check(value[6:0] == 7'(count), $sformatf("ARQ_STATUS 0x%08h, held entries count as in use", value));
    wait_slot();
    wait_hclk(300);
    post(0, 1, 8'h81, 1, accepted);
    check(!accepted, "post with a held seq answered OKAY one slot start after the release");
    wait_slot();
    wait_hclk(300);
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS two slot starts after the release");
    post(0, 1, 8'h80, 1, accepted);
    check(accepted, "post of a seq two slot starts after its release answered ERROR");
    wait_slot();
    wait_hclk(300);
    reports.delete();
    drain_releases(reports);
    check(reports.size() == 1 && reports[0][7:0] == 8'h80 && !reports[0][30],
          $sformatf("%0d reports after the repost of seq 0x80, expected one expiry", reports.size()));

    note("expiry across the wrap of the slot count");
    reg_write(REG_SLOT, 32'h0000_FFFD);
    count = 0;
    do begin
      wait_slot();
      wait_hclk(200);
      reg_read(REG_SLOT, value);
      count++;
    end while (value[15:0] != 16'hFFFD && count < 4);
    if (value[15:0] != 16'hFFFD) begin
      fail($sformatf("SLOT never reached 0xFFFD after the write, reads 0x%08h", value));
      return;
    end
    slot_number = 16'hFFFD;
    wait_slot();
    wait_hclk(200);
    expect_read(REG_SLOT, 32'h0000_FFFE, 32'h0000_FFFF, "SLOT after 0xFFFD");
    post_ok(10, 1, 8'h31, 2);
    post_ok(11, 1, 8'h32, 3);
    for (int n = 0; n < 3; n++) begin
      wait_slot();
      wait_hclk(300);
      reg_read(REG_SLOT, value);
      check(value[15:0] == 16'(slot_number), $sformatf("SLOT 0x%08h in slot 0x%04h", value, slot_number));
      reg_read(REG_RELEASE, value);
      case (slot_number)
        16'h0000: check(value[31] && !value[30] && value[7:0] == 8'h31,
                        $sformatf("RELEASE 0x%08h in slot 0, expected seq 0x31 expired", value));
        16'h0001: check(value[31] && !value[30] && value[7:0] == 8'h32,
                        $sformatf("RELEASE 0x%08h in slot 1, expected seq 0x32 expired", value));
        default: check(!value[31], $sformatf("RELEASE 0x%08h in slot 0x%04h, no deadline there", value, slot_number));
      endcase
    end

    hop_lengths_moved();
  endtask

  // Move TABLE_LEN.hops between 7 and 5 entries just after slot starts at
  // slot numbers far beyond both, stepping the write across the few cycles
  // in which the core reduces the next slot number. Each hop word must
  // follow either the old or the new length.
  task automatic hop_lengths_moved();
    logic [31:0] value;
    int          lengths[2];
    int          length_before;
    int          length_after;
    int          number;
    int          count;

    note("hop lengths of 7 and 5 moved while the core divides");
    lengths = '{7, 5};
    ahb_clear();
    for (int j = 0; j < 7; j++)
      ahb_queue(ADDR_HOP_TABLE + 14'(j * 4), 1'b1, 3'b010, 32'(8'hB0 + j));
    ahb_run();
    reg_write(REG_TABLE_LEN, {16'h0, 8'd6, 8'd0});
    reg_write(REG_SLOT, 32'h0000_9C4B);
    count = 0;
    do begin
      wait_slot();
      wait_hclk(200);
      reg_read(REG_SLOT, value);
      count++;
    end while (value[15:0] != 16'h9C4B && count < 4);
    if (value[15:0] != 16'h9C4B) begin
      fail($sformatf("SLOT never reached 0x9C4B after the write, reads 0x%08h", value));
      return;
    end
    number = 16'h9C4B;
    length_before = 7;
    length_after = 7;
    for (int trial = 0; trial < 9; trial++) begin
      wait_slot();
      number++;
      if (s_hop_word != 8'hB0 + number % length_before && s_hop_word != 8'hB0 + number % length_after)
        fail($sformatf("slot 0x%04h: hop_word 0x%02h, expected hop_table[%0d] or hop_table[%0d]", number, s_hop_word,
                       number % length_before, number % length_after));
      length_before = length_after;
      length_after = lengths[(trial + 1) % 2];
      if (trial < 8) begin
        repeat (trial)
          @(posedge clk_core);
        reg_write(REG_TABLE_LEN, {16'h0, 8'(length_after - 1), 8'd0});
      end
    end
  endtask

  task automatic test_retransmit();
    logic [31:0] value;
    int          slot_len;
    TxFrame      frame;
    AirFrame     ack;

    // A frame belongs to the slot that selected it, and an ack arrives only in
    // a receive slot, so the ack finds the retransmission dropped and the
    // entry pending again. The ack-in-flight marking is not reachable here.
    note("retransmission dropped at the next slot start, then acknowledged");
    frame = make_telemetry("telemetry A1", '{32'hDEAD_BEEF, 32'h0BAD_CAFE}, 8'h5D, 6);
    ack = make_control("control with ack of 0x5D", '{32'h0001_5D00}, 6);
    slot_len = air_macroticks(frame.symbols.size(), 6) + 6;
    write_telemetry(300, frame.words);
    post_ok(300, 2, 8'h5D, 400);
    tx_expect.push_back(frame);
    hop_check = 1'b1;
    start_schedule(6, 16, '{KIND_TRANSMIT, KIND_TRANSMIT, KIND_RECEIVE, KIND_TRANSMIT},
                   '{1, 1020, 0, 2}, '{12, 1023, 0, slot_len - 1}, '{8'h21, 8'h22, 8'h23, 8'h24}, 1'b1, 1'b1);

    // cut the first transmission, then code the retransmission in a slot whose window never opens
    catch_slot_index(0);
    set_slot_len(air_macroticks(ack.symbols.size(), 6) + 12);
    @(tx_frame_cut);
    wait_slot_index(1);
    set_slot_len(slot_len);
    wait_slot_index(2);
    check(!dac_active && tx_cut == 1 && tx_completed == 0,
          $sformatf("%0d cuts and %0d frames sent before the receive slot, expected one cut", tx_cut, tx_completed));

    // ack in the receive slot releases the pending entry at once
    wait_macroticks(2);
    play_frame(ack);
    wait_stream_frames(1, 3 * 64 * 72, ack.name);
    wait_hclk(400);
    reg_read(REG_RELEASE, value);
    check(value[31] && value[30] && value[7:0] == 8'h5D && value[27:24] == 4'd2,
          $sformatf("RELEASE 0x%08h after the ack, expected seq 0x5D acknowledged after 2 sends", value));
    if (stream_frames.size() >= 1)
      check_stream_frame(ack, stream_frames[0]);
    tx_expect.delete();

    // Nothing is sent in the next transmit slot, and both losses count as
    // cut. A frame selected for the slot would start at its window opening
    // after 2 macroticks, so 8 macroticks of the slot are watched.
    wait_slot_index(3);
    wait_macroticks(8);
    check(tx_completed == 0 && !dac_active, $sformatf("%0d frames sent after the ack", tx_completed));
    reg_read(REG_TX_STATS, value);
    check(value[31:16] == 16'd2 && value[15:0] == 16'd2,
          $sformatf("TX_STATS 0x%08h, expected 2 transmissions coded and both cut", value));
  endtask


  // ---------------------------------------------------------------- reset runs

  // Air and telemetry traffic shared by the reset runs.
  int          traffic_slot_len;
  AirFrame     traffic_rx;
  TxFrame      traffic_tx[$];

  task automatic start_traffic(int kinds[$]);
    int opens[$];
    int closes[$];
    int hops[$];
    traffic_rx = make_control("control R1 (ack of 0x71)", '{32'h0001_7100}, 6);
    traffic_tx.delete();
    traffic_tx.push_back(make_telemetry("telemetry R1", '{32'hA1A1_0001}, 8'h71, 6));
    traffic_tx.push_back(make_telemetry("telemetry R2", '{32'hA2A2_0002}, 8'h72, 6));
    traffic_tx.push_back(make_telemetry("telemetry R3", '{32'hA3A3_0003}, 8'h73, 6));
    traffic_slot_len = air_macroticks(traffic_rx.symbols.size(), 6) + 20;
    if (air_macroticks(traffic_tx[0].symbols.size(), 6) + 6 > traffic_slot_len)
      traffic_slot_len = air_macroticks(traffic_tx[0].symbols.size(), 6) + 6;
    foreach (kinds[j]) begin
      opens.push_back(kinds[j] == KIND_TRANSMIT ? 2 : 0);
      closes.push_back(kinds[j] == KIND_TRANSMIT ? traffic_slot_len - 1 : 0);
      hops.push_back(8'h40 + j);
    end
    foreach (traffic_tx[n])
      write_telemetry(16 * n, traffic_tx[n].words);
    hop_identify = 1'b1;
    start_schedule(6, traffic_slot_len, kinds, opens, closes, hops, 1'b1, 1'b1);
  endtask


  // Pulse rst_core_n and wait for the slot start of the restarted scheduler.
  // With parity 0 or 1 the pulse is repeated until hop_load comes on a
  // clk_core edge of that parity.
  task automatic core_reset_and_slot(input int parity, output int anchor);
    int tries;
    tries = 0;
    do begin
      wait_core(2);
      #3.1;
      rst_core_n = 1'b0;
      wait_core(6);
      #1.7;
      rst_core_n = 1'b1;
      wait_slot();
      anchor = hop_core_edge;
      tries++;
    end while (parity >= 0 && anchor[0] != parity[0] && tries < 8);
    if (parity >= 0 && anchor[0] != parity[0])
      fail("hop_load never came on a clk_core edge of the wanted parity");
  endtask

  // Issue one table access with its address phase taken at clk_core edge
  // issue, which must be an hclk edge, and return its response.
  task automatic table_access_at(input int issue, input logic [13:0] addr, input bit write, input logic [31:0] value,
                                 input int reset_edge, output bit error, output int waits,
                                 output logic [31:0] rdata);
    fork
      begin
        while (core_edges < issue - 2)
          @(posedge clk_core);
        #0.5;
        ahb_clear();
        ahb_queue(addr, write, 3'b010, value);
        ahb_run(1'b1);
      end
      begin
        if (reset_edge > 0) begin
          while (core_edges < reset_edge)
            @(posedge clk_core);
          #3.1;
          rst_core_n = 1'b0;
        end
      end
    join
    error = xfer_error[0];
    waits = xfer_waits[0];
    rdata = xfer_rdata[0];
  endtask

  // Drop rst_core_n at each clk_core edge from 3 before the address phase of
  // a slot_table or hop_table write to 4 after its response. The write is
  // issued once well clear of the scheduler's table read, and then at each of
  // the 7 edges around the edge at which a read waits for it, because a write
  // may reach the table at another cycle than a read and its wait states do
  // not show that it waited. OKAY must mean that the word took the new value
  // and ERROR that it kept the old one. The scoreboard follows the response,
  // and the neighbours and the words that the scheduler reads must not change.
  task automatic core_reset_around_writes();
    logic [31:0] model_slot[11];
    logic [31:0] model_hop[11];
    logic [31:0] words[$];
    logic [31:0] rdata;
    logic [31:0] value;
    bit          error;
    int          waits;
    int          plain_waits;
    int          queue_offset;
    int          anchor;
    int          issue;
    int          hclk_parity;
    int          serial;
    int          took;
    int          refused;

    length_check = 1'b0;
    hclk_parity = hclk_rise_odd;

    // known words around index 9 of both tables
    ahb_clear();
    for (int j = 8; j <= 10; j++) begin
      ahb_queue(ADDR_SLOT_TABLE + 14'(j * 4), 1'b1, 3'b010, 32'h0C0C_0000 + j);
      ahb_queue(ADDR_HOP_TABLE + 14'(j * 4), 1'b1, 3'b010, 32'h0000_6600 + j);
    end
    ahb_run();
    foreach (xfer_error[n])
      check(!xfer_error[n], "table write before the core reset sweep answered ERROR");
    read_words(ADDR_SLOT_TABLE, 0, 1, words);
    model_slot[0] = words[0];
    read_words(ADDR_HOP_TABLE, 0, 1, words);
    model_hop[0] = words[0];
    for (int j = 8; j <= 10; j++) begin
      model_slot[j] = 32'h0C0C_0000 + j;
      model_hop[j] = 32'h0000_6600 + j;
    end

    // wait states of a table read well after the scheduler's read
    core_reset_and_slot(-1, anchor);
    issue = anchor + 40;
    if (issue[0] != hclk_parity[0])
      issue++;
    table_access_at(issue, ADDR_SLOT_TABLE + 14'd36, 1'b0, 32'h0, 0, error, plain_waits, rdata);
    check(!error, "slot_table read after the core reset answered ERROR");

    // find the issue edge, counted from hop_load, at which a table read waits
    // for the read that prepares the next slot
    queue_offset = -1;
    for (int offset = 6; offset <= 30 && queue_offset < 0; offset++) begin
      core_reset_and_slot((offset + hclk_parity) % 2 == 0 ? 0 : 1, anchor);
      table_access_at(anchor + offset, ADDR_SLOT_TABLE + 14'd36, 1'b0, 32'h0, 0, error, waits, rdata);
      check(!error, "slot_table read after hop_load answered ERROR");
      if (waits > plain_waits)
        queue_offset = offset;
    end
    if (queue_offset < 0)
      fail("no slot_table read issued 6 to 30 clk_core cycles after hop_load waited for the scheduler");
    else
      note($sformatf("a table access issued %0d clk_core cycles after hop_load waits for the scheduler's read",
                     queue_offset));

    serial = 0;
    took = 0;
    refused = 0;
    for (int table_index = 0; table_index < 2; table_index++) begin
      // shift -5 stands for the write issued clear of the scheduler's read
      for (int shift = -5; shift <= 2; shift++) begin
        bit queued;
        queued = shift > -5;
        if (queued && queue_offset < 0)
          continue;
        for (int offset = -3; offset <= 2 * (plain_waits + 1) + 4; offset++) begin
          logic [13:0] base;
          logic [31:0] old_word;
          int          reset_edge;
          string       what;

          // new value for the word at index 9
          serial++;
          base = table_index == 0 ? ADDR_SLOT_TABLE : ADDR_HOP_TABLE;
          value = table_index == 0 ? 32'h5A00_0000 + 32'(serial) : 32'h0000_A500 + 32'(serial);
          old_word = table_index == 0 ? model_slot[9] : model_hop[9];
          what = $sformatf("%s write with rst_core_n %0d cycles after its address phase", table_index == 0 ?
                           "slot_table" : "hop_table", offset);
          if (queued)
            what = {what, $sformatf(" and issued %0d cycles after hop_load", queue_offset + shift)};

          // issue at the queueing edge or 40 edges after hop_load
          if (queued) begin
            core_reset_and_slot((queue_offset + shift + hclk_parity + 8) % 2 == 0 ? 0 : 1, anchor);
            issue = anchor + queue_offset + shift;
          end else begin
            core_reset_and_slot(-1, anchor);
            issue = anchor + 40;
            if (issue[0] != hclk_parity[0])
              issue++;
          end
          reset_edge = issue + offset;
          table_access_at(issue, base + 14'd36, 1'b1, value, reset_edge, error, waits, rdata);

          // follow the response
          if (error) begin
            refused++;
          end else begin
            took++;
            if (table_index == 0)
              model_slot[9] = value;
            else
              model_hop[9] = value;
          end

          // release, wait for the core and read back
          wait_core(6);
          @(posedge hclk);
          #0.5;
          rst_core_n = 1'b1;
          wait_status_up();
          read_words(base, 8, 3, words);
          begin
            logic [31:0] expected[$];
            expected = table_index == 0 ? '{model_slot[8], model_slot[9], model_slot[10]} :
                                          '{model_hop[8], model_hop[9], model_hop[10]};
            if (words[1] != expected[1])
              fail($sformatf("%s answered %s, but word 9 reads 0x%08h (old 0x%08h, new 0x%08h)", what,
                             error ? "ERROR" : "OKAY", words[1], old_word, value));
            if (words[0] != expected[0] || words[2] != expected[2])
              fail($sformatf("%s: words 8 and 10 read 0x%08h 0x%08h", what, words[0], words[2]));
            if (table_index == 0)
              model_slot[9] = words[1];
            else
              model_hop[9] = words[1];
          end
          read_words(base, 0, 1, words);
          check(words[0] == (table_index == 0 ? model_slot[0] : model_hop[0]),
                $sformatf("%s: word 0 changed to 0x%08h", what, words[0]));
        end
      end
    end
    note($sformatf("%0d table writes around a core reset: %0d answered OKAY, %0d ERROR", serial, took, refused));
    length_skip = 3;
    length_check = 1'b1;
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    int          waited;

    start_traffic('{KIND_TRANSMIT});
    post_ok(0, 1, 8'h71, 100);
    tx_expect.push_back(traffic_tx[0]);

    note("core reset in the middle of a transmission, after an odd number of requests");
    catch_slot_index(0);
    wait_macroticks(16);
    check(dac_active, "no transmission in the first transmit slot");
    post_ok(16, 1, 8'h72, 100);
    #3.1;
    rst_core_n = 1'b0;
    tx_expect.delete();
    wait_adc(12);
    check(!s_tx_en && s_dac_i == 0 && s_dac_q == 0, "tx_en or the DAC still active 12 cycles into the core reset");
    ahb_single(REG_SLOT, 1'b0, 3'b010, 32'h0, rdata, error);
    check(error, "core register read answered OKAY during the core reset");
    ahb_single(REG_POST, 1'b1, 3'b010, {9'd9, 8'h79, 6'd0, 9'd40}, rdata, error);
    check(error, "post answered OKAY during the core reset");
    ahb_single(ADDR_SLOT_TABLE, 1'b1, 3'b010, 32'h0, rdata, error);
    check(error, "slot_table write answered OKAY during the core reset");
    expect_read(REG_STATUS, 32'h0, 32'h1, "STATUS.core_up during the core reset");
    expect_read(REG_SLOT_LEN, 32'(traffic_slot_len), 32'hFFFF_FFFF, "SLOT_LEN kept through the core reset");
    expect_read(REG_CTRL, 32'h0000_0007, 32'hFFFF_FFFF, "CTRL kept through the core reset");
    expect_read(14'h0000, traffic_tx[0].words[0], 32'hFFFF_FFFF, "telemetry_buf during the core reset");
    wait_adc(400);
    check(!s_tx_en, "tx_en high during the core reset");

    // release just after an hclk edge and access in the first cycle
    @(posedge hclk);
    #0.5;
    rst_core_n = 1'b1;
    length_skip = 3;
    ahb_clear();
    ahb_queue(14'h0010 * 4, 1'b0, 3'b010, 32'h0);
    ahb_queue(REG_ARQ_STATUS, 1'b0, 3'b010, 32'h0);
    ahb_run(1'b1);
    check(!xfer_error[0] && xfer_rdata[0] == traffic_tx[1].words[0],
          $sformatf("telemetry_buf read in the first cycle after the core reset gave 0x%08h", xfer_rdata[0]));
    check(xfer_error[1] || xfer_rdata[1] == 32'h0,
          $sformatf("ARQ_STATUS read at the core release gave 0x%08h with OKAY", xfer_rdata[1]));
    waited = 0;
    do begin
      reg_read(REG_STATUS, value);
      waited++;
    end while (!value[0] && waited < 100);
    check(value[0], "STATUS.core_up never rose after the core reset");

    note("descriptors lost, no request repeated");
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS after the core reset");
    expect_read(REG_RELEASE, 32'h0, 32'h8000_0000, "RELEASE after the core reset");
    expect_read(REG_RX_STATS, 32'h0, 32'hFFFF_FFFF, "RX_STATS after the core reset");
    expect_read(REG_TX_STATS, 32'h0, 32'hFFFF_FFFF, "TX_STATS after the core reset");
    expect_read(REG_FFT0_COUNT, 32'h0, 32'hFFFF_FFFF, "FFT0_COUNT after the core reset");
    wait_hclk(2000);
    expect_read(REG_ARQ_STATUS, 32'h0, 32'hFFFF_FFFF, "ARQ_STATUS a while after the core reset");

    note("rst_core_n around slot_table and hop_table writes");
    core_reset_around_writes();

    // Stop the schedule in a last core reset and start it after the post, so
    // the first slot sends the new frame.
    note("traffic after the core reset");
    wait_core(2);
    #3.1;
    rst_core_n = 1'b0;
    reg_write(REG_CTRL, 32'h0000_0003);
    wait_core(6);
    @(posedge hclk);
    #0.5;
    rst_core_n = 1'b1;
    wait_status_up();
    stream_frames.delete();
    stream_count = 0;
    post_ok(32, 1, 8'h73, 100);
    tx_expect.push_back(traffic_tx[2]);
    length_skip = 2;
    reg_write(REG_CTRL, 32'h0000_0007);
    wait_slot_index(0);
    @(tx_frame_done);
    wait_macroticks(4);
    reg_read(REG_ARQ_STATUS, value);
    check(value[6:0] == 7'd1, $sformatf("ARQ_STATUS 0x%08h, expected only the new post", value));
    expect_read(REG_TX_STATS, 32'h0000_0001, 32'hFFFF_FFFF, "TX_STATS after the core reset");
  endtask


  // Read count words from index first on.
  task automatic read_words(input logic [13:0] base, input int first, input int count,
                            ref logic [31:0] words[$]);
    ahb_clear();
    for (int n = 0; n < count; n++)
      ahb_queue(base + 14'((first + n) * 4), 1'b0, 3'b010, 32'h0);
    ahb_run();
    words = xfer_rdata;
    foreach (xfer_error[n])
      if (xfer_error[n])
        fail($sformatf("read of 0x%04h answered ERROR", base + 14'((first + n) * 4)));
  endtask

  // Assert hresetn between clk_core edges in each cycle of the data phase of
  // a write, while the master clears hwdata. After the release the word
  // holds its old or its new value, and both neighbours are unchanged.
  task automatic host_reset_in_data_phase(input string name, input logic [13:0] base, input int index,
                                          input logic [31:0] mask, input logic [31:0] pattern);
    logic [31:0] old_words[$];
    logic [31:0] new_words[$];
    logic [31:0] value;
    logic [31:0] rdata;
    bit          error;
    int          cycles;
    int          landed;

    // give the word and its neighbours distinct values
    ahb_clear();
    for (int j = -1; j <= 1; j++)
      ahb_queue(base + 14'((index + j) * 4), 1'b1, 3'b010, (pattern + 32'h0011_0011 * (j + 2)) & mask);
    ahb_run();

    // time an undisturbed write
    ahb_single(base + 14'(index * 4), 1'b1, 3'b010, pattern & mask, rdata, error);
    check(!error, $sformatf("%s write answered ERROR", name));
    cycles = 2 * (xfer_waits[0] + 1);

    landed = 0;
    for (int offset = 0; offset < cycles; offset++) begin
      read_words(base, index - 1, 3, old_words);
      value = (pattern ^ (32'h0102_0304 * (offset + 1))) & mask;
      if (value == old_words[1] || value == 0)
        value = (value + 32'h0001_0001) & mask;

      // address phase taken at the next hclk edge, hresetn 3.1 ns after a later clk_core edge
      @(posedge hclk);
      #0.5;
      ahb_clear();
      ahb_queue(base + 14'(index * 4), 1'b1, 3'b010, value);
      fork
        ahb_run(1'b1);
        begin
          repeat (offset + 2)
            @(posedge clk_core);
          #3.1;
          hresetn = 1'b0;
        end
      join
      check(ahb_aborted, $sformatf("%s write finished with hresetn low %0d clk_core cycles into its data phase", name,
                                   offset));
      wait_hclk(3);
      #0.5;
      hresetn = 1'b1;
      ahb_first_after_reset = 1'b1;
      wait_status_up();

      read_words(base, index - 1, 3, new_words);
      if (new_words[1] == value)
        landed++;
      else if (new_words[1] != old_words[1])
        fail($sformatf("%s word %0d reads 0x%08h after hresetn %0d clk_core cycles into the data phase, old 0x%08h, new 0x%08h",
                       name, index, new_words[1], offset, old_words[1], value));
      check(new_words[0] == old_words[0] && new_words[2] == old_words[2],
            $sformatf("%s words %0d and %0d changed from 0x%08h 0x%08h to 0x%08h 0x%08h after hresetn %0d cycles into the data phase",
                      name, index - 1, index + 1, old_words[0], old_words[2], new_words[0], new_words[2], offset));
    end
    note($sformatf("%s: hresetn in each of %0d data phase cycles, the write landed in %0d", name, cycles, landed));
  endtask

  task automatic test_reset_host();
    TxFrame      pending;
    logic [31:0] words[$];
    logic [31:0] reports[$];
    logic [31:0] value;
    logic [31:0] previous[3];

    hop_identify = 1'b1;
    start_schedule(6, 16, '{KIND_TRANSMIT}, '{2}, '{15}, '{8'h51, 8'h52}, 1'b0, 1'b0);

    // Hold entries 0 to 12 with posts that expire, so that frame A takes
    // entry 13. Words 1 to 3 differ from word 0 to show a wrong start.
    note("thirteen posts expire and stay held, frame A takes entry 13");
    wait_slot();
    for (int n = 0; n < 13; n++)
      post_ok(64 + n, 1, 8'(8'h30 + n), 1);
    wait_slot();
    wait_hclk(300);
    words.push_back(32'hF00D_0000);
    pending = make_telemetry("telemetry A", words, 8'h4A, 6);
    write_telemetry(0, '{32'hF00D_0000, 32'h0BAD_0001, 32'h0BAD_0002, 32'h0BAD_0003});
    post_ok(0, 1, 8'h4A, 400);
    drain_releases(reports);
    check(reports.size() == 13, $sformatf("%0d release reports for 13 expired posts", reports.size()));
    foreach (reports[n])
      check(!reports[n][30] && reports[n][7:0] == 8'h30 + n,
            $sformatf("release report 0x%08h, expected seq 0x%02h expired", reports[n], 8'h30 + n));
    expect_read(REG_ARQ_STATUS, 32'd14, 32'h7F, "ARQ_STATUS with 13 held entries and frame A");
    wait_slot();
    wait_slot();
    wait_hclk(300);
    expect_read(REG_ARQ_STATUS, 32'd1, 32'h7F7F, "ARQ_STATUS after the held entries were freed");

    note("pending frame A, host writes frame B when hresetn falls");
    wait_slot();

    // assert hresetn inside the data phase of the write to word 37
    ahb_clear();
    for (int n = 32; n < 44; n++)
      ahb_queue(14'(n * 4), 1'b1, 3'b010, 32'hBAD0_0000 + n);
    fork
      ahb_run();
      begin
        wait (haddr == 14'(37 * 4) && htrans == 2'b10);
        @(posedge hclk);
        #6.3;
        hresetn = 1'b0;
      end
    join
    check(ahb_aborted, "the write burst was not cut by hresetn");
    wait_hclk(3);

    // release on an edge and read word 0 in the first cycle
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    ahb_first_after_reset = 1'b1;
    ahb_clear();
    ahb_queue(14'h0000, 1'b0, 3'b010, 32'h0);
    ahb_queue(14'h0200, 1'b1, 3'b010, 32'h7777_0200);
    ahb_queue(14'h0200, 1'b0, 3'b010, 32'h0);
    ahb_queue(REG_CTRL, 1'b0, 3'b010, 32'h0);
    ahb_run(1'b1);
    check(!xfer_error[0] && xfer_rdata[0] == words[0],
          $sformatf("word 0 read in the first cycle after hresetn gave 0x%08h, expected 0x%08h", xfer_rdata[0], words[0]));
    check(!xfer_error[2] && xfer_rdata[2] == 32'h7777_0200,
          $sformatf("write and read after hresetn gave 0x%08h", xfer_rdata[2]));
    check(!xfer_error[3] && xfer_rdata[3] == 32'h0, $sformatf("CTRL after hresetn 0x%08h", xfer_rdata[3]));

    note("host registers back to reset values, the core kept running");
    expect_read(REG_FRAME, 32'h0008_1008, 32'hFFFF_FFFF, "FRAME after hresetn");
    expect_read(REG_SLOT_LEN, 32'd1000, 32'hFFFF_FFFF, "SLOT_LEN after hresetn");
    expect_read(REG_TABLE_LEN, 32'h0, 32'hFFFF_FFFF, "TABLE_LEN after hresetn");
    expect_read(REG_IRQ_EN, 32'h0, 32'hFFFF_FFFF, "IRQ_EN after hresetn");
    wait_status_up();
    expect_read(14'h0000, words[0], 32'hFFFF_FFFF, "pending frame word after hresetn");
    expect_read(REG_ARQ_STATUS, 32'h1, 32'h7F, "ARQ_STATUS after hresetn");

    note("hresetn while a slot_table write waits for the core");
    for (int j = 0; j < 3; j++)
      reg_read(ADDR_SLOT_TABLE + 14'(16 + 4 * j), previous[j]);
    ahb_clear();
    ahb_queue(ADDR_SLOT_TABLE + 14'd20, 1'b1, 3'b010, 32'h000A_5A5A);
    fork
      ahb_run();
      begin
        wait (haddr == ADDR_SLOT_TABLE + 14'd20 && htrans == 2'b10);
        @(posedge hclk);
        #2.9;
        hresetn = 1'b0;
      end
    join
    wait_hclk(2);
    #0.5;
    hresetn = 1'b1;
    ahb_first_after_reset = 1'b1;
    wait_status_up();
    reg_read(ADDR_SLOT_TABLE + 14'd16, value);
    check(value == previous[0], $sformatf("slot_table word 4 changed to 0x%08h", value));
    reg_read(ADDR_SLOT_TABLE + 14'd20, value);
    check(value == previous[1] || value == 32'h000A_5A5A, $sformatf("slot_table word 5 became 0x%08h", value));
    reg_read(ADDR_SLOT_TABLE + 14'd24, value);
    check(value == previous[2], $sformatf("slot_table word 6 changed to 0x%08h", value));

    note("hresetn in every data phase cycle of table and telemetry writes");
    reg_write(REG_CTRL, 32'h0);
    host_reset_in_data_phase("slot_table", ADDR_SLOT_TABLE, 40, 32'hFFFF_FFFF, 32'h5107_0A00);
    host_reset_in_data_phase("hop_table", ADDR_HOP_TABLE, 40, 32'h0000_FFFF, 32'h0000_A6B5);
    host_reset_in_data_phase("telemetry_buf", ADDR_TELEMETRY, 300, 32'hFFFF_FFFF, 32'h7E1E_0300);

    note("frame A sent with its own words");
    tx_expect.push_back(pending);
    start_schedule(6, air_macroticks(pending.symbols.size(), 6) + 6, '{KIND_TRANSMIT},
                   '{2}, '{air_macroticks(pending.symbols.size(), 6) + 5}, '{8'h51, 8'h52}, 1'b0, 1'b1);
    length_skip = 3;
    @(tx_frame_done);

    // nothing else may follow in the window
    wait_macroticks(4);
  endtask

  // Collect release reports and fail on a seq seen twice.
  task automatic collect_releases(ref logic [31:0] reports[$]);
    logic [31:0] fresh[$];
    drain_releases(fresh);
    foreach (fresh[n]) begin
      foreach (reports[m])
        if (reports[m][7:0] == fresh[n][7:0])
          fail($sformatf("seq 0x%02h released twice", fresh[n][7:0]));
      reports.push_back(fresh[n]);
      note($sformatf("release report 0x%08h", fresh[n]));
    end
  endtask

  function automatic bit released(logic [31:0] reports[$], logic [7:0] seq);
    foreach (reports[n])
      if (reports[n][7:0] == seq)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_reset_adc();
    bit          accepted;
    logic [31:0] value;
    logic [31:0] reports[$];
    int          count0;
    int          count1;
    int          longest;

    // two receive slots in a row, so the frame cut by its slot end meets no fall of the receive enable
    start_traffic('{KIND_RECEIVE, KIND_RECEIVE});
    hop_identify = 1'b0;
    hop_check = 1'b1;
    post_ok(0, 1, 8'h71, 100);
    post_ok(16, 1, 8'h72, 100);

    note("converter reset in the middle of a received frame");
    catch_slot_index(0);
    wait_macroticks(1);
    fork
      play_frame(traffic_rx);
    join_none
    wait_macroticks(40);
    #7.7;
    rst_adc_n = 1'b0;
    adc_busy = 1'b0;
    @(posedge clk_adc);
    @(posedge clk_adc);
    check(!s_tx_en && !s_hop_load && s_dac_i == 0 && s_dac_q == 0, "converter outputs not idle in reset");
    wait_adc(60);
    check(!s_tx_en && !s_hop_load, "converter outputs not idle in reset");
    expect_read(REG_STATUS, 32'h0, 32'h2, "STATUS.adc_up during the converter reset");
    collect_releases(reports);

    // release and access in the first hclk cycle
    slot_number = -1;
    slot_index = -1;
    length_skip = 1;
    @(posedge clk_adc);
    #1.0;
    rst_adc_n = 1'b1;
    @(posedge hclk);
    #0.5;
    ahb_clear();
    ahb_queue(ADDR_HOP_TABLE + 14'h3F0, 1'b1, 3'b010, 32'h0000_00C3);
    ahb_queue(ADDR_HOP_TABLE + 14'h3F0, 1'b0, 3'b010, 32'h0);
    ahb_run(1'b1);
    check(!xfer_error[1] && xfer_rdata[1] == 32'h0000_00C3,
          $sformatf("hop_table write and read at the converter release gave 0x%08h", xfer_rdata[1]));
    wait_status_up();

    note("descriptors expired through the release path");
    wait_hclk(200);
    stream_frames.delete();
    stream_count = 0;
    collect_releases(reports);
    check(reports.size() == 2, $sformatf("%0d release reports after the converter reset, expected 2", reports.size()));
    foreach (reports[n])
      check(!reports[n][30] && (reports[n][7:0] == 8'h71 || reports[n][7:0] == 8'h72),
            $sformatf("release report 0x%08h after the converter reset", reports[n]));
    post(48, 1, 8'h71, 4, accepted);
    check(!accepted, "post with a held seq answered OKAY after its report was read");

    // hop_check holds the hop words to the count restarted at 0
    note("schedule restarted from slot 0, receive after the converter reset");
    catch_slot_index(0);
    wait_hclk(100);
    expect_read(REG_SLOT, 32'(slot_number), 32'h0000_FFFF, "SLOT in a receive slot after the converter reset");
    post_ok(32, 1, 8'h73, 1);
    post(48, 1, 8'h71, 4, accepted);
    check(!accepted, "post with a held seq answered OKAY one slot start after its release");
    wait_macroticks(1);
    play_frame(traffic_rx);
    wait_stream_frames(1, 3 * 64 * 72, traffic_rx.name);
    if (stream_frames.size() >= 1)
      check_stream_frame(traffic_rx, stream_frames[0]);
    read_transforms(count0, count1, longest);

    // a phantom slot start would have expired it already, and the late ack
    // of the held seq 0x71 must release nothing
    collect_releases(reports);
    check(!released(reports, 8'h73), "post with lifetime 1 released inside its own slot");
    expect_read(REG_ARQ_STATUS, 32'h3, 32'h7F7F, "ARQ_STATUS after the late ack of a held seq");

    wait_slot();
    wait_hclk(100);
    expect_read(REG_SLOT, 32'(slot_number), 32'h0000_FFFF, "SLOT in the next slot after the converter reset");
    collect_releases(reports);
    check(released(reports, 8'h73), "post with lifetime 1 not released at the next slot start");
    foreach (reports[n])
      check(!reports[n][30], $sformatf("release report 0x%08h is not an expiry", reports[n]));

    note("seq 0x71 taken again two slot starts after its release");
    post(48, 1, 8'h71, 4, accepted);
    check(accepted, "post of a seq two slot starts after its release answered ERROR");

    frame_cut_by_slot_end();
  endtask

  // Start a frame 80 macroticks before its receive slot ends, then send a
  // clean frame in the next receive slot.
  task automatic frame_cut_by_slot_end();
    AirFrame     cut;
    AirFrame     clean;
    logic [31:0] pointer;
    logic [31:0] value;

    note("frame cut by the end of its receive slot");
    cut = make_control("control K1 (cut by the slot end)", '{32'h0000_4B31}, 6);
    clean = make_control("control K2 (after the cut)", '{32'h0000_4B32}, 6);
    stream_frames.delete();
    stream_count = 0;
    reg_read(REG_RXLOG_WPTR, pointer);

    // both slots receive, so the current one serves when enough of it is left
    if (adc_cycle - slot_start_cycle > (traffic_slot_len - 80 - 2) * 256)
      wait_slot();
    wait_adc((traffic_slot_len - 80 - 2) * 256 - (adc_cycle - slot_start_cycle));
    play_frame(cut);
    wait_stream_frames(1, 3 * 64 * 72, cut.name);
    if (stream_frames.size() >= 1)
      check(stream_frames[0].error, $sformatf("%s closed with cf_error 0", cut.name));
    expect_read(REG_RXLOG_WPTR, pointer, 32'hFFFF_FFFF, "RXLOG_WPTR after a frame cut by the slot end");

    note("clean frame in the next receive slot");
    if (adc_cycle - slot_start_cycle >= 8 * 256)
      wait_slot();
    if (adc_cycle - slot_start_cycle < 256)
      wait_adc(256 - (adc_cycle - slot_start_cycle));
    play_frame(clean);
    wait_stream_frames(2, 3 * 64 * 72, clean.name);
    if (stream_frames.size() == 2)
      check_stream_frame(clean, stream_frames[1]);
    else
      fail($sformatf("%0d stream frames after the cut and the clean frame, expected 2", stream_frames.size()));
    reg_read(REG_SLOT, value);
    check_log_at(clean, pointer[8:0], value[7:0]);
    expect_read(REG_RXLOG_WPTR, (pointer + 2) & 32'h1FF, 32'hFFFF_FFFF, "RXLOG_WPTR after the clean frame");
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    real watchdog_us;
    #0.1;
    case (test_name)
      "workload": watchdog_us = 6000.0;
      "schedule": watchdog_us = 2000.0;
      "sf6": watchdog_us = 4000.0 * adc_ns / 13.1;
      "sf7", "stream": watchdog_us = 4500.0 * adc_ns / 13.1;
      "cut", "reset_adc": watchdog_us = 3000.0 * adc_ns / 13.1;
      default: watchdog_us = 2000.0 * adc_ns / 13.1;
    endcase
    fork
      begin
        repeat (int'(watchdog_us))
          #1000;
        fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    note($sformatf("clk_core period %0.4f ns, clk_adc period %0.4f ns", period_ns, adc_ns));
    reset_all();
    run_started = 1'b1;
    wait (run_done);
    note("done");
    finish_run();
  end

  // Each run has its own process, which keeps the generated code apart.
  bit run_started = 1'b0;
  bit run_done = 1'b0;
  bit run_known = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_known = 1'b1;
      test_workload();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "sf6") begin
      run_known = 1'b1;
      test_link(6, 42, 4'b1000, 4'b0000, 1'b0);
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "sf7") begin
      run_known = 1'b1;
      test_link(7, 60, 4'b0100, 4'b0100, 1'b1);
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "ahb") begin
      run_known = 1'b1;
      test_ahb();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "schedule") begin
      run_known = 1'b1;
      test_schedule();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "cut") begin
      run_known = 1'b1;
      test_cut();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "stream") begin
      run_known = 1'b1;
      test_stream();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "retransmit") begin
      run_known = 1'b1;
      test_retransmit();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "arq") begin
      run_known = 1'b1;
      test_arq();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "reset_core") begin
      run_known = 1'b1;
      test_reset_core();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "reset_host") begin
      run_known = 1'b1;
      test_reset_host();
      run_done = 1'b1;
    end
  end
  initial begin
    wait (run_started);
    if (test_name == "reset_adc") begin
      run_known = 1'b1;
      test_reset_adc();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    #1.0;
    if (!run_known) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
  end
