Release 1.1 from a clean checkout
=================================

A fresh clone of commit 5a59dcd, with an empty build folder, ran
``make signoff`` once, end to end: release 1.0's flow from synthesis to the
GDS, then release 1.0's sign-off run (8 cores, with --record) and own checks
beside the ECO of release 1.1, its sign-off run (8 cores, with --record) and
its own checks. As soon as the ECO's sign-off run had written its figures to
runs/signoff.csv, ``signoff run signoff/mdm_top_eco.toml --release`` (6
cores) judged the same build beside the ECO's own checks. The machine also
ran the ECO's working sign-off (run eco_first) and a CI dry run during the
first two hours, so the times below are those of a loaded machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - release 1.0's flow, synthesis to the GDS and its extraction
     - 13:16 to 14:18, 62 minutes
   * - release 1.0's sign-off run, DRC with the extra rules 81 minutes of it
     - 14:18 to 15:40, 82 minutes
   * - release 1.0's own checks and views
     - 15:40 to 15:55, 15 minutes
   * - the ECO: patched copy, synthesis, cones, patch, repair, extraction and GDS
     - 14:18 to 14:39, 21 minutes
   * - the ECO's sign-off run, DRC with the extra rules 82 minutes of it
     - 14:39 to 16:01, 82 minutes
   * - the ECO's own checks and views
     - 16:01 to 16:22, 21 minutes
   * - ``make signoff`` in all
     - 187 minutes (11,199 s), exit code 0
   * - ``signoff run signoff/mdm_top_eco.toml --release``, beside the ECO's own checks
     - 16:08 to 16:31, 22 minutes (1,344 s)

The flow wrote release 1.0's 12_final.def and 12_final.v byte for byte as the
working build of run eco_first, and the ECO wrote its 12_final.def and
12_final.v byte for byte as run eco_first did. Release 1.0's sign-off run
wrote runs/signoff.csv exactly as committed from run release_1_0, so its 15
recorded figures reproduce to the last digit.

.. code-block:: text

   eco_cones: 17 changed register bits: u_decoder.ev_log_drop, u_decoder.stat_rx_drop[0], ... u_decoder.stat_rx_drop[9]
   eco_cones: 80 cells in the cones, 21 leaf nets
   ECO: against the start, 80 cells added, 51 removed, 0 resized, 0 moved
   ECO: against the start, 4 cells added, 0 removed, 0 resized, 0 moved

Sign-off
--------

.. code-block:: text

   release 1.0 (make signoff):
   PASS  drc          3 of 3 items passed, 4833 s      (ran 862 KLayout rules, 0 markers)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   release 1.1, the ECO (make signoff):
   PASS  frozen       7 of 7 items passed, 281 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  drc          3 of 3 items passed, 4899 s      (ran 862 KLayout rules, 0 markers)
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top-eco: 30 passed; not applicable: rebuilt, levels, faults, record

   release 1.1, the ECO (signoff run --release):
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  drc          3 of 3 items passed, 1135 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top-eco: 31 passed; not applicable: rebuilt, levels, faults

   figures: cells_added=84 cells_removed=51 cells_resized=0 cells_moved=0 nets_rerouted=189

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - worst setup, hold (ns)
     - +0.389, +0.039
     - +0.389, +0.039
   * - placed cells, standard-cell area
     - 55,341, 898,529 um2
     - 55,374, 898,709 um2
   * - hold buffers
     - 617, 10,075.4 um2 (SRAM pin 9,438.5, scan shift 636.9)
     - 618, 10,091.7 um2 (SRAM pin 9,438.5, scan shift 653.2)
   * - clock report
     - every skew and insertion as run release_1_0
     - the same to the picosecond
   * - power, IR drop on VDD and VSS
     - 38.943 mW, 0.045%, 0.062%
     - 38.944 mW, 0.045%, 0.062%
   * - wire length, vias
     - 2,261,984 um, 361,599
     - 2,263,876 um, 362,032
   * - coverage of lines, branches; mutants
     - 97.5%, 94.4%; 28 of 30, 18 of 20
     - 97.5%, 94.3%; 28 of 30, 18 of 20
   * - bench, 12 runs
     - 17.6 s
     - 17.3 s
   * - views check
     - 63 of 63
     - 63 of 63

The four mutant survivors of both are numbers 20, 22, 93 and 104, which the
verification page argues equivalent. No drawn mutant falls on the lines that
the RTL patch adds. In the ECO's equivalence check, as in release 1.0's, the
scan outputs are not compared and scan is held off.

What was not run here: ``make model`` (the ARQ is not touched by the
change), the density analysis (the ECO adds no metal fill, as release 1.0
has none), and the RXLOG_RPTR timing test and cut cases outside the rx_log
unit testbench, which the sign-off's coverage and mutants do not count.
