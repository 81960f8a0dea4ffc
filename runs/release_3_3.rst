Run release_3_3: release 3.3, the core's answers at rst_core_n mended
=====================================================================

Release 3.3 is release 3.2 with the cause of its answer fault mended in the core (the release notes, Release 3.3). It was built from synthesis to the GDS in the working build, whose lp33 folder was new, and judged there by the parts of ``make signoff-lp33`` run one by one. The machine ran other work beside it (benches, proofs, a CI dry run), so its times are not figures of the design.

How the run went
----------------

* Before the flow, on copies of the sources: the bench with the new test passed 12 runs (17 of 17 items) on the new RTL, and on release 3.2's RTL the wait-state test failed on the nine listed reads (5, 6 and 7 wait states for a core register, RELEASE and a table, where the interface page gives 4, 5 and 6). The table testbench passed on release 3.3 and failed on release 3.2 on the four listed mixes. The answer, crossing and rx_log pointer reset testbenches, the gate proofs (16 of 16 both ways), the latency proof and the four-state reset run with their planted faults passed. Coverage was 98.00% of lines and 94.72% of branches, and 27 of 30 and 17 of 20 mutants were caught, with the same six survivors as release 3.2.
* The first bench on the new RTL gave a RELEASE read 6 wait states. Its acknowledge had left the ARQ's register one edge after the pop, at a clk_core edge between two hclk edges, so the extra edge of a core answer cost a whole hclk cycle. The ARQ now hands the report over in the cycle of its pop, without a register, and the core port's answer register is the only one.
* The first crossing check, on the repaired database, failed on the common reset entry: u_core_clocked now samples the units' reset on clk_core, so no crossing from rst_core_n reaches it. Commit 0dfbf25 moves that sampler's entry to signoff/mdm_top.resets_pin.toml for releases 1.0 to 3.2. The check then passed 17 of 17 on release 3.3 and 18 of 18 on release 3.2's final database.
* The first route (flow/route.tcl) stopped in its antenna repair. Detailed routing left violations on fft1_pong's A_CLK, whose leaf clk_core_tree_0_16_x was a full sg13g2_buf_8 leaf under a full parent, and no leaf with the same cells to the root had room. A second route with a fallback to any leaf of the same depth moved four flops up to 1,907 um away and still ran out of leaves, because the pin drew five diodes in one round. The third route (flow/route_room.tcl, commit 63e2609) gave the pin a leaf of its own, hung from clk_core_tree_1_3_x with its five diodes, moved one leaf buffer to make room for a diode on that parent in the next round, and ended with no antenna violation.
* The timing ECO routed 204 nets again and the slew ECO found no input pin over its limit.

::

   ERROR: no leaf of the tree of clk_core_tree_0_16_x has room for a flop
   built clk_core_tree_0_16_macro on clk_core_tree_0_16_x_macro for fft1_pong.g_256x32.u_macro with 5 diodes, fed from clk_core_tree_1_3_x
   moved clk_core_tree_0_23 from clk_core_tree_1_3_x to clk_core_tree_1_7_x, 276.6 um from its new driver, to make room for a diode
   ECO: no input pin over its slew limit

.. list-table:: Release 3.3's flow against release 3.2's (slow corner, flow's own figures; run release_3_2 for release 3.2)
   :header-rows: 1

   * - Stage
     - Release 3.3
     - Release 3.2
   * - clock tree: clk_core setup
     - +0.039 ns
     - +0.332 ns
   * - global routing: overflow, clk_core setup, hold at fast
     - 0, +0.080 ns, +0.051 ns
     - 0, +0.003 ns, +0.050 ns
   * - before the timing ECO: setup, hold
     - +0.396 ns, -0.073 ns
     - +0.311 ns, -0.047 ns
   * - slew ECO
     - nothing over the limit
     - nothing over the limit

Sign-off
--------

The whole sign-off run with --record (``signoff run signoff/mdm_top_lp33.toml -j 12 --record``, from 03:47 on commit 63e2609) ended with SIGNOFF PASS: 30 checks passed (goals 7 of 7 with both power goals, frozen 4 of 4 against release 1.0, crossings 17 of 17, DRC with the kit's extra rules in 6,861 s, gate-level runs 24 of 24, LVS 13 of 13), rebuilt, levels, faults and record not applicable. Its figures went into runs/signoff.csv (commit 217cb2e). The ``--release`` run (``signoff run signoff/mdm_top_lp33.toml --release -j 12``, from 05:39) reached its record check after that row was committed and ended at 06:09 with SIGNOFF PASS, 31 checks passed and nothing open (DRC without the kit's extra rules, which the release command leaves out at this size).

::

   SIGNOFF PASS mdm_top-lp33: 31 passed; not applicable: rebuilt, levels, faults

::

   SIGNOFF PASS mdm_top-lp33: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Release 3.3 against release 3.2 (runs release_3_3 and release_3_2)
   :header-rows: 1

   * - Figure
     - Release 3.3
     - Release 3.2
   * - setup at slow, hold worst
     - +0.364 ns, +0.040 ns
     - +0.309 ns, +0.034 ns
   * - power on the workload, clock group
     - 16.26 mW, 4.36 mW
     - 16.31 mW, 4.38 mW
   * - power on the transmit run
     - 13.44 mW
     - 13.47 mW
   * - hold buffers
     - 640, 10,450.9 um2, 1.17%
     - 657, 10,728.5 um2, 1.20%
   * - logic cells, placed cells
     - 43,235 (synthesis), 56,859
     - 43,626 (synthesis), 57,229
   * - clock skew (sign-off), static IR drop
     - 0.320 ns, 0.034%
     - 0.394 ns, 0.038%
   * - clk_adc insertion at slow (own clock report)
     - 1.020 ns
     - 1.006 ns
   * - coverage, mutants
     - 98.00% and 94.72%; 27 of 30 and 17 of 20
     - 97.93% and 94.74%; 27 of 30 and 17 of 20

The own checks (``make lp33-own-checks``) passed with their planted faults: views 63 of 63, floorplan, the latency proof and four-state run, the bench on release 3.2's RTL (9 of 9 lines), the rx_log pointer reset testbench (2 of 2), the answer, table and crossing reset testbenches, the table testbench on release 3.2's RTL (4 of 4 lines), the gate proofs (16 of 16 both ways) with release 1.4's gates failing, the clock gate rules after the clock tree stage and on the final database, the hold split (640 buffers, 10,450.9 um2, 1.17%: SRAM pin 91.1%, scan shift 8.9%), the spares (49 clusters, 23 of 23) and the scan check (23 of 23). The clock report failed on clk_adc's insertion, as signoff/pending lists (lp33_clk_adc_insertion). The transmit run's power was 13.439 mW.

::

   func   slow   clk_adc     1528     0   0.876   0.917   1.020   0.144       -       -  insertion 1.020 > 1.0 of the local clk_adc tree

Release 1.0's structural check (``make check-structure``), run by hand on release 3.3's synthesized netlist, failed on 11 items: the three crossing registers that it failed on for releases 3.1 and 3.2, and the enable flops of the eight SRAM ports on clk_core, which release 3.3 clears from core_late_q instead of the sampler that the check's rule names.

A clean clone of commit 211f96f ran ``bash .ci/run`` to the end with exit code 0 in 1,781 s, with an empty HOME, beside the flow.

Not run or not met
------------------

* No clean clone ran ``make signoff`` for release 3.3, and the stages ran in the working build, not in an emptied folder. runs/release_3_3.sha256 takes release 3.3's DEF and netlist lines from this one build, and release 3.2's from run release_3_2.
* Only release 3.2's and 3.3's databases were in the working build, so neither the release check nor the sign-off of releases 1.0 to 3.1 ran again. Their configurations changed only by moving u_core_clocked's crossing entry into its own file, which they all include, and only release 3.2's crossing check was run after that change (18 of 18).
* The own clock report fails on release 3.3's clk_adc tree (1.020 ns at slow against 1.0 ns).
* The bench takes more than the 40 s of run time that the sign-off aims at (74 to 87 s).
* The surviving mutant of release 3.2's RTL (the test-mode leg of xh_host_next_n) still has no better test.
