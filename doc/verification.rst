mdm_top verification
====================

The specification of mdm_top is the plan and the interface page. A bit-accurate reference model, two Murphi models of the ARQ protocol and a self-checking testbench are written from them, and the sign-off command judges the RTL, the netlists and the layout against the specification's limits in signoff/mdm_top.limits.toml. Figures on this page are filled in only from named runs. Where a row says not run or not written, no result exists yet.

Reference model
---------------

model/ holds a Python model of the receive chain (front end, dechirp, transform, detector and frame synchronization, decoder and rx_log), the encoder and chirp generator, the slot timer and the ARQ pipeline. It is bit-accurate to the plan, and its ARQ follows the pipeline model line by line at the 16-bit slot count.

model/gen_vectors.py writes the bench's input and expected data into tests/cases/ (rx_frames.hex, rx_samples.hex, tx_frames.hex, dac_samples.hex, sched_cases.hex, arq_scenarios.hex). It refuses to write arq_scenarios.hex while a scenario of tests/cases/arq_scenarios.txt fails on the model. ``make vectors`` regenerates the files and fails if they differ from the committed ones.

rx_samples.hex holds ADC samples rather than symbols. Two SF6 control frames with a 12-symbol preamble are sent as one sample stream through a channel with a delay of 7.6 samples (close to half a chip) and Gaussian noise at the edge of synchronization, and the model receives them from the samples alone. The first frame decodes with corrected codewords, and the second fails its CRC-16 with five wrong symbol decisions and three flagged codewords, so its stream words show the decisions directly. The RTL is expected to give exactly the model's words and cf_error. The samples start with the first valid sample after reset, because the decimation count and the dechirp windows run from there.

The same stream ends with a frame of near ties, built by model/ties.py. At 16 of its 32 data symbols, chain 0 sends the symbol and chain 1 sends a competing symbol, at an amplitude that leaves the two diversity sums within 2 x 10^-4 of the peak sum (a few thousand in about 10^8). Each near tie shares its codeword with a one-bit error in the symbol beside it, and one of the two is a data bit. A tie that falls the other way therefore turns a corrected codeword into a flagged one with a wrong data bit, and the stream word shows it. A rounding step of the dechirp, the transform or the magnitude that differs from the plan changes the frame. The tie levels reach near full scale, and chain 1 has its own carrier phase, so the two bins of a tie have different I and Q. ``python3 model/gen_vectors.py --tune-ties`` finds the chain 1 amplitudes, which gen_vectors.py holds, and the generator refuses to write rx_samples.hex when a tie has drifted apart.

model/gen_rxlog_wrap.py writes tests/cases/rxlog_wrap.hex, the steps of the rx_log unit testbench below, from the model's decoder and its rx_log ring. It refuses to write the file when the case no longer reaches what it is for (three write wraps, straddling records read, the ring full, drops when full and one word short). ``make vectors`` regenerates this file as well.

tests/test_model.py is the model's self-test. It checks the CRC check values, hand-worked Hamming codewords, correction of every one-bit and flagging of every two-bit error, the interleaver and Gray round trip at every SF, the first chirp samples and phases, a slot timer case with rate correction, end-to-end reception at SF6, SF7 and SF8, and every ARQ scenario. With ``--bad-input`` it corrupts the input of every check, and the run must then fail.

Murphi models
-------------

The ARQ descriptor protocol was model-checked before its RTL was written. ``make model`` runs both models and their faulty variants, outside CI, and needs the rumur package. The ARQ protocol page describes the models, what they leave out, their results and the bench test that each counterexample became.

Testbench
---------

The testbench is tb/mdm_tb.sv (top mdm_tb) with tb/mdm_tb_pkg.sv and tb/mdm_tb_tests.svh. It drives every port of mdm_top as the chip would, reads the vectors in tests/cases/, and checks the stream, rx_log, the DAC and hop outputs, the AHB responses and the registers against them and against the interface page. A run is selected with +test=NAME and ends with BENCH PASS or BENCH FAIL. Each run has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run (plusargs)
     - What it checks
   * - +test=workload
     - the sustained workload at SF8 with every clock at its own period: a control frame received on both chains over 26 windows, stream and rx_log against the bench coder (itself checked against the model's vector frames and DAC samples), the transform counts and the longest transform time (prints FIGURE transform_cycles), the 8-cycle bound at the ports, RX_STATS and RX_DROPS, and the frame's ack releasing the pending telemetry frame
   * - +test=sf6 +adc_ns=13.1
     - the model's sample stream of rx_samples.hex (two noisy frames and the near-tie frame; adc_valid stays low until it starts), then the model's SF6 vector frames of one word and with a CRC-16 failure (cf_error, RX_STATS failure count), all received in one slot, with stream words, cf_error and rx_log against the model
   * - +test=sf7 +adc_ns=13.1
     - the model's SF7 frame with a one-bit error, corrected, a two-word SF7 frame with one bit error in every codeword (the bit moves by one place from block to block, and codeword 6 takes its error in a data bit), then a one-word SF7 telemetry frame sent and left pending without an ack
   * - +test=stream +adc_ns=13.1
     - two frames while cf_ready is low, the second (the model's frame with an invalid length byte, taken as 16 words with cf_error) overrunning the 16-word stream queue, cf_ready toggling afterwards, rx_log with one word fewer than the first record needs (frame dropped and counted in RX_DROPS) and then exactly the 17 words of the second record after RXLOG_RPTR moves, with the release pointer a lap ahead so that the wrap bit decides, the interrupt bits
   * - +test=arq +adc_ns=13.1
     - every descriptor filled, a post of a pending seq and a post to the full table refused, expiry of every descriptor at its deadline, a released seq refused for two slot starts and taken after them, expiry across the wrap of the slot count, then TABLE_LEN.hops moved between 7 and 5 entries at slot number 0x9C4B and on, each write issued 0 to 7 clk_core cycles after hop_load, while the core reduces the next slot number, with every hop_word equal to hop_table[n mod 7] or hop_table[n mod 5]
   * - +test=retransmit +adc_ns=13.1
     - a frame cut by its window, its retransmission coded for a slot whose window never opens and dropped at the next slot start, the ack in the following receive slot releasing the entry as acknowledged with a retry count of 2, nothing sent in the first 8 macroticks of the next transmit slot (its window opens after 2), and TX_STATS counting two transmissions, both cut. An ack cannot meet a frame in flight at the ports (acks arrive only in receive slots, and frames are dropped at the next slot start), so the ARQ's marking rule is covered only by the Murphi models
   * - +test=ahb +adc_ns=13.1
     - reset values and fields of every register, byte, halfword and word access, back-to-back transfers, wait states, slot_table and hop_table words at the same indices written in both orders, ERROR responses (a read of POST and a write to every read-only core register included, each register unchanged afterwards), IDLE and BUSY transfers, table writes and posts while the scheduler reads, back-to-back posts and a duplicate seq, expiry reports and host_irq
   * - +test=schedule
     - hop sequence, slot numbers and kinds, and slot lengths with rate correction of +32767 and -32768, with every clock at its own period
   * - +test=cut +adc_ns=13.1
     - an SF8 telemetry frame with sync symbols 0x5D and 0xA6 cut when its window closes, the cut counted and reported, and the frame sent whole from its start in a later slot (the only SF8 transmission)
   * - +test=reset_core +adc_ns=13.1
     - rst_core_n in the middle of a transmission after an odd number of requests, ERROR for core-side accesses during the reset, an access in the first cycle after release, no request repeated, then rst_core_n falling at every clk_core edge from 3 before the address phase of a slot_table or hop_table write to 4 after its response (see below), and traffic afterwards
   * - +test=reset_host +adc_ns=13.1
     - thirteen posts expired and held so that the pending frame takes descriptor 13, hresetn during the write of telemetry word 37 with that frame pending, a read in the first hclk cycle after release, host registers back to reset while the core runs, hresetn while a slot_table write waits for the core, hresetn in every clk_core cycle of the data phase of a slot_table, hop_table and telemetry_buf write while the master holds hwdata at 0 (the word old or new, both neighbours unchanged), the pending frame sent with its own words
   * - +test=reset_adc +adc_ns=13.1
     - rst_adc_n in the middle of a received frame, an access in the first cycle after release, pending frames expired through the release path, the schedule restarting from slot 0, reception afterwards, a late ack of a released seq ignored while the seq is held, and a frame cut by the end of its receive slot (closing word with cf_error, nothing logged) followed by a clean frame in the next receive slot

In reset_core every write of the sweep starts just after the slot start of a scheduler restarted by a short core reset, and its response is checked against the word read back after STATUS.core_up rises. OKAY must have left the new value and ERROR the old one, the bench's copy of the table follows the response, and words 8 and 10 and the words that the scheduler reads must not change. A write that reaches the table in the cycle of the scheduler's read for the next slot waits one cycle behind it. Its wait states do not show this, so the bench first finds the issue edge, counted from hop_load, at which a read takes one more wait state, and then sweeps the fall of rst_core_n for writes issued at each of the 7 edges around it and once clear of the read. The sweep runs 320 writes.

The runs are listed in design.json under bench.plusargs, and the sign-off command names each run after its plusargs. There may be at most 12 runs, and together they must take under 40 s, because gate-level simulation and mutants repeat them many times. The workload's FIGURE line becomes the figure bench_transform_cycles, held to the 4,200-cycle limit, and the same run gives the activity for the power and IR analysis.

rx_log unit testbench
~~~~~~~~~~~~~~~~~~~~~

The runs above never take rx_log round its 256 words, because every symbol at the ports lasts thousands of clk_core cycles. tb/mdm_rxlog_tb.sv therefore tests the ring at unit level. It connects mdm_decoder, the rx_log wrapper, mdm_host_if, mdm_core_port and mdm_reset_ctrl as mdm_top does, feeds symbol decisions straight into the decoder (one every 16 clk_core cycles, the spacing of the latency proof), and acts as the host over AHB. Its steps come from tests/cases/rxlog_wrap.hex.

The case has 55 frames at SF6, SF7 and SF8, with a CRC-16 failure and an invalid length among them. The write index passes from word 255 to word 0 three times, each time inside a record, and the host reads and releases all three straddling records. The ring is filled to exactly 256 words three times, once with the 9-bit write pointer wrapped and the release pointer not, and the frame that arrives then is dropped. One more frame is dropped with one word too few. Eight releases are written while the next frame is decoded, and the generator refuses a release whose timing could change the outcome.

The bench checks every stream word, every record word read from RXLOG_RPTR on, RXLOG_RPTR read back after each release (written with bits 31:9 set), RXLOG_WPTR and RX_DROPS after every frame, IRQ_STATUS bits 1, 2 and 4, host_irq with only the log-drop cause enabled, and at the end all 256 rx_log words against the model's ring. It also checks that every decoder write lands in the region that the host has released. You run it with ``make rxlog-test``, which builds it with Verilator and ends with RXLOG PASS or RXLOG FAIL. ``make rxlog-test-broken`` runs it on two copies of the RTL with one wrap fault each and passes only when the bench fails on both (three faults in release 1.1, below).

Note that the bench repeats mdm_top's connections of these units, so the connection of RXLOG_RPTR inside mdm_top is covered only by +test=stream. The bench is not one of the sign-off command's runs, so it does not count towards coverage or mutants.

Release 1.1 changes
~~~~~~~~~~~~~~~~~~~

The RTL, model and bench of release 1.1 are release 1.0's with the three patches in eco/ applied, in the order rtl.patch, model.patch and bench.patch. ``make eco-src`` applies them to a copy in build/eco/src, and the sign-off configuration signoff/mdm_top_eco.toml judges that copy. Everything above describes release 1.0's files in tb/ and tests/, and the patches add the following.

The model's rx_log counts a frame cut by an abort after its first block, once, with saturation at 0xFFFF (model/coding.py). Its self-test cuts an SF6 frame after 7 symbol decisions (no drop), after 8 (one drop) and one decision before its end (one drop), cuts one with rx_log full after a dropped frame, and drives the counter into saturation. The generated vectors do not change.

+test=stream first runs three SF6 control frames in slots of 136 macroticks, each cut on air by the end of its slot. X1 is cut 4 data symbols after its sync word, before its first block, and must count nowhere. X2 is cut 23 data symbols after its sync word with room in rx_log, after its first payload word was decoded and written but not published, and X3 at the same point with rx_log exactly full. For each, the bench checks one stream frame closed with cf_error whose earlier words match the frame, RX_DROPS as a 32-bit value (plus 1 for X2 and X3, so bits 31:16 stay), RX_STATS and RXLOG_WPTR unchanged, IRQ_STATUS bits 4:1 (0x04 for X2 and X3, none for X1) and host_irq. The run then goes on as in release 1.0, with its RX_DROPS checks taken relative to the value before them. With the patched bench, release 1.0's RTL fails this run on RX_DROPS, IRQ_STATUS and host_irq of X2 and X3 (run eco_first).

The rx_log unit testbench drives frm_abort. It cuts a frame after 7, 8 and 20 decisions with room, and after 20 and 5 decisions with rx_log full, and checks the exact stream, IRQ_STATUS, RX_DROPS, RX_STATS, RXLOG_WPTR and host_irq. It then tests when the room check reads RXLOG_RPTR. With rx_log one word short, an AHB write releases that word so that the register changes one clk_core edge before the edge that takes the frame's first block, and, for a second frame, at that edge. The bench knows that edge because it feeds the decisions itself: it is the third clk_core edge after the eighth decision. It checks the edge at which the register changed, that the early release logs the frame (record against the model) and that the late one drops it, and that the frame after it is logged. This test passes on release 1.0's RTL too. ``make rxlog-test-broken`` adds a third planted fault, rptr-late, in which the room check reads a copy of RXLOG_RPTR registered one clk_core cycle later, and the bench must fail on the early release.

Note that the top bench cannot see the edge that takes the first block, so the timing of the room check is tested only in the unit testbench, which coverage and mutants do not count.

Release 1.2 changes
~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the frame synchronization rule (see the plan, Detector). Its RTL, model and bench are release 1.1's with the three patches in eco/sync/ applied after release 1.1's, in the order rtl.patch, model.patch and bench.patch. ``make sync-src`` applies all six to a copy in build/sync/src, and signoff/mdm_top_sync.toml judges that copy.

The model's detector skips preamble in sync however many decisions arrive, and its loop takes no step from the 17th sync decision on. Its receive function takes an optional slot length in windows, at whose slot starts the detector returns to search while the dechirps run on, as in a run of receive slots (release 1.4 restarts them, below). The self-test and the generated vectors do not change.

model/sync_sweep.py sends one 1-word control frame (gains 256 and 112, sync_a 0x08, sync_b 0x10) at every start offset of a receive slot that follows an idle slot, one macrotick apart, from the slot start to the last start at which the frame ends two windows before the slot end. The slot holds the frame and 48 windows more. It runs SF6, SF7 and SF8, preambles of 8 (the bench's usual one, and the shortest) and 15 symbols, and three backgrounds on every ADC input, before, during and after the frame: all zero, a converter offset of +16 LSB on I and Q of both chains, and white noise of about 37 LSB rms from an xorshift32 generator (the byte sum of the state less 510, shifted right by two). Samples are clipped to the converter range. The first window begins ALIGN clk_adc cycles after the slot start, and ALIGN is -8 on the RTL (below). The whole sweep is 7,746 frames and takes about 10 minutes on 14 processes, so CI runs a reduced sweep, ``--cross``, which sends only the offsets that cross each run of misses of release 1.1's model (both edges, the offsets just outside them and one miss inside, 60 frames), and fails on any miss. The same reduced sweep on release 1.1's model must give exactly its misses. In release 1.2's copy, ``--drift N`` runs 384 quiet SF6 windows in N receive slots of equal length with a DC offset on chain 0 alone and zero on chain 1, six cases of (I, Q) offsets ((+-16, +-16), (0, 24) and (24, 0) LSB), and then a 2-word frame at equal gains of 128 in the next slot, which must be received. CI runs it in one slot (``--drift 1``). Release 1.4 extends it to both chains and to slots of a given length (Release 1.4 changes, below). The release 1.1 tables and the results before and after are in run sync_sweep.

+test=sync_sweep repeats chosen offsets on the RTL. It is not one of the bench's runs in design.json, because it reads which decimated word the dechirp takes first through references into the design, and the sign-off command allows none in its own build, so those references are compiled only with MDM_TB_PROBES defined. The run alternates idle and receive slots of the model's length, keeps adc_valid low until 8 cycles after the first slot start, so that the decimation groups begin a whole number of groups after every slot start, and restarts the noise generator 64 cycles before each receive slot. The frame starts exactly offset times 256 clk_adc cycles after the slot start. The run prints ``SWEEP align=-8`` and one ``SWEEP sf=6 preamble=8 input=zero offset=52 received=0`` line for each offset, where received means that the stream closed the frame's word with cf_last and without cf_error before the slot ended. A missed frame is a result there, and the run fails only on a problem of the bench. rx_active rises a few clk_core cycles after the slot start, and a group reaches the dechirp about 14 clk_adc cycles and two clk_core cycles after its first sample, so the first group that the dechirp takes began 8 cycles before the slot start. scripts/sync_sweep_rtl.py builds the bench once with the sign-off command's Verilator flags, runs the points of tests/cases/sync_sweep_points.txt in parallel at +adc_ns=13.1, and fails on a crash, a time-out, an offset without its SWEEP line, or, with ``--model``, on any result that differs from the model's at the measured ALIGN. ``make sync-sweep-rtl`` runs it on the patched RTL against the patched model and on release 1.1's RTL against release 1.1's model, outside CI.

The patched bench adds frames after quiet input to three runs. Each restarts the schedule with one receive slot, names slot 0 in SLOT so that the core prepares it from the new tables, and sends the frame at a fixed offset into that first slot, which the dechirps start afresh because rx_active rose with it. test=sf6 sends Q6 56 macroticks in on zero input, inside release 1.1's first SF6 miss, and D6, a 4-word frame at equal gains of 128, 512 macroticks (128 windows) in with a DC offset of -16 LSB on I and Q of chain 0 and zero on chain 1. test=sf7 sends Q7 112 macroticks in and test=cut sends Q8 at SF8 224 macroticks in, each inside release 1.1's first miss at its SF. Each must give its stream frame without cf_error. The bench uses the 8-symbol preamble only, so the misses of the 15-symbol preamble are covered by the RTL sweep and not by the bench.

Release 1.4 changes
~~~~~~~~~~~~~~~~~~~

Release 1.4 makes the receive path inactive in the first clk_core cycle of every slot, so both dechirps restart their windows together at each slot start (the plan, Dechirp). Its RTL, model and bench are release 1.2's with the three patches in eco/drift/ applied after the six of releases 1.1 and 1.2. ``make drift-src`` applies all nine to a copy in build/drift/src, and signoff/mdm_top_drift.toml judges that copy.

The model places slot starts by sample on both chains, as the RTL does, where release 1.2's counted them in windows. At each slot start the detector returns to search, a window that needs a sample of the new slot is abandoned, and both dechirps restart on the slot's first sample with mu and the pending steps cleared (Dechirp.restart). The self-test adds one check, that slot starts restart both chains on the slot grid with mu 0 after chain 0 slipped on a DC offset, and passed 32 checks in run drift_first.

In release 1.4's copy, ``--drift N`` runs N quiet receive slots back to back, each of ``--slot-windows`` SF6 windows (384 / N by default, at least 48, which hold the frame), and then the 2-word frame at equal gains of 128 in the next slot of the same length, starting 5 windows and 37 chips into it. It runs 17 cases of quiet input: the six offsets above on chain 0 with zero on chain 1, the same on chain 1 with zero on chain 0, four with opposite offsets on both chains, and zero on both. For each case it prints how many samples one chain trails the other after the quiet slots and at the end, and it fails when any frame is missed. ``make drift-sweep-model`` (in CI, about 90 s) runs ``--drift 8`` and ``--drift 64 --slot-windows 48`` on the patched model, which must receive all 17 frames in both, and ``--drift 8`` on release 1.3's model, which must miss at least one (6 in run drift_first). The whole sweep of 7,746 frames, ``python3 model/sync_sweep.py`` in build/drift/src, received every frame on the patched model in 27 minutes on 4 cores (run drift_first). It runs outside CI.

The patched bench adds one frame to each of three runs. test=sf6, test=sf7 and test=cut stop the schedule, reset the converter domain alone and run 8 quiet receive slots of 8 windows at the run's SF, with +24 LSB on Q of chain 0 and zero on every other input. The slot after them is long enough for a 2-word control frame at equal gains of 128, which starts half a symbol into it: V6 at SF6, V7 at SF7 and V8 at SF8. Each must give its stream frame without cf_error, closed in that slot. In release 1.3 chain 0 trailed chain 1 by 8 samples when the frame came, the two chains' preamble peaks lay 4 bins apart, and the frame was missed. ``make drift-bench`` runs the patched bench through the sign-off command (in CI, about 40 s), and ``make drift-bench-rtl-1-3`` runs it on release 1.3's RTL, where it must fail on V6, V7 and V8 and on nothing else (14 of 17 bench items). The 12 runs simulate 40.9 ms of bench time, against 31.3 ms in release 1.3.

Release 3.1 changes
~~~~~~~~~~~~~~~~~~~

Release 3.1 repairs the resets, the slot schedule and the transmit window of release 3.0 (the release notes, Release 3.1). Its RTL and bench are release 3.0's with the patches in eco/lp31/ applied after the eleven of releases 1.1 to 3.0. ``make lp31-src`` applies them to a copy in build/lp31/src, and signoff/mdm_top_lp31.toml judges that copy. The bench patch adds these tests to five runs, and each adds a line to the run's log as it starts.

.. list-table::
   :header-rows: 1

   * - Run and test
     - What it checks
   * - test=reset_core, slot grid through a core reset
     - SLOT written to 1000, slots of 16 macroticks with one transmit entry and three hops, rst_core_n low for 20 clk_core cycles 8 macroticks into a slot. The slot in progress keeps hop_word and lasts 4,096 clk_adc cycles. The slot after it reads kind 0 with the same hop_word and no tx_en, the next may do the same, and every slot after that lasts 4,096 cycles and reads the continued number, the transmit kind and hop_table[n mod 3] in SLOT and hop_word
   * - test=reset_core, short core reset on an hclk edge and between hclk edges
     - three frames posted after a long core reset, so that the request toggle is odd and the last post is the last core-side transfer. While the first frame is on air, rst_core_n falls 2.0 ns after one clk_core edge and rises 3.0 ns after the next (1.12 periods), once with that edge on an hclk edge and once between. Once STATUS.core_up is 1, ARQ_STATUS and TX_STATS read 0, tx_en stays low for three slots, and both still read 0 then
   * - test=reset_core, rx_log pointers across a core reset
     - one SF6 control frame logged in a receive slot and released, then rst_core_n alone. RXLOG_RPTR and RXLOG_WPTR read 0, the next two frames are logged at words 0 and 2 with their records checked in place, and RX_DROPS 15:0 stays 0
   * - test=reset_host, rx_log pointers across a host reset
     - the same with hresetn low across four hclk edges and the host's set-up written again, then one frame logged at word 0 with RX_DROPS 15:0 unchanged
   * - test=arq, schedule stopped and started again
     - sched_en cleared for three slot lengths with no slot start in the third, a frame posted with lifetime 2 while stopped, sched_en set again. The first slot reads the number one above the last slot before the stop, the frame has not expired at that slot start, and RELEASE reports its seq expired after the second
   * - test=cut, frame as long as its window
     - an SF6 frame of one word in a window from macrotick 3 to 3 plus its air time, in slots 8 macroticks longer. tx_en rises exactly 3 x 256 clk_adc cycles after hop_load and falls exactly close x 256 cycles after it, the frame leaves whole, and neither TX_STATS 31:16 nor IRQ_STATUS bit 3 counts a cut at the next slot start
   * - test=retransmit, CTRL.tx_en set in an idle slot
     - an idle slot and a transmit slot (window 1 to 3) of 24 macroticks, one frame posted and tx_en clear. tx_en is set in the idle slot after the core has prepared the transmit slot and cleared 5 macroticks into it. Exactly one transmission goes out in that slot, 256 clk_adc cycles after hop_load, none in the next transmit slot, and TX_STATS 15:0 counts only the frame that went out

reset_core and reset_host get watchdogs of 6,000 and 4,000 us at +adc_ns=13.1. ``make lp31-bench`` runs the patched bench through the sign-off command, and ``make lp31-bench-rtl-3-0`` runs it on release 3.0's RTL, where it must give every BENCH FAIL line listed in flow/lp31.mk.

The host case of test=reset_host logs only one frame before hresetn, so the rx_log pointer reset testbench (tb/mdm_rxlog_reset_tb.sv) runs both cases at full size on release 3.1's units. It connects them as the rx_log unit testbench does, with the reset ports of each copy connected where the unit has them, and takes its frames from tests/cases/rxlog_reset.hex (model/gen_rxlog_reset.py, also run by ``make vectors``). In the host case, 19 SF8 frames are logged, read against the model and released until both pointers stand at 311, and hresetn is then low across three hclk edges while the core runs. The first write after the reset must land, both pointers must read 0 once STATUS.core_up is 1, and the next two frames must be logged at words 0 and 17. A second hresetn pulse 40 decisions into a frame must leave the stream closed, the frame unlogged, both pointers at 0, and the next frame logged at word 0. In the core case, one SF6 frame is logged and released (RXLOG_RPTR 2), rst_core_n is low for six clk_core cycles, both pointers must read 0, the next two frames must be logged at words 0 and 2 with RX_DROPS 15:0 at 0, and a core reset 40 decisions into a frame must send no closing word and leave the next frame logged at word 0. Throughout, a monitor checks that the pointers never show more than 256 words while both domains and the host crossing are out of reset, and every stream word and record is checked against the model.

``make lp31-rxlog-reset`` runs it on release 3.1's copy, and ``make lp31-rxlog-reset-rtl-3-0`` on release 3.0's, where it must give the four RXLOG RESET FAIL lines listed in flow/lp31.mk (the host case leaves RXLOG_WPTR at 311 with RXLOG_RPTR 0 and drops the next frame, and the core case leaves the pointers 510 words apart and drops the next frame). Both run in CI and take about 10 s each. Each reset is tried at one phase and width, the bench repeats mdm_top's connections, and, like the rx_log unit testbench, it counts towards neither coverage nor mutants.

Release 3.2 changes
~~~~~~~~~~~~~~~~~~~

Release 3.2 repairs three faults of release 3.1 in the reset of the converter crossing and in the AHB slave (the release notes, Release 3.2). Its RTL and bench are release 3.1's with the patches in eco/lp32/ applied after release 3.1's. ``make lp32-src`` applies them to a copy in build/lp32/src, and signoff/mdm_top_lp32.toml judges that copy. The bench patch adds these tests to three runs. Each prints its drawn values as it starts, and +seed (1 when absent) sets the draws.

.. list-table::
   :header-rows: 1

   * - Run and test
     - What it checks
   * - test=reset_host, RXLOG_RPTR write in a core reset
     - the schedule running, rst_core_n low, then 20 to 200 hclk cycles later a write to IRQ_EN and a nonzero write to RXLOG_RPTR, with rst_core_n low for another 2,000 to 4,000 hclk cycles. The IRQ_EN write ends OKAY within two wait states, and the RXLOG_RPTR write ends with the two-cycle ERROR response within two wait states. Once STATUS.core_up is 1, both rx_log pointers read 0, IRQ_EN keeps its value, and a new RXLOG_RPTR write, ID and SLOT work as usual
   * - test=schedule (clk_adc 39.0625 ns) and test=arq (13.1 ns), short core reset in a cut transmit slot
     - SF6 transmit slots whose window closes 4 macroticks before a 1-word frame ends, SLOT_LEN the air time plus 12, the frame posted with lifetime 200. Two or three slot starts later rst_core_n is low for 0.8 to 1.9 clk_core periods (one of twelve widths, at one of six phases after a clk_core edge, at a drawn point of the slot). Once STATUS.core_up is 1, TX_STATS, IRQ_STATUS and SLOT read 0. The slot in progress lasts SLOT_LEN x 256 clk_adc cycles, the next is a free slot with the same hop_word, kind 0 and no transmission, and the one after it has its own hop word and kind 2, where a frame posted after the reset with lifetime 1 is released as expired. One pulse in test=schedule and two in test=arq

``make lp32-bench`` runs the patched bench through the sign-off command, and ``make lp32-bench-rtl-3-1`` runs it on release 3.1's RTL, where it must give every BENCH FAIL line listed in flow/lp32.mk. Release 3.1 shows the short-pulse fault only at clk_adc 39.0625 ns. The two pulses at 13.1 ns passed on it in 16 trials, so at the fast rate they show only that release 3.2's handshake holds.

Two unit testbenches cover what a zero-delay run of the whole block cannot show. Each runs on release 3.2's copy, where it must pass, and on release 3.1's RTL, where it must give the lines listed in flow/lp32.mk (``make lp32-unit-tests``, about 10 s in all, in CI until release 3.3).

* tests/test_answer_reset.py (tb/mdm_answer_reset_tb.sv) runs the reset controller, the AHB slave and the core port in Icarus, four-state, with the kit's cell models and constant statistics. A TX_STATS read is issued, and rst_core_n falls 1 ps after the clk_core edge at which the core port loads its answer (in releases 3.1 and 3.2 also the edge that flips the acknowledge), while that edge leaves the loaded word unknown (X), as a capture from clearing registers inside the setup window can. The read must end ERROR, or OKAY with the word from before the fall. The same read without a reset, and falls from two clk_core periods before that edge to two after it in zero delay, must end ERROR or OKAY with the right word. Release 3.1 answers OKAY with an unknown word.
* tests/test_crossing_reset.py (tb/mdm_crossing_reset_tb.sv) runs the reset controller and both converter FIFOs, wired as in mdm_top, with writers and readers that number their words. Every two-flop synchronizer of the controller and the FIFOs resolves one edge late, on a seeded coin, when its input changed less than 8.4 ns before the edge. rst_core_n and rst_adc_n pulse alone, under one and about two periods of the other clock and for 20 clk_adc periods, at clk_adc periods of 13.1, 39.0625 and 100 ns. A reader must take only the next word written, or restart at a word written after the crossing's release, both halves must clear in every pulse, and neither half may leave reset before the other has cleared. Release 3.1 fails at every period.

Neither unit testbench counts towards coverage or mutants. The answer testbench reads only TX_STATS with the core idle, and places the fall after the edge, so the slave's view of the core falls at the later of its two possible edges. The crossing testbench asserts resets at once and does not check that a half clears only on its own clock's edges, so release 3.0, which clears both halves at once from the pins, passes it.

Release 3.3 changes
~~~~~~~~~~~~~~~~~~~

Release 3.3 mends the cause of the last of release 3.2's repairs in the core and takes the slave's extra read state out (the release notes, Release 3.3). Its RTL, gate list and bench are release 3.2's with the patches in eco/lp33/ applied after release 3.2's. ``make lp33-src`` applies them to a copy in build/lp33/src, and signoff/mdm_top_lp33.toml judges that copy. The bench patch adds one test to test=ahb.

.. list-table::
   :header-rows: 1

   * - Run and test
     - What it checks
   * - test=ahb, core-side wait states with the core idle
     - CTRL written 0, then single 32-bit accesses a few idle hclk cycles apart: an IRQ_STATUS write, reads of SLOT, TX_STATS, ARQ_STATUS, RX_STATS, IRQ_STATUS and RXLOG_WPTR, a read of POST and a TX_STATS write (both ERROR), a RELEASE read, a POST write, writes and reads of one slot_table and one hop_table word. Each access must take the wait states of the interface page's table before its response (the first cycle of an ERROR response is not counted), and the hop_table word must read back

``make lp33-bench`` runs the patched bench through the sign-off command, and ``make lp33-bench-rtl-3-2`` runs it on release 3.2's RTL, where it must give the nine BENCH FAIL lines listed in flow/lp33.mk: every read of the list takes one wait state more there.

tests/test_table_reset.py (tb/mdm_table_reset_tb.sv) runs the reset controller, the AHB slave, the core port, the scheduler and both table wrappers with the kit's SRAM models in Icarus, four-state. A slot_table write and then a read of the same word are made with rst_core_n falling one and two clk_core periods before and after the edge that issues the write, or answers the read, and 1 ps before and 2 ps after it. After each case the core is released and the word read. A write must land and be answered OKAY, or be dropped and answered ERROR, and a read must end OKAY with the word or ERROR. The testbench then lists the flops that outlive the core reset (the table's en_q and we_q, and the port's hack_toggle, hack_error and, for a read, hack_rdata) whose value at the edge differs between the fall 1 ps before and 2 ps after it, since inside the setup window each of them may resolve either way. It runs the access once more for every other mix of those values, with the fall 2 ps after the edge and the marked flops set to their values of the fall before it, and judges each run the same way. On release 3.3 no flop differs. ``make lp33-table-reset-rtl-3-2`` runs it on release 3.2's RTL, where the write's en_q, we_q and hack_toggle differ and the four mixes listed in flow/lp33.mk end with a dropped write answered OKAY or a landed write answered ERROR.

The answer testbench (tests/test_answer_reset.py) now finds the edge that loads the word and the edge that flips the acknowledge apart. The fall with the word made unknown comes 1 ps after the word's edge, and a second case lets rst_core_n fall 1 ps after the acknowledge's edge and takes the flip back, as a toggle that resolves to its old value leaves it. On release 3.3 the word is loaded one edge before the acknowledge, so the first case ends ERROR; on releases 3.1 and 3.2 the two edges are one. ``make lp33-unit-tests`` runs the answer, table and crossing testbenches on release 3.3's copy and the table testbench on release 3.2's RTL (in CI).

The table testbench takes one word, one phase of the clocks and an idle scheduler. It models a race only as the two values that the zero-delay runs give, not as a flop that stays metastable, and it does not cover POST, RELEASE or the core registers, which the answer testbench covers for TX_STATS alone.

Converter clock
~~~~~~~~~~~~~~~

The time a run takes grows with the clk_core cycles that it simulates, and those are set by the frames on air and the slots around them. At the real clocks an SF6 symbol lasts 4,600 clk_core cycles and an SF8 symbol 18,400, so runs keep to the fewest and shortest frames that their checks need: one-word frames, the 8-symbol preamble, SF6 wherever the SF does not matter, and slots as short as the frames allow.

+adc_ns sets the clk_adc period in ns (39.0625 when it is absent). Runs that measure no rate use the fast rate of their speed grade (13.1 ns at 115 MHz), which cuts every symbol and slot to a third of its clk_core cycles. The dechirp takes a chip every second decimated sample and then works on it for about 11 clk_core cycles, and at a window boundary the next chip may follow after one sample (8 clk_adc cycles). The plan allows 12 clk_core cycles for that sample, so clk_adc is kept above 12 x period / 8 (13.04 ns at 115 MHz), below which the dechirp's sequence assertion is meant to fire. Speed grades, below, gives the rates of both grades and what a run just below that bound shows.

Every delay in the bench is a constant, and waits count clock edges. Verilator 5.046 evaluates the whole design in its active region once any delay in the bench is computed at run time, which makes every run 25 to 45% slower. The bench therefore takes only the periods listed under Speed grades, and fails on any other value. Expectations in clk_adc cycles (slot lengths, window edges, rate correction) hold at any period, and the port latency bound counts its three chips as 48 clk_adc periods. The workload and the schedule run keep all three clocks at their own periods, so the transform time is measured against the real symbol rate and the sign-off command sees every clock at its stated period.

Speed grades
~~~~~~~~~~~~

One bench serves both speed grades of the block, mdm_top at 115 MHz and mdm_top_130 at 130 MHz (the plan, Speed grade mdm_top_130). +period_ns selects the clk_core period, and hclk runs at half that rate with its rising edges on those of clk_core. clk_adc runs at 39.0625 ns at either grade, or at the grade's fast rate. Each period has its own clock loop with constant half periods, and a fast rate is accepted only with the period of its own grade. Any other value or pairing ends the run with a BENCH FAIL line.

.. list-table::
   :header-rows: 1

   * - Grade
     - +period_ns (ns)
     - +adc_ns (ns)
     - Plan's bound, 12 x period / 8 (ns)
     - RTL's bound, 11 x period / 8 (ns)
     - Probe rates (ns)
   * - mdm_top
     - 8.6957, also when absent
     - 39.0625, 13.1, or the probes 13.0 and 11.9
     - 13.04
     - 11.96
     - 13.0 and 11.9
   * - mdm_top_130
     - 7.6923
     - 39.0625, 11.6, or the probes 11.5 and 10.5
     - 11.54
     - 10.58
     - 11.5 and 10.5

The fast rate is derived from the grade's RTL as the plan gives it. At a window boundary the dechirp may have 12 clk_core cycles for a sample of 8 clk_adc cycles, so clk_adc is kept above 12 x period / 8, and the fast rate is that bound plus about 0.5%, rounded to 0.1 ns. ``python3 scripts/grade_design.py --period 7.6923 --cycles-per-sample 12 --fast-rate`` prints it. The same script writes the grade's design file from release 1.4's (``make g130-src``, build/g130/design.json), with clk_core at 7.6923 ns, hclk at 15.3846 ns and the 12 runs of the table above, each with +period_ns=7.6923 in front and 11.6 in place of 13.1. A pipeline stage in the dechirp changes its cycles per sample (G130_CYCLES_PER_SAMPLE in flow/g130.mk) and so the fast rate, which the bench then does not accept.

``make g130-bench`` runs the grade's design file through the sign-off command with lock, design and bench. ``make bench``, ``make eco-bench``, ``make sync-bench`` and ``make drift-bench`` run the same bench at 115 MHz on releases 1.0, 1.1, 1.2 and 1.4.

The RTL fails one cycle below the plan's bound. A chip keeps the dechirp busy for 10 clk_core edges after the edge that starts it (sequence steps 0 to 9), so its sequence assertion fires only when two chips start 10 or fewer edges apart. At a window boundary where mu wraps below 0, the next chip starts one sample after the last, and the sample crossing hands the samples over a whole number of cycles apart, the average rounded down or up. The assertion therefore holds while a sample takes 11 cycles or more on average and fires below that, at 11 x period / 8 (G130_PROBE_CYCLES in flow/g130.mk). The plan's 12 cycles lie one cycle above the RTL's bound, and the fast runs keep the plan's rates.

Two pairs of targets probe the two bounds. Each writes a design file with the one run test=sf7 at a probe rate, the bound rounded down to 0.1 ns (``grade_design.py --probe sf7``, with ``--probe-cycles 11`` for the RTL's bound), runs it through the sign-off command, and passes only when that run fails on the dechirp's sequence assertion and on nothing else. Verilator stops the run at the first failed assertion, and the tool gives its line as the reason of the run's item (below). The target also requires that the run's log holds no BENCH line and no other error.

* ``make g130-bench-rtl-bound`` runs at 10.5 ns (10.92 cycles a sample) on the grade's copy, and ``make g115-bench-rtl-bound`` at 11.9 ns (10.95 cycles a sample) and 8.6957 ns on release 1.4's copy. Both runs fail on the assertion, so both targets pass, and CI runs them. In run g130_probe the assertion fired after 0.99 ms of bench time at 10.5 ns and after 3.79 ms at 11.9 ns, in 27 and 28 s (make, lock and design included).
* ``make g130-bench-slow-adc`` runs at 11.5 ns and ``make g115-bench-slow-adc`` at 13.0 ns, just below the plan's bound (11.96 cycles a sample). Both runs pass with 6 of 6 bench items, since the crossing then hands samples over 11 or 12 cycles apart, so both targets fail (runs g130_first and g130_probe). They stay in as listed misses, outside CI: G3's failing case, a run at 11.5 ns that fires the assertion, does not fail in RTL simulation.

.. code-block:: text

   fail run/period_ns=7.6923,test=sf7,adc_ns=10.5: %Error: mdm_dechirp.sv:307: Assertion failed in mdm_tb.dut.u_dechirp0.sequence_check: dechirp sample arrived during a chip
   fail run/period_ns=8.6957,test=sf7,adc_ns=11.9: %Error: mdm_dechirp.sv:307: Assertion failed in mdm_tb.dut.u_dechirp0.sequence_check: dechirp sample arrived during a chip

Between 11 and 11.96 cycles a sample no run was made, since the bench accepts only its listed rates.

The grade's bench is made up of tb/, the bench patches of releases 1.1, 1.2 and 1.4 (eco/bench.patch, eco/sync/bench.patch and eco/drift/bench.patch, applied in that order) and tests/cases. These are held fixed from now on, while the RTL changes for speed.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make g130-bench`` (release 1.4 at 7.6923 ns)
     - 17 of 17 bench items, every run BENCH PASS, 36.8 ms of bench time in 19.9 s of simulation, bench_transform_cycles 4,107
   * - ``make g130-bench-rtl-bound`` (release 1.4 at 7.6923 ns, clk_adc 10.5 ns)
     - target passes: the probe run fails on the dechirp's sequence assertion only (run g130_probe)
   * - ``make g115-bench-rtl-bound`` (release 1.4 at 8.6957 ns, clk_adc 11.9 ns)
     - target passes: the probe run fails on the dechirp's sequence assertion only (run g130_probe)
   * - ``make g130-bench-slow-adc`` (release 1.4 at 7.6923 ns, clk_adc 11.5 ns)
     - target fails, the probe run gave BENCH PASS (6 of 6 bench items; runs g130_first and g130_probe)
   * - ``make g115-bench-slow-adc`` (release 1.4 at 8.6957 ns, clk_adc 13.0 ns)
     - target fails, the probe run gave BENCH PASS (6 of 6 bench items; runs g130_first and g130_probe)
   * - ``make bench``, ``make eco-bench``, ``make sync-bench``, ``make drift-bench``
     - 17 of 17 bench items each, bench_transform_cycles 4,107
   * - bench, coverage and mutants of releases 1.0, 1.1, 1.2 and 1.4 (release 1.3 uses release 1.2's design file)
     - pass each with the bench of commit 97eb259, coverage 97.47% of lines and 94.34 to 94.40% of branches, mutants 28 of 30 and 18 of 20 (run bench_recheck, commit 83cd401: ``make mutants``, ``make eco-mutants``, ``make sync-mutants`` and ``make signoff`` from clean clones)
   * - ``make eco-bench-rtl-1-0``, ``make sync-bench-rtl-1-1``, ``make drift-bench-rtl-1-3``
     - pass each, with 16, 14 and 14 of 17 bench items and the expected BENCH FAIL lines only

At 7.6923 ns the port latency bound of test=workload is 4,358.8 cycles, 243.8 of them for the three chips at 39.0625 ns, and the closing word left after 4,204.9 cycles.

Assertions in the RTL
---------------------

mdm_decoder holds the latency assertion. With cf_ready high since the frame's previous symbol decision, the closing word (cf_valid, cf_ready and cf_last high) must leave within 8 cycles of the final symbol decision, which counts as cycle 0. mdm_detector asserts that the two transform engines stay in lockstep. An assertion that fails makes the run fail, so both are checked in every run.

The latency is also proved formally over all inputs of mdm_decoder and its stream queue. formal/mdm_decoder_latency.sv wraps the decoder, keeps cf_ready high, lets symbol decisions come at most once every 64 cycles (a window lasts far longer at every SF), and asserts that the closing word has left by cycle 8. ``make check-latency`` runs it (abc pdr, unbounded).

Surviving mutants
-----------------

The sign-off command could not prove the survivors below equivalent within its time limit. Each was worked through by hand against the interface page.

u_reset_ctrl.u_core_up_adc.sync_stage2_q never reset (mdm_sync.sv). This is equivalent. The only load of core_up_adc is the slot timer, which the converter crossing reset xa_adc_rst_n also clears. That reset stays asserted for at least two clk_adc edges, and the first of them loads the second stage with the cleared first stage. The lost reset therefore shows only while every flop that reads the stage is held in reset.

u_decoder.u_crc_length, 'crc[15] ^ data[bit_index]' stuck at 1 (mdm_crc16_update.sv). This is equivalent. The length byte always enters the CRC-16 at 0xFFFF, so this feedback term (the third step) equals the inverse of length bit 5. It differs only for length bytes of 32 and above, which are invalid, and such a frame fails whatever its CRC. A 16-word frame does not reach it.

u_reset_ctrl.core_rst_clk_n stuck at 1 (mdm_reset_ctrl.sv). This mutant was number 27 in the draw of the RTL of commit 4f7f4e9, where it survived. The RTL of run outline_pass draws another mutant under that number (u_clkmux_adc.clk_func stuck at 1, caught by test=ahb), so this one is no longer judged by the sign-off command. It was tried by hand against test=reset_core, with its sweep of rst_core_n around table writes, on the RTL of commit 9ce327f (``+signoff_mutant=27``), and the run passed, so it still survives that test. It is equivalent at the ports. rst_core_n clears every source of the SRAM enables at once, the scheduler's host_pending included, except sched_read, whose input the reset of the scheduler state holds at 0 from the fall. Every enable flop on the clocked reset therefore takes a 0 at the second clk_core edge after the fall, where the clocked reset would clear it, and keeps it until the clocked reset releases at the same edge as core_rst_n. Without the clocked reset these flops differ only at power-up, before the first clock edge, when every SRAM word is still undefined. A slot_table or hop_table write that waits behind a scheduler read when rst_core_n falls is dropped and answered ERROR with or without the mutant, and a write issued to the table at an earlier edge lands and is answered OKAY, because its acknowledge leaves at the edge that issues it.

u_decoder.abort_take stuck at 0 in the logic of block_ready (mdm_decoder.sv). This is equivalent at the ports. When a receive slot ends in the cycle after the eighth symbol of a block (not the last block) was taken, the mutant decodes that block after the abort. The stream is already closed and the block holds no CRC, so nothing is sent, counted or published. Its words can only go to rx_log words past RXLOG_WPTR, which the next record overwrites before it publishes, and every decoder field that it changes is set again at the next frame start.

'host_issue & tbl_sel' stuck at 1 in the logic of u_scheduler.hop_a_en (mdm_scheduler.sv). This is equivalent. It adds reads of hop_table in idle cycles, at the held host address or the scheduler's index. A read issued in cycle c reaches hop_rdata_q at edge c + 3, and both users of hop_rdata_q (the slot parameters and the host acknowledge) take it at edge c + 4, so an added read from cycle c + 1 arrives one edge after it is used.

Own checks
----------

The sign-off command does not cover the checks below, so the project writes its own. Each has a planted fault on which it must fail, and a make target that passes only when it does. A check that cannot run counts as failed. ``make signoff`` runs all of them after the sign-off run, with make -k, and fails if any failed.

.. list-table::
   :header-rows: 1

   * - Check (make target)
     - What it shows
     - Planted fault (make target)
   * - scripts/check_floorplan.py (``check-floorplan``)
     - the flow settings and the placed design against the floorplan and scan targets: utilization at start, outline, macro positions, orientations and halos, pin sides and layers, routing layers, supply layers and pins, every flop on a chain of one tree, chain count
     - hop_table moved 20 um east (``check-floorplan-broken``, in CI)
   * - tests/test_rxlog.py (``rxlog-test``, in CI)
     - the rx_log unit testbench: ring wrap, straddling records, releases, drops when full, RXLOG_WPTR, RX_DROPS and the interrupt against the model
     - the decoder's room check without the wrap bits, and payload words wrapping from word 254 to word 0 (``rxlog-test-broken``, in CI)
   * - tests/test_rxlog_reset.py (``lp31-rxlog-reset``, ``lp33-rxlog-reset``, in CI, and ``lp32-rxlog-reset``)
     - the rx_log pointers of the units of releases 3.1 to 3.3 across hresetn alone after 311 words and across rst_core_n alone, idle and in mid-frame
     - release 3.0's RTL, which must fail on four listed lines (``lp31-rxlog-reset-rtl-3-0``, in CI)
   * - tests/test_answer_reset.py (``lp33-answer-reset``, in CI, and ``lp32-answer-reset``)
     - a core-side read whose answer meets a fall of rst_core_n ends ERROR or OKAY with the word from before the fall, on the units of releases 3.2 and 3.3
     - release 3.1's RTL, which must fail on one listed line (``lp32-answer-reset-rtl-3-1``)
   * - tests/test_table_reset.py (``lp33-table-reset``, in CI)
     - a table write or read whose issuing or answer edge meets a fall of rst_core_n, with every mix of the flops whose capture depends on the fall's phase, on release 3.3's units
     - release 3.2's RTL, which must fail on four listed lines (``lp33-table-reset-rtl-3-2``, in CI)
   * - tests/test_crossing_reset.py (``lp33-crossing-reset``, in CI, and ``lp32-crossing-reset``)
     - the converter crossing reset as a unit on the units of releases 3.2 and 3.3, with synchronizers that resolve one edge late at random
     - release 3.1's RTL, which must fail on five listed lines (``lp32-crossing-reset-rtl-3-1``)
   * - scripts/check_latency.py (``check-latency``)
     - the 8-cycle control-frame close, proved unbounded with abc pdr on mdm_decoder and its stream queue, beside the bench assertion in mdm_decoder
     - the frame close delayed by four flops (``check-latency-broken``, which passes only on the proof's own counterexample and fails on a time-out, as ``make check-latency-broken LATENCY_TIMEOUT=1`` shows)
   * - scripts/check_restart.py (``restart-proofs``)
     - the detector's restart (findings W2 and W4), proved unbounded with abc pdr on the detector of releases 1.4 and 3.0 with every input free (formal/mdm_detector_restart.sv): the cycle after rx_active is low is in search with no step, slip, symbol or frame start; no symbol before a new frame start; no decision before a transform started after the fall. The square sum is cut free and the detector's own lockstep assertion left out
     - the abort taken off rx_active, the abort taken off the slot start, and the decision flag left set when rx_active falls (``restart-proofs-broken``, in CI); each must fail on its own assertions alone
   * - scripts/antenna_gds.py (``lp32-antenna-gds``, ``lp33-antenna-gds``, and ``antenna-gds`` on release 1.0)
     - the antenna ratios of the GDS with the metal and gates inside the SRAMs, which the sign-off's antenna check reads only from their LEFs: the kit's antenna deck with a layer's metal counted only while nothing joins the gate's part of the net; no ratio over 220, and every ratio over 200 listed (the plan, Antennas at the SRAM pins)
     - a 600 um Metal3 wire on an SRAM's A_ADDR[0] pin, which must fail, beside the same wire with a diode on Metal2 beside the pin, which must pass (tests/test_antenna_gds.py, ``antenna-gds-test``, in CI)
   * - scripts/check_xprop.py (``check-xprop``)
     - a short four-state Icarus run of the RTL in which no control output is unknown after reset
     - the reset of the stream queue's valid bits removed (``check-xprop-broken``)
   * - scripts/check_structure.py (``check-structure``)
     - on the synthesized netlist, flops that drive SRAM address, data and mask have no reset, the flops that feed SRAM enables and the host-to-core request use the clocked reset
     - the single-port wrapper's address flops reset (``check-structure-broken``)
   * - scripts/scan_chains.tcl and scripts/check_scan.py (``check-scan``)
     - the chains traced in the final database from scan_in to scan_out, each within one tree and 800 flops, none ending on a first synchronizer stage, and a shift simulation of the final netlist in Icarus that flushes every chain and puts a 0 and a 1 into both stages of every synchronizer
     - the scan input of one first synchronizer stage tied to its own output (``check-scan-broken``)
   * - scripts/clock_report.py (``clock-report``)
     - skew and insertion delay per domain in func and shift at slow, typical and fast on the final SPEF, SRAM clock pins included, against 0.6 ns and 2.7 ns, hclk against clk_core within 100 ps, and the plan's 1.0 ns for the local clk_adc tree
     - two delay cells in front of slot_table's clock pin (``clock-report-broken``)
   * - scripts/hold_split.py (``hold-split``)
     - the area of the hold buffers that repair_timing inserted (hold<N>), split by the plan's rule into SRAM pin, scan shift and domain pair, summing to a separate count of the total, against 8% of the standard-cell area
     - a clock-tree buffer renamed as a hold buffer (``hold-split-broken``)
   * - flow/views_check.py (``views``)
     - every hand-off view is present and not empty, the LEF, the Liberty models and the pin table list the netlist's ports with their directions, every LEF shape lies inside the outline with each signal pin on its edge, the shift models have the scan arcs, and the generated constraints give every port and endpoint the slack of the project's constraints within 1 ps in both modes at every corner
     - one LEF pin shape moved 0.5 um beyond the outline and one AHB budget of the generated func constraints raised by 0.1 ns (``views-broken``)
   * - scripts/check_spares.py (``check-spares``, release 1.3)
     - on the routed database, every cluster complete with the kinds and counts of flow/spare_cells.json, every spare input on a tie of its cluster at the listed level with at most 7 inputs on a tie, every spare output open, the spare flops tied (clock included), every spare placed inside the core, a spare of every kind within D of every logic cell, and for each cluster the nearest leaf of each functional clock with its load count and clock gate, traced to its clock port
     - a cluster removed, a spare input opened, a spare output loaded, and the clock trunk's input opened (``check-spares-broken``)
   * - scripts/hand_map_proof.py (``hand-map-proof``, release 1.3)
     - the plan's hand maps of releases 1.1 and 1.2 equal each ECO's netlist on every rebuilt register bit, by a Yosys miter and SAT, after the unchanged netlist is shown to differ
     - one a21oi input of each map on a wrong net (``hand-map-proof-broken``)
   * - flow/eco.mk (``eco-bench-rtl-1-0``, release 1.1)
     - the patched bench on release 1.0's RTL fails in +test=stream on the two frames cut after their first block, and on nothing else
     - the target itself is the failing case: it passes only when the bench fails in exactly that way
   * - scripts/check_spares.py with SPARE_CHANGE (``check-spares``, release 1.4)
     - with a change file, each taken spare is a spare of its kind and use, its listed inputs are off their ties on the listed nets, its output drives the listed net alone and has loads, each moved load sits on its new net, the tie loads freed are counted, the distance rule holds over the spares left, and the clock of a taken flop is compared with those of the registers that it feeds or that feed it (finding M1)
     - release 1.3's four faults and four of the change: a taken input left on its tie, a taken output without load, an input moved that the change does not list, a taken flop on another clock (``check-spares-broken``)
   * - scripts/hold_split.py with HOLD_CHANGE (``hold-split``, release 1.4)
     - with a change file, a spare taken for hold counts as a hold buffer once it is wired in, split by cause like the others, and every taken spare counts in the standard-cell area (finding M9)
     - a spare delay cell listed for hold but left on its tie (spare-open, in ``hold-split-broken``)
   * - scripts/hand_map_proof.py (``drift-hand-map``, release 1.4)
     - the mux2 map on release 1.3's netlist equals the synthesized patched RTL on all 334 register bits whose next state reads the old inactive net or release 1.2's copy of it, after the 281 bits that the rule changes are shown to differ on the unchanged netlist
     - the mux2's S on _05958_ instead of slot_start (``drift-hand-map-broken``)
   * - scripts/gds_layer_diff.py (``drift-masks``, release 1.4)
     - the layers whose shapes differ between release 1.3's and release 1.4's GDS are exactly the expected masks, Metal1 to Metal4 and Via1 to Via3
     - a Metal5 box added to release 1.4's GDS in memory (``drift-masks-broken``)
   * - flow/eco_drift.mk (``drift-bench-rtl-1-3``, release 1.4)
     - the patched bench on release 1.3's RTL fails on the frames V6, V7 and V8 after quiet receive slots, and on nothing else
     - the target itself is the failing case
   * - scripts/gate_proofs.py (``lp-gate-proofs``, release 3.0, in CI)
     - for every new clock gate, on its unit's RTL with the gate replaced by a pass-through, every register behind the gate (found from the gate's output net and counted against the gate list in formal/gates) keeps its value in every cycle after one with the enable low, by k-induction in SymbiYosys; an undecided proof fails
     - every enable held low, each proof then failing with a counterexample from reset (``lp-gate-proofs-broken``, in CI); a test unit with a late enable and a wrong gate list (``gate-proofs-case``, in CI); release 1.4's 17 gates, which are part of the function, each failing (``gate-proofs-release-1-4``)
   * - scripts/check_clock_gates.py (``check-clock-gates``, release 3.0)
     - after the clock tree stage and on the final database, every register and SRAM clock pin on a rising edge of its clock through the gates, no gate clocked from a gated tree, no gate on clk_adc, and a leaf with room on every gated tree
     - an inverter in front of one flop's clock pin, a gate moved onto another gate's leaf, a gated tree filled with diodes, a gate moved onto clk_adc, each failing its own rule alone (``check-clock-gates-broken``)
   * - scripts/power_breakdown.py and scripts/bank_activity.py (``power-breakdown``, release 3.0)
     - power by the sign-off's groups, by unit and by clock tree level from a sign-off power run and its database, and the share of edges in which each register bank holds, from an RTL run of the same workload with a counter bound to every bank
     - a copy of instances.tsv cut in a line, and a bench build without one bank's counter (``power-breakdown-broken``, ``bank-activity-broken``)

``make lp-own-checks`` runs on release 3.0's database the floorplan check against release 1.0, the gate proofs with their broken mode, release 1.4's gates failing theirs, the latency proof and the four-state run on the patched copy, the clock gate check after the clock tree stage and on the final database, the hold split, the clock report, the spare-cell check, the scan trace and flush, and the views check, each with its planted faults. The latency proof reads the gate wrapper and a latch model of sg13g2_slgcp_1 in that copy (eco/lp/formal.patch), because the patched decoder holds gates.

``make spare-own-checks`` runs on release 1.3's database the floorplan check, the clock report, the hold split, the scan trace and flush, and the views check, each with its planted fault, and the spare-cell check and the hand-map proofs with theirs. From release 1.3 on, the scan checks and the clock report leave out the spare flops, whose clock pins are tied, and say how many, and the hold split leaves out the spare and tie cells. ``make drift-own-checks`` runs on release 1.4's database the floorplan check, the clock report, the scan trace and flush and the views check, the spare-cell check and the hold split with eco/drift/change.json (SPARE_CHANGE and HOLD_CHANGE), the hand-map proof and the mask comparison, each with its planted faults. ``make eco-own-checks`` runs every check of this table on the ECO's database and on the patched copy, with the same planted faults. The structure check reads the ECO's synthesized netlist, and its planted fault goes into a copy of release 1.0's RTL, which has the same SRAM wrappers.

Sign-off
--------

``signoff run signoff/mdm_top.toml`` judges, among others, these groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
   * - function
     - the testbench on the RTL and on the synthesized and final netlists, line and branch coverage, mutants
   * - logic
     - equivalence of the final netlist with the synthesized netlist and with the RTL, netlist structure, clock-domain crossings in both modes
   * - timing
     - setup, hold, recovery and removal in func and shift at the slow, typical and fast corners with extracted parasitics and 5% derates, port budgets, skew at port registers, slew, capacitance and fanout, and every exception
   * - layout
     - placement, routing, antennas, the power grid, power and static IR drop
   * - decks
     - DRC and LVS

Scan is compared in functional mode only, with scan_en and test_mode held at 0, and is checked by the scan shift simulation.

The crossing check judges every path from a reset pin except those that its waivers name, each with its reason. In signoff/mdm_top.common.toml the reset entry takes only the reset pins' own synchronizers (u_core_sync, u_adc_sync and u_host_clocked), and the hresetn entry only the AHB slave's own flops, which hclk logic alone reads. Releases 1.0 to 3.2 add the plain sampler of rst_core_n, u_core_clocked (signoff/mdm_top.resets_pin.toml), which in release 3.3 samples the units' reset on clk_core and is reached by no crossing. Releases 1.0 to 3.1 add the converter crossing's reset synchronizers u_xa_core_sync and u_xa_adc_sync (signoff/mdm_top.resets_xa.toml), and releases 1.0 to 3.0 one entry for the host crossing's two-flop sampler u_xh_core_clocked (signoff/mdm_top.resets_1_0.toml). Release 3.1's own entries are in signoff/mdm_top_lp31.toml: the reset synchronizers that stretch rst_core_n for the converter crossing and hresetn for the host crossing, the converter reset sampled on clk_core, the slot timer's start toggle and running flag with the start report that they qualify, and the configuration registers, whose clear asserts on an hclk edge. Releases 1.4, 2.0 and 3.0 fail the check on 87 crossings from hresetn into the configuration registers that clk_core reads, which their hresetn clears between clk_core edges. These stay open in signoff/pending. Release 3.2 has none of the converter crossing's reset synchronizers, and its own entries in signoff/mdm_top_lp32.toml take the sequencer's reset by both pins low (scheme other, with its reason) and the handshake's three two-flop synchronizers.

Release 3.1's back end reads the merged constraints of its own copy (eco/lp31/sdc.patch). They keep release 3.0's 17.1 ns bound from hresetn into clk_core, because with test_mode free the back end sees hresetn reach clk_core flops through the scan test muxes of the host crossing's resets. The functional constraints that sign-off reads hold test_mode at 0 and have no such path, and they drop the bound. Without it the clock tree stage's repair spent its iterations on 17 recovery endpoints at -1.77 ns (run release_3_1). After the timing ECO, release 3.1's slew ECO (flow/eco_slew.tcl) buffers at its driver every net that drives an input pin over its slew limit with the extracted wires, and routes it again. In run release_3_1 it buffered one, hop_table's enable (0.689 ns against 0.595 ns).

CI and make signoff
-------------------

``make test``, which CI runs on every landing, performs these steps in order and stops at the first failure:

#. the model self-test (``python3 tests/test_model.py``)
#. the rx_log unit testbench and its two planted faults (``make rxlog-test`` and ``make rxlog-test-broken``)
#. ``signoff run signoff/mdm_top.toml --only lock,design,bench,coverage,mutants`` (``make mutants``)
#. the patched copy of release 1.1 and its bench through ``signoff run signoff/mdm_top_eco.toml --only lock,design,bench`` (``make eco-bench``)
#. release 1.2's reduced model sweep on both models and its drift run in one slot (``make sync-sweep-model``)
#. the patched copy of release 1.2 and its bench through ``signoff run signoff/mdm_top_sync.toml --only lock,design,bench`` (``make sync-bench``)
#. release 1.4's drift runs on the patched model and on release 1.3's model (``make drift-sweep-model``, about 90 s)
#. the patched copy of release 1.4 and its bench through ``signoff run signoff/mdm_top_drift.toml --only lock,design,bench`` (``make drift-bench``, about 40 s)
#. the bench of mdm_top_130 and its probe runs (``make g130-bench``, ``make g115-bench-rtl-bound``, ``make g130-bench-rtl-bound``)
#. the patched copy of release 3.0 and its bench through ``signoff run signoff/mdm_top_lp.toml --only lock,design,bench`` (``make lp-bench``)
#. the patched copy of release 3.1 and its bench through ``signoff run signoff/mdm_top_lp31.toml --only lock,design,bench`` (``make lp31-bench``)
#. release 3.1's rx_log pointer reset testbench and its failure on release 3.0's RTL (``make lp31-rxlog-reset``, ``make lp31-rxlog-reset-rtl-3-0``)
#. the patched copy of release 3.3 and its bench (``make lp33-bench``), the rx_log pointer reset testbench on release 3.3's units (``make lp33-rxlog-reset``), and the answer, table and crossing reset testbenches on release 3.3 with the table testbench's failure on release 3.2's RTL (``make lp33-unit-tests``)
#. the gate proof tool on its test unit, then every new gate's proof and the same proofs with the enables held low (``make gate-proofs-case``, ``make lp-gate-proofs``, ``make lp-gate-proofs-broken``, about 30 s in all)
#. the detector's restart proofs on releases 1.4 and 3.0 and their three planted faults (``make restart-proofs``, ``make restart-proofs-broken``, about 10 s)
#. the flows from synthesis through global placement of release 1.0, of mdm_top_130 and of mdm_top-lp in releases 3.0, 3.1 and 3.3 side by side, each of which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply, each followed by its floorplan check (``make ci-flow``, ``make g130-ci-flow``, ``make lp-ci-flow``, ``make lp31-ci-flow``, ``make lp33-ci-flow``)
#. ``signoff run --early`` on the globally placed database (``make early``)

Coverage runs in CI at every landing, and has since before RTL freeze (commit 4f7f4e9). ``make model`` runs outside CI.

``make signoff`` rebuilds every stage from a clean checkout to the GDS, the timing ECO included, runs the whole sign-off, then every own check above with its planted fault, and writes the hand-off views. Since release 1.2 it builds release 1.1's ECO on that database and release 1.2's ECO on release 1.1's, checks that release 1.0's and 1.1's DEF and netlist equal those of run release_1_1 (whose sign-off of both then stands for them), and runs release 1.2's sign-off and own checks (see the ECO page). Since release 1.3 it builds release 1.3's ECO on release 1.2's database, checks the DEF and netlist of releases 1.0 to 1.2 against those of run release_1_2, and runs release 1.3's sign-off and own checks instead. Since release 1.4 it builds release 1.4's change on release 1.3's database, checks the DEF and netlist of releases 1.0 to 1.3 against those of run release_1_3, and runs release 1.4's sign-off and own checks (``make signoff-release-1-4``). Since release 2.0 it also builds the speed grade mdm_top_130 beside the ECO chain, and since release 3.0 mdm_top-lp too. It checks the DEF and netlist of releases 1.0 to 1.4, 2.0 and 3.0 against runs/release_3_0.sha256, runs the sign-off, own checks and views of releases 2.0 and 3.0 beside those of release 1.4, and the transmit run's power on releases 1.4 and 3.0 (``make drift-tx-power``, ``make lp-tx-power``). One make schedules all of it, so each shared stage is built once. It runs outside CI. From a clean checkout it took 222 minutes on this machine (run clean_pass): 79 for the flow (4 threads, 8 for routing), about two hours for the sign-off run, most of it in two groups of the kit's DRC deck that run flat on one thread, and 15 for the own checks and the views.

At most two whole sign-off runs go at once: each takes one of two slots (scripts/slot.sh, ``SIGNOFF_SLOTS``), since three in their DRC groups together need more than this machine's 47 GB (run release_3_0). With the slots, run release_3_0b built every release from a clean clone of commit 1432545 in 164 minutes, exit code 0, with at most 33.4 GB in use, and the ``--release`` runs took the same slots beside it (runs/release_3_0b.rst).

The design is flat, so mdm_top is its only level and the sign-off timing is its flat timing. No timing view of a partition is involved.

Make targets
------------

``make help`` prints the main targets. The table lists the targets that you run by hand, and the table under Own checks gives the target of each own check.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make test``
     - the CI sequence (what ``.ci/run`` calls)
   * - ``make signoff``
     - release 1.0's flow from a clean checkout to GDS, the changes of releases 1.1 to 1.4, release 2.0's flow beside them, the check of releases 1.0 to 1.4 and 2.0 against runs/release_2_0.sha256, and the whole sign-off runs, own checks and hand-off views of releases 1.4 and 2.0, all in one make
   * - ``make signoff-release-1-0``, ``make signoff-release-1-1``, ``make signoff-release-1-2``, ``make signoff-release-1-3``, ``make signoff-release-1-4``, ``make signoff-release-2-0``
     - the sign-off run and own checks of one release (the later ones build their ECOs first)
   * - ``make release-check``, ``make release-check-broken``
     - the DEF and netlist of releases 1.0 to 1.4 and 2.0 against runs/release_2_0.sha256, and the same check on a hash list with one digit changed, which must fail
   * - ``make drift``, ``make drift-src``, ``make drift-synth``, ``make drift-metal``
     - release 1.4's metal-only change on the built database of release 1.3, into build/drift, or its patched copy, synthesis or metal-only stage alone
   * - ``make g130-src``, ``make g130-bench``
     - the 130 MHz grade's patched copy and design file, and its bench through the sign-off tool
   * - ``make g130``, ``make g130-place``, ``make g130-ci-flow``
     - the grade's database in build/g130, its flow through global placement, and that flow with its floorplan check
   * - ``make g130-check-floorplan``, ``make g130-check-floorplan-broken``
     - the grade's floorplan and scan check, with die, core, macros and signal pins held to release 1.0's floorplan, and the same check with hop_table moved in memory, which must fail
   * - ``make g130-views``, ``make g130-own-checks``, ``make g130-slack-classes``, ``make g130-signoff``, ``make signoff-130``, ``make g130-picture``
     - the grade's hand-off views under its own func constraints with the views check; the floorplan check, hold split, clock report, spare, scan and views checks with their planted faults on the grade's final database; its endpoint slack by path class at slow and fast; its whole sign-off run (after release 1.4's database, which its frozen check reads); that run beside the own checks (``signoff-130`` is ``signoff-release-2-0``); and its layout pictures
   * - ``make g130-bench-rtl-bound``, ``make g115-bench-rtl-bound``
     - one run just below the RTL's fast clk_adc bound at each grade, which must fail on the dechirp's sequence assertion only (in CI)
   * - ``make g130-bench-slow-adc``, ``make g115-bench-slow-adc``
     - one run just below the plan's fast clk_adc bound at each grade, which must fail on the dechirp's sequence assertion only; both fail, as listed misses
   * - ``make drift-bench``, ``make drift-bench-rtl-1-3``, ``make drift-sweep-model``
     - release 1.4's patched bench through the sign-off tool, the patched bench on release 1.3's RTL, which must fail on V6, V7 and V8 only, and the model's drift runs on both models
   * - ``make drift-hand-map``, ``make drift-hand-map-broken``
     - the proof of release 1.4's mux2 map against the synthesized patched RTL, and the same proof with the mux2's S on a wrong net, which must fail
   * - ``make drift-masks``, ``make drift-masks-broken``
     - the layer-by-layer comparison of release 1.3's and release 1.4's GDS against the expected masks, and the same with a planted Metal5 box, which must fail
   * - ``make drift-signoff``, ``make drift-own-checks``, ``make drift-picture``
     - release 1.4's whole sign-off run, every own check on its database, and its two pictures
   * - ``make spare``, ``make spare-place``
     - the ECO of release 1.3 (spare cells and the near hclk leaf) on the built database of release 1.2, into build/spare, or its first stage alone
   * - ``make spare-signoff``, ``make spare-own-checks``, ``make spare-picture``
     - release 1.3's whole sign-off run, every own check on its database (the spare-cell check and the hand-map proofs among them), and its three pictures
   * - ``make check-spares``, ``make check-spares-broken``
     - the spare-cell check on SPARE_DB, and the same check on four planted faults (a cluster missing, an input open, an output loaded, the clock trunk open), each of which must fail. With SPARE_CHANGE set to a change file, the taken spares are checked against it and four more faults run
   * - ``make hold-split``, ``make hold-split-broken``
     - the hold-buffer split, and the split with a clock-tree buffer named as a hold buffer. With HOLD_CHANGE set to a change file, spares taken for hold count as hold buffers, and the broken target also lists a spare delay cell on its tie for hold, which must fail
   * - ``make hand-map-proof``, ``make hand-map-proof-broken``
     - the SAT proofs of the plan's hand maps of releases 1.1 and 1.2 against their ECOs' netlists, and the same proofs with a wrong a21oi input, which must fail
   * - ``make eco``
     - the ECO of release 1.1 on the built database of release 1.0, into build/eco
   * - ``make sync``
     - the ECO of release 1.2 on the built database of release 1.1, into build/sync
   * - ``make sync-src``, ``make sync-bench``, ``make sync-bench-rtl-1-1``
     - release 1.2's patched copy, its bench through the sign-off tool, and the patched bench on release 1.1's RTL, which must fail on the three frames after quiet input
   * - ``make sync-sweep-model``, ``make sync-sweep-rtl``
     - the reduced model sweep of CI on both models and the drift run in one slot, and the RTL sweep at the offsets that cross release 1.1's misses on both RTLs
   * - ``make sync-signoff``, ``make sync-own-checks``, ``make sync-picture``
     - release 1.2's whole sign-off run, every own check on its database and patched copy, and its three pictures
   * - ``make eco-src``, ``make eco-bench``, ``make eco-bench-rtl-1-0``
     - the patched copy of the sources, its bench through the sign-off tool, and the patched bench on release 1.0's RTL, which must fail on the cut frames
   * - ``make eco-signoff``, ``make eco-own-checks``
     - the ECO's whole sign-off run, and every own check on the ECO's database and patched copy
   * - ``make timing-eco``
     - release 1.0's timing ECO stage (build/mdm_top/12_final.odb)
   * - ``make gds``
     - the flow to the final database and GDS in build/mdm_top
   * - ``make views``
     - the hand-off views of the final database (GDS, LEF, Liberty of both modes per corner, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, pin table) and their check
   * - ``make rxlog-test``, ``make rxlog-test-broken``
     - the rx_log unit testbench, and the same bench on two planted wrap faults (three faults in the patched copy)
   * - ``make checks``, ``make checks-broken``
     - the own checks, and each of them on its planted fault
   * - ``make model``
     - the Murphi models of the ARQ protocol
   * - ``make picture``, ``make eco-picture``
     - the two layout pictures of release 1.0's and of release 1.1's final database
   * - ``make power-sources``
     - the IR feed points from the chip's TopMetal2 pitch
   * - ``make density``, ``make density-broken``
     - the kit's density rules on the final GDS as an analysis, and the analysis on two planted faults

Results
-------

Each figure below comes from the run named beside it. Run release_1_0 built release 1.0 (commit b70d401, with the RTL of commit 70568a8) from a clean clone into an empty build folder with ``make signoff``: its whole sign-off run ended with SIGNOFF PASS, ``make -k own-checks`` ran every own check on the same database, and ``signoff run --release`` on the same build ended with SIGNOFF PASS with nothing open. ``make model`` ran in the same clone. Run outline_rebuild did the same for commit 338f95a and reproduced the figures of run outline_signoff, the sign-off of the third pass. The earlier runs clean_pass and final_pass judged the second pass. Their records are in runs/. A clean clone of commit b70d401 ran ``bash .ci/run`` to the end with exit code 0 in 478 s, with an empty HOME.

The table gives release 1.0's figures. Release 1.2's come from run release_1_2, a clean clone of commit 406d662 with ``make signoff``, and stand in the release notes (Release 1.2): the bench passes in 17.9 s of simulation, coverage is 97.5% of lines and 94.3% of branches, mutants 28 of 30 and 18 of 20 with release 1.1's four survivors, gate-level simulation 24 of 24, and every own check passes with its planted fault caught. A clean clone of commit 406d662 ran ``bash .ci/run`` with exit code 0 in 723 s. Release 1.4's figures, from runs drift_first and drift_signoff on the working build, stand in the release notes (Release 1.4). Its release run, run release_1_4 (a clean clone of commit 65ef3c1), built the same database, passed the bench in 23.1 s of simulation with the same coverage and mutant figures, and passed every own check with its planted fault caught. Release 2.0's release run, run release_2_0 (a clean clone of commit c4ffad3), passed the grade's bench at 7.6923 ns in 16.9 s of simulation with 97.47% of lines and 94.35% of branches covered and 28 of 30 and 18 of 20 mutants caught, gate-level simulation 24 of 24, and every own check of release 2.0 with its planted faults caught, and passed release 1.4's bench and own checks again with release 1.4's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run
     - Result
   * - model self-test
     - every check passes, and every check fails with --bad-input
     - ``make test``, step 1, commit c227961
     - 26 passed, 0 failed; with --bad-input 14 passed, 12 failed
   * - bench runs
     - BENCH PASS in every run, under 40 s together
     - release_1_0
     - 12 of 12 pass in 13.9 s
   * - rx_log unit testbench
     - RXLOG PASS, and RXLOG FAIL on both planted faults
     - ``make rxlog-test`` and ``make rxlog-test-broken`` from a clean clone of commit b497c38
     - pass in 15 s, 12 s of it the Verilator build; both faults caught in 27 s, the wrap bits by 826 errors and the payload wrap by 25
   * - coverage
     - 90% of lines and of branches
     - release_1_0
     - 97.5% of lines, 94.4% of branches
   * - mutants
     - 26 of 30 and 14 of 20 caught
     - release_1_0
     - 28 of 30 and 18 of 20
   * - gate-level simulation
     - every bench run on both netlists from three random starts and all ones
     - release_1_0
     - 24 of 24 items: every run passes on both netlists from seed1, seed2, seed3 and all ones
   * - bench_transform_cycles
     - at most 4,200
     - test=workload, release_1_0
     - 4,107
   * - early sign-off
     - SIGNOFF PARTIAL
     - CI run of commit 07616bd
     - lock, sdc, constrained and exceptions pass
   * - setup slack, both modes, slow, typical and fast
     - 0 ns or more
     - release_1_0
     - +0.389 ns
   * - hold slack, both modes, slow, typical and fast
     - 0 ns or more
     - release_1_0
     - +0.039 ns
   * - hold-buffer area
     - under 8% of the standard-cell area, split by cause
     - ``make hold-split``, release_1_0
     - 1.12%, 617 buffers: SRAM pin 93.7%, scan shift 6.3%
   * - skew and insertion
     - 0.6 ns and 2.7 ns per domain and mode
     - ``make clock-report``, release_1_0
     - at most 0.248 ns and 2.007 ns
   * - static IR drop
     - 3% per rail
     - release_1_0
     - 0.045% on VDD, 0.062% on VSS, at 38.9 mW
   * - DRC
     - no violation
     - release_1_0
     - 0 markers, 862 rules, extra rules included; density rules run apart by ``make density`` (run density_release)
   * - whole sign-off run
     - SIGNOFF PASS
     - release_1_0
     - SIGNOFF PASS, 29 checks passed; frozen, rebuilt, levels, faults and record not applicable
   * - release sign-off run
     - SIGNOFF PASS with ``--release``, nothing open
     - release_1_0
     - SIGNOFF PASS, 30 checks passed, record within 2% of runs/signoff.csv; frozen, rebuilt, levels and faults not applicable
   * - Murphi models of the ARQ protocol
     - both models pass and each faulty variant fails
     - ``make model`` in the clone of run release_1_0 (rumur 2025.02.02)
     - 2 models pass (79,920 and 33,064 states), 6 faulty variants fail, 54 s
