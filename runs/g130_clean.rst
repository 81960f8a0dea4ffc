mdm_top_130 from a clean clone
==============================

A fresh clone of commit 83cd401, with an empty build folder, ran
``make signoff-130``: the grade's copy of release 1.4's sources and its design
file, release 1.0's stages at 7.6923 ns into build/g130 (synthesis to the GDS
and extraction, 4 threads, 8 for routing), and the whole sign-off run on
signoff/mdm_top_130.toml (8 threads, without --record). The machine ran the
clean-clone ``make signoff`` of run bench_recheck beside it.

First attempt: frozen had no reference
--------------------------------------

The make ended with exit code 2 after 4,883 s. Every check but one passed:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/drift/12_final.odb
   SIGNOFF FAIL mdm_top_130 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

[frozen] compares the grade's ports, pins, pin order and outline with release
1.4's final database, and ``make signoff-130`` did not build it. In the
working build of runs g130_first and g130_signoff that database was already
there. Commit 47c3d06 makes release 1.4's final database a prerequisite of
``make signoff-130``.

Second attempt
--------------

The same clone, updated to 47c3d06, ran ``make signoff-130`` again. Only the
copy of the sources was redone for the grade: every stage of build/g130
found its inputs unchanged and kept its result. make built releases 1.0 to
1.4 into build/mdm_top, build/eco, build/sync, build/spare and build/drift,
then ran the grade's sign-off run. It ended with exit code 0 after 7,075 s:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 217 s
   PASS  drc          3 of 3 items passed, 2746 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mdm_top_130: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the run's figures with the rows that run
g130_signoff recorded in runs/signoff.csv and passed. The figures equal those
of run g130_first:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run g130_clean
   * - Logic cells
     - 43,017
   * - Cell area
     - 910,320.8 um2
   * - Setup, slow
     - +0.146 ns
   * - Hold, fast, both modes
     - +0.050 ns
   * - Clock skew, latency (sign-off's figures)
     - 0.300 ns, 1.779 ns
   * - Static IR drop, power
     - 0.081%, 43.05 mW
   * - DRC markers
     - 0
   * - Bench
     - 17 of 17 items, 19.9 s of simulation
   * - Coverage
     - 97.47% of lines, 94.35% of branches
   * - Mutants
     - 28 of 30, 18 of 20

``make g130-own-checks`` on the same build then passed in 137 s: hold split
612 buffers, 9,993.7 um2, 1.11% of standard-cell area; clock report PASS;
spares 23 of 23 (47 clusters); scan 23 of 23.

Not run
-------

``signoff run --release`` on mdm_top_130 and the grade's hand-off views were
not run. The DEF and netlist of build/g130 were not compared byte for byte
with those of runs g130_first and g130_signoff, whose working build is gone;
the figures above and the record check are what ties them.
