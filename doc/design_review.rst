Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that a failing case could show. A second reading of the plan and the requirements added the cases P1 to P5, work on the specification and its tests added S1 to S5, a reading of the first signed-off database, its constraints, flow, run records and documents added C1 to C5, the register table against the outcome of an aborted frame added C6, a receive miss that the bench met while release 1.1 was written added C7, a reading of release 1.2's frame synchronization rule, by a reader who had only the requirements, the plan and the rule, added V1 and V2, and a reading of the spare-cell plan of release 1.3 (the plan, Spare cells and Clock leaves), by a reader who had only the requirements, the plan and that section, added M1 to M9, and a reading of release 1.4's rule for the slot start (the plan, Frame synchronization), by a reader who had only the requirements, the plan and the rule, added W1 to W8, a reading of the speed grade mdm_top_130 (the plan, Speed grade mdm_top_130), by a reader who had the requirements, the plan and the grade's limits, added G1 to G4, and a reading of the low-power implementation (the plan, Low-power implementation mdm_top-lp) against the built design's specification, RTL and clock tree stage, by a reader who had the requirements, the whole plan and the earlier findings, added L1 to L4. The plan was changed as the table says, and each row names the test or run that covers it. The bench runs are named by their plusargs (for example test=reset_core), and the scripts and checks are described in the verification page.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - rst_core_n pulsed alone after an odd number of host requests resets the core's copy of the request toggle, so the last request runs again. rst_adc_n alone resets the slot toggle (a phantom slot 0) and jumps the sample FIFO write pointer, so the core reads stale samples.
     - high
     - Each crossing is reset as a unit. Both halves see the OR of both domains' resets, each synchronized into its own clock, and a side ignores the other until the other reports its release.
     - bench runs test=reset_core, test=reset_host, test=reset_adc
   * - R2
     - hresetn through a two-flop synchronizer loses the master's first transfer after release.
     - high
     - hresetn resets the hclk flops directly and its release is timed as an AHB input. The SRAM enable flops and the request crossing use a clocked reset, and the slave adds wait states until it ends.
     - test=reset_host (access in the first hclk cycle after release); sign-off recovery and removal checks on hresetn
   * - R3
     - A post to a full descriptor table, or back-to-back posts, are lost because the request toggle has no acknowledge.
     - high
     - The core returns an acknowledge toggle, the slave holds hreadyout low until it arrives, and a post to a full table gets ERROR. A post and an expiry in one cycle are both applied.
     - test=arq (full table), test=ahb (back-to-back posts, table writes and posts during slot activity); Murphi models (post against expiry)
   * - R4
     - hresetn alone during a telemetry write resets the address flops inside the SRAM's hold window while the write enable still commits, so another frame's word is overwritten.
     - medium
     - Flops that drive SRAM address, data and mask pins have no reset, and SRAM enables come from flops with a clocked reset. Both sit in the SRAM wrappers.
     - test=reset_host (hresetn during a telemetry write, pending frame checked); structural check of the wrappers' input flops
   * - R5
     - In shift mode a 0 shifted into the last stage of the core reset synchronizer clears every core flop, so the flush fails.
     - medium
     - In test_mode each domain reset comes from its pin, bypassing the synchronizer.
     - scan shift simulation through every chain with 0 and 1 in every synchronizer stage (run freeze_pass: 12 chains flushed, both stages of all 29 synchronizers took a 0 and a 1)
   * - R6
     - An ack that arrives while the encoder re-reads a frame frees its region, the host refills it, and the retransmission carries new data under the old seq with a valid CRC-24.
     - high
     - An ack or expiry of a frame in flight only marks its entry, which is released after the encoder's last read. An entry is reused only after the host has read its release report. A frame is also dropped when it has not started by the next slot start, and acks arrive only in receive slots, so an ack can meet a frame in flight only in the few cycles after a slot start.
     - Murphi message and pipeline models, which include the encoder's read window. The marking rule cannot be reached from the ports, so no bench run exercises it; test=retransmit checks the drop at the slot start and the ack that then releases the entry
   * - R7
     - Useful skew at the SRAM clock pins that helps hold at the fast corner breaks the 0.6 ns skew target at the slow corner.
     - high
     - SRAM clock pins are balanced with their registers, and SRAM input hold is closed with delay cells.
     - skew and insertion script per domain with SRAM pins; hold-buffer split from the routed database (run freeze_pass: clk_core skew 0.277 ns at slow with the SRAM pins; 614 hold buffers, 1.12% of the cell area, 93.6% of it at SRAM pins)
   * - R8
     - clk_scan entering at the south edge ahead of the clk_core tree gives 2.4 to 2.9 ns insertion in shift, and cross-tree paths see 0.9 ns of skew.
     - high
     - Each clock mux sits where its tree begins to branch, and clk_scan reaches the three muxes through a balanced branch.
     - skew and insertion script in shift mode; sign-off hold in shift at every corner (run freeze_pass: clk_scan 1.869 ns insertion and 0.308 ns skew at slow; shift hold +0.0495 ns at fast)
   * - R9
     - slot_table centred on the north edge overlaps telemetry_buf below a core width of 1,788 um.
     - medium
     - slot_table and hop_table sit 40 um east of the FFT stacks, and halos are 20 um.
     - floorplan check in CI at every landing
   * - R10
     - A 100 um channel between the FFT macros with 40 um halos leaves 20 um of rows for about 150 scan flops.
     - medium
     - The channel is 150 um with 10 um halos on its faces.
     - floorplan check in CI; placement density of the channels at global placement
   * - P1
     - A control frame whose CRC-16 fails cannot be reported on the stream, and holding the frame until the CRC is known misses the 8-cycle limit for frames of more than three words.
     - high
     - Output cf_error added, valid with cf_last. Words leave as they are decoded, the last word is held until the CRC is known, and every started frame ends with cf_last.
     - test=stream (CRC-error frame, stall, overrun); RTL latency assertion in every run and its formal proof
   * - P2
     - An asynchronous hresetn clears the host's address flops a little before the request toggle, so the core writes slot_table word 0x03 instead of 0x83.
     - high
     - The address and data of an SRAM write and of a core request are held in flops without reset, and the SRAM enable flops and the request toggle are cleared by a reset whose assertion is also clocked. The flops that issue a write or flip the toggle are cleared by hresetn at once (C2), so a request either goes with its held fields or not at all.
     - structural check of the flops feeding the crossing and the SRAM wrappers; test=reset_host
   * - P3
     - The decoder can overwrite an rx_log word that the host is reading once the log wraps.
     - medium
     - rx_log is a ring with a published write pointer and a host release pointer. The decoder writes only released words and drops and counts whole frames when full.
     - test=stream (log full and wrap)
   * - P4
     - A reset of clk_adc alone restarts the slot count, so pending descriptors keep deadlines from the old count.
     - medium
     - When clk_adc reports a reset, every pending descriptor is expired through the normal release path and the schedule restarts from slot 0.
     - test=reset_adc (release reports with cause expired)
   * - P5
     - Symbols left in the transmit FIFO when a window closes corrupt the next frame.
     - high
     - The chirp generator drops the rest of a cut frame up to its end marker, the next frame starts clean, and the cut frame stays pending and is sent again.
     - test=cut (window closing during a frame); test=retransmit (a frame whose window never opened is dropped at the next slot start)
   * - S1
     - The slot counter is 16 bits and starts at 0, so an expiry across its wrap is unreachable in simulation and untestable.
     - low
     - The core register SLOT is writable and sets the number that the next slot takes, which is also how the block adopts the network's slot count when it joins.
     - test=arq (expiry across the wrap)
   * - S2
     - A release report could overflow a fixed queue when an entry is released, reposted and released again before the host reads the first report.
     - medium
     - An entry becomes free only when the host has read its release report, so the queue needs one place for each entry and cannot overflow.
     - Murphi message model; test=arq
   * - S3
     - A telemetry frame coded for a transmit slot whose window never opened (the schedule was stopped and started again) waited in the transmit FIFO and went out in a later window, right behind the retransmission of the same entry, so one descriptor was sent twice in one slot.
     - medium
     - A frame belongs to the slot that selected it. At every slot start the chirp generator drops a frame that has not started, up to its end marker, and counts it as cut.
     - test=reset_host (found there), test=retransmit
   * - S4
     - The plan's timing-error sign drove the fine timing loop away from the symbol, and a timing half a chip between two bins locked the loop one bin off, so sync_a and every data symbol were read one bin off and the frame was lost.
     - high
     - The error sign was inverted, and the sync state accepts the preamble and sync symbols one bin off and removes that offset from every data symbol.
     - reference model self-test (end-to-end decode at SF6 to SF8); test=workload, test=sf6, test=sf7
   * - S5
     - Two receive slots in a row: the detector aborted a frame only when the receive enable fell, so a frame cut by its slot end decoded on into the next slot's symbols on another hop channel.
     - medium
     - The detector aborts a frame at every slot start, whatever the next slot's kind.
     - test=reset_adc (frame cut by the end of its receive slot, with two receive slots in a row)
   * - C1
     - The die equals the core, so the Metal1 rails, the TopMetal1 strap ends, their vias and the SRAM grids reach up to 0.63 um beyond the outline. The LEF of run freeze_pass has 12 supply pin and 59 obstruction rectangles outside it, and a neighbour abutted at the outline gets a short or a spacing error on the supply.
     - high
     - The die extends 3.84 um beyond the core in x and 3.78 um in y (a whole site and a whole row), the grid ends at the core edge, and signal pins sit on the die edge. The core keeps its 53% utilization at start and its 3:2 shape.
     - floorplan check in CI (die margin on every side, every supply shape inside the outline; it fails on the database of run freeze_pass); views check, every LEF shape inside the outline and every signal pin on its edge (fails on the LEF of run freeze_pass and on a planted pin moved 0.5 um out); run outline_pass
   * - C2
     - hresetn asserted between edges in the data phase of a slot_table, hop_table or telemetry_buf write, while the master drives hwdata to its reset value: the write was issued from flops on the clocked reset and landed in its own word with the data 0, which the host never wrote.
     - high
     - The slave takes hwdata into a register at the first hclk edge of the data phase and issues the write, or flips the request toggle, at the next edge from flops that hresetn clears at once. A write cut before that edge leaves the old word, and a later one writes the new word.
     - test=reset_host (hresetn in every clk_core cycle of the data phase of each of the three writes, the word old or new and both neighbours unchanged; it failed on the RTL of commit 4f7f4e9 with the word at 0)
   * - C3
     - A table write issued to the table shortly before rst_core_n falls landed while the host received ERROR, because its acknowledge left three clk_core cycles later. A write waiting behind a scheduler read at the fall could also reach the table from the clocked reset's two-cycle delay. With a fall just before an hclk edge, the acknowledge toggle could return to 0 before the slave saw core_up fall, so a waiting write that never landed would end with OKAY.
     - high
     - OKAY means the access took effect and ERROR that it had none. The scheduler drops a waiting table access as soon as rst_core_n falls, a table write is acknowledged at the clk_core edge that issues it, the slave takes a waiting acknowledge ahead of core_up, and the core half of the host crossing reset has a third flop, so the toggles hold until the slave has seen the core go down.
     - test=reset_core (rst_core_n at every clk_core edge from 3 before the address phase to 4 after the response, for writes issued at 7 edges around a scheduler read and once clear of it, 320 writes, each read back against its response; it failed on the RTL of commit 4f7f4e9 at 20 offsets). The near-edge race of the third flop is below the resolution of a zero-delay simulation and rests on the argument in the plan (Resets). Mutant 27 is discussed in the verification page
   * - C4
     - No test wrapped the rx_log ring index from 255 to 0, so a wrong wrap of the write pointer, the payload or the room check passed every test.
     - medium
     - A unit testbench of the decoder, rx_log, the AHB slave and the core port, driven with the model's decisions, wraps the ring three times with records straddling the wrap read and released, fills the ring and drops four frames, all against the model.
     - make rxlog-test in CI, and make rxlog-test-broken (the bench fails on a room check that ignores the wrap bits and on a payload that wraps at word 254)
   * - C5
     - The bench used 38.7 s of its 40 s in run final_pass on a loaded machine, so the tests of C2 and C3 would have passed the limit.
     - medium
     - Every delay in the bench is a constant and waits count clock edges, which avoids Verilator's slow path for computed delays, and idle slot waits were removed. No check was dropped. The retransmit run watches 8 macroticks of its last transmit slot instead of the whole slot.
     - bench time in every sign-off run (13.9 s in run release_1_0)
   * - C6
     - The register table gave RX_DROPS 15:0 as frames not logged, but a frame cut by an abort after its length was counted in neither RX_STATS nor RX_DROPS, so a host that saw a frame begin could not account for it (release 1.0).
     - low
     - Release 1.1 counts such a frame once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2, by a functional ECO on release 1.0's routed database. A frame cut before its first block still counts nowhere.
     - test=stream of the patched bench (X1 to X3; fails on release 1.0's RTL, run eco_first), the rx_log unit testbench's cut cases, the ECO's sign-off (run eco_signoff)
   * - C7
     - With all-zero input the detector locked on silence (every bin ties and bin 0 wins), returned to search after 16 sync decisions, and missed a frame whose preamble peak lay within one bin of 0 and was under way at that return. A receive slot after an idle slot missed SF6 frames starting 52 to 64 and 136 to 148 macroticks in, and the miss repeats every 21 windows at every SF and preamble length. A DC offset of 16 LSB on every input gave misses at SF8, and at SF6 and SF7 with a 15-symbol preamble (release 1.1).
     - high
     - Release 1.2 removes the limit, so preamble decisions are skipped in sync however many arrive, by a functional ECO on release 1.1's routed database. A lock on silence or a DC offset now lasts until a peak that is not preamble or the slot's end.
     - the model's sync sweep before and after (run sync_sweep), the RTL sweep at the edges of each miss, the frames Q6, Q7 and Q8 of the patched bench, inside the misses (they fail on release 1.1's RTL), the ECO's sign-off (run release_1_2)
   * - V1
     - A sync state entered on a DC offset of one chain, with zero on the other, lasts the whole slot once the limit is gone. Its skipped decisions still step the timing loop with a steady error, so the loop walks that chain away from the other, a chip within 64 SF6 windows, and a frame at equal gains then decodes with flagged codewords or is missed.
     - medium
     - Sync decisions after the 16th give a step of 0, so a long sync moves a chain by at most 16 steps (half a chip), as the limit did. A preamble has at most 15 symbols, so a lock on a frame loses no step. The step of a decision that returns to search is dropped, because the loop is held from then on (the RTL already did so, and the plan now says it).
     - the model's drift run in one slot of 384 quiet windows, six DC offsets on chain 0 (all received, two missed on release 1.1's rule), and the patched bench's frame after a DC offset on chain 0
   * - V2
     - Over a run of receive slots the dechirps run on, and search clears mu but keeps the sample that a negative wrap took. With a DC offset on one chain and exact zero on the other, that chain can trail the other by one sample more in each quiet slot. After 8 slots of 48 SF6 windows it trailed by 8 samples and a 2-word frame at equal gains was missed (release 1.1 trailed by 16 and missed two of the six offsets).
     - low
     - None in release 1.2. Release 1.4 makes the receive path inactive in the first clk_core cycle of every slot, so both dechirps restart their windows together at every slot start, also in a run of receive slots (the plan, Dechirp). It is a metal-only change on release 1.3 that takes one spare mux2.
     - the model's drift runs in 8 and in 64 quiet slots of 48 SF6 windows, with DC on either chain, on both in opposite directions and on neither (17 frames each, all received, make drift-sweep-model). Release 1.3's model misses 6 and 9 of them. A trial copy of it that places slot starts by sample, as the RTL does, misses 2 and 4, and those are the drift, the patched bench's frames V6, V7 and V8 (they fail on release 1.3's RTL, make drift-bench-rtl-1-3), the sign-off of release 1.4 (run release_1_4)
   * - M1
     - A spare flop given the nearest leaf of its domain can sit behind the wrong clock gate. In an FFT stack's channel the nearest clk_core leaf clocks the engine's read-data registers behind u_datapath_gate, which opens only during transforms (about 4,100 of 18,400 cycles at SF8), so a new flop there would miss most edges. The ARQ descriptor gates in the east are the same trap. The equivalence check compares D cones, not clock pins, so it would pass.
     - high
     - The clock of a used spare flop comes from a leaf under the same clock gate, or on the same ungated branch, as the registers that it joins or that read it, and the check of a metal-only change compares them. The spare-cell check prints, for each cluster, the nearest leaf of each functional clock with its load count and its clock gate.
     - make spare-own-checks (check-spares: the nearest-leaf table, 918 leaves traced to their clock ports, and its planted fault clock-open). From release 1.4 on, check-spares with the change file compares the clock of a taken spare flop with that of every register that it feeds or that feeds it. Release 1.4 takes no flop, so that comparison has run only on its planted fault taken-flop-clock and on one trial database
   * - M2
     - A used spare flop keeps RESET_B on its tie, so it is held in reset and Q stays 0 whatever the change needs.
     - medium
     - The plan gives the reset of each domain for a used spare flop (hresetn, the synchronized core reset, the synchronized converter reset) through a reset buffer with a free load, and no reset for a flop that drives an SRAM pin.
     - the plan, Spare flops; none until the first metal-only change
   * - M3
     - The spare buffer used as a sub-leaf took one flop's place on a full leaf, so the leaf, which the change touches, still drove 8 loads against the plan's rule of 7, and a diode on its longer net would take it to 9. The plan also said that no leaf had room, while release 1.3's new hclk leaf drives 4.
     - medium
     - The sub-leaf takes two flops off the leaf, which drops to 7 loads, and drives those two and the spare flop. The plan names the hclk leaves with room from release 1.3 on.
     - make spare-own-checks (check-spares: leaves with room near each cluster, 5 clusters for hclk and none for clk_core or clk_adc); the clock report of release 1.3
   * - M4
     - A flop moved onto a sub-leaf is clocked 0.08 to 0.09 ns later at fast, which costs hold on its D and SCD paths. With its clock-to-output and SCD hold at fast and 50 ps uncertainty, such a path can fail, and one flop could then need more delay cells than a cluster holds.
     - medium
     - Only flops whose fast hold slack exceeds 0.1 ns on D and on SCD move to a sub-leaf, so they need no delay cell.
     - the plan, Spare flops; none until the first metal-only change
   * - M5
     - The sub-leaf rule checked clk_core's skew in func only. clk_adc's input registers must see their clock within 1.0 ns at slow, hclk must match clk_core within 100 ps, and clk_scan spans all three trees in shift.
     - medium
     - The plan gives the arrival ranges of every tree at slow and fast from release 1.2's clock report and the latest leaf arrival each admits. The clk_adc port registers never move to a sub-leaf.
     - the plan, Spare flops; the clock report of release 1.3 (make spare-own-checks)
   * - M6
     - A spare flop stitched into the nearest chain could join a chain of another tree, which needs a lockup latch the plan rules out. Unused spare flops are in no chain, against the rule that every register is on clk_scan in shift.
     - medium
     - A used spare flop joins a chain only next to a flop of its own tree. An unused spare flop, whose clock pin is tied, is the one exception to the scan rule, and the scan checks leave out flops with a tied clock and count them.
     - make spare-own-checks (check-scan and the floorplan check, each printing the 50 spare flops that it leaves out)
   * - M7
     - D was measured to the clusters' target points, but legalization spreads a cluster's cells up to about 18 um in x and y, so a cell 247 um from a target can be 283 um from a placed spare.
     - low
     - D is measured from every logic cell to the nearest placed spare of each kind on the routed database, and is 300 um. The farthest is a spare flop, 272 um from an input buffer on the west edge.
     - make spare-own-checks (check-spares, every kind within 300 um)
   * - M8
     - The placement rule kept targets 30 um from every macro edge, which a point inside telemetry_buf meets.
     - low
     - Targets lie at least 30 um outside every macro's outline and 30 um inside the core edge.
     - make spare (the ECO stage prints every cluster point) and check-spares (every spare inside the core)
   * - M9
     - Text errors: the spare flop's cell name, 'release 1.3 changes no leaf load' beside the new hclk leaf, the count of nor2 in the alternative hand map of release 1.2, and no rule for a spare delay cell that a change takes for hold repair.
     - low
     - Corrected. A spare that a metal-only change takes for hold repair counts as a hold buffer in the split by cause from then on, and an unused spare never does.
     - make spare-own-checks (hold-split leaves the spare and tie cells out and counts them). From release 1.4 on, the hold split reads the change file and counts a spare taken for hold as a hold buffer (make drift-own-checks, with the planted fault spare-open). Release 1.4 takes no spare for hold, so that count has run only on its planted fault and on one trial database
   * - W1
     - The rule of release 1.4 listed what the restart clears (sample drop, chip counter, mu, pending step, multiplier sequence) but not the count of samples still needed for the next chip. A dechirp that kept that count after a negative wrap at the last chip of a slot would form its first chip of the next slot from one old and one new sample, one sample behind the other chain, which is the drift again. The Dechirp section also still said that m keeps the sample of an earlier wrap, with no exception for the slot start.
     - high
     - The RTL clears the count with the rest (every dechirp register that rx_active clears). The plan now names it, says that the first chip after the restart is formed from the first two samples taken after the slot start on both chains, and ends the kept wrap sample at the slot start.
     - the patched bench's frames V6, V7 and V8 after 8 quiet receive slots with DC on chain 0 (they fail on release 1.3's RTL, make drift-bench-rtl-1-3), the model's drift runs (make drift-sweep-model), the hand-map proof (make drift-hand-map)
   * - W2
     - The rule did not say what the detector does when rx_en falls in mid-frame and rises again in the same slot. If it stayed in the frame state, it would take decisions from restarted windows as data symbols.
     - medium
     - No change. The detector already takes its slot-start action whenever rx_active is low, so a fall of rx_en aborts a frame at once and returns to search. The plan now says so.
     - the plan, Frame synchronization; make restart-proofs (in CI): on the detector of releases 1.4 and 3.0 with every input free, proved unbounded, the cycle after rx_active is low is in search with no step, slip, symbol or frame start, and no symbol leaves before a new frame start; it fails with the abort taken off rx_active or off the slot start. No bench run pulses rx_en in mid-frame (release notes, Known weaknesses)
   * - W3
     - After a reset of clk_core alone in mid-slot the plan does not say which slot kind and number the core holds until the next slot number arrives from clk_adc. If the core handed over the entries of slot 1, a transmit entry there could send in another station's slot.
     - medium
     - Closed in release 3.1. The slot timer keeps the slot grid, the count, the slot in progress and hop_word through a core reset, and a slot that starts with nothing prepared is a free slot of kind 0. The core prepares again from the first slot start that it sees, and SLOT reads number 0 and kind 0 until then. The plan (Slot schedule) and the interface page (SLOT, Resets of one domain) state it. Releases 1.0 to 3.0 restart the slot timer on a core reset.
     - test=reset_core of release 3.1: rst_core_n for 20 clk_core cycles in mid-slot after SLOT was written to 1000; the slot in progress keeps its length (4,096 clk_adc cycles) and hop_word, the slot after it is idle with the same hop_word, at most one more is idle, and then each slot carries its table entry, hop word and continued number
   * - W4
     - The rule clears the decision-valid flag for one cycle. A transform that runs across the slot start would still hand a decision to the new slot's search if the flag were set again before its last bin.
     - low
     - No change. The flag is set again only when the next transform starts, so a transform in flight at the slot start gives no decision, and the search count, discard flag and sample drop are cleared at the slot start. The plan now says so.
     - the hand-map proof (decision_ok, seen0 and seen1 change with the rule, every other detector register keeps its next state); make restart-proofs (in CI): after rx_active is low no decision reaches the detector's outputs before a transform started after that cycle, proved unbounded with every input free, and it fails with the flag left set; no bench run places a slot start inside a transform on purpose
   * - W5
     - A frame whose last decision falls after the slot end is aborted, and the last decision comes 0.8, 1.7 or 3.7 macroticks after the last symbol ends (SF6, SF7, SF8).
     - low
     - No change. A frame never continues into the next slot (the plan, Frame synchronization), so the schedule must leave that time at the end of a receive slot. The plan gives the figure.
     - the plan; no bench run aims at the last macroticks of a slot
   * - W6
     - If the sample FIFO held its words while rx_active is low, the first window after a non-receive slot would begin with samples from the previous slot.
     - low
     - No change. The core reads the FIFO on every valid word whatever rx_active is, so nothing waits in it. The plan now says so.
     - the plan, Front end
   * - W7
     - A reset of clk_adc alone in mid-frame does not lower rx_active, so the dechirps splice samples from before the reset and from the restarted decimators into one window.
     - low
     - Not changed by release 1.4. The frame's CRC fails and the detector returns to search at the next non-preamble decision or slot start.
     - test=reset_adc resets clk_adc in the middle of a received frame and checks reception afterwards, but discards what the cut frame gave without checking it. Listed in the release notes, Known weaknesses
   * - W8
     - If SF changed between receive slots, a transform that runs across the slot start would take the new SF in mid-transform.
     - low
     - No change. SF is a field of CTRL, not a slot entry, so it changes only when the host writes it. The register table now says to change sf only while rx_en is low.
     - the register table (CTRL); no test
   * - G1
     - The read of telemetry_buf's port B into the encoder's word_data has a clock-to-output of 6.56 to 6.70 ns at slow, 6.9 ns with the 5% derate, against 7.6923 - 0.26 = 7.43 ns less setup and wire. No synthesis, sizing or retiming of logic shortens a macro arc.
     - high
     - The failing case did not occur. On release 1.4's RTL the read meets setup at slow with +0.146 ns, because the macro's setup window (0.325 ns) and the capture leaf's offset from the macro clock (0.13 ns) are smaller than the estimate assumed. The grade therefore keeps release 1.4's RTL, and the two-cycle read (word_data loaded at the second edge after the read, a multicycle path of 2 and its assertion) stays designed in the plan, not built, as the first change for any later change that takes this path below zero (the plan, Telemetry read in two cycles).
     - the grade's sign-off slack at slow on telemetry_buf's B_DOUT into word_data, +0.146 ns, the grade's worst path (runs g130_first, g130_clean and release_2_0); the path's margin in the plan's table of inherited margins
   * - G2
     - The constraints' bounds derived from the 115 MHz period would be copied: 8.4 ns on the Gray pointers and on rst_core_n and rst_adc_n, 17.1 ns on hresetn into clk_core. At 7.6923 ns a Gray pointer that advances on consecutive edges can then be captured with bits of two pointers, and a reset's assertion no longer reaches every stage within one core cycle. No limit sets these bounds, so a copied file would pass sign-off.
     - high
     - The grade's constraints compute every bound from the period: 7.4 ns for the crossings and the domain reset pins, 15.1 ns for hresetn into clk_core, 7.7 ns for the AHB ports and 3.45 ns for the control-frame stream. The plan states them (Bounds from the clk_core period).
     - constraints/mdm_top_130_func.sdc computes the bounds from the period and prints them when it is read (7.4 ns, 15.1 ns, 7.7 ns, 3.45 ns); sign-off's sdc, constrained and crossings checks pass on mdm_top_130 with them (runs g130_first, g130_clean and release_2_0)
   * - G3
     - The bench's fast clk_adc rate of 13.1 ns is derived from 115 MHz. At 7.6923 ns the bound is 12 x 7.6923 / 8 = 11.54 ns, so a run reusing 13.1 ns never tests the grade's limit, and a pipeline stage in the dechirp moves the bound again.
     - medium
     - The grade's fast rate is derived from the grade's RTL (cycles per sample at a window boundary times the period over 8, plus about 0.5%), which gives 11.6 ns for release 1.4's RTL. The grade's design file carries its clocks and plusargs (the plan, Bench at both grades).
     - make g130-bench (12 runs at 7.6923 ns, 10 of them with clk_adc at 11.6 ns), in CI. The RTL's own bound is 11 cycles a sample, one below the plan's 12, because the dechirp is busy for 10 edges a chip: make g130-bench-rtl-bound (10.5 ns) and make g115-bench-rtl-bound (11.9 ns) each see a run just below it fail on the dechirp's sequence assertion (run g130_probe, in CI). The failing case above does not fail: make g130-bench-slow-adc expects the run at 11.5 ns to fire the assertion, the run passed, and the target stays a listed miss outside CI, as does make g115-bench-slow-adc at 13.0 ns (the verification page, Speed grades). No run lies between 11 and 11.96 cycles a sample.
   * - G4
     - The floorplan script sizes the core from the synthesized area at 53%, and the floorplan check holds 53 +/- 0.5%. With the outline fixed the grade's netlist can grow by only about 11,600 um2 before the check fails, and with the core sized again any growth moves pins and macros, and about 7,800 um2 takes the die past the 2,370,000 um2 goal.
     - medium
     - The grade takes release 1.0's core and die as fixed values (FIXED_CORE_SIZE). Its utilization at start is reported beside 52.94%, not held to 53%, and the first synthesis at the new clock is compared with release 1.0's area before placement.
     - utilization at start 52.89% on release 1.0's core, against release 1.0's 52.94% (run g130_first); make g130-check-floorplan (die, core, every macro and every pin equal to release 1.0's floorplan; it fails with hop_table moved in memory, make g130-check-floorplan-broken); frozen check of mdm_top_130 (ports, pins, pin order and outline against release 1.4's final database, runs g130_first, g130_clean and release_2_0)
   * - L1
     - A clock gate on clk_adc. The clock tree stage builds clk_adc from four fixed levels (inv_8, buf_16, inv_16, buf_16) and a gate's own subtree of buffers only. A gate of 2 to 8 flops joins at level 2, so its registers see one inversion and are clocked on the falling edge, and the tree's parity check counts only the main tree. A gate of 65 to 512 flops joins at level 4 and adds a fifth level above every clk_adc sink, about 0.12 to 0.17 ns at slow, which takes the converter input registers (0.857 to 0.947 ns) past 1.0 ns.
     - high
     - clk_adc gets no new gate. It carries 5.3% of the clock network's power in release 1.4 (run power_breakdown). The clock tree stage stops when a gate is clocked from anything but the clk_core or hclk mux, and counts the inverters on every sink's own path, gated subtrees included.
     - the clock tree stage's gate and edge rules (CTS_GATE_RULES); scripts/check_clock_gates.py on mdm_top-lp after the clock tree stage and on its final database (all 7,301 register clock pins on a rising edge, none of the 36 gates on clk_adc), which fails on a planted inverter and a planted clk_adc gate; the clock report (clk_adc insertion at most 0.962 ns at slow); the sign-off's gate-level runs on the synthesized and final netlists, 24 of 24 (run lp_first)
   * - L2
     - A gate inside another gate's tree. The clock tree stage puts every load of a gate's output at level 0, so an inner gate's clock pin is treated as a leaf. A unit-level gate on an FFT engine would put u_datapath_gate below it, and those registers would gain the inner gate and three buffers, about 0.8 ns, taking clk_core's latest sink past 2.7 ns and its skew to about 1.0 ns. A unit-level gate on the ARQ does the same to the 16 descriptor gates.
     - high
     - No gate sits in another gate's tree. A bank that needs two conditions gets one gate whose enable covers both. The FFT and ARQ descriptor gates stay the only gates of their registers, and the ARQ's new gate takes only registers outside the descriptors.
     - the gate proof tool's structure check (a gate clocked from another gate stops it); the clock tree stage's gate rule; scripts/check_clock_gates.py (no gate clock pin driven from a gated tree), which fails on a planted nested gate; the clock report's skew and insertion per domain with gated sinks counted: clk_core 0.490 and 2.305 ns at slow, within 0.6 and 2.7 ns but with half the skew margin of release 1.4 (run lp_first)
   * - L3
     - No room for an antenna diode under a small gate. The tree builder fills a gate's leaves evenly, so a gated tree whose sinks are a multiple of 8 has every leaf full, and the leaf-move script only moves a flop to a leaf below the same gate. A diode on one of them then stops the stage with no leaf that has room, as on hclk_tree_0_11_x in release 1.2.
     - medium
     - Every gated tree keeps one leaf with a load free for a diode. The clock tree stage adds a leaf to a gated tree whose leaves would all be full (CTS_GATE_FREE_LOAD).
     - scripts/check_clock_gates.py (a leaf with room on every gated tree), which fails on a planted full tree: 36 gated trees with room after the clock tree stage and on the final database (run lp_first); the antenna rounds of the first routed mdm_top-lp inserted 10 diodes in the route stage and 9 in the timing ECO, moved no flop and left no antenna violation (run lp_first)
   * - L4
     - The transmit power figure cannot come from the bench's transmit runs. The workload is one SF8 receive slot that checks TX_STATS is 0, so the encoder and chirp generator are idle throughout, every bench run that sends a frame passes +adc_ns=13.1, and the power check refuses a clock faster than the constraints' 39.0625 ns.
     - medium
     - A second sign-off configuration (signoff/mdm_top_lp_tx.toml) differs from mdm_top-lp's only in its workload, the bench's retransmit run with clk_adc at 39.0625 ns, chosen over sf7 for its share of clk_core edges in transmit slots (21.3% against 12.1%) and its length (1.9 ms against 22.9 ms). Its power check runs on release 1.4 and on mdm_top-lp.
     - the power check of that configuration on release 1.4 (36.97 mW, 1,882 us with 21.3% of clk_core edges in transmit slots, from the run's log; run power_breakdown) and on mdm_top-lp (make lp-tx-power, 14.19 mW, run lp_first)
