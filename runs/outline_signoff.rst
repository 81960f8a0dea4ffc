Whole sign-off run of the third pass
====================================

This run judged the database of run outline_pass (build/mdm_top, commit
4d46199), with the die margin and the RTL fixes of design review findings C2
and C3, against the changed lock, which adds the outline goals:

.. code-block:: text

   signoff run signoff/mdm_top.toml -j 8 --record --out build/signoff/outline_signoff

It started at 00:01 and took 124 minutes, most of it in the DRC check, with
the own checks, the density analysis and a CI dry run on the machine beside
it. The tool's verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  bench        17 of 17 items passed, 95 s
   PASS  crossings    10 of 10 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  placement    3 of 3 items passed, 254 s
   PASS  antenna      1 of 1 items passed, 289 s
   PASS  grid         7 of 7 items passed, 345 s
   PASS  parasitics   3 of 3 items passed, 371 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        39 of 39 items passed, 375 s
   PASS  corners      12 of 12 items passed, 377 s
   PASS  constrained  19 of 19 items passed, 682 s
   PASS  clocks       16 of 16 items passed, 686 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  sdc          22 of 22 items passed, 691 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  power        5 of 5 items passed, 888 s
   PASS  macros       19 of 19 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1262 s
   PASS  lvs          13 of 13 items passed, 1510 s
   PASS  mutants      2 of 2 items passed, 1717 s
   PASS  rtl          6 of 6 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 7415 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check now holds the outline: die_area_um2 2,355,309 (2,300,000 to
2,370,000) and die_aspect 1.4955 (1.47 to 1.53). The worst slacks are setup
+0.389 ns (func, slow) and hold +0.032 ns (func, fast, rx_log.a_addr_q[4]
into the macro), against +0.605 and +0.0495 ns in run final_pass; the README
gives every mode, corner and check with the reason for each change. The
electrical check found no pin over its fanout limit, so the ECO's move of
one flop off the crowded hclk leaf held.

.. list-table::
   :header-rows: 1

   * - Figure
     - final_pass
     - outline_signoff
   * - logic cells (buffers and ties aside)
     - 42,938
     - 42,975
   * - die
     - 1,866.72 x 1,243.62 um
     - 1,876.80 x 1,254.96 um
   * - bench time
     - 38.7 s
     - 25.3 s
   * - mutants
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - power, IR drop VDD / VSS
     - 38.74 mW, 0.060% / 0.105%
     - 38.94 mW, 0.045% / 0.062%
   * - wire length, vias
     - 2.24 m, 360,588
     - 2.26 m, 361,565

Not run here: `make signoff` from a clean checkout into an empty build
folder, which would rebuild this database and repeat the run.
