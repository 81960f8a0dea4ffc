Release 1.4 from a clean checkout
=================================

A fresh clone of commit 65ef3c1, with an empty build folder, ran
``make signoff`` once, end to end: release 1.0's flow from synthesis to the
GDS, the ECOs of releases 1.1, 1.2 and 1.3, the check of releases 1.0 to 1.3
against the hashes of run release_1_3, and release 1.4's metal-only change,
views, sign-off run (8 cores, with --record) and own checks. As soon as the
sign-off run had written its figures to runs/signoff.csv, ``signoff run
signoff/mdm_top_drift.toml --release`` judged the same build. The machine ran
a CI dry run of the same commit during the first twelve minutes, and the
working build's recorded sign-off run (run drift_signoff) during the first
half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0's flow, synthesis to the GDS and its extraction
     - 04:24 to 05:06, 42 minutes
   * - release 1.1's ECO
     - 05:06 to 05:19, 13 minutes
   * - release 1.2's ECO
     - 05:19 to 05:31, 12 minutes
   * - release 1.3's ECO
     - 05:31 to 05:44, 13 minutes
   * - the DEF and netlist of releases 1.0 to 1.3 against runs/release_1_3.sha256, and the same check on a changed hash list
     - 05:44, seconds
   * - release 1.4's change: spare rewired, 4 nets routed, extraction and GDS
     - 05:44 to 05:49, 5 minutes
   * - release 1.4's views, sign-off run and own checks
     - 05:49 to 06:45, 56 minutes
   * - ``make signoff`` in all
     - 141 minutes (8,454 s), exit code 0
   * - ``signoff run signoff/mdm_top_drift.toml --release``
     - 06:45 to 07:02, 17 minutes

The flow wrote the DEF and netlist of releases 1.0 to 1.3 byte for byte as
in run release_1_3:

.. code-block:: text

   sha256sum --strict -c runs/release_1_3.sha256
   build/mdm_top/12_final.def: OK
   build/mdm_top/12_final.v: OK
   build/eco/12_final.def: OK
   build/eco/12_final.v: OK
   build/sync/12_final.def: OK
   build/sync/12_final.v: OK
   build/spare/12_final.def: OK
   build/spare/12_final.v: OK
   ! sha256sum --strict -c build/checks/release_1_3.broken.sha256
   build/mdm_top/12_final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Release 1.4's change wrote the same 12_final.def and 12_final.v as the
working build of run drift_first, byte for byte (sha256 b6892401... and
432f5ad0...):

.. code-block:: text

   metal: spare_28_mux2_0 A0 from spare_28_lo_1 to _05961_
   metal: spare_28_mux2_0 S from spare_28_lo_1 to slot_start
   metal: spare_28_mux2_0 X drives drift_rx_inactive
   metal: place15666 A from _05961_ to drift_rx_inactive
   metal: 1 spares taken, 1 loads moved, 4 nets to route
   ECO: against the start, 0 cells added, 0 removed, 0 resized, 0 moved

The sign-off run passed every check. Its figures equal those of run
drift_signoff, and the runs/signoff.csv that --record wrote equals the one
committed with run drift_signoff, byte for byte:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  frozen       12 of 12 items passed, 240 s
   PASS  slack        39 of 39 items passed, 264 s
   PASS  drc          3 of 3 items passed, 3212 s
   SIGNOFF PASS mdm_top-drift: 30 passed; not applicable: rebuilt, levels, faults, record

Its report gives the goals as 0 cells added, removed, resized and moved (at
most 0 each) and 4 nets rerouted (at most 12).

``signoff run signoff/mdm_top_drift.toml --release`` on the same build, with
the row that --record had written, passed with nothing open. It leaves out
the kit's extra DRC rules at this size, which the whole run included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 812 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top-drift: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, and each failed on its planted fault: the floorplan
check (77 items), the hand-map proof of release 1.4 (343 items, 334 register
bits), the mask comparison, the spare-cell check with the change file (27
items, and its eight faults), the clock report, the hold split (and its two
faults), the views check (63 items) and the scan trace and flush (23 items).

.. code-block:: text

   hand_map: PASS  release 1.4, 35 s
   gds_diff: PASS
   spares: 27 passed, 0 failed
   spares: taken-input-tied fails on input spare_28_mux2_0/A0, as it must
   spares: unlisted-input-moved fails on input spare_28_inv_0/A, as it must
   hold_split: PASS
   clock_report: PASS
   views check: 63 passed, 0 failed
   scan: 23 passed, 0 failed

The bench passed in 23.1 s of simulation, with 97.5% of lines and 94.3% of
branches covered and 28 of 30 and 18 of 20 mutants caught. The hold split and
the clock report came out the same as in run drift_first. The model's drift
runs and the whole sync sweep are not part of ``make signoff``. CI runs the
drift runs, and a CI dry run of commit 65ef3c1 passed in 726 s. Nothing failed
and nothing was left out, but for the kit's density rules, which sign-off DRC
does not run (the integration notes, Metal density).
