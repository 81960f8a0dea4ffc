Release 1.0 rebuilt from its tag
================================

Run release_1_0 built commit b70d401. The tag v1.0 sits on the commit of
the release notes, which changes only README, doc/ and runs/ against it.
A fresh clone of v1.0, with an empty build folder, ran ``make backend``,
then ``signoff run signoff/mdm_top.toml --release`` (6 cores) and
``make -k own-checks`` side by side on its build.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - flow, synthesis to the GDS and its extraction
     - 06:00 to 06:47, 47 minutes, exit code 0
   * - ``signoff run --release``
     - 06:47 to 07:04, 17 minutes
   * - ``make -k own-checks``, views included
     - 06:47 to 07:06, 19 minutes, exit code 0

The flow wrote 12_final.def and 12_final.v byte for byte as in run
release_1_0. The release run ended as that of run release_1_0 did, with the
same figures, now compared with the runs/signoff.csv that run release_1_0
recorded:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: synth_cells=55227 cell_area_um2=8.9853e+05 wire_length_um=2.262e+06
            power_mw=38.943 setup_slack_ns=0.38939 hold_slack_ns=0.039412
   SIGNOFF PASS mdm_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the 21 worst slacks of each mode, corner and check
(scripts/slack_table.py) equals that of run release_1_0. The own checks
gave the same results as there: RXLOG PASS, latency 1 passed, xprop 14,
structure 28, scan 23, clock_report PASS, hold_split PASS with 10,075.4 um2
(1.12%), views check 63 of 63, and each planted fault failed.

Not run from the tag: the whole sign-off run, whose DRC with the kit's extra
rules takes an hour. Its layout is the one that run release_1_0 judged.
