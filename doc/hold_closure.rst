Hold closure
============

mdm_top meets hold in both modes (func and shift) at the slow, typical and fast corners, with 50 ps of hold uncertainty, extracted parasitics and 5% derates on cells and wires, and it does so with 1.12% of the standard-cell area in hold buffers. This page tells you where hold was hard, how it was closed, what it cost, and what is left for the chip. Every figure comes from release 1.0, built and signed off from a clean checkout by run release_1_0, unless a row names another run.

Where hold is hard
------------------

Four kinds of path set the hold buffers in this block.

SRAM input pins
   The macros need 0.37 to 1.2 ns of input hold at the slow corner. Their clock pins are balanced with the registers that drive them, as the plan sets it, because an offset built from buffers would be about twice as large at the slow corner as at the fast one and would break the 0.6 ns skew target alone. The launching register's clock-to-output delay does not cover the larger hold values, so most SRAM inputs get a delay cell (sg13g2_dlygate4sd3_1).

Two-port macros between the hclk and clk_core trees
   Port A of telemetry_buf and rx_log is clocked by hclk and port B by clk_core, and synchronous paths run between the two domains in both directions. The hclk root is delayed with the same buffer type as the clk_core trunk, so the two trees match within 100 ps at the slow and the fast corner. The mismatch counts as skew on every path between the two trees, so it is measured at every corner (see the table under What it cost).

clk_adc input registers against the pin
   The converter inputs are held only 1.0 ns after the clk_adc edge at the pin, and the input registers see their clock one insertion delay later. clk_adc is therefore a short local tree, under 1.0 ns at the slow corner, and its ports are timed against the pin.

Scan shift across the trees
   In mode shift, clk_scan clocks every register and SRAM through the three clock muxes, one at the root of each functional tree, and reaches them through a balanced branch from the south edge centre. Chains never leave one tree, but the functional paths between the trees are still timed in shift, because the scan flops' D checks carry no scan-enable condition. Their hold is closed with the rest.

How it was closed
-----------------

Hold is repaired three times, each with a margin of 50 ps above the 50 ps uncertainty. The flow loads the slow and fast corners together and times both modes at once from one merged constraint file (flow/merged.sdc), in which scan_en and test_mode are left free, so shift paths get their hold repair with the functional ones. The typical corner lies between the two and is not repaired on its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Wires
     - What it repairs
   * - after the clock trees
     - flow/cts.tcl
     - placement estimates, propagated clocks
     - setup first, then hold with HOLD_SLACK_MARGIN (0.05 ns)
   * - after global routing
     - flow/grt.tcl
     - global-route estimates
     - setup, then hold with the same margin, routed again incrementally
   * - ECO on the routed database
     - flow/eco.tcl
     - the slow and fast SPEF extracted from the routed database
     - capacitance and slew with a 10% margin, hold with ECO_HOLD_MARGIN (0.05 ns), then setup; new and moved cells are legalized and only their nets are routed again

The timing ECO is a scripted stage (make timing-eco) on the filled database, so make rebuilds it from the committed files. The 50 ps margin covers the difference between the flow's view, with both corners loaded, and sign-off, which times one corner at a time with its own extraction. In run release_1_0 the worst hold slack was +0.039 ns, at the fast corner on the scan input path from u_fft1.out_a[10] into fft1_pong.wdata_q[21]/SCD, which the ECO had repaired to +0.051 ns in its own view. In run outline_signoff it was +0.032 ns, on rx_log.a_addr_q[4] into the macro's A_ADDR pin, because the ECO of that database moved a flop off the macro's clock leaf to make room for an antenna diode and routed the leaf again after its hold repair (runs/outline_pass.rst). The route stage now makes that move in its antenna rounds, before the last detailed route, so the ECO's repair sees the final leaf (runs/leaf_move.rst). The functional ECOs repair hold to the same margin in their repair stages. Release 1.1's added one hold buffer (618 in all). Release 1.2's added one on the scan input of fft1_pong.wdata_q[21], the worst path above, which its view put at +0.049 ns, so the worst hold slack of release 1.2 is +0.042 ns, on the scan input from u_fft0.b_q[19] into fft0_ping.wdata_q[26]/SCD, with 619 hold buffers, 1.12% of the cell area (run release_1_2). Release 1.3's repair stage added three on rx_log's address pins for the new hclk leaf, and its worst hold slack stays +0.042 ns on the same path, with 622 hold buffers, 1.13% of the cell area (run release_1_3). Release 1.4 is a metal-only change and has no repair stage. It routes 4 nets again and adds no cell, its worst hold slack stays +0.042 ns on the same path, and its new mux2 has 0.56 ns of hold slack at fast on its worst path (run drift_first). A later metal-only change that needs hold repair takes a spare delay cell or buffer for it, named with use hold in its change file (ECOs, Metal-only changes).

What it cost
------------

The hold buffers are the cells that repair_timing -hold inserted (instances hold<N>). scripts/hold_split.py lists them in the routed database, finds every endpoint that each one serves, and splits the area by the plan's rule: a buffer on a path into an SRAM pin counts as SRAM pin, one on a path into a scan input as scan shift, and any other as the domain pair of its launch and capture clocks. A buffer that serves endpoints of more than one cause goes to the first of these, so the causes sum to the total.

.. list-table:: Hold buffers by cause, run release_1_0 (``make hold-split``)
   :header-rows: 1

   * - Cause
     - Area (um2)
     - Share
   * - SRAM pin
     - 9,438.5
     - 93.7%
   * - scan shift
     - 636.9
     - 6.3%
   * - domain pair
     - 0
     - 0%
   * - total
     - 10,075.4 (617 sg13g2_dlygate4sd3_1)
     - 1.12% of the standard-cell area of 898,529 um2, against a limit of 8%

Every hold buffer is a delay cell. The domain pairs need none: the paths between hclk and clk_core meet hold through the matched trees and the launching registers' clock-to-output delay, and the clk_adc crossings have their hold checks dropped under the bounded max delay that the plan states for them.

The ECOs add hold buffers only in their repair stages. In run release_1_3 the hold split of ``make spare-own-checks`` gave these figures for release 1.3, beside release 1.2's from run release_1_2. From release 1.3 on the split leaves the spare and tie cells out of both the hold buffers and the standard-cell area, and prints how many it left out: 850 spares (100 of them delay cells and 100 buffers) and 250 ties, 13,517.3 um2.

.. list-table:: Hold buffers by cause, run release_1_3 (``make spare-own-checks``) against run release_1_2
   :header-rows: 1

   * - Cause
     - Release 1.3 (um2)
     - Share
     - Release 1.2
   * - SRAM pin
     - 9,487.5
     - 93.4%
     - 9,438.5, 93.4%
   * - scan shift
     - 669.5
     - 6.6%
     - 669.5, 6.6%
   * - domain pair
     - 0
     - 0%
     - 0
   * - total
     - 10,157.0 (622 sg13g2_dlygate4sd3_1)
     - 1.13% of 899,962 um2
     - 10,108.0 (619), 1.12% of 899,823 um2

In run drift_first the hold split of ``make drift-own-checks`` gave release 1.4 the same 622 hold buffers as release 1.3. From release 1.4 on the split reads the change file. It counts a spare taken for hold as a hold buffer, split by cause like the others, and one taken for logic apart from them, and fails when a spare listed for hold is not wired in (its planted fault spare-open). Release 1.4 takes no spare for hold and one for logic, spare_28_mux2_0 (18.1 um2), which now counts in the standard-cell area, and leaves out the other 849 spares and the 250 ties (13,499.1 um2).

.. list-table:: Hold buffers by cause, run drift_first (``make drift-own-checks``) against run release_1_3
   :header-rows: 1

   * - Cause
     - Release 1.4 (um2)
     - Share
     - Release 1.3
   * - SRAM pin
     - 9,487.5
     - 93.4%
     - 9,487.5, 93.4%
   * - scan shift
     - 669.5
     - 6.6%
     - 669.5, 6.6%
   * - domain pair
     - 0
     - 0%
     - 0
   * - total
     - 10,157.0 (622 sg13g2_dlygate4sd3_1)
     - 1.13% of 899,980.5 um2
     - 10,157.0 (622), 1.13% of 899,962.4 um2

Release 2.0 (mdm_top_130) is a new implementation, so its hold buffers come from its own repair and timing ECO stages at 130 MHz, by the same rules and the same 50 ps margin. The period does not enter a hold check, and the split is close to release 1.4's. The split leaves out its 799 spares and 235 ties (12,706.2 um2).

.. list-table:: Hold buffers by cause of release 2.0, run release_2_0 (``make g130-own-checks``)
   :header-rows: 1

   * - Cause
     - Release 2.0 (um2)
     - Share
   * - SRAM pin
     - 9,373.2
     - 93.8%
   * - scan shift
     - 620.5
     - 6.2%
   * - domain pair
     - 0
     - 0%
   * - total
     - 9,993.7 (612 sg13g2_dlygate4sd3_1)
     - 1.11% of 897,614.5 um2

Release 3.0 (mdm_top-lp) is a new implementation at 115 MHz, so its hold buffers come from its own repair and timing ECO stages by the same rules and margin. It has more of them, 740 against release 1.4's 622. Its clk_core sinks spread wider (skew 0.490 ns at slow against 0.249 ns), because most of them sit behind gates and the ungated leaves that remain gather sinks from farther apart, which widens the hold windows at the SRAM pins and in shift. The split leaves out its 816 spares and 240 ties (12,976.6 um2). The one domain-pair buffer (hold19014) sits on a functional data input whose worst hold is in shift mode, where both of its ends run on clk_scan.

.. list-table:: Hold buffers by cause of release 3.0, run lp_first (``make lp-own-checks``)
   :header-rows: 1

   * - Cause
     - Release 3.0 (um2)
     - Share
   * - SRAM pin
     - 9,732.4
     - 80.5%
   * - scan shift
     - 2,335.1
     - 19.3%
   * - domain pair (clk_scan to clk_scan)
     - 16.3
     - 0.1%
   * - total
     - 12,083.9 (740 sg13g2_dlygate4sd3_1)
     - 1.36% of 888,488.1 um2

Release 1.3's repair stage added three hold buffers, on rx_log's address pins, because the new hclk leaf clocks four of the address flops at 1.739 ns at slow, 0.148 ns before the macro's A_CLK (1.887 ns), where release 1.2 clocked them at 1.832 to 1.868 ns against 1.871 ns. Release 1.2's repair stage added one, on the scan input that was release 1.1's worst hold path, which release 1.1's database left 1 ps under the flow's 50 ps margin in the flow's own view. The release notes give the earlier splits.

.. list-table:: Clock trees, run release_1_0 (``make clock-report``, SRAM clock pins included)
   :header-rows: 1

   * - Mode, corner
     - Domain
     - Skew (ns)
     - Insertion, max (ns)
   * - func, slow
     - clk_core, hclk, clk_adc
     - 0.248, 0.093, 0.091
     - 2.007, 1.871, 0.947
   * - func, typical
     - clk_core, hclk, clk_adc
     - 0.181, 0.074, 0.073
     - 1.348, 1.229, 0.632
   * - func, fast
     - clk_core, hclk, clk_adc
     - 0.164, 0.063, 0.063
     - 0.976, 0.872, 0.451
   * - shift, slow, typical, fast
     - clk_scan
     - 0.248, 0.194, 0.164
     - 1.917, 1.285, 0.933

The mean hclk latency is 0.022, 0.032 and 0.028 ns below that of clk_core at the slow, typical and fast corners. The integration notes give the clock trees of release 1.4 under Sign-off figures.

Worst setup and hold
--------------------

Setup and hold of each mode and corner, with the endpoint, from run release_1_0 (written by scripts/slack_table.py from the report of its --release run, which judged the same database as its whole run).

.. list-table:: Worst slack by mode, corner and check, run release_1_0 (change against run outline_rebuild, which reproduced run outline_signoff)
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Change (ps)
     - Startpoint
     - Endpoint
   * - func
     - slow
     - setup
     - +0.389
     - +0
     - u_dechirp0.u_multiplier.product[1]
     - u_dechirp0.wr_data[15]/D
   * - func
     - slow
     - hold
     - +0.168
     - +3
     - slot_table.wdata_q[22]
     - slot_table.g_256x32.u_macro/A_DIN[22]
   * - func
     - typ
     - setup
     - +2.197
     - +0
     - cf_ready
     - u_decoder.u_queue.entry_data[198]/D
   * - func
     - typ
     - hold
     - +0.102
     - +1
     - rx_log.a_addr_q[6]
     - rx_log.g_256x32.u_macro/A_ADDR[6]
   * - func
     - fast
     - setup
     - +3.039
     - -0
     - cf_ready
     - u_decoder.u_queue.entry_data[65]/D
   * - func
     - fast
     - hold
     - +0.039
     - +8
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD
   * - shift
     - slow
     - setup
     - +20.425
     - -2
     - rst_core_n
     - u_reset_ctrl.u_core_up_host.sync_stage1_q/D
   * - shift
     - slow
     - hold
     - +0.247
     - +0
     - u_fft0.pong_read_q[19]
     - fft0_ping.wdata_q[19]/SCD
   * - shift
     - typ
     - setup
     - +22.274
     - -1
     - rst_core_n
     - u_reset_ctrl.u_core_up_host.sync_stage1_q/D
   * - shift
     - typ
     - hold
     - +0.127
     - -3
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD
   * - shift
     - fast
     - setup
     - +23.249
     - +0
     - cf_ready
     - u_decoder.u_queue.entry_data[65]/D
   * - shift
     - fast
     - hold
     - +0.039
     - -4
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD

What is left for the chip
-------------------------

* The offset between hclk and clk_core at the block's pins. The block times the two as one synchronous pair with aligned edges at its pins, and its own trees match within the figures above. Any offset that the chip leaves between the two nets adds directly to the skew of every path between the domains and at both two-port macros. Report the offset at each corner, because it has to be added to the block's timing. An offset with hclk late eats into the hold slack of the clk_core to hclk paths, and one with hclk early into that of the hclk to clk_core paths.
* Drive and load. Every port is timed as if driven by, and driving, one sg13g2_buf_4 about 100 um away (20 fF on an output). A faster driver at a clk_adc input or a lighter load at an output changes the hold of the port registers.
* The SRAM views of the fast corner are characterized at -55 C, and the standard cells at -40 C. The fast corner therefore mixes two temperatures. The SRAM input hold values at -40 C are not available in the kit, so the block's SRAM hold at the fast corner rests on the -55 C views.
* The 50 ps hold uncertainty covers the block's own jitter and variation only. Any extra uncertainty that the chip applies to its clocks at the block's pins must be checked against the slack above.
