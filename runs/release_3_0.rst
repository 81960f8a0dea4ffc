Release 3.0 from a clean checkout
=================================

A fresh clone of commit 0cc0939, with an empty build folder, ran
``make signoff`` once, end to end, from 08:59. One make scheduled every part,
four jobs at a time: release 1.0's flow with the ECOs of releases 1.1 to 1.3
and release 1.4's metal-only change, the flows of releases 2.0 and 3.0 beside
that chain, the check of all seven releases against runs/release_3_0.sha256,
the whole sign-off runs of releases 1.4, 2.0 and 3.0 (8 cores each, with
--record), their own checks and views, and the transmit run's power on
releases 1.4 and 3.0. The machine ran release 3.0's sign-off in the working
build (run lp_first) and a CI dry run beside it for the first hour.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 2.0's flow, synthesis to the GDS
     - 08:59 to 09:43
   * - release 3.0's flow, synthesis to the GDS
     - 09:00 to 09:47
   * - release 1.0's flow, synthesis to the GDS
     - 08:59 to 09:50
   * - the ECOs of releases 1.1, 1.2 and 1.3, and release 1.4's change
     - 09:50 to 10:24
   * - the sign-off runs of releases 2.0 and 1.4
     - ended 11:13 and 11:14
   * - ``make signoff`` in all
     - 135 minutes (8,128 s), exit code 2

Result
------

Every part passed except release 3.0's sign-off run, which the kernel
stopped. With the three whole sign-off runs in their DRC groups at once, the
machine ran out of memory, and its OOM killer took a python3 process of
6.6 GB of that run (``make[1]: *** [flow/lp.mk:150: lp-signoff] Killed``).
``make signoff`` as committed therefore does not pass on this machine, which
has 47 GB. The fix is to let at most two whole sign-off runs go at once; it
was not made or run in this work.

* The DEF and netlist of all seven releases equal runs/release_3_0.sha256
  byte for byte, and the check fails on the list with one digit changed.
  Release 3.0's two lines came from the working build (run lp_first), so this
  run is the second build that gives them.
* mdm_top-drift (release 1.4) and mdm_top_130 (release 2.0) ended with SIGNOFF
  PASS, 30 checks, recorded with --record, at the figures of runs
  release_2_0 (setup +0.389 and +0.146 ns, hold +0.042 and +0.050 ns, power
  38.97 and 43.05 mW).
* The own checks and views of releases 1.4, 2.0 and 3.0 passed with their
  planted faults, release 3.0's gate proofs and clock gate checks included.
* The transmit run's power came out at 36.965 mW on release 1.4 and 14.193 mW
  on release 3.0, as in runs power_breakdown and lp_first.

After the make, ``signoff run --release`` judged the same build for releases
3.0, 2.0 and 1.4 side by side, 4 cores each. Releases 2.0 and 1.4 ended with SIGNOFF PASS, 31 checks and nothing open, in 21 minutes. Release 3.0's ended with SIGNOFF FAIL in 21 minutes: its 30 other checks passed, at exactly the figures of run lp_first (power 16.044 mW, setup +0.28361 ns, hold +0.033541 ns), and record failed with "runs/signoff.csv has no row for mdm_top-lp", because the clone's whole run, which would have written that row, had been stopped. The row that run lp_first recorded was committed after 0cc0939, and with it the --release run on the same DEF and netlist passed with 31 checks (run lp_first).

Release 3.0's whole sign-off run, with the kit's extra DRC rules, passed on
the working build's database (run lp_first), whose DEF and netlist this run
reproduced byte for byte. The GDS is not in the hash list.

.. code-block:: text

   sha256sum --strict -c runs/release_3_0.sha256
   ...
   build/g130/12_final.def: OK
   build/g130/12_final.v: OK
   build/lp/12_final.def: OK
   build/lp/12_final.v: OK
   SIGNOFF PASS mdm_top_130: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS mdm_top-drift: 30 passed; not applicable: rebuilt, levels, faults, record
   make[1]: *** [flow/lp.mk:150: lp-signoff] Killed
   make: *** [Makefile:84: signoff] Error 2

Commit 1432545 made that fix (at most two whole sign-off runs at once), and
run release_3_0b ran ``make signoff`` again on a fresh clone of it, with exit
code 0 (runs/release_3_0b.rst).
