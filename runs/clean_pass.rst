make signoff from a clean checkout
==================================

A fresh clone of commit 07f4f5e, with an empty build folder, ran
``make signoff`` once, end to end: the flow from synthesis to the GDS with
the ECO, the whole sign-off run (8 cores, with --record), every own check
with its planted fault, and the hand-off views. It started at 15:46 and
ended at 19:28 (222 minutes, 954 minutes of processor time), while the
DRC-only run drc_freeze shared the machine for its first two hours.

Flow
----

Each stage's database, by the time it was written:

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
   * - 1_synth to 4_pdn
     - 15:47
   * - 5_place, 6_repair, 7_dplace
     - 15:52 to 15:53
   * - 8_cts
     - 15:57
   * - 9_grt
     - 16:09
   * - 10_route, 11_fill and its extraction
     - 16:44 to 16:45
   * - 12_final (ECO), its GDS and extraction
     - 17:03 to 17:05

The flow took 79 minutes, 35 of them in detailed routing. With the thread
counts pinned (4, and 8 for routing), it repeated run freeze_pass exactly:
1_synth.v, 12_final.def and 12_final.v are byte for byte those of
build/freeze, the global-route timing report is the same, and the two GDS
files differ only in the date fields of their library and structure
headers (480 of 7,195,935 records, compared record by record). The ECO's
lines were the same too:

.. code-block:: text

   before the ECO: setup 0.506 ns, hold -0.073 ns
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   ECO: 271 nets to route again
   [INFO GRT-0015] Inserted 4 diodes.

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 7598 s
           fail pending/*: nothing fails under the pending row mdm_top:drc: remove the row
           note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_transform_cycles=4107 synth_cells=55146 die_area_um2=2.3215e+06 core_area_um2=2.3215e+06 cell_area_um2=8.9405e+05 wire_length_um=2.2419e+06 power_mw=38.741 period_ns=8.6957 setup_slack_ns=0.60503 hold_slack_ns=0.04952 timed_endpoints=3
   SIGNOFF FAIL mdm_top (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but drc, and drc found no marker (0 violations, 862
rules). It failed only on the pending row mdm_top:drc, which commit 07f4f5e
still carried and which the run drc_freeze had shown to be stale. That row
was removed in commit a2faeff, and run final_pass judged the same database
again without it.

Other figures of this run: 42,938 logic cells (55,146 with buffers), 7,252
registers, 97.4% of lines and 94.5% of branches covered, 27 of 30 and 18 of
20 mutants caught (the survivors 20, 22, 27, 93 and 104 of the
verification page), 24 of 24 gate-level items, IR drop 0.105% (1.26 mV),
38.74 mW.

Own checks
----------

``make -k own-checks`` then ended with no failed target:

.. code-block:: text

   latency: 1 passed, 0 failed          (planted fault: 0 passed, 3 failed)
   xprop: 14 passed, 0 failed           (planted fault: 13 passed, 1 failed)
   structure: 28 passed, 0 failed       (planted fault: 22 passed, 6 failed)
   scan: 23 passed, 0 failed            (planted fault: 20 passed, 3 failed)
   scan: pass  29 of 29 first synchronizer stages took a 0 from the shift and 29 took a 1
   clock_report: PASS                   (planted fault: FAIL func slow clk_core: skew 1.303 > 0.6)
   hold_split: PASS                     (planted fault: FAIL hold19223 (sg13g2_buf_8) drives a clock network)
   hold-buffer area 10026.4 um2 of 894045.6 um2 standard-cell area, 1.12% (limit 8%)
   views check: 26 passed, 0 failed

The clock report's figures equal those of run freeze_pass (clk_core 0.277 ns
skew and 1.960 ns insertion at slow, clk_scan in shift 0.308 and 1.869 ns).

What it decided
---------------

``make signoff`` rebuilds the design from committed files to the same GDS
every time, and the sign-off's only failure was the stale row. The whole
run now needs about 3 hours 45 minutes on this machine: 79 minutes of flow,
about 2 hours of sign-off (most of it in the two flat DRC groups), and 15
minutes of own checks and views.
