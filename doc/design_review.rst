Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each worked concrete cases through it and reported only faults that a failing case could show. A second reading of the plan and the requirements added the cases P1 to P5, and work on the specification and its tests added S1 to S5. The plan was changed as the table says, and each row names the test or run that covers it. The bench runs are named by their plusargs (for example test=reset_core), and the scripts and checks are described in the verification page.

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
     - hresetn resets the hclk flops directly and its release is timed as an AHB input. The flops that feed SRAMs and the request crossing use a clocked reset, and the slave adds wait states until it ends.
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
     - Every flop that feeds SRAM input flops or the host-to-core crossing is cleared by a reset whose assertion is also clocked, and the planned release timing is kept.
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
