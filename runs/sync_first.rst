First ECO of release 1.2
========================

This run took release 1.2's patches through the new stages (``make sync``)
in the working build folder, on release 1.1's final database, and judged the
result with the whole sign-off run of signoff/mdm_top_sync.toml without
--record. Its scripts are those of commit 32d0a51. The build folder held
earlier builds, and a new checkout's file dates made make redo release 1.0's
extraction and timing ECO, and then release 1.1's ECO, because the ECO
scripts had changed. Both came out byte for byte as before: the DEF and
netlist of release 1.0 and 1.1 match runs/release_1_1.sha256.

Synthesis recodes the detector's state register one-hot into three flops, so
the third has no name among the RTL's two bits. Left in place, it would have
kept the old exit after 16 decisions. The patch stage now checks that no net
with loads has lost its driver, which caught it, and eco_cones.py takes every
flop of such a register when any bit of it changes. A first form of the RTL
change removed the sync count, and the stages were extended to take a
register out of its scan chain. The reviewed rule keeps the count, so that
code was dropped before the release.

.. code-block:: text

   eco_cones: 20 changed register bits: u_detector.seen_sync_a, u_detector.state[0], u_detector.state[1], ... u_detector.sync_offset[7]
   eco_cones: flops of recoded registers taken with them: u_detector.state[2]
   ECO: against the start, 233 cells added, 121 removed, 0 resized, 0 moved
   before the repair: setup 0.389 ns, hold 0.049 ns
   [INFO RSZ-0038] Inserted 15 buffers in 11 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: against the start, 16 cells added, 0 removed, 0 resized, 0 moved

The whole sign-off run passed every check but record, which has no row for
mdm_top-sync until a run with --record writes it:

.. code-block:: text

   frozen       pass   cells_added 249, cells_removed 121, cells_resized 0, cells_moved 0, nets_rerouted 559
   goals        pass   cells_added 249 (at most 291), cells_removed 121 (at most 234), cells_moved 0 (at most 0), nets_rerouted 559 (at most 990)
   slack        pass   setup +0.389 ns (func, slow), hold +0.042 ns (func and shift, fast)
   drc          pass   0 markers, 862 rules, 4,034 s
   record       error  runs/signoff.csv has no row for mdm_top-sync: run once with --record, and commit it

``make sync-own-checks`` passed on the same build, with every planted fault
caught. The ECO's database took about 16 minutes (patch stage 6, repair 6),
the rebuild of release 1.1 29 minutes, the sign-off run 67 and the own checks
21.

Run release_1_2 then built the same ECO from a clean checkout: its
12_final.def and 12_final.v equal this run's byte for byte.
