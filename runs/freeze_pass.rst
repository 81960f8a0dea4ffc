Second pass to GDS, on the frozen RTL
=====================================

``make gds MDM_BUILD=build/freeze`` rebuilt the design from synthesis on the
RTL of commit 4f7f4e9 (RTL freeze), with the fixes that the first pass
(run full_pass) called for: south pins clear of the supply straps,
extraction in a session of its own with corner-scaled wires, and an ECO that
repairs capacitance, hold and antennas. The flow scripts are those of commit
07616bd. ``signoff run signoff/mdm_top.toml -D build=build/freeze -j 12
--record`` then judged the result (build/signoff/freeze_pass).

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, slow
     - Worst hold, fast
     - Other
   * - 1_synth
     -
     -
     - 42,940 cells without buffers, 7,252 flops
   * - 7_dplace (ideal clocks)
     - +0.190 ns
     - -0.618 ns before the tree
     - 59% of the core
   * - 8_cts
     - +0.018 ns
     - +0.051 ns
     - 531 hold buffers; clk_core skew 0.241 ns and insertion 1.849 ns at slow
   * - 9_grt
     - -0.076 ns (1 endpoint)
     - +0.051 ns
     - no overflow; 2 hold buffers, 36 diodes
   * - 10_route
     -
     -
     - 10,795, 2,832, 2,376, 60, then 1 for 22 iterations, then 0; 2.24 m of wire, 360,309 vias; 12 more diodes
   * - 12_final, own extraction
     - +0.506 ns
     - +0.050 ns
     - ECO: 3 buffers, 66 hold buffers, 4 diodes, 271 nets rerouted to no violations

The ECO read hold at -0.073 ns at fast and three nets with a fanout of 9
(their antenna diodes count as loads in the flow), and no capacitance
violator. The stages took 1 hour 36 minutes from the floorplan to the GDS,
34 minutes of it in detailed routing and 20 in the ECO.

Sign-off
--------

The whole run printed these misses before its DRC had finished:

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 140 s
           fail synchroniser/u_sample_fifo.wr_gray: u_symbol_fifo.wr_binary[3], u_symbol_fifo.rd_binary[3]: matches no crossing that an earlier entry has not taken
   FAIL  electrical   19 of 20 items passed     (nothing fails under the pending row mdm_top:electrical)
   FAIL  slack        39 of 40 items passed     (nothing fails under the pending row mdm_top:slack)
   FAIL  routing      6 of 7 items passed       (nothing fails under the pending row mdm_top:routing)
   FAIL  lvs          13 of 14 items passed     (nothing fails under the pending row mdm_top:lvs)

The crossing entry named the symbol FIFO's top binary pointer bits, which the
first pass's synthesis had merged with their Gray bits and this one did not,
so they no longer cross. They were dropped from the list. The other four are
pending rows that no longer fail, and were removed. Every other check that
finished passed: lock, design, size, structure, equiv, rtl, bench, coverage,
mutants (27 of 30, 18 of 20 control), placement, macros, grid, antenna,
parasitics, corners, power, ir, clocks, constrained, exceptions and sdc. All
96 gate-level runs (12 bench runs from three random starts and from all ones,
on the synthesized and the final netlist) ended with BENCH PASS.

A second run, ``--only`` every check but mutants, gatesim, rtl, drc and lvs,
with ``--record`` (build/signoff/freeze_record), took the corrected list and
passed all 23 of them, crossings included. It wrote runs/signoff.csv:

.. code-block:: text

   figures: bench_transform_cycles=4107 synth_cells=55146 cell_area_um2=8.9405e+05 wire_length_um=2.2419e+06
            power_mw=38.741 period_ns=8.6957 setup_slack_ns=0.60503 hold_slack_ns=0.04952

Its record check failed only on the pending row for record, which was
removed.

The DRC check ran the kit's deck on the GDS. Its main groups (front end, back end, wells) and the extra groups 1, 2, 3 and 5 ended with no violation. The extra groups 0 (NW, PWB, NBL and Activ rules) and 4 (latch-up rules) run flat on one thread and were still running after 100 minutes, when the run was stopped at the end of the session, so the run gave no verdict and DRC stays open. The first pass's run (full_pass) was stopped in the same two groups after 107 minutes, with the same groups clean.

The own checks
--------------

``make -k own-checks MDM_BUILD=build/freeze CHECKS_BUILD=build/freeze/checks``
ran every own check and its planted fault on this database, with no failure:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - On its planted fault
   * - check-latency
     - 1 passed (pdr, unbounded)
     - fails at step 282
   * - check-xprop
     - 14 passed
     - cf_valid unknown 538 times
   * - check-structure
     - 28 passed
     - 6 SRAM ports with reset address flops
   * - check-scan
     - 23 passed: 12 chains of 337 to 744 flops, 29 of 29 synchronizers with a 0 and a 1 in both stages
     - fails on the cut chain alone and on the first-stage count
   * - clock-report
     - PASS; clk_core 0.277 ns skew and 1.960 ns insertion at slow, clk_scan 0.308 and 1.869 ns, clk_adc 0.957 ns, hclk +0.033 ns from clk_core at slow
     - clk_core skew 1.303 ns
   * - hold-split
     - PASS; 614 hold buffers, 10,026.4 um2 of 894,045.6 um2 (1.12%): SRAM pin 9,389.5 um2 (93.6%), scan shift 636.9 um2 (6.4%)
     - a clock-tree buffer named as a hold buffer is refused
   * - views
     - 13 views written, check 26 passed
     - (run by hand on a LEF with one pin removed)
