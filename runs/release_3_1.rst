Run release_3_1: release 3.1, mdm_top-lp with RTL repairs
==========================================================

Release 3.1 is release 3.0 with seven faults of its RTL repaired (the release notes, Release 3.1). It was built from synthesis to the GDS by release 3.0's stages in the working build, whose folder was empty at the start of this run, and judged there by one ``make signoff``. The machine ran other work beside it, so its times are not figures of the design.

The commits that this record names after c1adbb2 (57fcabd, b9dc754, 87796d8, 79eedf4 and a814fe8) were made in the working checkout and were not kept in the project's history. Their final content landed unchanged as commits 2493623, 395ff25 and ee4435f and the commit that adds this record, so commit ee4435f holds the build inputs of the database judged here.

How the run went
----------------

* The empty build folder was filled by ``make -k -j 4 release-check`` on commit c1adbb2, from 03:52 to 06:24. Releases 1.0 to 1.4, 2.0 and 3.0 came out byte for byte as runs/release_3_0.sha256 gives them.
* Release 3.1's sources are release 3.0's copy with the patches in eco/lp31. Before the flow, on that copy: the bench with the new tests passed its 12 runs, the same bench failed on release 3.0's RTL on the seven listed lines (``make lp31-bench-rtl-3-0``), the 16 gate proofs passed and failed with each enable held low (with the ARQ's gate list at 584 flops and the decoder's with both resets of its log pointer), the latency proof passed and failed on its planted delay, the four-state run passed, and the restart proofs passed with their planted abort failing.
* The first flow (commit 57fcabd) ran to the clock tree stage and was stopped there. Its merged constraints had lost release 3.0's bound from hresetn into clk_core, and with test_mode free the back end saw hresetn reach the host crossing's clk_core flops through the scan test muxes. The clock tree stage's repair then spent its iterations on these paths.
* The bound went into the copy's merged constraints alone (commit b9dc754), and the flow ran again from the clock tree stage. The slew ECO (flow/eco_slew.tcl, commit 87796d8) followed the first sign-off check of the final database.
* ``make signoff`` on commit 79eedf4 started at 06:27. Release 3.0's whole run was taken out of the slot queue at 07:30, so that release 3.1's ran first, and was run after it by ``make lp-signoff``.

.. list-table:: Release 3.1's flow, before and after each fix (slow corner, flow's own figures)
   :header-rows: 1

   * - Stage
     - First flow
     - After the fix
   * - clock tree: clk_core setup, recovery (asynchronous group)
     - -1.706 ns (1 endpoint), -1.773 ns (17 endpoints, u_decoder.log_space and its neighbours, from hresetn)
     - +0.041 ns, +3.345 ns
   * - global routing: overflow, clk_core setup, hold at fast
     - not reached
     - 0, +0.005 ns, +0.050 ns
   * - after routing and extraction: setup, hold at fast
     - not reached
     - -0.575 ns (34 endpoints, the ARQ descriptor gates' enables), -0.089 ns
   * - after the timing ECO: setup, hold
     - not reached
     - +0.020 ns, +0.050 ns, 54 hold buffers, 0 routing violations
   * - sign-off electrical check on the final database
     - not reached
     - hop_table A_MEN 0.689 ns against 0.595 ns at slow, driven by a sg13g2_nor2b_1
   * - after the slew ECO (one sg13g2_buf_4 at the driver, 2 nets routed again)
     - not reached
     - electrical 19 of 19, routing 6 of 6, antenna 1 of 1

::

   before the ECO: setup -0.575 ns, hold -0.089 ns
   hop_table.g_256x16.u_macro/A_MEN        0.60    0.69   -0.09 (VIOLATED)
   ECO: buffered hop_table.macro_enable at _62223_/Y
   ECO: wrote build/lp31/12_final.odb with 1 buffers

Sign-off
--------

``make signoff`` ran from 06:27 to 08:42 (136 minutes) and exited with 2, at most 30.9 GB in use. Its parts:

* release-check: all eight releases byte for byte as runs/release_3_1.sha256, and the broken list fails.
* mdm_top-lp31 (release 3.1), with --record: SIGNOFF PASS, 30 checks passed (goals 7 of 7 with both power goals, frozen 4 of 4 against release 1.4, crossings 16 of 16, DRC 3 of 3 with the kit's extra rules in 4,212 s), rebuilt, levels, faults and record not applicable. Its first figures were written to runs/signoff.csv.
* mdm_top-drift (release 1.4) and mdm_top_130 (release 2.0), with --record: SIGNOFF OPEN, 29 checks passed, crossings open on the pending row (87 crossings from hresetn into the configuration registers). Every recorded figure equals runs/signoff.csv.
* mdm_top-lp (release 3.0): its whole run was taken out of the slot queue at 07:30 and run by ``make lp-signoff`` from 07:48: SIGNOFF OPEN, 29 checks passed, crossings open on the same 87 crossings.
* Own checks of releases 1.4, 2.0 and 3.0 pass. Release 3.1's pass with their planted faults (views 63 of 63, floorplan, gate proofs 16 of 16 both ways, release 1.4's gates failing, latency proof, four-state run, lp31-bench-rtl-3-0 with 7 of 7 lines, clock gate rules, hold split, spares 23 of 23, scan 23 of 23) except the clock report, which fails on clk_adc's insertion of 1.048 ns at slow against its 1.0 ns (signoff/pending, lp31_clk_adc_insertion).
* Transmit run's power: 13.44 mW on release 3.1 (release 3.0: 14.19 mW).

``signoff run signoff/mdm_top_lp31.toml --release -j 6`` then judged the same database from 08:48 and ended with SIGNOFF PASS, 31 checks passed, nothing open. Clean clones with an empty HOME ran ``bash .ci/run`` to the end with exit code 0: commit 87796d8 in 1,380 s and commit a814fe8 in 1,338 s, both beside the sign-off runs.

.. list-table:: Release 3.1 against release 3.0 (runs release_3_1 and release_3_0b)
   :header-rows: 1

   * - Figure
     - Release 3.1
     - Release 3.0
   * - setup at slow, hold worst
     - +0.020 ns, +0.035 ns
     - +0.284 ns, +0.034 ns
   * - power on the workload, clock group
     - 16.26 mW, 4.41 mW
     - 16.04 mW, 4.27 mW
   * - hold buffers
     - 637, 10,402.0 um2, 1.16%: SRAM pin 91.1%, scan shift 8.9%
     - 740, 12,083.9 um2, 1.36%
   * - clock skew worst, clock pin slew worst
     - 0.311 ns, 123.8 ps
     - 0.490 ns, 149.8 ps
   * - logic cells, placed cells
     - 43,182, 56,731
     - 42,942, 56,488
   * - static IR drop, worst rail
     - 0.044%
     - 0.054%
   * - coverage, mutants
     - 97.75% and 94.74%; 93.3% and 85%
     - 97.54% and 94.23%; 28 of 30 and 18 of 20
   * - bench run time (loaded machine)
     - 48.3 s
     - 19.8 s

Not run or not met
------------------

* The own clock report fails on release 3.1's clk_adc tree (1.048 ns at slow against 1.0 ns, at the reset controller's clk_adc synchronizers and the slot timer's registers); the converter port registers reach at most 0.973 ns and the sign-off's port timing passes. Listed in signoff/pending.
* Setup at slow has 20 ps left.
* The bench takes more than the 40 s of run time that the sign-off aims at.
* No clean clone ran ``make signoff`` for this release in this run. Run release_3_1b later rebuilt it byte for byte from a fresh clone, but its whole sign-off run was stopped before a verdict. The build folder was emptied before the run and rebuilt from committed files, but the checkout moved on during the run by commits that change no stage input.
