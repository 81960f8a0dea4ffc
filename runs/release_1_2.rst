Release 1.2 from a clean checkout
=================================

A fresh clone of commit 406d662, with an empty build folder, ran
``make signoff`` once, end to end: release 1.0's flow from synthesis to the
GDS, release 1.1's ECO, the check of both databases against the hashes of run
release_1_1, release 1.2's ECO, and release 1.2's sign-off run (8 cores, with
--record) beside its own checks. As soon as the sign-off run had written its
figures to runs/signoff.csv, ``signoff run signoff/mdm_top_sync.toml
--release`` judged the same build. The machine also ran the working build's
ECO and its sign-off run (run sync_first) and a CI dry run during the first
two hours, so the times below are those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0's flow, synthesis to the GDS and its extraction
     - 18:59 to 19:54, 55 minutes
   * - release 1.1's ECO: patched copy, synthesis, cones, patch, repair, extraction and GDS
     - 19:55 to 20:10, 15 minutes
   * - release 1.0's and 1.1's DEF and netlist against runs/release_1_1.sha256, and the same check on a changed hash list
     - 20:10, seconds
   * - release 1.2's ECO
     - 20:11 to 20:26, 15 minutes
   * - release 1.2's views
     - 20:26 to 20:34, 8 minutes
   * - release 1.2's sign-off run, DRC with the extra rules 50 minutes of it
     - 20:27 to 21:17, 50 minutes
   * - release 1.2's own checks and views, beside the sign-off run
     - 20:26 to 20:52, 26 minutes
   * - ``make signoff`` in all
     - 137 minutes (8,240 s), exit code 0
   * - ``signoff run signoff/mdm_top_sync.toml --release``
     - 21:20 to 21:34, 13 minutes

The flow wrote release 1.0's and release 1.1's 12_final.def and 12_final.v
byte for byte as in run release_1_1:

.. code-block:: text

   sha256sum --strict -c runs/release_1_1.sha256
   build/mdm_top/12_final.def: OK
   build/mdm_top/12_final.v: OK
   build/eco/12_final.def: OK
   build/eco/12_final.v: OK
   sed '1s/^./0/; 1s/^00/10/' runs/release_1_1.sha256 > build/checks/release_1_1.broken.sha256
   ! sha256sum --strict -c build/checks/release_1_1.broken.sha256
   build/mdm_top/12_final.def: FAILED

Release 1.2's ECO wrote the same patch, 12_final.def and 12_final.v as the
working build of run sync_first, byte for byte.

.. code-block:: text

   eco_cones: 20 changed register bits: u_detector.seen_sync_a, u_detector.state[0], ... u_detector.sync_offset[7]
   eco_cones: flops of recoded registers taken with them: u_detector.state[2]
   ECO: against the start, 233 cells added, 121 removed, 0 resized, 0 moved
   ECO: against the start, 16 cells added, 0 removed, 0 resized, 0 moved

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  frozen       7 of 7 items passed, 232 s
   PASS  slack        39 of 39 items passed, 195 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  lvs          13 of 13 items passed, 752 s
   PASS  drc          3 of 3 items passed, 2986 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top-sync: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (lock, design, size, structure, crossings, antenna,
placement, parasitics, electrical, corners, grid, constrained, clocks,
exceptions, sdc, routing, power, macros, rtl) passed as well. Frozen: 0
changes of ports, pins, pin order, outline, clock tree and placement, and no
except name without a change. Goals: cells_added 249 (at most 291),
cells_removed 121 (at most 234), cells_moved 0, nets_rerouted 559 (at most
990). Coverage 97.5% of lines and 94.3% of branches, mutants 28 of 30 and 18
of 20 (survivors 20, 22, 93 and 104, release 1.1's four), bench 17.9 s of
simulation, setup +0.389 ns, hold +0.042 ns, 38.95 mW, IR drop 0.062% on
VSS. The figures equal those of run sync_first, on the same database.

``signoff run signoff/mdm_top_sync.toml --release -j 8`` on the same build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 647 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top-sync: 31 passed; not applicable: rebuilt, levels, faults

Nothing was open: the record check passed against the 15 figures that the
sign-off run had written, and signoff/pending holds only the project's own
row limit_cells, which fails nothing. An earlier start of the same command began
three minutes before the sign-off run had written its figures and was
stopped; the run above started after them.

Own checks
----------

Every own check passed, and every planted fault failed as it must:

.. code-block:: text

   model: 31 passed, 0 failed
   rxlog: 1 passed, 0 failed         (and RXLOG FAIL on each of the three planted faults)
   latency: 1 passed, 0 failed         (0 passed, 3 failed on the planted fault)
   xprop: 14 passed, 0 failed          (13 passed, 1 failed on the broken copy: cf_valid unknown)
   sync sweep: PASS  60 frames as expected (no miss)
   sync sweep: PASS  60 frames as expected (tests/cases/sync_sweep_1_1.txt)
   sync sweep: PASS  6 drift frames received
   sync sweep: pass  72 of 72 results as the model's at the measured ALIGN     (patched RTL, all received)
   sync sweep: pass  72 of 72 results as the model's at the measured ALIGN     (release 1.1's RTL, 36 missed)
   FAIL  bench        14 of 17 items passed                                    (make sync-bench-rtl-1-1, as it must)
   77 passed, 0 failed                                                         (floorplan and scan targets)
   clock_report: PASS
   hold_split: PASS                    SRAM pin 9438.5 um2, scan shift 669.5 um2, 619 buffers, 1.12%
   views check: 63 passed, 0 failed    (49 passed, 4 failed on the planted faults)
   scan: 23 passed, 0 failed           (20 passed, 3 failed on the broken copy)
   structure: 28 passed, 0 failed      (22 passed, 6 failed on the broken copy)

