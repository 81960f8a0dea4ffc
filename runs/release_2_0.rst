Release 2.0 from a clean checkout
=================================

A fresh clone of commit c4ffad3, with an empty build folder, ran
``make signoff`` once, end to end. One make scheduled every part, four jobs
at a time: release 1.0's flow from synthesis to the GDS with the ECOs of
releases 1.1, 1.2 and 1.3 and release 1.4's metal-only change in turn,
release 2.0's flow (mdm_top_130 at 7.6923 ns) beside that chain, its views
and own checks, the check of all six releases against
runs/release_2_0.sha256, and the whole sign-off runs of releases 1.4 and 2.0
(8 cores each, with --record) beside release 1.4's own checks. Then
``signoff run --release`` judged the same build for both releases, side by
side. The machine ran a CI dry run of the same commit from 03:38 to 03:53.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 2.0's flow, synthesis to the GDS and its extraction
     - 02:50 to 03:22, 32 minutes
   * - release 2.0's views with their check, and its own checks
     - 03:22 to 03:30, 8 minutes
   * - release 1.0's flow, synthesis to the GDS and its extraction
     - 02:50 to 03:25, 35 minutes
   * - the ECOs of releases 1.1, 1.2 and 1.3
     - 03:25 to 03:54, 9, 9 and 11 minutes
   * - release 1.4's change: spare rewired, 4 nets routed, extraction and GDS
     - 03:54 to 03:57, 3 minutes
   * - the DEF and netlist of releases 1.0 to 1.4 and 2.0 against runs/release_2_0.sha256, and the same check on a changed hash list
     - 03:58, seconds
   * - the sign-off runs of releases 1.4 and 2.0, release 1.4's views and own checks
     - 03:58 to 04:52, 54 minutes
   * - ``make signoff`` in all
     - 121 minutes (7,289 s), exit code 0
   * - ``signoff run --release`` of releases 2.0 and 1.4, side by side
     - 05:00 to 05:18, 18 minutes each

Release 1.4's chain took 67 minutes and release 2.0's flow, views and own
checks 40 minutes beside it, so the grade added no time before the sign-off
runs, which ran side by side for 54 minutes. In run release_1_4 release 1.4's
sign-off alone took 56 minutes after an 85-minute chain.

Hashes
------

The six DEF and netlist pairs equal the hash list byte for byte. The lines
of releases 1.0 to 1.4 are those of runs/release_1_4.sha256, and the two
lines of release 2.0 are those of the working build at commit c4ffad3, so
this run is the second build that gives them. The working build also gave
the lines of releases 1.0 to 1.4 once more.

.. code-block:: text

   sha256sum --strict -c runs/release_2_0.sha256
   build/mdm_top/12_final.def: OK
   build/mdm_top/12_final.v: OK
   build/eco/12_final.def: OK
   build/eco/12_final.v: OK
   build/sync/12_final.def: OK
   build/sync/12_final.v: OK
   build/spare/12_final.def: OK
   build/spare/12_final.v: OK
   build/drift/12_final.def: OK
   build/drift/12_final.v: OK
   build/g130/12_final.def: OK
   build/g130/12_final.v: OK
   ! sha256sum --strict -c build/checks/release.broken.sha256
   build/mdm_top/12_final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

Release 2.0's DEF and netlist (sha256 809fb650... and c3bd1b7d...) are also
those of runs g130_first and g130_clean, whose figures and layout pictures
are the same.

Sign-off runs
-------------

Both sign-off runs passed every check. --record rewrote the 15 figures of
each in runs/signoff.csv with the values already there, so the file did not
change.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 166 s
   PASS  slack        39 of 39 items passed, 179 s
   PASS  ir           2 of 2 items passed, 803 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 3234 s
   SIGNOFF PASS mdm_top_130: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       12 of 12 items passed, 212 s
   PASS  drc          3 of 3 items passed, 3184 s
   SIGNOFF PASS mdm_top-drift: 30 passed; not applicable: rebuilt, levels, faults, record

Every figure of release 2.0's report equals that of run g130_clean but the
simulation time (16.9 s against 19.9 s), and every figure of release 1.4's
equals run release_1_4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.4
   * - setup slack at slow
     - +0.146 ns
     - +0.389 ns
   * - hold slack at fast, func and shift
     - +0.050 ns
     - +0.042 ns
   * - clock skew and latency (sign-off's figures)
     - 0.300 and 1.779 ns
     - 0.300 and 1.793 ns
   * - port skew
     - 0.089 ns
     - 0.109 ns
   * - power, workload, typical
     - 43.05 mW (14.49 mW in the clock network)
     - 38.97 mW (13.01 mW)
   * - static IR drop, VDD and VSS
     - 0.048% and 0.081%
     - 0.045% and 0.062%
   * - placed cells, cell area
     - 56,476, 910,320.8 um2
     - 56,607, 913,479.6 um2
   * - wire length, vias
     - 2,279,661 um, 365,623
     - 2,288,099 um, 367,650
   * - DRC markers, router violations
     - 0, 0 (862 rules, the extra rules included)
     - 0, 0
   * - bench, transform time
     - 17 of 17 items, 16.9 s, 4,107 cycles
     - 17 of 17 items, 17.2 s, 4,107 cycles
   * - coverage, mutants
     - 97.47%, 94.35%, 28 of 30, 18 of 20
     - 97.47%, 94.35%, 28 of 30, 18 of 20

Release 2.0's frozen check compared ports, pins, pin order and outline with
release 1.4's final database of the same build and found no change.

Own checks
----------

Every own check of both releases passed and failed on each of its planted
faults. Release 2.0: floorplan check, hold split (612 buffers, 9,993.7 um2,
1.11%: SRAM pin 93.8%, scan shift 6.2%), clock report, spare cells (23 items,
47 clusters, and its four faults), scan trace and flush (23 items), and the
views check on build/g130/views (63 items, and its two faults). Release 1.4:
floorplan check, hand-map proof, mask comparison, spare cells with the
change file (27 items, eight faults), hold split, clock report, views check
(63 items) and scan trace and flush, with the figures of run release_1_4.

.. code-block:: text

   views check: 63 passed, 0 failed
   spares: cluster-missing fails on cluster 23, as it must
   spares: clock-open fails on input u_clkmux_adc.u_cell/A0, as it must
   hold_split: PASS
   clock_report: PASS
   scan: 23 passed, 0 failed
   hand_map: PASS  release 1.4, 39 s
   gds_diff: PASS

Release 2.0's views equal those that the working build wrote at the same
commit (Liberty, LEF and pin table compared byte for byte), from which the
integration notes take the timing models' arcs.

Release runs
------------

``signoff run signoff/mdm_top_130.toml --release -j 6`` and ``signoff run
signoff/mdm_top_drift.toml --release -j 6`` judged the same build side by
side, with the rows that --record had written, and both passed with nothing
open (exit code 0, 1,085 and 1,073 s). Each left out the kit's extra DRC
rules, as the command does for a release of over 10,000 cells, and ran the
other 590 rules with no marker. The whole runs above included the extra
rules (862 rules).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 665 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top_130: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 728 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top-drift: 31 passed; not applicable: rebuilt, levels, faults

Fixes before the run
--------------------

In the working build three faults of the new targets showed before the
clean clone started, and each was fixed at its cause:

* flow/views_sdc.tcl stopped on the grade's func constraints with
  ``cannot resolve this delay: set_input_delay {*}$host_clock -max
  $ahb_budget $ahb_inputs``, because it read only a number as the budget,
  and the grade's constraints compute the budgets from the period. It now
  takes a variable's value once the file is read, and the views check
  compares the generated files with the project's on every port and
  endpoint as before (63 of 63).
* The spare-cell check's planted faults crashed on the grade's database
  (``[ERROR ODB-0362] Attempt to destroy dont_touch instance
  spare_23_inv_0``), because the grade's placement keeps its spares from
  repair. The faults now lift dont_touch in memory before they are planted,
  and all four fail the check as they must.
* The views check found the project's constraints by name in constraints/,
  which for the grade gave mdm_top's. It now takes each mode's file from
  make.

Not run
-------

The model's drift runs and the whole sync sweep are not part of
``make signoff``, and CI runs the drift runs. ``make signoff-release-1-0`` to
``make signoff-release-1-3`` were not run. The kit's density rules are not
part of sign-off DRC (the integration notes, Metal density).
