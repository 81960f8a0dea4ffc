Release 1.3 from a clean checkout
=================================

A fresh clone of commit fe5d068, with an empty build folder, ran
``make signoff`` once, end to end: release 1.0's flow from synthesis to the
GDS, the ECOs of releases 1.1, 1.2 and 1.3, the check of releases 1.0 to 1.2
against the hashes of run release_1_2, and release 1.3's sign-off run (8
cores, with --record) beside its own checks. As soon as the sign-off run had
written its figures to runs/signoff.csv, ``signoff run
signoff/mdm_top_spare.toml --release`` judged the same build. The machine ran
a CI dry run of the same commit during the first ten minutes, and the working
build's sign-off run of run spare_first during the first half hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0's flow, synthesis to the GDS and its extraction
     - 23:22 to 23:59, 37 minutes
   * - release 1.1's ECO
     - 00:00 to 00:11, 11 minutes
   * - release 1.2's ECO
     - 00:12 to 00:23, 11 minutes
   * - the DEF and netlist of releases 1.0 to 1.2 against runs/release_1_2.sha256, and the same check on a changed hash list
     - 00:23, seconds
   * - release 1.3's ECO: clusters, leaf, routing, extraction, repair and GDS
     - 00:23 to 00:35, 12 minutes
   * - release 1.3's views, sign-off run (DRC with the extra rules 48 minutes of it) and own checks
     - 00:35 to 01:23, 48 minutes
   * - ``make signoff`` in all
     - 121 minutes (7,280 s), exit code 0
   * - ``signoff run signoff/mdm_top_spare.toml --release``
     - 01:29 to 01:45, 16 minutes

The flow wrote the DEF and netlist of releases 1.0, 1.1 and 1.2 byte for byte
as in run release_1_2:

.. code-block:: text

   sha256sum --strict -c runs/release_1_2.sha256
   build/mdm_top/12_final.def: OK
   build/mdm_top/12_final.v: OK
   build/eco/12_final.def: OK
   build/eco/12_final.v: OK
   build/sync/12_final.def: OK
   build/sync/12_final.v: OK
   ! sha256sum --strict -c build/checks/release_1_2.broken.sha256
   build/mdm_top/12_final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Release 1.3's ECO wrote the same 12_final.def and 12_final.v as the working
build of run spare_first, byte for byte (sha256 6340b56a... and ff218297...).

.. code-block:: text

   spares: 50 clusters, 850 spare cells, 250 tie cells
   spares: 4 flops on the new leaf hclk_split_0_x
   ECO: against the start, 1102 cells added, 0 removed, 0 resized, 0 moved
   ECO: against the start, 3 cells added, 0 removed, 0 resized, 0 moved

The sign-off run passed every check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 120 s
   PASS  slack        39 of 39 items passed, 188 s
   PASS  frozen       8 of 8 items passed, 230 s
   PASS  drc          3 of 3 items passed, 2909 s
   SIGNOFF PASS mdm_top-spare: 30 passed; not applicable: rebuilt, levels, faults, record
   goals cells_added | 1055 (at most 1152)
   goals nets_rerouted | 516 (at most 1357)

``signoff run signoff/mdm_top_spare.toml --release`` on the same build, with
the row that --record had written, passed with nothing open. It leaves out
the kit's extra DRC rules at this size, which the whole run included:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 858 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top-spare: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed, and each failed on its planted fault: the floorplan
check (77 items), the hand-map proofs of releases 1.1 and 1.2 (31 and 40
items), the spare-cell check (23 items, and its four faults), the clock
report, the hold split, the views check (63 items) and the scan trace and
flush (23 items).

.. code-block:: text

   hand_map: PASS  release 1.1, 4 s
   hand_map: PASS  release 1.2, 4 s
   spares: 23 passed, 0 failed
   spares: clock-open fails on input clk_core_trunk_0/A, as it must
   clock_report: PASS
   hold_split: PASS
   views check: 63 passed, 0 failed
   scan: 23 passed, 0 failed

Its figures equal those of run spare_first on every slack, and the release
notes give them against release 1.2. The bench took 16.6 s of simulation.
Nothing failed and nothing was left out, but for the kit's density rules,
which sign-off DRC does not run (the integration notes, Metal density).
