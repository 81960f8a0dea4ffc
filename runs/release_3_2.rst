Run release_3_2: release 3.2, mdm_top-lp with three more RTL repairs
=====================================================================

Release 3.2 is release 3.1 with three faults of its RTL repaired (the release notes, Release 3.2). It was built from synthesis to the GDS by release 3.1's stages in the working build, whose lp32 folder was new, and judged there by ``make signoff-lp32``'s parts run one by one. The working build also held release 1.0's database, which a ``make drift`` started beside it built and which was stopped after release 1.0, since release 3.2's frozen check reads release 1.0's database. The machine ran other work beside it (benches, a CI dry run), so its times are not figures of the design.

How the run went
----------------

* Before the flow, on copies of the sources: the bench with release 3.1's tests passed its 12 runs on the new RTL, the gate proofs passed 16 of 16 and failed 16 of 16 with the enables held low, the latency proof and the four-state reset run passed with their planted faults failing, and the new tests failed on release 3.1's RTL on every listed line (``make lp32-bench-rtl-3-1``: 8 of 8, ``make lp32-unit-tests``: 1 of 1 and 5 of 5).
* The first flow (build inputs of commit 3831012, before the bench patch) ran from synthesis at 17:26 and stopped in detailed routing at 18:19. Global routing's antenna repair had put a diode on u_decoder_u_log_gate_u_cell_tree_1_1_x, a trunk net of the decoder's log gate tree that already drove eight leaf buffers, and the route stage, which moves a flop to another leaf of the same depth, found no other net of that tree at that depth with room.
* The fix (flow/clock_fanout.tcl, commit b1b5a7f, release 3.2 only) copies the driver of such a net, feeds the copy from the same net, and moves the half of the sinks farther from the diode onto it. It ran on the database of global routing, and the flow went on from detailed routing at 18:45.
* The slew ECO found no input pin over its slew limit, so it left the database as it was.
* The first whole sign-off run failed the crossing check on 15 of 17 items: the common reset entry named release 3.1's converter reset synchronizers, which release 3.2 no longer has, and release 3.2's own entry gave the sequencer's reset the synchronizer scheme. Commit 735908a moves those synchronizers to an entry of their own for releases 1.0 to 3.1 and gives the sequencer's reset the scheme other with its reason. The check then passed 17 of 17, and that run was stopped.

::

   ERROR: no leaf of the tree of u_decoder_u_log_gate_u_cell_tree_1_1_x has room for a flop
   clock_fanout: 1 clock nets over the fanout limit of 8 with a diode
   clock_fanout: u_decoder_u_log_gate_u_cell_tree_1_1_x now drives 5 loads and its copy u_decoder_u_log_gate_u_cell_tree_1_1_fanout drives 4
   ECO: no input pin over its slew limit

.. list-table:: Release 3.2's flow against release 3.1's (slow corner, flow's own figures; run release_3_1 for release 3.1)
   :header-rows: 1

   * - Stage
     - Release 3.2
     - Release 3.1
   * - clock tree: clk_core setup
     - +0.332 ns
     - +0.041 ns
   * - global routing: overflow, clk_core setup, hold at fast
     - 0, +0.003 ns, +0.050 ns
     - 0, +0.005 ns, +0.050 ns
   * - before the timing ECO: setup, hold
     - +0.311 ns, -0.047 ns
     - -0.575 ns, -0.089 ns
   * - timing ECO
     - 81 hold buffers, 292 nets routed again
     - 54 hold buffers
   * - slew ECO
     - nothing over the limit
     - one buffer at hop_table's enable

Sign-off
--------

The whole sign-off run with --record (``signoff run signoff/mdm_top_lp32.toml -j 8 --record``, from 20:01 on commit 735908a) ended with SIGNOFF PASS: 30 checks passed (goals 7 of 7 with both power goals, frozen 4 of 4 against release 1.0, crossings 17 of 17, DRC 3 of 3 with the kit's extra rules in 8,049 s, gate-level runs 24 of 24, LVS 13 of 13), rebuilt, levels, faults and record not applicable. Its figures went into runs/signoff.csv.

The ``--release`` runs (``-j 6``) were started beside it, so that both would end in the session. The first, from 20:01, passed 30 checks and failed the record check alone: runs/signoff.csv had no row of mdm_top-lp32 yet. The second, started at 21:19 in the hope that the row would be there when it reached that check, failed the same way at 22:15, because the whole run's extra DRC groups ran until then. A third, with ``-j 14``, started at 22:15 after the row was committed, ended at 22:41 with SIGNOFF PASS, 31 checks passed and nothing open, in 1,547 s (DRC without the kit's extra rules, which the release command leaves out at this size).

::

   SIGNOFF PASS mdm_top-lp32: 30 passed; not applicable: rebuilt, levels, faults, record
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mdm_top-lp32: run once with --record, and commit it

.. list-table:: Release 3.2 against release 3.1 (runs release_3_2 and release_3_1)
   :header-rows: 1

   * - Figure
     - Release 3.2
     - Release 3.1
   * - setup at slow, hold worst
     - +0.309 ns, +0.034 ns
     - +0.020 ns, +0.035 ns
   * - power on the workload, clock group
     - 16.31 mW, 4.38 mW
     - 16.26 mW, 4.41 mW
   * - power on the transmit run
     - 13.47 mW
     - 13.44 mW
   * - hold buffers
     - 657, 10,728.5 um2, 1.20%
     - 637, 10,402.0 um2, 1.16%
   * - logic cells, placed cells
     - 43,626 (synthesis), 57,229
     - 43,182, 56,731
   * - static IR drop, worst rail
     - 0.038%
     - 0.044%
   * - clk_adc insertion at slow (own clock report)
     - 1.006 ns
     - 1.048 ns
   * - coverage, mutants
     - 97.93% and 94.74%; 27 of 30 and 17 of 20
     - 97.75% and 94.74%; 28 of 30 and 17 of 20
   * - bench run time (loaded machine)
     - 95 to 102 s
     - 48.3 s

The own checks (``make lp32-own-checks``) passed with their planted faults: views 63 of 63, floorplan, the latency proof and four-state run, the bench on release 3.1's RTL (8 of 8 lines), the rx_log pointer reset testbench (2 of 2), the answer and crossing reset testbenches on releases 3.2 and 3.1, the gate proofs (16 of 16 both ways) with release 1.4's gates failing, the clock gate rules after the clock tree stage and on the final database, the hold split (657 buffers, 10,728.5 um2, 1.20%: SRAM pin 89.5%, scan shift 10.5%), the spares (48 clusters, 23 of 23) and the scan check (23 of 23). The clock report failed on clk_adc's insertion, as signoff/pending lists (lp32_clk_adc_insertion). The transmit run's power was 13.473 mW (release 3.1: 13.441 mW).

::

   func   slow   clk_adc     1528     0   0.836   0.883   1.006   0.170       -       -  insertion 1.006 > 1.0 of the local clk_adc tree
   func   clk_adc         401.0  clk_adc_tree_0_190, u_scheduler.u_slot_timer.rate_step[6]$_DFF_PN0_/CLK

A clean clone of commit b1b5a7f ran ``bash .ci/run`` to the end with exit code 0 in 2,332 s, with an empty HOME, beside the flow. A clean clone of commit bea559b, which adds the moved crossing entries and the pending row, ran it with exit code 0 in 2,340 s beside the sign-off runs.

Not run or not met
------------------

* No clean clone ran ``make signoff`` for release 3.2, and the stages ran in the working build, not in an emptied folder. runs/release_3_2.sha256 takes release 3.2's DEF and netlist lines from this one build.
* The ECO chain of releases 1.1 to 1.4 was stopped after release 1.0, so neither the release check nor the sign-off of releases 1.4, 2.0, 3.0 and 3.1 ran again in this run. Their sign-off configurations changed only by moving the converter reset synchronizers' entry into its own file, which they all include, and were not run again after that change.
* The own clock report fails on release 3.2's clk_adc tree (1.006 ns at slow against 1.0 ns).
* The bench takes more than the 40 s of run time that the sign-off aims at.
* One mutant of the new RTL survives (the test-mode leg of xh_host_next_n inverted), and no better test was written in this run.
