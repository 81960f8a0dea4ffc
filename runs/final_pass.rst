Whole sign-off run with SIGNOFF PASS
====================================

Run clean_pass had rebuilt the design from a clean checkout and found no
DRC marker, but its sign-off failed on the stale pending row mdm_top:drc.
Commit a2faeff removed the row, and this run judged the same database again,
the second pass to GDS in build/freeze (RTL of commit 4f7f4e9, flow scripts
of commit 07616bd), whose DEF and netlist equal those of run clean_pass:

.. code-block:: text

   signoff run signoff/mdm_top.toml -D build=build/freeze -j 8 --record --out build/signoff/final_pass

It started at 18:05 and took 113 minutes; the DRC check, which ran beside the others, took 112,
with run clean_pass and a CI dry run on the machine beside it. The tool's
verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  bench        17 of 17 items passed, 96 s
   PASS  crossings    10 of 10 items passed, 168 s
   PASS  antenna      1 of 1 items passed, 200 s
   PASS  placement    3 of 3 items passed, 204 s
   PASS  grid         7 of 7 items passed, 389 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 505 s
   PASS  slack        39 of 39 items passed, 583 s
   PASS  corners      12 of 12 items passed, 583 s
   PASS  coverage     3 of 3 items passed, 740 s
   PASS  constrained  19 of 19 items passed, 804 s
   PASS  clocks       16 of 16 items passed, 804 s
   PASS  exceptions   3 of 3 items passed, 804 s
   PASS  sdc          22 of 22 items passed, 805 s
   PASS  routing      6 of 6 items passed, 868 s
   PASS  power        5 of 5 items passed, 1028 s
   PASS  lvs          13 of 13 items passed, 1422 s
   PASS  gatesim      24 of 24 items passed, 1519 s
   PASS  macros       19 of 19 items passed, 1542 s
   PASS  ir           2 of 2 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 2229 s
   PASS  rtl          6 of 6 items passed, 2558 s
   PASS  drc          3 of 3 items passed, 6748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The DRC check ran the kit's deck, extra rules included, on 862 rules with
no marker; its notes say that density was not checked and that the four
SRAM masters are the kit's black boxes. The run wrote its figures to
runs/signoff.csv, with the same values as run freeze_record.

Figures
-------

Setup +0.605 ns (func, slow, clk_core: u_dechirp1.u_multiplier.product[8]
to u_dechirp1.wr_data[14]); hold +0.0495 ns (fast, func and shift:
u_core_port.owed_q to the scan input of
u_arq.g_descriptor[9].deadline_q[15]); 42,938 cells without buffers and
ties, 55,146 in all, 7,252 registers; 61.0% of the core in cells; 2.24 m of
wire, 360,588 vias; 38.74 mW; IR drop 0.105% on VSS and 0.060% on VDD;
coverage 97.4% of lines and 94.5% of branches; mutants 27 of 30 and 18 of
20; bench_transform_cycles 4,107; the bench's 12 runs in 38.7 s.

What it decided
---------------

mdm_top is signed off on this database. The one row left in signoff/pending,
limit_cells, is the project's own note on the locked size limit and no
check's key.
