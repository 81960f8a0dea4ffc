Release 3.0 from a clean checkout, second run
=============================================

Run release_3_0 stopped in release 3.0's whole sign-off run, which the
kernel's out-of-memory killer took while three whole runs were in DRC at once
(runs/release_3_0.rst). Commit 1432545 lets at most two whole sign-off runs go
at once (scripts/slot.sh, ``SIGNOFF_SLOTS = 2``), and its check of the broken
latency proof now passes only on the proof's own counterexample. Neither
change touches a stage's inputs: in the working build, ``make`` of every
release after the change rebuilt no stage.

A fresh clone of commit 1432545, with an empty build folder, ran
``make signoff`` once, end to end, from 12:28:47. Nothing else ran on the
machine until the whole runs of releases 2.0 and 3.0 had ended; from then on
the ``--release`` runs below shared it with release 1.4's whole run, each
behind the same two slots.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - the flows of releases 2.0, 3.0 and 1.0, synthesis to the GDS
     - 12:29 to 13:07, 13:09 and 13:11
   * - the ECOs of releases 1.1, 1.2 and 1.3, and release 1.4's change
     - 13:11 to 13:43
   * - the whole sign-off runs of releases 2.0 and 3.0, side by side (they
       wait for release 1.4's database, which their frozen check reads)
     - 13:43 to 14:29
   * - the whole sign-off run of release 1.4, in the slot they left
     - 14:29 to 15:12
   * - ``make signoff`` in all
     - 164 minutes (9,844 s), exit code 0

The memory in use, read every 30 s, peaked at 33.4 GB of 47 GB at 13:54,
with the two whole runs in their DRC groups. Release 1.4's whole run waited
for a slot from 13:43 to 14:29, as it should.

Result
------

* The DEF and netlist of all seven releases equal runs/release_3_0.sha256
  byte for byte, and the check fails on the list with one digit changed.
  This is the third build of releases 1.0 to 1.4 and 2.0 to give those lines
  and the second of release 3.0.
* mdm_top-lp (release 3.0), mdm_top_130 (release 2.0) and mdm_top-drift
  (release 1.4) ended with SIGNOFF PASS, 30 checks each, recorded with
  --record. mdm_top-lp's include both power goals, frozen against release
  1.4's database of the same build, and DRC with the kit's extra rules
  (2,816 s). The clone's runs/signoff.csv was unchanged after the three
  records: every recorded figure equals the committed one.
* Every figure of mdm_top-lp's report equals that of run lp_first, the
  working build's run, except the RTL simulation's run time (19.8 s against
  19.5 s). The table below gives the release targets.
* The own checks and views of releases 1.4, 2.0 and 3.0 passed with their
  planted faults: release 3.0's gate proofs and the broken list, the clock
  gate check after the clock tree stage and on the final database, the
  latency proof (its broken copy failed on its counterexample alone), the
  four-state run, floorplan, hold split, clock report, spares, scan and the
  views check (63 of 63, and 49 of 53 on each planted copy).
* The transmit run's power came out at 36.965 mW on release 1.4 and
  14.193 mW on release 3.0, as in runs power_breakdown and lp_first.

.. list-table:: Release 3.0's figures in this run (working build: run lp_first)
   :header-rows: 1

   * - Figure
     - This run
     - Limit or goal
   * - power on the workload at typical
     - 16.044 mW
     - 33.1 mW
   * - clock network power
     - 4.273 mW
     - 9.76 mW
   * - transmit run's power
     - 14.193 mW
     - (release 1.4: 36.965 mW)
   * - setup, func slow
     - +0.284 ns
     - 0.26 ns
   * - hold, worst of both modes and three corners (func fast)
     - +0.0335 ns
     - 0.05 ns with the sign-off's margin
   * - hold buffers
     - 740, 12,083.9 um2, 1.36% of standard-cell area
     - 8%
   * - clk_core skew and insertion, slow, gated sinks and SRAM pins counted
     - 0.490 and 2.305 ns
     - 0.6 and 2.7 ns
   * - hclk mean latency against clk_core's, slow and fast
     - +0.021 and -0.014 ns
     - 100 ps
   * - worst clock pin slew (sign-off)
     - 149.8 ps
     - 150 ps
   * - IR drop
     - 0.054%
     - 3%
   * - DRC, router violations, antennas
     - 0, 0, clean
     - 0
   * - transform, bench
     - 4,107 cycles
     - 4,200 cycles
   * - coverage, mutants
     - 97.54% of lines, 94.23% of branches; 28 of 30 and 18 of 20
     - the specification's bars

After the make, ``signoff run --release`` judged the same build, 6 cores
each, behind the same two slots as the whole runs:

.. list-table::
   :header-rows: 1

   * - Release
     - Time
     - Verdict
   * - 3.0, signoff/mdm_top_lp.toml
     - 14:30 to 14:45
     - SIGNOFF PASS, 31 checks, nothing open
   * - 2.0, signoff/mdm_top_130.toml
     - 14:31 to 15:00, with its wait for a slot
     - SIGNOFF PASS, 31 checks, nothing open
   * - 1.4, signoff/mdm_top_drift.toml
     - 15:12 to 15:28, beside the CI dry run
     - SIGNOFF PASS, 31 checks, nothing open

Release 3.0's Done criterion (one clean ``make signoff`` with SIGNOFF PASS on
releases 1.4, 2.0 and 3.0, every ``--release`` run passing with nothing open)
is met by this run.

What the scheduling still wastes: the whole runs of releases 2.0 and 3.0
read release 1.4's database in their frozen check, so they wait for the ECO
chain, and from 13:11 to 13:43 the machine ran one job. A release's own
sign-off checks could start before that, but the whole run is one command.

.. code-block:: text

   sha256sum --strict -c runs/release_3_0.sha256
   ...
   build/drift/12_final.def: OK
   build/drift/12_final.v: OK
   build/g130/12_final.def: OK
   build/g130/12_final.v: OK
   build/lp/12_final.def: OK
   build/lp/12_final.v: OK
   sha256sum: WARNING: 1 computed checksum did NOT match     (the broken list)
   slot.sh: all 2 slots in build/locks/signoff are taken; waiting: signoff run signoff/mdm_top_drift.toml -j 8 --record --out build/signoff/mdm_top-drift
   PASS  drc          3 of 3 items passed, 2816 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS mdm_top-lp: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mdm_top_130: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mdm_top-drift: 30 passed; not applicable: rebuilt, levels, faults, record
