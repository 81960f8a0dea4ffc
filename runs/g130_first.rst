First pass of mdm_top_130 on release 1.4's RTL
==============================================

This run took the speed grade mdm_top_130 once from synthesis to a whole
sign-off run, in the working build at commit 8c5c8e4, with release 1.4's RTL
unchanged (``make g130``, then ``signoff run signoff/mdm_top_130.toml -j 6``
into build/signoff/mdm_top_130, without --record, 54 minutes). The own checks ran with
``make g130-own-checks`` and the slack classes below with
scripts/slack_classes.tcl on the same database. The frozen check compared
against release 1.4's final database from a rebuild of commit 55c6bab, whose
DEF and netlist equal run release_1_4's byte for byte (sha256 b6892401... and
432f5ad0...).

The first attempt at this pass, at commit 6211850, routed and reached the
sign-off run, which failed the grid check. The spare cells had been made
dont_touch before global_connect, which passes over such cells, so 1,974
supply pins of spares were on no net. The spares now join the supplies before
they are kept from repair, and the placement stage fails on a spare supply pin
left off its net (it reported 2,068 such pins on that attempt's placed
database). Only the figures of the second attempt are given here.

Synthesis against release 1.0
-----------------------------

ABC mapped the grade's RTL at 7,692 ps to the same netlist as release 1.4's
RTL at 8,696 ps: the two netlists differ only in the source paths of their
attributes. ABC's delay target is set at the typical corner, where every path
of the design is far shorter than either period, so the tighter clock took
nothing at synthesis. The area below release 1.0's comes from the RTL changes
of releases 1.1 to 1.4, not from the clock.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers
     - Area without buffers (um2)
     - Flip-flops
   * - release 1.0, 8.6957 ns
     - 55,227
     - 42,977
     - 671,819
     - 7,288
   * - release 1.4's RTL, 8.6957 ns
     - 55,408
     - 43,019
     - 670,727
     - 7,288
   * - mdm_top_130, release 1.4's RTL, 7.6923 ns
     - 55,408
     - 43,019
     - 670,727
     - 7,288

Floorplan
---------

The floorplan took release 1.0's core as fixed values. The grade's netlist
after the tie split and buffer removal holds 710,661 um2 of cells and
522,486 um2 of macros, so its utilization at start is 52.89%, against 52.94%
for release 1.0. ``make g130-check-floorplan`` found the die, the core, all 8
macros and all 229 signal pins equal to release 1.0's floorplan (85 checks
passed), and its planted fault, hop_table moved 20 um east, failed 4 checks.
Before the fixed core was taken as whole sites and rows, the same check found
dac_i[0] and dac_q[4] one track (0.42 um) off, because the core height as
typed rounded those two pins the other way.

The placement stage put 47 spare clusters (799 spares and 235 ties) where
global placement had put 48,803 logic cells. Release 1.3's plan gave 50
clusters on release 1.2's routed database, which also counts the repair
buffers and the clock trees.

Timing before routing
---------------------

The flow's own view at slow, with the scan flops, clock gates, 5% derates and
0.26 ns setup uncertainty, ideal clocks before the tree:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Worst hold (ns)
   * - 5_place, global placement
     - -0.187
     - -0.323
     - 3
     - -0.620 (not repaired yet)
   * - 6_repair
     - +0.021
     - 0
     - 0
     - -0.620
   * - 7_dplace
     - +0.004
     - 0
     - 0
     - -0.616
   * - 8_cts, propagated clocks
     - +0.007
     - 0
     - 0
     - +0.051 (fast)
   * - 9_grt, global-route estimates
     - -0.099
     - -0.154
     - 6
     - +0.044 (fast)
   * - 12_final, own extraction
     - +0.146
     - 0
     - 0
     - +0.050 (fast)

Global placement failed on the detector's peak comparison (u_detector.peak_sum
into u_detector.timing0, -0.187 ns), which repair closed. Global routing had
no overflow, with Metal2 at 54.9% and Metal3 at 46.3% of their resources.
The timing ECO inserted 48 hold buffers and 8 repair buffers and routed clean.

The sign-off run
----------------

Every check passed except record, which fails until a run with --record
writes the grade's row in runs/signoff.csv. The design file of this run still
named release 1.4's constraints in flow.sdc, which sign-off reported as a note
(the [[mode]] entries name the grade's). Commit 96c30b1 names the grade's.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 200 s
   PASS  bench        17 of 17 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  grid         7 of 7 items passed, 325 s
   PASS  slack        39 of 39 items passed, 352 s
   PASS  crossings    10 of 10 items passed, 149 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  sdc          22 of 22 items passed, 579 s
   PASS  lvs          13 of 13 items passed, 893 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 3234 s
   SIGNOFF FAIL mdm_top_130 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - mdm_top_130
     - Release 1.4 (run release_1_4)
   * - setup slack, slow
     - +0.146 ns (func)
     - +0.389 ns
   * - hold slack, fast
     - +0.050 ns (func and shift)
     - +0.042 ns
   * - clock skew, latency (sign-off's figures)
     - 0.300 ns, 1.779 ns
     - -
   * - port skew
     - 0.089 ns
     - -
   * - power, workload
     - 43.05 mW
     - 38.97 mW
   * - static IR drop
     - 0.081% (0.98 mV)
     - 0.045% on VDD, 0.062% on VSS
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - coverage, lines and branches
     - 97.47%, 94.35%
     - 97.5%, 94.3%
   * - mutants
     - 93.3% of 30 and 90% of 20 (the same four survivors)
     - 28 of 30, 18 of 20
   * - bench
     - 17 of 17 items, 16.9 s, 4,107 cycles a transform
     - 12 runs, 23.1 s
   * - die
     - 1,876.80 x 1,254.96 um, 2,355,309 um2, aspect 1.4955
     - the same

The frozen check held ports, pins, pin order and outline equal to release
1.4's final database. The grade is a new implementation, so its figures
against release 1.4 count every cell (11,396 added, 11,533 removed, 23,137
resized and 44,784 moved) and bind nothing.

Misses
------

No check of the sign-off failed on the design, so signoff/pending gains no
row for mdm_top_130. The misses of this pass are the record row, which run
g130_signoff wrote, and the two probe targets of the bench, which are the
project's own and stay failing (the verification page, Speed grades).

Setup at slow, by class
-----------------------

scripts/slack_classes.tcl reads the final database with the slow SPEF and
the grade's constraints, and groups every endpoint whose worst setup slack
is below 0.5 ns by the units of its start and end. No endpoint fails. The
figures equal the sign-off's worst path (telemetry_buf into word_data, +0.146
ns).

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints under 0.5 ns
     - Worst slack (ns)
     - Cause
     - Proposed change
     - Expected gain
   * - telemetry_buf read into u_encoder.word_data
     - 32
     - +0.146
     - the macro's clock-to-output, 6.925 ns with the derate, and the capture leaf 0.13 ns earlier than the macro's
     - the two-cycle read of the plan (Telemetry read in two cycles), with its multicycle path and assertion
     - one clk_core period, about 7.7 ns
   * - u_fft1 multiplier (transform_select into u_multiplier.sum_q)
     - 9
     - +0.175
     - the select register drives its operand decode through a buffer tree of buf_1 and inv_1 cells (8 and 7 loads), so the decode reaches the first arithmetic gate 4.1 ns after the clock
     - duplicate transform_select, one copy for each operand group, so that no buffer tree sits in front of the decode
     - about 0.5 ns, the buffer tree's share
   * - cf_ready into the decoder queue
     - 113
     - +0.310
     - cf_ready arrives 3.45 ns after the edge and then drives the queue's pop enable to 16 entries through three levels of placement buffers (0.9 ns)
     - none now; if a later change takes it below zero, split the pop enable by entry group
     - about 0.5 ns
   * - ARQ descriptor gate enables (is_inflight into u_gate GATE)
     - 6
     - +0.325
     - each descriptor's clock-gate enable decodes the in-flight vector in a chain of 12 gates and two buffers
     - none now
     - -
   * - detector magnitude (valid1 into u_magnitude.sum_q)
     - 1
     - +0.469
     - not read
     - none now
     - -

The dechirp multiplier into its write data, the worst logic path of release
1.4 (+0.389 ns at 8.6957 ns), is no longer among the paths under 0.5 ns:
repair at the new clock took the 0.62 ns that the plan expected it to need.
The design review's G1 estimate of about -0.1 ns for the telemetry read did
not happen, because its capture flops' leaf and the macro's clock pin are 0.13
ns apart and the macro's setup window is 0.325 ns, not more. At +0.146 ns it is
still the grade's worst path, and any later change that adds a gate in front
of word_data would take it negative.

Synthesis also gave nothing at the new clock. A flow change that sets ABC's
target from the slow corner (about 7,692 x 0.6 ps at typical) would let ABC
work on the paths above, at some cost in area.

Hold, clocks and the rest
-------------------------

Hold is met in both modes at every corner. Below 0.1 ns at fast the flow's
hold classes are the SRAM input registers into their macros (slot_table
+0.050, telemetry_buf +0.051, rx_log +0.060, hop_table +0.060), the FFT
engines' scan inputs into the SRAM wrappers (+0.061) and the AHB inputs
(+0.062), which the hold repair closed to its 50 ps margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - mdm_top_130
     - Release 1.4
   * - hold buffers
     - 612, 9,993.7 um2, 1.11%: SRAM pin 93.8%, scan shift 6.2%, domain pairs 0%
     - 622, 10,157.0 um2, 1.13%
   * - skew, worst tree
     - 0.270 ns (clk_scan at slow)
     - 0.286 ns
   * - insertion, worst tree
     - 2.006 ns (clk_core at slow)
     - 2.013 ns
   * - hclk against clk_core, mean latency
     - +0.014 ns at slow
     - 27 ps at slow
   * - routed wire, vias
     - 2,279,660 um, 365,623
     - 2,288,099 um, 367,650
   * - global-route overflow
     - 0
     - 0

Slew, capacitance and fanout (the electrical check, 19 items), antennas and
routing passed, and the IR drop at the grade's 43.05 mW is 0.081%, far below
3%. The hclk tree's longest leaf wire is 329.6 um, to rx_log's A_CLK, the
macro itself and not a far flop as in release 1.0.

Recorded run
------------

Run g130_signoff ran ``signoff run signoff/mdm_top_130.toml -j 6 --record``
on the same database at commit 96c30b1, whose design file names the grade's
constraints. It wrote the grade's rows in runs/signoff.csv and ended with
SIGNOFF PASS in 49 minutes. Its figures equal those above (setup +0.146 ns,
hold +0.050 ns, IR 0.081% at 43.05 mW, 0 DRC markers), and the note on
flow.sdc is gone.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2939 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mdm_top_130: 30 passed; not applicable: rebuilt, levels, faults, record

Releases 1.0 to 1.4
-------------------

A fresh clone of commit 25a9750, which holds every change of this work to
shared flow files (the fixed-core option of the floorplan, the spare hook of
the placement stage, the tied-clock rule of the constraint checks and the
split of the sign-off settings), ran ``make signoff`` into an empty build
folder in 138 minutes, exit code 0. The DEF and netlist of releases 1.0 to 1.3
equal runs/release_1_3.sha256 and the check failed on the changed hash list.
Release 1.4's sign-off ended with SIGNOFF PASS (30 checks, record with
--record left runs/signoff.csv unchanged), and its own checks passed with
their planted faults. The DEF and netlist of releases 1.0 to 1.4 in that
build equal runs/release_1_4.sha256, which ``make release-check`` now reads:

.. code-block:: text

   sha256sum --strict -c runs/release_1_4.sha256
   build/mdm_top/12_final.def: OK
   ...
   build/drift/12_final.def: OK
   build/drift/12_final.v: OK

The commits after 25a9750 change the grade's own files, scripts that only
the grade uses or that keep their output without the new options, the
Makefile's release-check, the documents and the run records. The bench of
releases 1.0 to 1.4, with their coverage and mutants, passed with the changed
bench (the verification page, Speed grades).

Not run
-------

The grade has no build from a clean clone and no ``--release`` run, and its
hand-off views were not written. The probe targets
``make g130-bench-slow-adc`` and ``make g115-bench-slow-adc`` fail: their
runs just below the plan's bound passed (the verification page, Speed
grades).
