Releases 1.0 to 1.4 with the bench of commit 97eb259
=====================================================

Commit 97eb259 changed tb/mdm_tb.sv after run g130_releases: the bench also
accepts the probe rates 10.5 ns (with 7.6923 ns) and 11.9 ns (with 8.6957 ns).
No check, assertion or bound of the bench changed. This run repeats the
sign-off bench, coverage and mutants of every release with that bench, and the
byte-for-byte check of releases 1.0 to 1.4, on commit 83cd401, whose tb/ is
that of 97eb259.

Two fresh clones of 83cd401, each with an empty build folder, ran side by side
on this machine:

* ``make mutants``, ``make eco-mutants`` and ``make sync-mutants`` one after
  the other: the sign-off command with lock, design, bench, coverage and
  mutants on the design files of releases 1.0, 1.1 and 1.2 (4 threads).
  Release 1.3 uses release 1.2's design file.
* ``make signoff``: release 1.0's flow from synthesis to the GDS, the changes
  of releases 1.1 to 1.4, the check of releases 1.0 to 1.4 against
  runs/release_1_4.sha256, and release 1.4's views, whole sign-off run (8
  threads, without --record) and own checks.

The grade's clean-clone build ran on the same machine from the 16th minute
(run g130_clean).

Results
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Target
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
     - Time
   * - 1.0
     - ``make mutants``
     - 17 of 17 items, 9.1 s of simulation, 4,107 cycles a transform
     - 97.47%, 94.40%
     - 28 of 30, 18 of 20
     - 288 s
   * - 1.1
     - ``make eco-mutants``
     - 17 of 17 items, 10.2 s
     - 97.47%, 94.34%
     - 28 of 30, 18 of 20
     - 299 s
   * - 1.2 (and 1.3)
     - ``make sync-mutants``
     - 17 of 17 items, 11.8 s
     - 97.47%, 94.35%
     - 28 of 30, 18 of 20
     - 351 s
   * - 1.4
     - ``make signoff``
     - 17 of 17 items, 21.7 s
     - 97.47%, 94.35%
     - 28 of 30, 18 of 20
     - 125 minutes in all (7,498 s), exit code 0

Each of the three mutants targets ended with SIGNOFF PARTIAL and its five
checks passed, as it must with --only. The bench times differ with the load:
the release runs shared the machine with ``make signoff`` and the grade's
build.

``make signoff`` wrote the DEF and netlist of releases 1.0 to 1.4 byte for
byte as runs/release_1_4.sha256, and the same check failed on the hash list
with one digit changed:

.. code-block:: text

   sha256sum --strict -c runs/release_1_4.sha256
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
   ! sha256sum --strict -c build/checks/release.broken.sha256
   build/mdm_top/12_final.def: FAILED

Release 1.4's sign-off run ended with ``SIGNOFF PASS mdm_top-drift: 30
passed; not applicable: rebuilt, levels, faults, record``: setup +0.389 ns,
hold +0.042 ns, IR 0.062% at 38.97 mW, 0 DRC markers, the figures of run
release_1_4. The views check passed 63 of 63, and every own check passed and
failed on its planted faults (hand maps 343 of 343, spares 27 of 27, scan 23
of 23).

Not run
-------

The sign-off runs of releases 1.0 to 1.3 beyond bench, coverage and mutants
were not repeated: their databases are byte for byte those of the runs that
signed them off. ``signoff run --release`` was not run on this build.
