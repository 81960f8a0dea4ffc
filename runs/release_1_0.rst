Release 1.0 from a clean checkout
=================================

A fresh clone of commit b70d401, with an empty build folder, ran
``make signoff`` once, end to end: the flow from synthesis to the GDS with
the ECO, the whole sign-off run (8 cores, with --record), every own check
with its planted fault, and the hand-off views. As soon as the flow had
written the GDS, ``signoff run signoff/mdm_top.toml --release`` (6 cores)
judged the same build beside it. ``make model`` ran in the same clone
afterwards. Commit b70d401 is the third pass with one flow change, the leaf
move of run leaf_move.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - flow, synthesis to the GDS and its extraction
     - 03:42 to 04:28, 46 minutes
   * - sign-off run, DRC with the extra rules 60 minutes of it
     - 04:28 to 05:29, 61 minutes
   * - own checks and views
     - 05:29 to 05:48, 19 minutes
   * - ``make signoff`` in all
     - 127 minutes, exit code 0
   * - ``signoff run --release``, beside the sign-off run
     - 04:29 to 04:52, 23 minutes
   * - ``make model``
     - 54 seconds

The flow wrote the same 12_final.def and 12_final.v, byte for byte, as the
flow of run leaf_move, which ran from a separate checkout with the same
scripts. Its route stage moved the flop in its first antenna round and the
ECO found nothing to move:

.. code-block:: text

   [INFO GRT-0015] Inserted 11 diodes.
   moved rx_log.a_addr_q\[0\]$_DFF_P_ from hclk_tree_0_11_x to hclk_tree_0_46_x, 638.9 um from its new driver, to make room for a diode
   before the ECO: setup 0.389 ns, hold -0.100 ns
   ECO: 236 nets to route again

Sign-off
--------

.. code-block:: text

   whole run (make signoff):
   PASS  slack        39 of 39 items passed, 333 s
   PASS  drc          3 of 3 items passed, 3596 s      (ran 862 KLayout rules, 0 markers)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   release run (signoff run --release):
   PASS  drc          3 of 3 items passed, 1038 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: synth_cells=55227 cell_area_um2=8.9853e+05 wire_length_um=2.262e+06
            power_mw=38.943 setup_slack_ns=0.38939 hold_slack_ns=0.039412

The release run left out the kit's extra DRC rules, as the sign-off command
does at a release of over 10,000 cells; the whole run included them. Its
record check found every main figure within 2% of runs/signoff.csv as
committed (the figures of run outline_signoff). The whole run then wrote
runs/signoff.csv with its own figures, which the release notes commit.

Against run outline_rebuild, which reproduced run outline_signoff:

.. list-table::
   :header-rows: 1

   * - Figure
     - outline_rebuild
     - release_1_0
   * - setup, slow
     - +0.389 ns
     - +0.389 ns
   * - hold, worst (fast)
     - +0.032 ns, rx_log.a_addr_q[4] to A_ADDR[4]
     - +0.039 ns, u_fft1.out_a[10] to fft1_pong.wdata_q[21]/SCD
   * - cell area
     - 898,427 um2
     - 898,529 um2
   * - wire length
     - 2,261,717 um
     - 2,261,984 um
   * - power, typical
     - 38.943 mW
     - 38.943 mW
   * - IR drop, VDD and VSS
     - 0.045%, 0.062%
     - 0.045%, 0.062%
   * - hold buffers
     - 615, 10,042.7 um2
     - 617, 10,075.4 um2

Own checks
----------

Every own check passed, and each failed on its planted fault (``make -k
own-checks``, 19 minutes):

.. code-block:: text

   RXLOG PASS                  (and RXLOG FAIL on both planted wrap faults)
   latency: 1 passed, 0 failed
   xprop: 14 passed, 0 failed
   structure: 28 passed, 0 failed
   scan: 23 passed, 0 failed   (12 chains of 372 to 744 flops, 29 of 29 synchronizers both stages)
   clock_report: PASS
   hold_split: PASS            (617 buffers, 10,075.4 um2, 1.12%)
   views check: 63 passed, 0 failed   (10,328 LEF shapes inside the outline, 229 signal pins on the edge)

``make model``, run in the same clone afterwards, passed both Murphi models
(79,920 and 33,064 states) and failed each of the six faulty variants.

The CI sequence did not run in this clone. A CI dry run ran on the final
commit of the release notes instead (README, Test command).
