Rebuild of the third pass from a clean checkout
===============================================

The build folder of runs outline_pass and outline_signoff was lost, so a
fresh clone of commit 338f95a, with an empty build folder, ran
``make signoff`` once, end to end: the flow from synthesis to the GDS with
the ECO, the whole sign-off run (8 cores, with --record), every own check
with its planted fault, and the hand-off views. As soon as the flow had
written the GDS, ``signoff run signoff/mdm_top.toml --release`` (6 cores)
judged the same build beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - flow, synthesis to the GDS and its extraction
     - 02:21 to 03:07, 46 minutes
   * - sign-off run, DRC with the extra rules 64 minutes of it
     - 03:07 to 04:11, 64 minutes
   * - own checks and views
     - 04:11 to 04:32, 21 minutes
   * - ``make signoff`` in all
     - 131 minutes, exit code 0
   * - ``signoff run --release``, beside the sign-off run
     - 03:07 to 03:30, 23 minutes

Both sign-off runs ended with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS mdm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS mdm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run applies the release bars. It left out the kit's extra DRC
rules, as the sign-off command does at a release of over 10,000 cells, and
it passed the record check: every main figure within 2% of runs/signoff.csv.
The whole run wrote runs/signoff.csv with --record, and the file came out
byte for byte as committed, so the figures of run outline_signoff were
reproduced exactly:

.. code-block:: text

   figures: synth_cells=55227 cell_area_um2=8.9843e+05 wire_length_um=2.2617e+06
            power_mw=38.943 setup_slack_ns=0.38938 hold_slack_ns=0.031785

The ECO moved the same flop as in run outline_pass and its report before
the repair was the same (setup +0.389 ns, hold -0.118 ns). Every own check
passed, and each failed on its planted fault. The build folder of run
outline_pass was gone, so the databases themselves were not compared.
