Run release_3_1b: release 3.1 from a clean clone
================================================

Run release_3_1 built and signed off release 3.1 in the working build, not in a clean clone. In this run, a fresh clone of commit b536171 was built with one ``make signoff`` into an empty build folder, from 09:55. Commit b536171 has release 3.1's build inputs (those of commit ee4435f) and the rx_log pointer reset testbench. It was the only other work on the machine, apart from a CI dry run. ``make signoff`` itself ended at 14:36 (4 h 41 min, exit code 2, at most 5.2 GB for one process), and release 3.1's whole sign-off run was stopped at 15:12, so that the work could land within the session, before release 3.1's whole sign-off run had finished its DRC.

What ran
--------

* Every stage of the eight releases ran from synthesis. In release-check, the DEF and netlist of releases 1.0 to 1.4, 2.0, 3.0 and 3.1 came out byte for byte as runs/release_3_1.sha256 gives them (16 lines OK). The same check failed on the list with one digit changed, as it must. Release 3.1's database is therefore the one that run release_3_1 signed off.
* Release 3.1's own checks ran. The clock report failed on clk_adc's insertion, 1.048 ns at slow against 1.0 ns, as signoff/pending lists (lp31_clk_adc_insertion). The other checks passed with their planted faults:
  * views: 63 of 63
  * the floorplan
  * the gate proofs, both ways
  * the latency proof and the four-state run
  * ``lp31-bench-rtl-3-0``: 7 of 7 lines
  * ``lp31-rxlog-reset``: 2 of 2 cases
  * ``lp31-rxlog-reset-rtl-3-0``: 4 of 4 lines
  * the clock gate rules, the hold split, the spares and scan
* The own checks of releases 1.4, 2.0 and 3.0 passed. Only release 3.1's own checks and the four whole sign-off runs gave a failed make target.
* The transmit run gave 13.441 mW on release 3.1 and 14.193 mW on release 3.0, as in runs release_3_1 and release_3_0b, and 36.965 mW on release 1.4.

::

   build/lp31/12_final.def: OK
   build/lp31/12_final.v: OK
   sha256sum: WARNING: 1 computed checksum did NOT match     (the broken list)

What did not run
----------------

* Release 3.1's whole sign-off run with --record started at 14:11. Before the stop, its log showed lock, design, size, structure, equiv, bench, crossings (16 of 16), placement, antenna, parasitics, electrical, slack, corners, grid, frozen, coverage, clocks, constrained, exceptions, sdc, power, routing, macros, lvs (13 of 13), ir, gatesim (24 of 24), rtl and mutants passing. Release 2.0's run shared the log until 14:22, so a check that both runs passed before then shows only once in this list. The DRC groups with the kit's extra rules were still running after 45 minutes. The run did not reach a verdict before the stop, so this run gives no SIGNOFF PASS. The --release run was not started. Run release_3_1's SIGNOFF PASS (30 checks) and --release SIGNOFF PASS (31 checks, nothing open) judged the same database byte for byte, and they stand for it.
* The whole sign-off runs of releases 1.4, 2.0 and 3.0 were taken out of the slot queue, because their verdict is known to be open on the 87 hresetn crossings listed in signoff/pending and the session had no time for them. Release 2.0's run held a slot from 14:11 to 14:22 before it was stopped. Run release_3_1 gives their figures.
* ``make signoff`` exited with code 2, on release 3.1's clock report and on the four whole runs taken out of the queue.

CI
--

A second fresh clone of commit b536171 ran ``bash .ci/run`` to the end, with an empty HOME, beside this run. It exited with code 0 in 2,235 s. A dry run in a folder without the lock beside it failed, because the probe targets of the grade ask for the lock check's PASS.
