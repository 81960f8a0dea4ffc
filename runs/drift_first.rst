First metal-only change, release 1.4
====================================

This run made release 1.4's change (``make drift``) in the working build on
release 1.3's final database, build/spare/12_final.odb, which equals run
release_1_3's byte for byte. It judged the result with the whole sign-off
run of signoff/mdm_top_drift.toml without --record, ran the own checks
(``make drift-own-checks``), and ran the model's drift runs and the patched
bench on both RTLs (``make drift-sweep-model``, ``make drift-bench`` and
``make drift-bench-rtl-1-3``).

The metal-only stage
--------------------

flow/eco_metal.tcl took spare_28_mux2_0 off its ties as eco/drift/change.json
lists, moved place15666/A onto its output and routed the 4 touched nets again
in about 6 minutes. The detailed router ended its first pass with 4
violations where the new wires met existing ones, and cleared them in one
optimization pass. No antenna was found, and no cell changed.

.. code-block:: text

   metal: spare_28_mux2_0 A0 from spare_28_lo_1 to _05961_
   metal: spare_28_mux2_0 S from spare_28_lo_1 to slot_start
   metal: spare_28_mux2_0 X drives drift_rx_inactive
   metal: place15666 A from _05961_ to drift_rx_inactive
   metal: 1 spares taken, 1 loads moved, 4 nets to route
   [INFO DRT-0199]   Number of violations = 4.
   Viol/Layer      Metal2 Metal3
   Metal Spacing        2      0
   Short                1      1
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2288099 um.
   Total number of vias = 367650.
   [INFO ANT-0002] Found 0 net violations.
   ECO: against the start, 0 cells added, 0 removed, 0 resized, 0 moved

The sign-off run
----------------

Every check passed but record, which has no row for mdm_top-drift until a run
with --record writes it. DRC took 3,391 s on a loaded machine, with the kit's
extra rules.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 118 s
   PASS  slack        39 of 39 items passed, 361 s
   PASS  frozen       11 of 11 items passed, 452 s
   PASS  drc          3 of 3 items passed, 3391 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mdm_top-drift: run once with --record, and commit it
   SIGNOFF FAIL mdm_top-drift (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The run judged an earlier copy of the configuration and of the sources, and
both differ from what was committed:

* Its [frozen] layers left out TopMetal2, so the frozen check had 11 items,
  and its nets_rerouted goal allowed 40 nets. The committed configuration
  names TopMetal2 and allows 12. A run of the frozen check alone with the
  committed layers passed 12 of 12 items.
* Its bench had no frames V6 to V8. Its runs sf6, sf7 and cut simulated 6, 5
  and 4 ms, as in release 1.3, where the committed bench simulates 8, 8 and
  10 ms. Its bench, coverage, mutant and gate-level figures therefore do not
  cover the new frames.

Run drift_signoff judged the same database, GDS and synthesized netlist
(equal hashes in both reports) with the committed configuration and bench
and with --record, and passed. Every figure of its report equals this run's
but the bench's simulation time, 23.7 s with the new frames against 13.3 s.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 80 s
   PASS  frozen       12 of 12 items passed, 216 s
   PASS  drc          3 of 3 items passed, 3127 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdm_top-drift: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks
--------------

Every own check passed, and each failed on its planted faults. The hand-map
proof took 30 s, and the mask comparison found exactly the 7 expected masks.

.. code-block:: text

   hand_map: pass  hand-mapped release 1.3 equals release 1.4 on all 334 register bits
   spares: 2 tie loads freed by the change on 1 tie nets
   spares: the change takes no spare flop, so no clock is compared
   spares: pass  mux2: worst input16928, 248.6 um from spare_8_mux2_0 (limit 300 um)
   spares: 849 of 850 spares left, 1 taken
   spares taken for logic: 1, 18.1 um2, counted apart from the hold buffers: spare_28_mux2_0 (sg13g2_mux2_1)
   hold-buffer area 10157.0 um2 of 899980.5 um2 standard-cell area, 1.13% (limit 8%)

The model's drift runs received all 17 frames in 8 quiet slots and in 64,
and release 1.3's model missed 6 of 17 in 8 slots, as the target requires
(1 min 24 s on 4 processes). The patched bench passed in 36 s, and failed on
release 1.3's RTL on V6, V7 and V8 alone (14 of 17 bench items).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release_1_3)
     - This run
   * - cells added, removed, resized, moved
     - 1,055, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again
     - 516
     - 4
   * - wire length, vias
     - 2,287,919 um, 367,637
     - 2,288,099 um, 367,650
   * - masks changed
     - every layer
     - Metal1 to Metal4, Via1 to Via3
   * - setup, func slow
     - +0.389 ns
     - +0.389 ns
   * - hold, worst (fast, func and shift)
     - +0.042 ns
     - +0.042 ns
   * - largest change of a worst slack
     -
     - 4 ps (func slow recovery, +3.743 to +3.739 ns)
   * - hold buffers
     - 622, 10,157.0 um2, 1.13%
     - 622, 10,157.0 um2, 1.13%
   * - spares left
     - 850
     - 849
   * - total power on the workload, typical
     - 38.97 mW
     - 38.97 mW
   * - static IR drop, VDD and VSS
     - 0.045% and 0.062%
     - 0.045% and 0.062%

What was not checked
--------------------

The change takes no flop, buffer or delay cell, so the plan's rules for a
used spare flop and the hold split's count of a spare taken for hold ran only
on their planted faults. The worst paths through the new mux2 (setup +2.33 ns
at slow, hold +0.56 ns at fast) were timed in the flow's view, outside the
sign-off command. ``bash .ci/run`` was not run from a clean clone with the
two new CI steps. The release run,
run release_1_4, has not been made.
