mdm_top plan
============

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2, one instance per chip. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. The radio and converters are west of the block and the host fabric is east, so data flows west to east on receive and east to west on transmit. The ports, registers and the behaviour seen at them are in the interface page. This page is the specification of what is inside.

Air interface
-------------

The chip rate and the bandwidth are both 1.6 MHz. A symbol at spreading factor SF (6, 7 or 8) lasts M = 2^SF chips and carries a value s from 0 to M - 1 as a cyclic shift of the base up-chirp. After dechirping and a transform of M points, symbol s puts its peak in bin s. One chip lasts 16 clk_adc cycles (25.6 MHz) and 71.875 clk_core cycles, so a symbol at SF8 lasts 18,400 core cycles.

A frame on air is the preamble (PREAMBLE symbols of value 0, at least 8), the two sync symbols sync_a and sync_b, then the data symbols.

Transmit chirp
~~~~~~~~~~~~~~

The chirp generator runs one 20-bit phase accumulator phase (unit 2^-20 cycle) at the DAC rate. A symbol of value s lasts N = 16 M samples. For sample n of the symbol (0 to N - 1):

- k = (16 s + n) mod N
- the output uses the phase before the step: dac_i = COS[phase[19:10]] and dac_q = SIN[phase[19:10]]
- then phase = (phase + ((k - N/2) << (12 - SF))) mod 2^20

COS[p] = round(511 cos(2 pi p / 1024)) and SIN[p] = round(511 sin(2 pi p / 1024)), as 10-bit two's complement numbers (round half away from zero). The phase is set to 0 at the first sample of every frame and runs on without a jump between symbols. Between frames and outside a window, dac_i and dac_q are 0 and tx_en is low.

Front end
~~~~~~~~~

Each of the four sample inputs feeds a cascaded integrator-comb decimator of order 4, rate 8 and differential delay 1, in 22-bit two's complement arithmetic that wraps. The integrators step only in cycles with adc_valid high, each taking the new value of the one before it in the same cycle (I1 = I1 + x, I2 = I2 + I1, and so on, with no register between the stages). On the 8th, 16th and every further eighth valid sample counted from reset, the combs run on the integrator value that includes that sample, and the output sample is comb[21:10], a 12-bit value. The four outputs of one decimation instant form one 48-bit word {ch1_q, ch1_i, ch0_q, ch0_i} (ch0_i in bits 11:0), written into the sample FIFO. This gives 3.2 MS/s, two samples per chip. When the FIFO is full the word is dropped. The core reads the FIFO on every valid word, whether or not the receive path is active, so no word waits in it between receive slots.

Dechirp
~~~~~~~

Each chain has its own dechirp. It takes samples x[m] (12-bit I and Q) at two per chip and makes one value per chip by linear interpolation at the position m + mu/256, where mu is a fraction from 0 to 255 kept by the fine timing loop:

- y = x[m] + (((x[m+1] - x[m]) * mu) >>> 8), for I and Q alike, with 13-bit differences and an arithmetic shift
- m then advances by 2 for the next chip

At window boundaries the timing loop applies the step e (-1, 0 or +1) that the detector returned: mu = mu + 8 e. The decision on window w is taken while window w + 1 fills, and its step is applied at the boundary that starts window w + 2. The loop therefore follows a clock offset between the remote transmitter and clk_adc of at most 8/256 sample (1/64 chip) per window, about 61 ppm at SF8, 122 ppm at SF7 and 244 ppm at SF6. When mu reaches 256 it wraps to mu - 256 and m advances by one extra sample; when it falls below 0 it wraps to mu + 256 and m advances by one sample fewer. The loop is held while the detector searches for a preamble: mu is cleared at the next window boundary, and m is not changed. Only decisions taken in the sync and frame states give a step; the decision that gives preamble lock, the discarded decision after the sample drop, a decision that returns to search and every sync decision after the 16th give a step of 0. While the loop is held, mu is cleared and m keeps any extra or missing sample of an earlier wrap until the next slot start.

Each chip value y[k] (k = 0 to M - 1 within the window) is multiplied by the reference down-chirp r[k] = exp(-j 2 pi (k^2 - M k) / (2M)):

- idx = ((k^2 - M k) mod 2M) << (9 - SF), a 10-bit phase
- rI = C[idx] and rQ = -S[idx], with C[p] = round(2047 cos(2 pi p / 1024)) and S[p] = round(2047 sin(2 pi p / 1024)), 12-bit
- zI = (yI rI - yQ rQ) >>> 8 and zQ = (yI rQ + yQ rI) >>> 8, kept as 16-bit two's complement

z[k] is written to the filling buffer at the bit-reversed address of k over SF bits, as {zQ, zI} with zI in bits 15:0. After M chips the window is complete, the filling buffer becomes the transform buffer, and the dechirp fills the other buffer of its ping-pong pair.

After preamble lock at peak bin p0, the detector asks both dechirps to drop D = 2 ((M - p0) mod M) input samples. The dechirps drop them from the window being filled (where inside that window does not matter), and that window's decision is discarded.

Both dechirps restart at every slot start. The receive path is inactive in the first clk_core cycle of every slot (rx_active is low while slot_start is high), so it restarts at a slot start inside a run of receive slots just as it does after an idle or transmit slot. Each dechirp abandons the window that it is filling, clears mu, its pending step, any pending sample drop and the count of samples still needed for its next chip, and restarts its chip count at chip 0. Both chains then form their first chip from the same two samples, the first two decimated samples taken after the slot start, whatever steps, wraps or drops came before. The window grid therefore starts afresh in every slot, and a window never spans a slot start. No frame is lost by this, because a frame never continues into the next slot. Without the restart, a sample that one chain's loop took or gave in a slot was carried into the next, so over a run of quiet receive slots with a DC offset on one chain and none on the other, that chain could fall one sample further behind the other in every slot.

Transform
~~~~~~~~~

Each chain runs an in-place radix-2 decimation-in-time FFT of M points on its transform buffer. Stage t (t = 0 to SF - 1) has span h = 2^t. For each group g and each j from 0 to h - 1, with i = 2 h g + j:

- a = X[i], b = X[i + h], twiddle index e = j (256 / (2h))
- wI = C8[e] and wQ = -S8[e], with C8[e] = round(2047 cos(2 pi e / 256)) and S8[e] = round(2047 sin(2 pi e / 256))
- tI = (bI wI - bQ wQ) >>> 11 and tQ = (bI wQ + bQ wI) >>> 11
- X[i] = (a + t) >>> 1 and X[i + h] = (a - t) >>> 1, each part in 16-bit two's complement

One butterfly takes 4 SRAM accesses (two reads and two writes), so the engine does one butterfly every 4 cycles with one multiplier shared over those cycles. A 256-point transform is 1,024 butterflies and takes 4,096 cycles plus pipeline fill. Both engines start together when both dechirps have completed a window, and run in lockstep.

Detector
~~~~~~~~

In the last stage the outputs X[i] and X[i + h] of each butterfly go to the detector as well as to the SRAM. For every bin b of chain c the detector forms mag_c[b] = I^2 + Q^2 (32-bit, unsigned) and the diversity sum mag_0[b] + mag_1[b]. The peak p is the bin with the largest sum, the lowest bin on a tie. The timing error of chain c is e_c = sign(mag_c[(p - 1) mod M] - mag_c[(p + 1) mod M]), returned to that chain's dechirp. A signal that arrives late leaks energy into the bin below the peak, so a positive error moves the sampling point later.

Frame synchronization runs while the receive path is active, that is in a receive slot with rx_en high, from the second clk_core cycle of the slot on:

1. Search: three consecutive windows with the same peak p0 give preamble lock. The detector requests the sample drop and discards the next decision.
2. Sync: decisions within one bin of 0 (0, 1 or M - 1) are preamble and are skipped, however many arrive. A decision sync_a + d, with d = -1, 0 or +1, followed by one equal to sync_b + d starts the frame, and the detector then hands (p - d) mod M to the decoder for every data symbol of the frame. Any other decision returns to search. sync_a must therefore be at least 3 bins from 0 (modulo M).
3. Frame: every decision is a data symbol and goes to the decoder, until the decoder reports the end of the frame. The detector then returns to search.

Search also locks where no frame is on air. On all-zero input every bin has the same sum and bin 0 wins every window, so the detector locks on bin 0 with no sample drop. A DC offset on the converters gives the same peak in every window as well. Sync therefore has no limit on the number of preamble decisions. An earlier rule returned to search after 16 decisions without sync, and when that return fell inside the preamble of a frame whose peak lay within one bin of 0, too few preamble symbols were left to lock again, and the frame was missed (the sync sweep in the verification page shows this for every SF and preamble length). With no limit, such a preamble is skipped in sync and its sync_a is taken, and a preamble with any other peak returns the detector to search at its first window, so the lock is taken on the preamble symbols that follow, as on a frame that arrives in search. A sync state entered on silence or a DC offset lasts until the first decision that is not preamble, or until the slot ends. Its timing errors are not zero where one chain carries a DC offset and the other none, and a loop that stepped on every such decision would move that chain a chip away from the other within 64 windows, so the sync decisions after the 16th give no step. A preamble has at most 15 symbols, so the loop still takes every preamble decision after a lock on a frame.

When the receive slot ends during a frame, the detector aborts it at the next slot start, whatever that slot's kind, and the decoder closes the frame with cf_error. A frame never continues into the next slot, because that slot has its own hop channel. The detector takes the same action whenever the receive path is inactive, so a fall of rx_en in mid-frame aborts the frame at once. At every slot start the detector also returns to search, forgets a window that one chain has completed while the other chain's window is still filling, and clears its decision-valid flag, which is set again only when the next transform starts. A transform that is still running therefore gives no decision. Every slot, including each slot of a run of receive slots, begins in search with both chains on the same window grid. The last decision of a frame comes about one transform time after its last symbol ends (0.8, 1.7 and 3.7 macroticks at SF6, SF7 and SF8), so a receive slot must end at least that long after the last frame that it is meant to carry.

The detector counts transforms per chain and keeps the longest transform time in cycles (from the start of the transform to the last bin handed to the detector), readable as FFTn_COUNT and FFTn_MAXCYC.

Coding
~~~~~~

Frames are built from bytes, most significant bit first. Words are sent most significant byte first.

- Control frame (uplink, received): length L (one byte, 1 to 16 words), L payload words, CRC-16 (two bytes). A length byte of 0 or above 16 is decoded as 16 words with cf_error on the last word, and its rx_log record has L = 16 and crc_ok = 0.
- Telemetry frame (downlink, sent): seq (one byte), length L (one byte, 1 to 64), L payload words, CRC-24 (three bytes).

CRC-16 uses the polynomial 0x1021 with initial value 0xFFFF. CRC-24 uses 0x864CFB with initial value 0xB704CE. Both run most significant bit first over every byte before the CRC, with no reflection and no final inversion, and the CRC is sent most significant byte first.

The bits, CRC included, are then whitened. The PN9 register w (9 bits) starts at 0x1FF at every frame. Each bit is XORed with w[0], and then w = {w[0] ^ w[5], w[8:1]}.

Each byte splits into its high nibble, then its low nibble. A nibble d[3:0] becomes the extended Hamming (8,4) codeword c = {d3, d2, d1, d0, p1, p2, p3, p4}, with p1 = d0 ^ d1 ^ d3, p2 = d0 ^ d2 ^ d3, p3 = d1 ^ d2 ^ d3, and p4 the XOR of all seven others. The decoder corrects one bit error and flags two.

Codewords are taken SF at a time into a block, and the last block is filled with codewords of whitened zero bits (the whitening runs on over the padding). A block cw[0] to cw[SF - 1] gives 8 symbols. Bit i of symbol j is v_j[i] = cw[(i + j) mod SF][j] for j = 0 to 7 and i = 0 to SF - 1. The transmitter sends s_j = the Gray-to-binary conversion of v_j, and the receiver takes v_j = s_j ^ (s_j >> 1), so an error of one bin changes one bit.

A control frame of L words is 6 + 8 L nibbles and takes ceil((6 + 8 L) / SF) blocks. A telemetry frame of L words is 10 + 8 L nibbles.

A telemetry frame goes out only if its air time, (PREAMBLE + 2 + 8 ceil((10 + 8 L) / SF)) 2^SF / 16 macroticks, fits between window open and close. At the widest window, with an 8-symbol preamble, that is at most 21, 11 and 4 words at SF6, SF7 and SF8.

Control-frame output
~~~~~~~~~~~~~~~~~~~~

The decoder writes every payload word into the stream as soon as its 32 bits are decoded, except the last one, which it holds until the CRC-16 is known. It then sends that word with cf_last, and with cf_error if the CRC failed or words were lost. The budget from the final symbol decision to cf_data is 8 cycles: one cycle to carry the decision into the decoder, de-interleave and Gray decode, Hamming decode, de-whitening with the CRC-16 update, CRC compare, and the output register, leaving two cycles of margin.

Word 0 of a control frame is the link word. Bit 16 set means that bits 15:8 acknowledge the telemetry frame with that seq. The ack is used only when the frame's CRC-16 passes.

Every frame is also logged in rx_log, a ring of 256 words, as a header word followed by its L payload words. The header is {crc_ok, 7'b0, slot[7:0], 8'b0, L}, where slot is the low byte of the slot number in which the frame ended. The header is written last, and the published write pointer RXLOG_WPTR then moves past the whole record. The decoder writes only words that the host has released: the record is logged only if L + 1 words are free between RXLOG_WPTR and RXLOG_RPTR (both 9-bit, with a wrap bit, so the ring holds at most 256 words). Otherwise the frame is counted in RX_DROPS and not logged.

Slot schedule
-------------

The schedule follows the time-triggered controller described in the reference paper on time-triggered architecture ("Distributed Embedded Safety Critical Real-Time Systems, Design and Verification Aspects on the Example of the Time Triggered Architecture", sections 3.2.4, Time Control Unit, and 3.2.7, Bus Guardian).

The macrotick counter in clk_adc counts 256 cycles per macrotick, corrected by RATE_CORR: a 16-bit fraction accumulator adds \|RATE_CORR\| every macrotick, and on each carry that macrotick lasts 257 cycles (RATE_CORR positive) or 255 cycles (negative). A slot lasts SLOT_LEN macroticks. The slot counter is 16 bits and wraps.

slot_table entry j describes slot j of the cycle (slot number modulo TABLE_LEN.slots + 1): bits 1:0 kind (0 idle, 1 receive, 2 transmit, 3 idle), bits 11:2 window open and bits 21:12 window close, in macroticks after the slot start. The hop channel of a slot is hop_table[slot number modulo (TABLE_LEN.hops + 1)] bits 7:0, for every kind of slot.

During slot n the core reads the entries of slot n + 1 and hands its number, kind, window, channel, rate step and SF to clk_adc as held data with a toggle request and acknowledge. The slot timer takes them at the end of slot n. At every slot start it drives hop_word, pulses hop_load, arms the window guard in a transmit slot, and reports the slot's number and kind to the core with a toggle, holding them until the next slot start. The core prepares the next slot at each report.

The slot timer keeps the slot grid and the slot count. When no prepared slot waits at the end of a slot, as while the core is in reset, it starts a free slot on the same grid: kind 0, the length, rate step and hop_word of the slot before, and the number one up. It stops only when the core hands it a stop (a slot prepared with sched_en clear) or on rst_adc_n, which alone restarts the count at 0. A restart after a stop therefore continues the count, unless a SLOT write names the first slot. After a core reset the core waits for the first slot report and prepares the slot after it, so at least one free slot follows the slot in progress. hop_load, hop_word and the guard are delayed to line up with the chirp generator's output, and the interface page gives the cycles.

The window guard lets tx_en and the DAC outputs through only between window open and window close of a transmit slot. The chirp generator judges each sample by the window one cycle back, which is the window that the guard applies to that sample, so a frame as long as its window goes out whole. When the window closes during a frame, the chirp generator drops the remaining symbols of that frame up to its end marker, one FIFO entry per cycle, so the next frame starts clean. A frame is coded for the slot in which the ARQ selected it, so a frame that has not started when the next slot starts (its window never opened, for example because the schedule was stopped) is dropped in the same way at that slot start and counted as cut. Its descriptor stays pending and is sent again.

Telemetry and ARQ
-----------------

The window of every transmit slot is armed. At the start of a transmit slot the ARQ reads CTRL.tx_en, once, and with it set picks the oldest pending descriptor, and the encoder reads its words from telemetry_buf, codes them and writes the symbols, the last marked as the frame end, into the transmit FIFO. The chirp generator starts the frame at window open. A window that opens at 0 cannot start its frame at once, because the first symbol reaches the generator a few clk_adc cycles after the slot start, so such a window needs that much more room than the frame (the interface page, Slots and the transmit window). The descriptor protocol (post, send, ack, expiry, release and reuse) is specified in the ARQ protocol page, which also gives what its models check.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - mdm_frontend
     - clk_adc
     - input registers, four decimators, sample FIFO write
   * - mdm_dechirp (u_dechirp0, u_dechirp1)
     - clk_core
     - resampler, timing loop, down-chirp multiply, buffer write
   * - mdm_fft (u_fft0, u_fft1)
     - clk_core
     - ping-pong select, in-place transform, last-stage bins to the detector
   * - mdm_detector
     - clk_core
     - magnitudes, diversity sum, peak, timing error, frame synchronization, transform statistics
   * - mdm_decoder
     - clk_core
     - Gray, de-interleave, Hamming decode, de-whitening, CRC-16, stream out, rx_log writer, ack extraction
   * - mdm_encoder
     - clk_core
     - telemetry read, CRC-24, whitening, Hamming encode, interleave, Gray, symbol FIFO write
   * - mdm_chirp_gen
     - clk_adc
     - chirp NCO and sine table, frame cut handling
   * - mdm_scheduler, mdm_slot_timer
     - clk_core, clk_adc
     - table walk, hop lookup, table access for the host, slot parameter handshake; macrotick counter, slot timer and slot count, free slots, window guard, hop outputs
   * - mdm_arq
     - clk_core
     - ARQ_ENTRIES descriptors, deadline compare, ack match, oldest-first selection, release reports
   * - mdm_host_if
     - hclk
     - AHB-Lite slave, host registers, interrupt, SRAM A ports, requests to the core
   * - mdm_core_port
     - clk_core
     - receives host requests, routes them to tables, ARQ and core registers, returns the acknowledge
   * - mdm_reset_ctrl
     - all
     - domain and crossing resets, test-mode bypass
   * - mdm_async_fifo, mdm_sync, mdm_reset_sync, mdm_clock_mux, mdm_clock_gate, mdm_sram_1p, mdm_sram_2p
     - all
     - wrappers

Clocks and modes
----------------

The block has three functional clocks and one test clock. Each enters on its own port, and the constraints name every clock after its port.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Frequency
     - Source
     - Relation
     - Contents
   * - clk_core
     - 8.6957
     - 115 MHz
     - SoC PLL
     - main clock
     - dechirp, FFT engines, detector, decoder, encoder, ARQ, core port, scheduler core side, single-port SRAMs, B ports of the two-port SRAMs
   * - hclk
     - 17.3914
     - 57.5 MHz
     - SoC PLL, clk_core divided by two upstream
     - synchronous with clk_core, rising edges aligned
     - AHB-Lite slave, host registers, interrupt, A ports of the two-port SRAMs
   * - clk_adc
     - 39.0625
     - 25.6 MHz
     - radio synthesizer, crystal-referenced
     - asynchronous to the others
     - front end, chirp generator, slot timer with its macrotick counter and window guard, DAC and hop outputs
   * - clk_scan
     - 50.0
     - 20 MHz
     - test pad
     - shift mode only
     - every flop and SRAM clock pin

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks on the registers
   * - func
     - 0
     - 0
     - clk_core, hclk and clk_adc, each on its own tree
   * - shift
     - 1
     - 1
     - clk_scan on every register and SRAM

hclk and clk_core are timed as one synchronous pair. Every rising edge of hclk falls on a rising edge of clk_core, so a path between the two gets exactly one clk_core period (8.6957 ns) in either direction, and no synchronizer sits between them. The host-to-core request and acknowledge toggles, the host configuration (cfg_*) and RXLOG_RPTR cross this way. The relation holds only while both clocks arrive edge-aligned at the block's pins and their trees are matched (see Clock trees).

A clock mux (mdm_clock_mux, one sg13g2_mux2_2) sits at the root of each functional tree and selects clk_scan when test_mode is 1. The instances are u_clkmux_core, u_clkmux_host and u_clkmux_adc. test_mode is static and changes only while the clocks are stopped, so a plain kit mux is enough.

Clock gates (mdm_clock_gate, one sg13g2_slgcp_1 with GATE on the enable and SCE on scan_en) stop idle register banks. Each FFT engine gates its datapath between transforms (u_datapath_gate), and each ARQ descriptor clocks the fields that a post writes only in the cycle of its post. scan_en forces every gate open, so clk_scan reaches every flop in shift.

Resets
------

Each domain has its own reset pin, active low and asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Release
     - In test_mode
   * - rst_core_n
     - clk_core
     - through a two-flop reset synchronizer (mdm_reset_sync) on clk_core
     - taken from the pin
   * - hresetn
     - hclk
     - on an hclk edge by the AHB rule, used directly on the hclk flops and timed as an AHB input
     - taken from the pin
   * - rst_adc_n
     - clk_adc
     - through a reset synchronizer on clk_adc
     - taken from the pin

hresetn reaches the AHB slave without a synchronizer because the AHB master already releases it on an hclk edge. A synchronizer would hold the slave in reset during the master's first transfer after release. Recovery and removal on hresetn are checked against hclk at every corner.

A reset of one domain alone returns that domain to its reset state and leaves the others running. The interface page lists what you see at the ports in each case.

Each crossing is reset as a unit, and a register that a running domain reads changes only on that domain's clock edges. A sequencer on clk_core resets the clk_core to clk_adc crossing (xa) by a handshake with its clk_adc half. Each half clears and leaves reset on a clock edge of its own (c_run_q and a_run_q), and every step waits for a level that the other side holds until it has been seen, through two-flop synchronizers. The order holds at any ratio of the clocks:

* On rst_adc_n the core half clears first, and on rst_core_n the clk_adc half. The half of the domain in reset keeps its Gray pointers and toggles until the other half has cleared, so a reader in the running domain never sees them jump. The units of that domain are in reset meanwhile, so they give the half no work, and the slot timer takes no slot and the scheduler hands over none while their own domain's units are in reset.
* The clk_adc half leaves reset first, once neither pin's event is pending, and the core half follows when it has seen that. Neither half therefore runs against values that the other half is about to clear.
* The units of a domain leave reset only after their own half has cleared (core_rst_n and adc_rst_n follow c_done_q and a_done_q), so a pin pulse of any width, which the pin's reset synchronizer catches, runs the whole sequence.

The sequencer starts in the state that holds both halves in reset, and only both pins low together reset it. That reset ends while c_done_q is still cleared by the core pin's synchronizer, so the sequencer's next state is the state that its reset gives, and the release cannot upset it. The chirp generator also resets at once with the converter units. The slot timer's counters, slot parameters, hop_word and slot count are not in the crossing, so only rst_adc_n resets them.

The clk_core to hclk crossing (xh) covers the request and acknowledge toggles and both rx_log pointers, because the room check compares RXLOG_WPTR with RXLOG_RPTR. clk_core samples the core's host-path reset (core_rst_host_n, below) and hresetn stretched by a reset synchronizer on hclk through two flops each. Once either has been seen low for two edges, the core half clears on a clk_core edge and stays clear for at least four edges. The hclk half follows it one hclk edge later, so it sees every core half reset. core_up for the AHB slave is the same two-flop sample of core_rst_host_n, so it falls on a clk_core edge together with the core half, two edges after the core has stopped issuing table accesses. The acknowledge toggle clears two clk_core edges later, after the slave has taken the core as down, so a waiting access ends in ERROR and never takes the cleared toggles for an acknowledge. The core half therefore clears its copy of the request toggle before the host toggle can return to 0, and leaves reset before the host can raise it again. Each side reports its release to the other through a synchronizer (adc_up and core_up), and a side ignores the other until that report arrives. A toggle or a Gray pointer never restarts out of step.

The core answers a request from two kinds of source. A core register, POST and RELEASE are answered from registers that rst_core_n clears between clock edges. The core port therefore takes such an answer's word and error at one clk_core edge and flips the acknowledge toggle at the next, only while rst_core_n is high. A fall before the first edge holds the answer back, so the slave never takes a word that the fall may have cut, and it ends the access ERROR once core_up falls. A fall at the second edge is decided in the acknowledge flop alone, and either outcome is correct, because the word was taken before the fall. The extra edge costs no wait state, since the slave samples on hclk edges and each of these acknowledges falls between two of them. A slot_table or hop_table access is answered from flops on core_rst_host_n, which change only on clock edges, so its acknowledge leaves at the edge that issues it to the table.

The host configuration registers that clk_core reads (CTRL, FRAME, SLOT_LEN, TABLE_LEN, RATE_CORR) and IRQ_EN clear only once host_rst_clk_n is low, which is on an hclk edge and so on a clk_core edge, and leave reset with hresetn itself. The rest of the AHB slave clears at once on hresetn.

The clocked resets assert and release on a clock edge. host_rst_clk_n samples hresetn through two flops. On clk_core, core_rst_host_n samples the units' reset core_rst_n through two flops, so it holds a pin pulse of any width, and core_rst_clk_n follows it one edge later. core_rst_host_n clears the core's host path (the core port's handshake and the scheduler's table accesses for the host), and core_rst_clk_n and host_rst_clk_n clear the enable flops inside the SRAM wrappers. Flops that drive SRAM address, data and mask pins have no reset. A reset that arrives inside an SRAM hold window therefore cannot move a write that is still committing. A table write is issued and acknowledged at one clk_core edge from flops on core_rst_host_n, and the table's enable flops clear one edge after those, so a write issued before the host path clears always lands and is answered OKAY. That is up to the second clk_core edge after rst_core_n falls, or the third when the fall meets the first edge's setup window. The AHB slave takes hwdata, or a core request's fields, at the first hclk edge of a data phase and issues the write, or flips the request toggle, at the next edge from flops that hresetn clears, for reads as for writes. A write therefore never carries data that the master drove while in reset, and the request toggle never changes before its held fields. While host_rst_clk_n is still low after hresetn rises, the AHB slave adds wait states. A write to RXLOG_RPTR while the hclk half of the host crossing is in reset, or enters it at the edge that accepts the write, ends ERROR and has no effect; the slave decides from the value that the hclk half takes at that edge (xh_host_next_n).

In test_mode every domain and crossing reset is taken from the pins instead of a synchronizer output. A 0 shifted through a synchronizer stage therefore never clears a domain. You must hold rst_core_n, hresetn and rst_adc_n high during shift.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Scheme
     - Instance
   * - decimated samples of both chains, 48 bits
     - clk_adc to clk_core
     - asynchronous FIFO, 8 entries, Gray pointers
     - u_sample_fifo
   * - transmit symbols with the end marker, 9 bits
     - clk_core to clk_adc
     - asynchronous FIFO, 8 entries, Gray pointers
     - u_symbol_fifo
   * - slot start report (number, kind, started flag) and cut flag
     - clk_adc to clk_core
     - toggle synchronizer, fields held until the next slot start
     - u_scheduler, u_slot_timer
   * - slot timer running
     - clk_adc to clk_core
     - two-flop synchronizer; the core reads the count only while it is low or at a start report
     - u_scheduler, u_slot_timer
   * - next slot parameters and number, rate correction and slot load
     - clk_core to clk_adc
     - held data with toggle request and acknowledge
     - u_scheduler, u_slot_timer
   * - release status of each side (adc_up, core_up)
     - clk_adc and clk_core both ways, clk_adc to hclk; core_up to hclk as a two-flop sample on clk_core
     - two-flop synchronizer (mdm_sync)
     - u_reset_ctrl
   * - resets
     - into each domain
     - reset synchronizer (mdm_reset_sync)
     - u_reset_ctrl
   * - the other domain's reset, into each half of the xa crossing and into the xh crossing
     - clk_adc to clk_core, clk_core to clk_adc, hclk to clk_core
     - two-flop synchronizer, after a reset synchronizer that stretches rst_core_n and hresetn
     - u_reset_ctrl
   * - host requests and acknowledge, configuration, RXLOG_RPTR
     - hclk and clk_core both ways
     - synchronous, one clk_core period
     - u_host_if, u_core_port

Every path from clk_adc to clk_core or hclk, and from clk_core to clk_adc, is bounded to 8.4 ns with latency ignored, and its hold check is dropped. 8.4 ns is one clk_core period less the setup uncertainty, so the bits of a Gray pointer or of a held word arrive within one cycle of the fastest receiving clock. rst_core_n and rst_adc_n get the same bound, so their assertion reaches every synchronizer stage within one core cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports and clocks
     - User
     - Place and orientation
   * - fft0_ping, fft0_pong
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A on clk_core
     - chain 0 FFT
     - north-west stack at x = 150 um, ping R0 on the north edge, pong MX below it
   * - fft1_ping, fft1_pong
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A on clk_core
     - chain 1 FFT
     - south-west stack at x = 150 um, ping MX on the south edge, pong R0 above it
   * - slot_table
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - A on clk_core
     - scheduler, host through the core port
     - north edge, 40 um east of the stack, R0
   * - hop_table
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - A on clk_core
     - scheduler, host through the core port
     - south edge, 40 um east of the stack, MX
   * - telemetry_buf
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A read and write on hclk, B read on clk_core
     - host, encoder
     - north-east corner, R0
   * - rx_log
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A read on hclk, B write on clk_core
     - host, decoder
     - south-east corner, MX

Every macro is used behind mdm_sram_1p or mdm_sram_2p, and the macro instance inside the wrapper is named u_macro. The wrapper ties A_DLY and B_DLY to 1 and every BIST input to 0, and holds MEN low while test_mode is 1. All signal pins of a macro lie on the south edge of its R0 outline, so a macro on the north edge stays R0 and one on the south edge is mirrored (MX), and every macro faces its pins into the core.

Port A of each two-port macro belongs to hclk and port B to clk_core, and the logic that drives a port is clocked by that port's clock alone. You write a telemetry frame into telemetry_buf before you post its descriptor, and the ARQ reads a frame only after the post has reached clk_core, so a read never meets a write to the same word.

A read issued in cycle 0 is registered by the wrapper at edge 1, performed by the macro at edge 2, and captured with no logic in front at edge 3. The read path from the macro clock to that capture register therefore has one clock period. At the slow corner the read access time is 5.2 ns for the 256x32 single-port macro and 6.6 ns for the 512x32 two-port macro, read on clk_core. With the macro clock pin balanced to its registers the budget is as follows.

.. list-table::
   :header-rows: 1

   * - Item (ns)
     - RM_IHPSG13_1P_256x32
     - RM_IHPSG13_2P_512x32, port B
   * - clk_core period less 0.26 ns setup uncertainty
     - 8.44
     - 8.44
   * - access time at slow, with the 5% late derate
     - 5.46
     - 6.93
   * - setup of the capturing scan flop at slow (sg13g2_sdfrbpq_1)
     - 0.3
     - 0.3
   * - DOUT wire and load, estimate
     - 0.3
     - 0.3
   * - slack, estimate
     - about 2.4
     - about 0.9

The 256x16 macro is a little faster, and rx_log (about 5.3 ns) is read only on hclk, so telemetry_buf port B is the tightest SRAM read. The wire allowance is an estimate until the routed database gives the figure.

Input hold at the SRAM pins is 0.37 to 1.2 ns at the slow corner. The launching register's clock-to-output delay does not cover the larger values while the clock pins are balanced, so delay cells close that hold (see Clock trees).

Antennas at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM input carries the macro's own wire, which takes up to 82 of the antenna limit of 200 (the LEF's ANTENNAMAXAREACAR of the two-port macros' inputs, 70 on the single-port macros). check_antennas, which the flow's antenna repair and the sign-off's antenna check use, leaves that wire out, so a net into an SRAM that it passes can be over the limit in the GDS. In release 3.2's layout before the diodes, check_antennas put hop_table's A_ADDR[0] at a cumulative ratio of 198.4 on Metal3, while the GDS gives 243.9, with the LEF's 8.90 um2 of Metal2 inside the macro (44 of the ratio) and the macro's Metal1.

Release 3.2 therefore puts an sg13g2_antennanp beside every SRAM input after the timing and slew ECOs (flow/sram_diodes.tcl). Each diode starts just outside the macro face of its pin and is legalized into the nearest free site with every other cell locked. The diode's net is then routed again. A diode this close to its pin normally joins the pin's part of the net on Metal2, below the long wires, and the GDS check below measures what the router made. An input whose net had a diode within 80 um of the pin before the stage keeps that diode, and every other input gets its own, also where several inputs share one net (the write-mask bits). The SRAM clock pins get none. Their leaves run on Metal4 and Metal5, which join the leaf buffer's diffusion at the layer of the long wire, and every SRAM clock leaf already drives 7 or 8 loads. The SRAM outputs need no diode at the gates that they drive, because the LEF gives each output its driver's diffusion on Metal2, the pin's layer.

scripts/antenna_gds.py measures the antenna ratios in the GDS, with the metal and gates inside the macros (``make lp32-antenna-gds``, ``make lp33-antenna-gds``, and ``make antenna-gds`` on release 1.0). It runs the kit's antenna deck with three edits: a layer's metal counts only while no diffusion joins the gate's part of the net at that layer, and a diode does not raise the limit. A ratio above 200 is listed, and a ratio above 220 fails, as the sign-off command's guide allows for this stricter copy of the deck (signoff help closing, ihp-sg13g2). The check's test (``make antenna-gds-test``, in CI) draws a 600 um Metal3 wire onto an SRAM's A_ADDR[0] pin, which must fail, and the same wire with a diode joined on Metal2 beside the pin, which must pass.

Floorplan
---------

The core size follows from the macro area, the logic area and the 53% utilization at start, with a 3:2 outline whose short edges are west and east. The die extends beyond the core by a margin of 3.78 um, rounded up to a whole site in x (3.84 um) and a whole row in y (3.78 um), so that the core stays on the die's site and row grid. The Metal1 rails, the ends of the supply straps, their vias and the SRAM grids reach up to 2.2 um beyond the core, so the margin keeps every shape of the layout and of its abstract inside the outline, and a neighbour can abut the block. Signal pins sit on the die edge. The origin is the south-west corner of the die, and macro positions below are given from the south-west corner of the core.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - macro area
     - 522,486 um2
     - five 416.64 x 118.78 um macros, one 236.80 x 118.78, one 685.49 x 219.77 and one 702.83 x 136.97 (the kit's LEF sizes)
   * - logic area
     - about 650,000 um2 (estimate)
     - about 33,000 cells, fixed by the first synthesis
   * - core area
     - about 2,212,000 um2
     - (522,486 + 650,000) / 0.53
   * - core width
     - 1,821.6 um
     - square root of 1.5 times the core area, on the 0.48 um site grid
   * - core height
     - 1,213.4 um
     - width / 1.5, rounded to 321 rows of 3.78 um
   * - die
     - 1,829.3 x 1,221.0 um
     - core plus 3.84 um west and east and 3.78 um south and north

Every width and position below that depends on the outline is therefore an estimate until the first synthesis. The floorplan script measures the synthesized cell area, sizes the core from it and places every macro relative to the core edges and its neighbours, so the layout follows the outline without edits.

.. list-table:: Macro positions at the estimated outline (lower-left corner, um)
   :header-rows: 1

   * - Macro
     - x
     - y
     - Rule
   * - fft1_ping, MX
     - 150.24
     - 0
     - south edge, stack 150 um from the west edge (on the site grid)
   * - fft1_pong, R0
     - 150.24
     - 268.78
     - 150 um channel above fft1_ping
   * - fft0_pong, MX
     - 150.24
     - 825.82
     - 150 um channel below fft0_ping
   * - fft0_ping, R0
     - 150.24
     - 1,094.60
     - north edge
   * - hop_table, MX
     - 606.72
     - 0
     - 40 um east of the stack
   * - slot_table, R0
     - 606.72
     - 1,094.60
     - 40 um east of the stack
   * - rx_log, MX
     - 1,118.77
     - 0
     - flush in the south-east corner
   * - telemetry_buf, R0
     - 1,136.11
     - 993.61
     - flush in the north-east corner

The two macros of a stack face each other across a 150 um channel, which holds that engine's SRAM registers (about 150 scan flops and their muxes). Halos are 20 um, and 10 um on the channel faces, so the channel keeps 130 um of rows, about 54,000 um2 beside the 416.64 um macros. The stock 40 um halo would leave 70 um. Each stack is 387.56 um tall (two macros and the channel), which leaves 438.3 um between the two stacks for the detector.

slot_table and hop_table sit a fixed 40 um east of the stacks instead of at the centre, so the north row keeps its margin to telemetry_buf. slot_table ends at x = 1,023.36 um and telemetry_buf starts at the core width less 685.49 um, so the gap between them is the core width less 1,708.85 um. That is 112.75 um at the estimated outline, or 72.75 um of rows once both 20 um halos are taken off, and the gap stays at least 70 um for any core width from 1,779 um.

Logic is placed by data flow from west to east. The clk_adc logic (front end, chirp generator, DAC registers, window guard, macrotick counter) fills a band along the west edge. Dechirp and the FFT engines lie beside their stacks, with the detector between the two chains. The scheduler core side is between slot_table and hop_table, and the encoder and ARQ are beside telemetry_buf. The decoder, the control-frame stream registers and the AHB slave lie along the east edge between the two-port macros.

.. list-table:: Pins by edge (spans at the estimated outline)
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Pins, in order
     - Count
   * - west
     - Metal3
     - whole edge, y = 0 to 1,213.4 um, south to north
     - adc_ch1_i, adc_ch1_q, dac_i, dac_q, rst_adc_n, clk_adc (on the centre line), adc_valid, hop_word, hop_load, tx_en, adc_ch0_i, adc_ch0_q
     - 73 (41 in, 30 out, clk_adc, rst_adc_n)
   * - east
     - Metal3
     - y = 157.0 to 973.6 um, between the halos of rx_log and telemetry_buf, south to north
     - cf_data, cf_valid, cf_last, cf_error, cf_ready, rst_core_n, clk_core (3 um below the centre line), hclk (3 um above it), hresetn, hsel, htrans, hwrite, hsize, hready, haddr, hwdata, hrdata, hreadyout, hresp, host_irq
     - 129 (54 AHB in, 35 AHB out, 35 stream out, cf_ready, two clocks, two resets)
   * - south
     - Metal2
     - x = 863.5 to 1,098.8 um, between the halos of hop_table and rx_log, west to east
     - test_mode, scan_en, scan_in and scan_out of chains 0 to 5, clk_scan (on the centre line, x = 910.8 um), chains 6 to 11
     - 27 (3 + 2 N with N = 12)
   * - north
     -
     -
     - none
     - 0

Spans are given from the south-west corner of the core, and every pin sits on the die edge, 3.84 um west or east of the core or 3.78 um south of it. Pins between two fixed pins are spread evenly, each on a routing track. Each receive chain's 20 inputs stay together at the end of the west edge nearer its FFT stack, and the east pins stay between the two-port macros, close to the decoder and the AHB slave.

Power
-----

The block has one supply, VDD at 1.2 V, and VSS. VDDARRAY of every SRAM is tied to VDD.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - 3.78 (every row)
     - cell rails
   * - Metal5
     - horizontal
     - 2.0
     - 45.36 (12 rows)
     - straps over the core
   * - Metal5
     - horizontal
     - 2.0
     - 15.12 (4 rows)
     - straps over each SRAM, crossing its vertical Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0
     - 90.0
     - straps, which are also the block's supply pins
   * - TopMetal2
     -
     -
     -
     - left to the chip

The block is fed only from its TopMetal1 straps. The chip is assumed to run its own TopMetal2 VDD and VSS straps across the block, and the points where they cross the TopMetal1 straps are the feed points for the IR analysis. The chip's straps are taken to run east to west, each net every 120 um, which gives 220 feed points on VDD and 210 on VSS. They are listed under [power] in signoff/mdm_top.toml, written there by make power-sources from the grid of the placed design.

The design is flat, so the whole static drop limit of 3% per rail belongs to this level: 36 mV on VDD and 36 mV on VSS. Signals use Metal1 to Metal5 only.

Clock trees
-----------

Every domain must keep its skew within 0.6 ns and its insertion delay within 2.7 ns at every corner, with SRAM clock pins counted as sinks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters
     - Root mux
     - Insertion
     - Skew
   * - clk_core
     - east edge centre
     - u_clkmux_core at the die centre, at the end of a trunk from the pin
     - at most 2.7 ns
     - at most 0.6 ns
   * - hclk
     - east edge centre, 6 um from clk_core
     - u_clkmux_host in the east
     - equal to clk_core within 100 ps at slow and fast
     - at most 0.6 ns
   * - clk_adc
     - west edge centre
     - u_clkmux_adc in the west band
     - under 1.0 ns at slow
     - at most 0.6 ns
   * - clk_scan
     - south edge centre
     - branches to the three muxes
     - at most 2.7 ns to every register
     - at most 0.6 ns over all registers

clk_core runs on a trunk to the die centre before it branches. The hclk root is delayed with the same buffer type, so that its latency equals that of clk_core within 100 ps at both the slow and the fast corner. The mismatch counts as skew on every synchronous path between the two trees and at the two-port macros, whose two ports sit on different trees.

clk_adc is a short local tree because its ports are timed against the clock pin. The converter inputs are held only 1.0 ns after the pin edge, and the input register sees its clock one insertion delay later, so the insertion, the register's hold time and the 50 ps uncertainty must fit in 1.0 ns plus the input path delay.

SRAM clock pins are balanced with their registers. An offset that helped hold at the fast corner would be built from cells that are about twice as slow at the slow corner, about 0.6 ns there, and would break the skew target alone. The read paths close without it (see Memories). SRAM input hold is closed instead with delay cells, one sg13g2_dlygate4sd3_1 (16.3 um2, 0.54 to 0.73 ns at slow) in front of a pin. The eight macros have 590 input pins that the logic drives, so even one cell at every pin costs about 9,600 um2, 1.5% of the estimated logic area. Pins with the smaller hold requirements need none, and about 1% is expected.

In shift, clk_scan is the one clock on every register and SRAM. Each mux sits where its functional tree begins to branch (clk_core at the die centre after its trunk, hclk in the east, clk_adc in the west band). clk_scan enters at the south edge centre and reaches the three muxes through a balanced branch, whose delays are set so that every register sees clk_scan within the same 0.6 ns skew and 2.7 ns insertion. Functional paths between the trees are still timed in shift, because the D checks of the scan flops carry no scan-enable condition, and their hold is closed with the rest.

Clock leaves
~~~~~~~~~~~~

A leaf buffer drives at most 8 loads, the Liberty's fanout limit, and an antenna diode on a leaf net counts as one of them. The clock tree stage builds leaves of 8 loads. When antenna repair puts a diode on a full leaf, one flop moves to the nearest leaf of the same tree that has room and the same depth (flow/clock_leaves.tcl). A full trunk of a gated tree has no other net at its depth, so in release 3.2 a clock net that global routing's antenna repair takes over the limit gets a copy of its driver, fed from the same net, which takes the half of its sinks farther from the diode (flow/clock_fanout.tcl). In release 3.3 the clk_core tree is full at every level above the SRAM clock pins' leaves, and the small gate area of a macro clock pin can draw five diodes or more in detailed routing. Its route stage (flow/route_room.tcl) therefore gives a macro clock pin that diodes take over the limit a leaf of its own: a copy of its leaf buffer at the pin, hung from the nearest net one level up in the same tree that has room, which takes the pin and its diodes. Any other leaf over the limit moves flops to the nearest leaf of the same tree and depth with room. The timing ECO closes the hold that the new leaf changes at the macro's inputs. In release 1.2 every leaf buffer drives 7 or 8 loads.

.. list-table:: Leaf buffers of release 1.2
   :header-rows: 1

   * - Clock
     - Leaves
     - With 8 loads
     - With 7 loads
   * - clk_core
     - 684
     - 649
     - 35
   * - hclk
     - 47
     - 46
     - 1
   * - clk_adc
     - 186
     - 185
     - 1

A leaf that an ECO builds or changes keeps one load free for a diode, so it drives at most 7 loads. A change that needs one more sink on a full leaf builds a sub-leaf from a spare buffer instead, which takes two of the leaf's flops (see Spare flops).

Release 1.3 gives the hclk flop rx_log.a_addr_q[0] a leaf near it. In release 1.2, antenna repair put a diode on its own leaf hclk_tree_0_11_x, which was then over the limit, so the flop moved to hclk_tree_0_46_x in the north-east, about 640 um away. The parent of hclk_tree_0_11, hclk_tree_1_0, already drives 8 leaves and cannot take another. A new pair of sg13g2_buf_16 therefore hangs from the hclk root net hclk_tree_2_0_x. hclk_split_1 sits halfway between the root buffer and the flops, and the leaf hclk_split_0 below it sits at the mean of its flops, so every hclk sink keeps three buffers below the root net. The new leaf takes rx_log.a_addr_q[0] from hclk_tree_0_46_x and rx_log.a_addr_q[1], [4] and [5] from hclk_tree_0_11_x.

.. list-table:: hclk nets that the new leaf changes
   :header-rows: 1

   * - Net
     - Loads in release 1.2
     - Loads in release 1.3
   * - hclk_tree_2_0_x
     - 6
     - 7
   * - hclk_tree_0_11_x
     - 8 (6 flops, rx_log A_CLK, diode)
     - 5 (3 flops, rx_log A_CLK, diode)
   * - hclk_tree_0_46_x
     - 8
     - 7
   * - hclk_split_0_x
     -
     - 4

The new branch carries about 450 um of wire to each of its flops, against about 1,050 um through hclk_tree_1_0, so the four flops are expected to see their clock earlier than today's 1.83 to 1.87 ns at the slow corner. The other four rx_log address flops already arrive at 1.79 to 1.84 ns against 1.87 ns at the macro's A_CLK, and the repair stage closes the SRAM input hold that the move changes. In release 1.3's clock report the four flops arrive at 1.739 to 1.740 ns at slow, against 1.887 ns at A_CLK, and the repair stage added three delay cells on rx_log's address pins for them (run spare_first). rx_log.a_addr_q[0] now lies 124 um from its leaf driver, and the longest hclk leaf wire, 338 um, runs from hclk_tree_0_11 to A_CLK.

Scan
----

Every flop is replaced by its scan twin (sg13g2_sdfrbpq_1) after the floorplan, with SCE on scan_en. The chains are stitched after global placement, in placement order.

A chain never leaves one functional tree, so no chain needs a lockup latch and a shift path sees the skew of one tree only. A chain holds at most about 800 flops. The count per tree is that tree's flop count divided by 800, rounded up, and the total N sets the width of scan_in and scan_out. N is provisional at 12 until the first synthesis fixes it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Capacity at 800 flops a chain
   * - 0 and 1
     - clk_adc
     - 1,600
   * - 2 to 10
     - clk_core
     - 7,200
   * - 11
     - hclk
     - 800

The chains of a tree are vertical strips of equal flop count, numbered west to east. A chain runs north through the west half of its strip and back south through the east half, so both of its ends come back to the scan pins on the south edge. A flop whose output feeds only the D input of one flop of its own tree is followed by that flop in the chain. The first stage of a synchronizer is therefore always followed by its second stage, and no chain ends on it. The reset synchronizers are bypassed in test_mode (see Resets), so shifting any value through them clears nothing.

Spare cells
-----------

From release 1.3 on, the block carries clusters of spare cells, so that a later change of function can be made in the metal layers alone with every cell of the base layers in place. Release 1.3 adds them, with no change of function, as a physical ECO on release 1.2's final database. flow/eco_spare.tcl places and ties the clusters, builds the new hclk leaf (see Clock leaves), routes, repairs antennas and fills, and scripts/check_spares.py holds the routed database to this section.

.. list-table:: Contents of one cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Input levels
     - Leakage at the tied state (pW)
   * - inv
     - sg13g2_inv_2
     - 2
     - A = 0
     - 87.1
   * - nand2
     - sg13g2_nand2_1
     - 2
     - A = 1, B = 0
     - 43.4
   * - nor2
     - sg13g2_nor2_1
     - 2
     - A = 1, B = 1
     - 65.7
   * - a21oi
     - sg13g2_a21oi_1
     - 1
     - A1 = 1, A2 = 0, B1 = 0
     - 86.9
   * - o21ai
     - sg13g2_o21ai_1
     - 1
     - A1 = 0, A2 = 0, B1 = 0
     - 81.5
   * - nand3
     - sg13g2_nand3_1
     - 1
     - A = 1, B = 1, C = 0
     - 45.3
   * - xnor2
     - sg13g2_xnor2_1
     - 1
     - A = 0, B = 0
     - 120.3
   * - mux2
     - sg13g2_mux2_1
     - 1
     - A0 = 0, A1 = 1, S = 0
     - 220.2
   * - flop
     - sg13g2_sdfrbpq_1
     - 1
     - CLK = 0, D = 0, SCD = 0, SCE = 0, RESET_B = 0
     - 624.5
   * - buf
     - sg13g2_buf_4
     - 2
     - A = 1
     - 291.9
   * - delay
     - sg13g2_dlygate4sd3_1
     - 2
     - A = 1
     - 389.9
   * - diode
     - sg13g2_antennanp
     - 1
     - open
     - 4.3
   * - tielo
     - sg13g2_tielo
     - 3
     -
     - 57.8
   * - tiehi
     - sg13g2_tiehi
     - 2
     -
     - 58.1

Each input is tied to the level that gives the cell its lowest leakage in the typical Liberty (1.20 V, 25 C) among the states with a defined output. The flop is therefore held in reset. Outputs stay open. A cluster holds two buffers because a buffer serves both as the sub-leaf of a spare flop and as the slew repair of a metal-only change.

The ties are the cluster's own sg13g2_tielo and sg13g2_tiehi, and each drives at most 7 spare inputs, one below the Liberty's fanout limit of 8, so that a later change can take a constant from it. A cluster has 19 low inputs on three tielo cells and 14 high inputs on two tiehi cells. The tiehi cells are therefore full at 7 and keep only the eighth load that the fanout limit allows, and the three tielo cells keep 5 free loads below that limit between them. A spare that a change uses frees the tie loads of its inputs. Cells are named spare_<k>_<kind>_<n> after their cluster k, the ties spare_<k>_tielo_<n> and spare_<k>_tiehi_<n>, and the tie nets spare_<k>_lo_<n> and spare_<k>_hi_<n>.

Spare flops
~~~~~~~~~~~

The spare flop is sg13g2_sdfrbpq_1, the design's scan flop. While it is unused, its clock pin is tied low and it is in no scan chain, so the spares change no leaf, skew, insertion delay or chain. The timer carries the tie's constant to its clock pin, and sign-off counts the flop as tied, not as an unclocked register. An unused spare flop is the one exception to the rule that every register is on clk_scan in shift.

To use a spare flop, you connect its clock pin to a leaf under the same clock gate, or on the same ungated branch, as the registers that it joins or that read it. A leaf of the right domain is not enough. In an FFT stack's channel, for example, the engine's read-data registers are clocked behind u_datapath_gate, which opens only during transforms, while the SRAM wrapper's registers beside them are on the ungated clk_core. The ARQ in the east clocks each descriptor's fields behind a gate of its own. The check of a metal-only change compares the clock source of each new flop with that of these registers. As the starting point for the choice, scripts/check_spares.py prints for each cluster the nearest leaf of each functional clock, with its load count and whether a clock gate lies between it and the root.

Most leaves have no room under the leaf rule (see Clock leaves). From release 1.3 on, hclk_split_0_x drives 4 loads and hclk_tree_0_11_x drives 5, so an hclk flop near rx_log can join either leaf directly as long as the leaf stays at 7 loads. hclk has no clock gate. Elsewhere one of the cluster's two sg13g2_buf_4 becomes a sub-leaf. Its input takes the place of two flops on the chosen leaf, and it drives those two flops and the spare flop. The leaf then drives 7 loads and the sub-leaf 3, so both keep a load free for a diode.

The three flops on the sub-leaf see one buffer delay more, 0.15 to 0.17 ns at slow and 0.08 to 0.09 ns at fast for a 10 fF load. The later capture clock costs hold on the D and SCD paths of the two moved flops, so you move only flops whose hold slack at fast exceeds 0.1 ns on both D and SCD. The change then needs no delay cell for them. The paths that the moved flops launch lose up to 0.17 ns of setup at slow. Choose flops that are not port registers, because the port budgets rest on the clock arrival at those registers.

A sub-leaf is allowed only where the latest arrival on its leaf, plus 0.17 ns at slow, stays within the limits of its tree. Every tree has 0.6 ns skew and 2.7 ns insertion, the clk_adc port registers must stay under 1.0 ns at slow, hclk must stay within 100 ps of the mean latency of clk_core, and clk_scan must stay within 0.6 ns over all three trees in shift. The table gives the arrival ranges of release 1.2 from its clock report, SRAM clock pins included, and the latest leaf arrival that each tree admits.

.. list-table:: Clock arrival in release 1.2 (ns)
   :header-rows: 1

   * - Tree
     - Mode
     - Slow, earliest
     - Slow, latest
     - Fast, earliest
     - Fast, latest
     - Latest leaf for a sub-leaf, slow
   * - clk_core
     - func
     - 1.763
     - 2.012
     - 0.813
     - 0.979
     - 2.193
   * - hclk
     - func
     - 1.778
     - 1.871
     - 0.810
     - 0.872
     - 2.208
   * - clk_adc
     - func
     - 0.857
     - 0.947
     - 0.388
     - 0.451
     - 1.287
   * - clk_scan
     - shift
     - 1.672
     - 1.922
     - 0.770
     - 0.935
     - 2.102

The 1.0 ns bound of clk_adc belongs to the converter input registers and the registers of the DAC, hop and transmit-enable outputs, whose port budgets count from the clock pin (see Clock trees). They never move onto a sub-leaf, so a sub-leaf of two other clk_adc flops and the spare flop reaches at most 0.947 + 0.17 = 1.12 ns at slow, within the tree's skew. The skew limit admits every leaf of every tree with at least 0.18 ns to spare, and the fast corner leaves more room. A sub-leaf of three hclk sinks moves the mean hclk latency by less than 2 ps, against an offset of 27 ps from clk_core at slow. The ECO's clock report gives the figures of release 1.3.

A used spare flop takes RESET_B off its tie and onto the reset of its domain, through a buffer of that reset's tree that has a free load.

.. list-table:: Reset of a used spare flop
   :header-rows: 1

   * - Flop
     - RESET_B from
     - Reset buffers with a free load in release 1.2
   * - hclk
     - hresetn
     - 10 of 24
   * - clk_core
     - core_rst_n, the synchronized core reset
     - 146 of 276
   * - clk_adc
     - adc_rst_n, the synchronized adc reset
     - 55 of 115
   * - any clock, driving an SRAM address, data or mask pin
     - a tiehi of the cluster, so no reset
     -

Recovery and removal on a new hresetn load are signed off against hclk with the rest of the hclk flops. A flop that drives an SRAM address, data or mask pin keeps no reset, as the SRAM rule in Resets requires, and its RESET_B takes a tiehi load of the cluster, such as the one that the sub-leaf's input frees. A flop that joins a crossing or the enable flops of an SRAM wrapper takes the reset of those registers instead.

A spare flop joins a scan chain only next to a neighbour of its own functional tree. Chains never leave one tree, so no lockup latch is needed. The flop takes SCD from the Q of the neighbour before it, passes its own Q to the SCD of the one after it, and takes SCE from a scan_en buffer that has a free load (466 of the 1,176 scan_en nets drive fewer than 8 loads). The chain then grows by one flop, and the scan flush must run with its new length.

Placement
~~~~~~~~~

Clusters follow the logic density. The core is divided into squares of 250 um from its south-west corner, and each square gets one cluster for every 1,200 logic cells placed in it, rounded, and at least one. Logic cells are all standard cells except fill, tie cells, antenna diodes and the cells of the clock trees. The targets are spread evenly over the square, and each moves to the nearest point of a 5 um grid that lies at least 30 um outside the outline of every macro and at least 30 um inside the core edge. A point inside a macro is excluded. This keeps the clusters outside the macro halos (20 um, and 10 um on the channel faces) and out of the routing channels along the macros. The middle of an FFT stack's 150 um channel lies 75 um from both macros, so it can take a cluster, and the channel holds that engine's SRAM registers, which a change may need. A square with no such point gets no cluster. In release 1.2 these are the three squares that telemetry_buf covers in the north-east corner, which hold 42 logic cells that the neighbouring clusters cover. Fill is removed where a cluster goes, the cells are legalized into free sites near the target with every start cell locked, and the rows are filled again. The free sites around every target hold a whole cluster within 18 um of it in x and in y.

The table is computed from release 1.2's final database with each cluster at its target point. On release 1.3's database the spare-cell check counts 850 spares and 250 ties in 50 clusters, 13,517.3 um2 or 1.48% of the 913,480 um2 of standard cells with them, and the sign-off's power run gives them 0.166 uW of leakage at the typical corner (run spare_first).

.. list-table:: Spare-cell figures, computed from release 1.2's final database
   :header-rows: 1

   * - Figure
     - Value
   * - logic cells
     - 48,872
   * - squares (8 by 5) with logic cells
     - 40
   * - clusters
     - 50
   * - cells in a cluster
     - 22 (17 spares, 5 ties)
   * - area of a cluster
     - 270.3 um2
   * - area of all clusters
     - 13,517 um2
   * - standard-cell area of release 1.2, fill excluded
     - 899,823 um2
   * - clusters as a share of it
     - 1.50%
   * - leakage of a cluster at typical, tied
     - 3.23 nW
   * - leakage of all clusters at typical, tied
     - 0.161 uW, 1.4% of the standard cells' 11.3 uW (the Liberty's mean leakage)
   * - D, from every logic cell to the nearest placed spare of each kind
     - 300 um

Sizing rule
~~~~~~~~~~~

The clusters are sized by distance. Each change that the block has had so far maps onto no more gates of each kind than one cluster holds (see Hand-mapped changes), so one cluster within reach of the changed logic is enough. From every logic cell the nearest placed spare of each kind must lie within D = 300 um, measured as the Manhattan distance between cell centres. scripts/check_spares.py measures it for every kind on the routed database. Legalization spreads a cluster's cells up to about 18 um from the target in x and in y, so a placed spare can lie up to 36 um farther from a cell than its target point, which is why D is 300 um where the farthest target lies 247 um away. The farthest cells are the input and output buffers on the west and south edges, which lie more than 100 um outside the nearest cluster in x because no target lies within 30 um of the core edge.

Measured to the target points on release 1.2's database, the farthest logic cell is the output buffer of scan_out[7] on the south edge between hop_table and rx_log, 247 um from its nearest target. 99% of the logic cells have a target within 198 um, and every logic cell has a second target within 480 um. Logic cells below are given the clock of the registers that their cone feeds, or of the nearest register where they feed none.

.. list-table:: Distance from a logic cell to its nearest target point
   :header-rows: 1

   * - Clock
     - Logic cells
     - 99% within (um)
     - Farthest (um)
   * - clk_core
     - 37,192
     - 196
     - 247
   * - hclk (east)
     - 1,632
     - 189
     - 219
   * - clk_adc (west band)
     - 10,048
     - 205
     - 244

Hand-mapped changes
~~~~~~~~~~~~~~~~~~~

Both functional ECOs were resynthesized (see the ECOs page). Mapped by hand onto single gates of the spare kinds, with nets that the netlist before each change already holds, they need far fewer cells.

.. list-table::
   :header-rows: 1

   * - Release
     - Cone cells from resynthesis
     - Hand-mapped gates
     - Tie inputs
     - Flops
   * - 1.1, a cut frame counts in RX_DROPS
     - 80
     - a21oi 1, inv 1
     - none
     - none
   * - 1.2, no sync limit
     - 233
     - inv 1, a21oi 1, nor2 1
     - 2 high
     - none

Each hand map fits one cluster, so D covers both from every logic cell. Each gate list was compared with the final netlist of its ECO by a SAT proof over the cones of the changed registers (a Yosys miter), and the two are equal on every register bit. The netlist before the change fails the same proof.

In release 1.1 the drop condition close_pending & !log_space gains the term abort_take & length_known. Release 1.0's netlist holds the old condition as one net, which drives ev_log_drop and the three gates that enable the stat_rx_drop incrementer, and it holds abort_take as an inverter output. The four loads of drop_old move to drop.

.. code-block:: text

   drop_n = a21oi(A1 = abort_take, A2 = length_known, B1 = drop_old)
   drop   = inv(drop_n)

.. list-table:: Nets of release 1.0 that release 1.1's hand map uses
   :header-rows: 1

   * - Net
     - In the netlist
     - Function
   * - drop_old
     - _19186_, from nor2 _62078_
     - close_pending & !log_space
   * - abort_take
     - _10042_, from inv _52322_
     - frm_abort & frame_active
   * - length_known
     - u_decoder.length_known
     - register output
   * - loads moved to drop
     - ev_log_drop D, _73505_ A2, _73507_ A, _73513_ B1
     - drop condition and incrementer enable

In release 1.2, 16 of the 21 register bits that the ECO rebuilt change function. These are step0, step1, sync_count[0], the SEARCH and SYNC flops of the one-hot state, seen_sync_a and sync_offset. sync_count[1] to [4] keep theirs, because sync_held holds only at a count of 16, where the increment would change bit 0 alone. The FRAME flop keeps its function, because the old limit applied only before sync_a was seen. Release 1.1's netlist decodes sync_count != 16 in one nand4, whose two loads feed only the state, seen_sync_a and sync_offset logic. Tying both loads high removes the return to search, with two constants from the free loads of a cluster's tiehi cells. The three new gates carry sync_held to the loop steps and to the count.

.. code-block:: text

   count16_n loads  = tiehi                       (sync_expired is 0)
   expired          = inv(count16_n)
   keep_step        = a21oi(A1 = sync, A2 = expired, B1 = search)
   run_count        = nor2(A = sync_n, B = expired)

keep_step is !(search | sync_held) and replaces !search at the four gates that pass timing0 and timing1 to step0 and step1. run_count is sync & !expired and replaces sync at the gate that loads sync_count[0]. sync_n is the output of the nand2 whose other input is now tied high. The same change with nor2 gates in place of the inv and the a21oi needs four nor2, two more than a cluster holds.

.. list-table:: Nets of release 1.1 that release 1.2's hand map uses
   :header-rows: 1

   * - Net
     - In the netlist
     - Function
   * - count16_n
     - _05987_, from nand4 _47772_
     - !(sync_count == 16), loads _47774_ A and _47864_ B
   * - sync
     - net16501, buffer of u_detector.state[2]
     - state SYNC
   * - search
     - _06072_, from inv _47857_
     - state SEARCH (u_detector.state[0] holds its inverse)
   * - sync_n
     - _05989_, from nand2 _47774_
     - !sync once its A input is high
   * - pins moved to keep_step
     - _68574_, _68577_, _85707_ and _85710_, pin C
     - were on net16502, !search
   * - pin moved to run_count
     - _68468_ B
     - was on net16501, sync

Metal-only repair
~~~~~~~~~~~~~~~~~

A metal-only change repairs timing with the spares that it reaches. A cluster holds two delay cells (0.29 to 0.31 ns each at fast, 0.64 to 0.67 ns at slow), two sg13g2_buf_4 and two sg13g2_inv_2, which can serve as a buffer pair. A hold repair takes the delay cells of the nearest cluster, about 0.6 ns at fast for the two in series, and costs about 1.3 ns of setup at slow on the same path. Every logic cell has two clusters within 480 um, so a change can take four delay cells where the path has the setup slack. A slew repair takes one buf_4 and leaves the other free for a sub-leaf. A delay cell or buffer that a change takes for hold repair counts as a hold buffer in the split by cause from then on (see Timing budgets). An unused spare never does.

A long new wire can break the antenna rule. The kit allows a cumulative metal area of 200 times the gate area on a part of a net that is not yet joined to its driver. A logic input such as the flop's D (0.226 um2) therefore takes about 45 um2, or about 225 um of minimum-width wire, and the delay cell's input (0.109 um2, the smallest of the design) about 110 um. A new wire of length D onto one such input is beyond the limit. You break the long run with a jumper, so that it lies on a higher layer than the stretch at the gate and reaches the gate only together with its driver. Where the gate is a spare, the cluster's diode can go on its net instead. A diode on a clock net counts as a load of its leaf.

A metal-only change therefore has these limits. Each cluster gives one flop, two buf_4 of which one can be the flop's sub-leaf, and one each of a21oi, o21ai, nand3, xnor2 and mux2. A spare flop can serve clk_core, hclk and clk_adc (see Spare flops). A change that needs more of a kind than the clusters within reach hold, or more delay than their delay cells give, is made as an all-layer ECO, as releases 1.1 and 1.2 were.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Counted from
     - Left inside
   * - adc_ch0_*, adc_ch1_*, adc_valid
     - clk_adc
     - input valid 15.6 ns max after the edge, held 1.0 ns min
     - clock pin
     - 23.2 ns to the input register, with the clock insertion as credit
   * - dac_i, dac_q, hop_word, hop_load, tx_en
     - clk_adc
     - output required 15.6 ns before the next edge
     - clock pin
     - 23.2 ns from the pin edge, clock insertion included
   * - AHB inputs, hresetn, AHB outputs, host_irq
     - hclk
     - input and output delay 8.7 ns
     - mean register clock
     - 8.43 ns
   * - cf_data, cf_valid, cf_last, cf_error, cf_ready
     - clk_core
     - input and output delay 3.9 ns
     - mean register clock
     - 4.54 ns
   * - scan_in, scan_out in shift
     - clk_scan
     - input and output delay 20 ns
     - mean register clock
     - 29.74 ns

The inside budget is the period less the outside budget and the 0.26 ns setup uncertainty. Every port has a minimum delay of 0 ns outside, except the converter inputs, which are held 1.0 ns.

Setup is met at the slow corner (1.08 V, 125 C) with 0.26 ns uncertainty. Hold is met at the slow, typical and fast corners in both modes with 50 ps uncertainty. Every flow and sign-off run applies 5% early and late derates to cells and nets. Hold buffers stay under 8% of the standard-cell area, about 52,000 um2 at the estimated logic area.

The inserted hold-buffer area is split by the endpoint that each buffer serves, and taken from the routed database. A buffer on a path into an SRAM pin counts as SRAM pin, one on a path into a scan input as scan shift, and any other as the domain pair of its launch and capture clocks. A buffer that serves endpoints of more than one cause goes to the first of SRAM pin, scan shift and domain pair, so the causes sum to the total.

The last word of a control frame leaves within 8 clk_core cycles of the frame's final symbol decision when cf_ready is high. The cycle of the decision counts as cycle 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - final symbol decision in the detector, with the sync offset already removed ((p - d) mod M)
   * - 1
     - decision carried from the detector to the decoder at the east edge
   * - 2
     - de-interleave and Gray decode
   * - 3
     - Hamming (8,4) decode
   * - 4
     - de-whitening and CRC-16 update
   * - 5
     - CRC compare
   * - 6
     - output register, closing word on cf_data with cf_last
   * - 7, 8
     - margin

Cycle 1 is a whole clk_core period (8.44 ns after uncertainty) for the wire across most of the core width, from the detector between the two chains to the decoder beside the east pins. The decoder is kept compact, and its output registers leave 4.54 ns to the cf_* pins. The RTL may group the steps into cycles differently, and the latency assertion holds it to the total.

Sizing
------

ARQ_ENTRIES, a parameter of mdm_top, sets the number of descriptor entries. It was 32 in the plan, to be set between 16 and 48 after the first synthesis to bring the cell count nearest 33,000. The first full synthesis gave 47,481 cells without buffers at 32 entries, of which the ARQ took about 10,800, so ARQ_ENTRIES is 16, the smallest size accepted, and the block has 16 descriptor entries. The telemetry buffer is addressed by each descriptor's start and length, so the entry count does not change the buffer layout. The register fields have room for the whole range (entry number in RELEASE bits 21:16, entries in use in ARQ_STATUS bits 6:0).

The level is mdm_top, the modes are func and shift, and the clocks are named after their ports.

Speed grade mdm_top_130
-----------------------

mdm_top_130 is a second speed grade of the block, with clk_core at 130 MHz. It has the function of release 1.4, which is the RTL of release 1.0 with the changes of releases 1.1, 1.2 and 1.4, and adds none. It drops into the same place on the chip as release 1.4, with the same ports, pin positions, pin order, outline, supply grid and feed points, and the same macro places. It is a new implementation from synthesis at the new clock to the GDS, built by the stages of release 1.0 in a build folder of its own (build/g130), so releases 1.0 to 1.4 still come out byte for byte.

.. list-table:: Clocks of mdm_top_130
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Frequency
     - Change from mdm_top
   * - clk_core
     - 7.6923
     - 130 MHz
     - faster
   * - hclk
     - 15.3846
     - 65 MHz
     - faster, still clk_core divided by two with rising edges aligned
   * - clk_adc
     - 39.0625
     - 25.6 MHz
     - none (the radio's)
   * - clk_scan
     - 50.0
     - 20 MHz
     - none

Every path between hclk and clk_core still gets one clk_core period, now 7.6923 ns, and hold between them does not depend on the period. Setup uncertainty stays 0.26 ns and hold uncertainty 50 ps, and every target of mdm_top holds for the grade.

The grade keeps release 1.4's RTL unchanged, so one RTL and one verification serve both grades. Two path classes were expected to need design work at 130 MHz: the telemetry_buf read into the encoder and the dechirp multiplier into its write data. Both meet setup at the routed database, the read at +0.146 ns and the multiplier after repair at the new clock (run g130_first). An RTL change for the grade is made only when a report's path fails. It is named by that path, made with the bench locked, and shown equal to release 1.4's unit by a formal equivalence run where the unit's cycle timing at its ports is kept, or by the bench and the model where a stage is added. The transform time (4,200 cycles) and the control-frame latency (8 cycles) are then proved again.

Bounds from the clk_core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric's budgets keep their share of the period, and every other bound that follows from the clk_core period is derived again. The grade's constraints (constraints/mdm_top_130_func.sdc) compute each of them from the period, so a later period change moves them all. Shift mode has no bound from clk_core and keeps mdm_top's constraints.

.. list-table::
   :header-rows: 1

   * - Bound
     - Rule
     - mdm_top
     - mdm_top_130
   * - AHB input and output delay (hclk)
     - half the hclk period, rounded up to 0.1 ns
     - 8.7 ns
     - 7.7 ns
   * - control-frame stream input and output delay (clk_core)
     - 45% of the clk_core period, rounded down to 0.05 ns
     - 3.9 ns
     - 3.45 ns
   * - Gray pointers, FIFO words and toggles between clk_adc and clk_core, clk_adc into hclk
     - one clk_core period less the setup uncertainty, rounded down to 0.1 ns
     - 8.4 ns
     - 7.4 ns
   * - rst_core_n and rst_adc_n to every stage
     - one clk_core period less the setup uncertainty, rounded down to 0.1 ns
     - 8.4 ns
     - 7.4 ns
   * - hresetn into clk_core
     - two clk_core periods less the setup uncertainty, rounded down to 0.1 ns
     - 17.1 ns
     - 15.1 ns
   * - converter ports (clk_adc)
     - the radio's, unchanged
     - 15.6 ns
     - 15.6 ns

.. list-table:: Timing budgets of mdm_top_130
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Counted from
     - Left inside
   * - adc_ch0_*, adc_ch1_*, adc_valid
     - clk_adc
     - input valid 15.6 ns max after the edge, held 1.0 ns min
     - clock pin
     - 23.2 ns
   * - dac_i, dac_q, hop_word, hop_load, tx_en
     - clk_adc
     - output required 15.6 ns before the next edge
     - clock pin
     - 23.2 ns
   * - AHB inputs, hresetn, AHB outputs, host_irq
     - hclk
     - input and output delay 7.7 ns
     - mean register clock
     - 7.42 ns
   * - cf_data, cf_valid, cf_last, cf_error, cf_ready
     - clk_core
     - input and output delay 3.45 ns
     - mean register clock
     - 3.98 ns
   * - scan_in, scan_out in shift
     - clk_scan
     - input and output delay 20 ns
     - mean register clock
     - 29.74 ns

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The grade takes release 1.0's core and die as fixed values and does not size them again from its own cell area. The floorplan script gets the core as 1,869.12 by 1,247.40 um (FIXED_CORE_SIZE) and places the macros, pins and supply grid by the same rules as for mdm_top, so they repeat release 1.0's exactly. The grade's utilization at start is its own netlist's area, spares not yet included, over that core, and you compare it with release 1.0's 52.94%. Its floorplan check (make g130-check-floorplan) holds the die, the core, every macro and every pin equal to release 1.0's floorplan, and its sign-off holds ports, pins, pin order and outline equal to release 1.4's final database.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die
     - 1,876.80 x 1,254.96 um (2,355,309 um2, aspect 1.4955)
   * - core
     - 1,869.12 x 1,247.40 um, 3.84 um inside the west and east edges and 3.78 um inside the south and north edges
   * - macros
     - the places and orientations of Floorplan
   * - pins
     - the positions and layers of release 1.0, from flow/pin_order.cfg
   * - supply grid and feed points
     - as in Power, the same TopMetal1 straps and feed points

The first synthesis at the new clock is compared with release 1.0's cell area before placement, and any growth is explained by cause in the grade's run record. The outline leaves room for about 11,600 um2 of growth before the utilization at start passes 53.5%, the upper edge of mdm_top's floorplan rule.

Spares and clock leaves
~~~~~~~~~~~~~~~~~~~~~~~

The grade carries release 1.3's spare plan from its first placement. After global placement and scan stitching, the placement stage puts one cluster of the kinds in Spare cells for every 1,200 logic cells in each 250 um square, clear of the macros by 30 um, with every input on a tie cell of its cluster (flow/spare_place.tcl with flow/spare_cells.json). Repair and detailed placement then legalize the spares with the rest of the logic. The spares stay out of the scan chains and their clock pins stay tied, as in release 1.3. Every spare except the flop is kept from resizing and removal. The clock tree and route stages are those of mdm_top, so the grade keeps the rule of Clock leaves.

Bench at both grades
~~~~~~~~~~~~~~~~~~~~

The bench takes +period_ns=7.6923 for the grade and derives hclk from clk_core as before. The fastest clk_adc at which the dechirp still finishes one chip before the next sample comes is the dechirp's clk_core cycles per sample at a window boundary, times the period, divided by the 8 clk_adc cycles of a sample. Release 1.4's dechirp needs 12 cycles, so the bound is 11.54 ns at 7.6923 ns and 13.04 ns at 8.6957 ns. The bench's fast runs add about 0.5% and use 11.6 ns and 13.1 ns. A pipeline stage in the dechirp moves the bound, and scripts/grade_design.py derives the rate again from the cycle count. The probe runs just below these bounds (11.5 and 13.0 ns) did not fail in simulation. The dechirp stays busy for 10 clk_core edges after a chip starts, so two chips must start 11 or more edges apart, and the sample crossing hands the samples over the average interval rounded down or up. The RTL's bound is therefore 11 cycles a sample: 10.58 ns at 7.6923 ns and 11.96 ns at 8.6957 ns. Probe runs just below it (10.5 and 11.9 ns) fire the dechirp's sequence assertion, and CI runs them. The fast runs keep the 12-cycle rates, one cycle above the RTL's bound, and the probes of the 12-cycle bound stay listed misses (the verification page, Speed grades). The grade's design file (build/g130/design.json, written by make g130-src from release 1.4's) gives the periods and the rate to every run.

Telemetry read in two cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The encoder reads telemetry_buf's port B into word_data. The macro's clock-to-output at slow is 6.56 to 6.70 ns, 6.9 ns with the 5% derate, against 7.43 ns less setup and wire, and no synthesis, sizing or retiming shortens a macro arc. The two-cycle read below is designed for that path but not built, because the path meets setup at slow with +0.146 ns on release 1.4's RTL: the macro's setup window is 0.325 ns and the capture leaf lies 0.13 ns before the macro's clock pin, both smaller than the estimate assumed. It is the first change to make when a later change takes the path's setup slack at slow below zero, for example a gate added in front of word_data (about 0.1 to 0.2 ns at slow) or a capture leaf moved earlier.

In release 1.4's RTL the encoder raises rd_en in cycle 1, the wrapper registers the enable and address at edge 2, the macro reads at edge 3, and word_data, which loads on every edge, takes B_DOUT at edge 4, one cycle after the read. read_stage2 then sets word_ready at edge 4. With the change, word_data loads only when a new register read_stage3 (read_stage2 one cycle later) is high, which is edge 5, two cycles after the read, and word_ready and tx_done move to read_stage3 as well. read_issue also waits while read_stage3 is high, so the next read cannot reach the macro before edge 6, and B_DOUT holds its value from the read until word_data has taken it. Each word then takes one clk_core cycle more. The symbols of one word last thousands of clk_core cycles and the first word is read during the preamble, so the transmit output at the converter ports would stay as it is. The unit's cycle timing inside changes, so the change is shown by the bench and the model, not by an equivalence run.

With the change, the constraints give the path its second cycle:

.. code-block:: tcl

   set_multicycle_path -setup 2 -from [get_pins telemetry_buf.g_512x32.u_macro/B_CLK] -to [get_cells {u_encoder.word_data[*]*}]
   set_multicycle_path -hold 1 -from [get_pins telemetry_buf.g_512x32.u_macro/B_CLK] -to [get_cells {u_encoder.word_data[*]*}]

The multicycle path is true only while two conditions hold, and the change adds an assertion to mdm_encoder that checks both in every bench run:

* word_data loads only at the second edge after a read of port B (the macro enable high at edge n - 2),
* port B does not read at the edge between (the macro enable low at edge n - 1), so B_DOUT does not change in the two cycles.

Other macro reads fit one cycle with about 1.3 ns to spare (rx_log 5.25 to 5.39 ns, the FFT and table macros 5.13 to 5.26 ns at slow).

Margins of the grade
~~~~~~~~~~~~~~~~~~~~

A later change on the grade starts from these margins, taken at release 2.0's database (the working build, whose DEF and netlist run release_2_0 reproduced byte for byte) with scripts/slack_classes.tcl (``make g130-slack-classes``), the grade's func constraints and the database's own extraction. No other endpoint has less than 0.5 ns of setup slack at slow or 0.1 ns of hold slack at fast. A change that adds logic to one of these paths must be timed against its margin before it is made, and the telemetry read calls for the two-cycle read above once its slack would fall below zero.

.. list-table:: Setup classes under 0.5 ns at slow
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
   * - telemetry_buf's B_DOUT into u_encoder.word_data
     - 32
     - +0.146
   * - u_fft1 multiplier, from transform_select into u_multiplier.sum_q
     - 9
     - +0.175
   * - cf_ready into the decoder's queue
     - 113
     - +0.310
   * - ARQ descriptor clock-gate enables (is_inflight into u_gate)
     - 6
     - +0.325
   * - detector magnitude (valid1 into u_magnitude.sum_q)
     - 1
     - +0.469

.. list-table:: Hold classes under 0.1 ns at fast, both modes
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack (ns)
   * - slot_table's address, data, mask and enable pins
     - 26
     - +0.050
   * - telemetry_buf's address and enable pins
     - 10
     - +0.051
   * - rx_log's address and data pins
     - 9
     - +0.060
   * - scan inputs (SCD), mostly of fft0_ping's wrapper registers and the ARQ descriptors
     - 51
     - +0.061
   * - AHB input ports into u_host_if
     - 11
     - +0.062
   * - hop_table's address and data pins
     - 8
     - +0.067
   * - the four FFT macros' pins
     - 3
     - +0.089
   * - u_decoder into the cf_data port
     - 10
     - +0.093

Hold repair stops at the flow's 50 ps margin, so the worst hold classes sit at it. A change that shortens one of these paths or moves its capture leaf later needs its hold repaired again.

Targets of mdm_top_130
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup at slow, 0.26 ns uncertainty
     - 0 ns or more in both modes
   * - hold at slow, typical and fast, 50 ps uncertainty
     - 0 ns or more in both modes
   * - hold buffers
     - under 8% of standard-cell area, split by cause
   * - skew and insertion, SRAM pins included
     - 0.6 ns and 2.7 ns per domain
   * - static IR drop
     - 3% per rail at the grade's power
   * - DRC, LVS, antennas
     - clean, no waiver
   * - transform time
     - at most 4,200 clk_core cycles
   * - control-frame latency
     - at most 8 clk_core cycles, proved again after any pipeline change
   * - outline
     - release 1.0's die, 2,300,000 to 2,370,000 um2, aspect 1.47 to 1.53
   * - ports, pins, pin order
     - equal to release 1.4's
   * - bench
     - at most 12 runs, under 40 s, at each grade

Low-power implementation mdm_top-lp
-----------------------------------

mdm_top-lp is mdm_top at 115 MHz with the same function on less power. It keeps release 1.4's ports, registers, memories and cycle timing at the ports, and it drops into release 1.4's place on the chip with the same pins, pin order, outline, macro places, supply grid and feed points. Its RTL is release 1.4's with a power patch (eco/lp) that adds clock gates and changes nothing that the ports see. It is a new implementation from synthesis at 8.6957 ns to the GDS in a build folder of its own (build/lp), on release 1.0's core and die as fixed values, with release 1.3's spare plan and the rule of Clock leaves. Releases 1.0 to 2.0 still come out byte for byte, because every new setting of the clock tree stage is off for them.

Release 1.4 draws 38.97 mW on the sign-off's workload at the typical corner, and 36.97 mW on the transmit run (the bench's retransmit run with clk_adc at 39.0625 ns). The sequential group is the largest part. A held sg13g2_sdfrbpq_1 on clk_core still draws 4.96 uW at its clock pin, and most clk_core and hclk registers are clocked on every edge while they hold. The breakdown is in the run record power_breakdown.

.. list-table:: Power of release 1.4 by the sign-off's groups (mW)
   :header-rows: 1

   * - Group
     - Workload
     - Transmit run
     - Main part
   * - sequential
     - 22.41
     - 21.70
     - flop clock pins, 18.49 mW on clk_core
   * - clock
     - 13.01
     - 12.80
     - leaf buffers (8.39 mW on clk_core), branch buffers (2.95 mW)
   * - macro
     - 2.17
     - 1.48
     - the four FFT buffers
   * - combinational
     - 1.38
     - 0.98
     - front end and FFT engines
   * - total
     - 38.97
     - 36.97
     -

Measures
~~~~~~~~

The measures are built in the order of the saving that the breakdown gives them. Each saving is an estimate from release 1.4's activity, for the measure alone.

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimated saving
     - Area
     - Timing
   * - 1. clock gates on clk_core and hclk banks that hold in most cycles
     - up to 19.4 mW in the sequential group over all 4,160 candidate flops; the 16 gates below cover 3,311 of them
     - 18 gate cells of 30.8 um2, 555 um2, and their enable logic
     - each enable is timed as a gating check at the gate, which the clock reaches one subtree earlier
   * - 2. each gate at the root of its own subtree, its sinks below it
     - 7.9 mW in the clock group, as the leaves below a closed gate stop
     - none
     - the trees stay balanced by level, so clk_core gains one level and hclk two
   * - 3. leaf buffers sized by their load
     - 4.4 mW in the clock group, less where a gate already stops the leaf
     - about 13,000 um2 less
     - a smaller leaf is slower by up to 0.08 ns at slow, within skew
   * - 4. operand isolation of the detector's square-sum
     - 0.06 mW
     - a few AND cells
     - none measurable

Measures 2 and 3 overlap, because a leaf that a closed gate stops saves nothing by its size. The dechirp multipliers need no isolation: their operands hold between chips, and only their pipeline's clock pins switch. The detector's square-sum operands follow the FFT engine's outputs through every stage, so they are held at zero outside the cycles in which a bin's magnitude is formed, and the square-sum's registers then sit behind u_bin_gate.

Clock gates
~~~~~~~~~~~

Each gate is an mdm_clock_gate (sg13g2_slgcp_1) on a bank whose registers keep their own load conditions, so a gate changes no value. The open share is the share of clk_core or hclk edges with the enable high on the workload, counted in an RTL run of the bench.

.. list-table:: New clock gates of mdm_top-lp
   :header-rows: 1

   * - Unit
     - Gate
     - Bank
     - Flops
     - Enable and where it comes from
     - Open
   * - mdm_decoder
     - u_symbol_gate
     - symbol register, block store, whitening sequence, block data, end slot
     - 159
     - the detector's sym_valid and frm_start registers, symbol_valid_q, block_ready, a running whitening count
     - 0.03%
   * - mdm_decoder
     - u_block_gate
     - item tracking, word, received CRC, stream bits, running CRC, link fields
     - 140
     - frm_start, block_valid, length_valid_q and word_valid_q, all registers
     - under 0.01%
   * - mdm_decoder
     - u_log_gate
     - log address and data, log write pointer, ack sequence, frame counters
     - 121
     - frm_start, frm_abort, word_valid_q, close_pending and publish_wait, all registers
     - under 0.01%
   * - mdm_cf_queue (in the decoder)
     - u_queue_gate
     - control-frame queue entries
     - 560
     - a push from the decoder's last stage, or a valid head entry
     - under 0.01%
   * - mdm_core_port
     - u_request_gate
     - held request fields of a host access
     - 48
     - a change of the hclk register hreq_toggle
     - under 0.01%
   * - mdm_core_port
     - u_answer_gate
     - read data of the acknowledge
     - 32
     - owed_q, a register
     - under 0.01%
   * - mdm_dechirp (each chain)
     - u_sample_gate
     - sample and difference registers, chip state, timing loop
     - 138
     - a valid sample in a receive slot, a slip or step from the detector, the loop's return to rest, the fall of rx_active (a register)
     - 2.8%
   * - mdm_dechirp (each chain)
     - u_sequence_gate
     - reference sequence, products, write data and address
     - 97
     - busy, steps 1 to 9, and a flush after a receive slot, all registers
     - 13.9%
   * - mdm_detector
     - u_bin_gate
     - bin indices, magnitudes, diversity sum, square-sum pipeline
     - 209
     - the bin valid stages and a two-cycle flush, all registers
     - 2.8%
   * - mdm_detector
     - u_peak_gate
     - peak search, neighbour values, timing error, transform statistics
     - 457
     - valid4, the engines' bin_valid and done registers
     - 1.4%
   * - mdm_detector
     - u_frame_gate
     - frame synchronization state and its output pulses
     - 53
     - a symbol decision, slot start, frm_done, its own pulses, and its return to search outside receive
     - 0.01%
   * - mdm_encoder
     - u_frame_gate
     - request latch, word reads, codeword block, frame sequence
     - 214
     - the ARQ's tx_req, the read pipe, nibble and symbol steps, all registers, and the symbol FIFO's full flag
     - under 0.01% (0.10% on the transmit run)
   * - mdm_arq
     - u_state_gate
     - entry states other than done, retry counts, post order, slot count and its base after a core reset, hits, winners, encoder start, release report, sent count
     - 584 (552 in release 3.3, which has no register of the release report)
     - post request, slot start, ack, encoder done, release request and the selection pipe, all registers
     - under 0.01%
   * - mdm_scheduler
     - u_walk_gate
     - table walk, divisors, indices, slot number and kind, cut count
     - 108
     - the walk state, the acknowledge and each slot start report from the slot timer, and the table read, all registers
     - 0.02%
   * - mdm_host_if (hclk)
     - u_transfer_gate
     - accepted transfer, read data select, read data, write data
     - 86
     - an accepted AHB transfer (from the input ports), register read, core done, write
     - 0.03%
   * - mdm_host_if (hclk)
     - u_config_gate
     - the 13 configuration registers
     - 87
     - the register write state, a register
     - 0.01%

Flops are counted on the RTL, 3,328 in all with both chains' dechirps (3,311 in release 3.0, before the ARQ's count base). Every enable also holds its gate open while the bank's reset is asserted. A reset never needs a clock edge, but the two-state bench starts hresetn low with no falling edge, and the configuration registers then take their reset values only through an open gate.

These registers stay on their free clock:

* clk_adc and its registers. The tree is four fixed levels that alternate inverters and buffers, and a gate's own subtree would invert its registers' clock or add a level above the converter input registers (review L1). clk_adc carries 5.3% of the clock network's power.
* Every synchronizer stage and every register of a crossing: the FIFO storage and Gray pointers, the slot handshake toggles, the scheduler's next-slot registers and cut report, and the reset controller.
* The converter port registers, and the SRAM wrappers' input and read-data registers, which load on every edge from inputs that keep moving.
* The dechirp multiplier pipeline (100 flops a chain). Its hold proof did not finish within 600 s, because it must show two copies of the Booth tree equal.
* The one-cycle pulses and the stage flags that change in most cycles, the ARQ's status counters and done flags, and the detector's transform counter.

The core port's request fields and acknowledge data load from hclk registers into clk_core, which are one synchronous pair timed both ways, not a crossing, so they are gated like any clk_core bank.

Release 1.4's own gates (u_datapath_gate in each FFT engine and the 16 ARQ descriptor gates) stay as they are and stay the only gates of their registers. They are part of the function: their registers load on every edge of the gated clock, so without the gate they would change (each FFT's product_q, each descriptor's fields). Their hold proofs therefore fail, and make gate-proofs-release-1-4 checks that exactly these 17 fail.

Rules of the gated trees
~~~~~~~~~~~~~~~~~~~~~~~~

* No gate on clk_adc (review L1). Every register clock pin sees a rising edge of its clock, with an even number of inverters on its path through the gates.
* No gate in another gate's tree (review L2). A bank that needs two conditions gets one gate with both in its enable.
* Every gated tree keeps one leaf with a load free for an antenna diode (review L3). The stage adds a leaf to a gated tree whose leaves would all be full.
* Each gate is moved to the centroid of the sinks that it drives before its tree is built, and each tree stays balanced by level over its gated and ungated sinks. A gate joins its parent tree one level above its own tree's depth.
* Leaf buffers are sized by their load: the weakest of sg13g2_buf_2, sg13g2_buf_4 and sg13g2_buf_8 whose estimated slew at slow is 0.18 ns or less (about 0.12 ns at typical).
* hclk's mean latency stays within 100 ps of clk_core's at slow and fast. The hclk delay chain is tuned again from measured means after the gated trees exist.
* scan_en opens every gate, so shift mode and the 12 chains are as in release 1.4. A gate never holds a reset.
* A spare flop used by a later change is clocked under the same gate as the registers that it joins, and the gates of the table above count as such gates. Unlike release 1.4, hclk has gates in mdm_top-lp.

The clock tree stage enforces the first two rules and the edge rule, and scripts/check_clock_gates.py checks the edge, nesting, clk_adc and free-load rules on the database after the stage and on the final one, with a planted fault for each. The settings are CTS_LEAF_SIZES, CTS_LEAF_SLEW, CTS_GATE_PLACE, CTS_GATE_FREE_LOAD and CTS_GATE_RULES (flow/backend.mk), off by default and on for mdm_top-lp (flow/lp.mk).

Proofs of the gates
~~~~~~~~~~~~~~~~~~~

For every new gate a formal run on its unit's RTL, with the gate replaced by a pass-through, proves that each register behind the gate keeps its value in every cycle after one with the enable low (scripts/gate_proofs.py, SymbiYosys with k-induction of 4 steps, make lp-gate-proofs). The registers are found from the gate's output net, and their count must equal the gate list's (formal/gates). An undecided proof fails. The same proofs with the enable held low must each fail with a counterexample from reset (make lp-gate-proofs-broken). The proofs are not a test of function: the locked bench must pass unchanged on the patched RTL, and the gate-level runs of the sign-off on the synthesized and final netlists.

The decoder's gates change the control-frame latency proof's sources, so the proof reads the gate wrapper and a latch model of sg13g2_slgcp_1 and runs again on the patched decoder (make lp-rtl-checks).

The enable path is timed at slow as a clock-gating check at the gate's clock pin. The gate sees its clock one subtree earlier than the registers that launch the enable, about 0.8 ns at slow, so an enable from a register keeps about 7 ns.

Targets of mdm_top-lp
~~~~~~~~~~~~~~~~~~~~~

Every target of mdm_top holds as in release 1.4 (Targets of mdm_top_130 lists them for the grade, at the 115 MHz clocks here). Two power goals are added, on the sign-off's workload at the typical corner with clk_core at 8.6957 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4
   * - power_mw
     - at most 33.1 mW (15% below release 1.4)
     - 38.97 mW
   * - clock_power_mw
     - at most 9.76 mW (25% below release 1.4)
     - 13.01 mW

The transmit run's power is reported beside the workload's on both release 1.4 and mdm_top-lp (signoff/mdm_top_lp_tx.toml, whose only difference from mdm_top-lp's configuration is its workload), so that a saving seen only in receive shows.
