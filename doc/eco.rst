Functional ECOs
===============

Release 1.1 changes one rule of mdm_top after freeze: a received control frame cut by an abort after the decoder took its first block (the length) now counts once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2, like a frame that finds too little room in rx_log. The interface page gives the rule. No port, register address or memory changes.

The change is made as an ECO on the routed database of release 1.0. Release 1.0's RTL, bench and flow scripts stay as they are, so ``make`` still rebuilds release 1.0's database, and the ECO is a scripted set of stages on that database.

The patches
-----------

eco/ holds the change as three patches against release 1.0's files, applied in this order:

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - What it changes
   * - rtl.patch
     - rtl/mdm_decoder.sv
     - counts an abort taken while the frame's length is known in stat_rx_drop and raises ev_log_drop
   * - model.patch
     - model/coding.py, tests/test_model.py
     - the reference model's rx_log counts the cut frame, with saturation, and the model's self-test checks it
   * - bench.patch
     - tb/mdm_tb_tests.svh, tb/mdm_rxlog_tb.sv, tests/test_rxlog.py, Makefile
     - the cut frames of +test=stream, the cut cases and the RXLOG_RPTR timing test of the rx_log unit testbench, and its third planted fault (see the verification page)

``make eco-src`` copies the sources into build/eco/src, applies the patches there and writes build/eco/design.json, which names the copy's files from the project's root. The patched bench fails on release 1.0's RTL in +test=stream, on the RX_DROPS, IRQ_STATUS and host_irq checks of the two frames cut after their first block, and passes on the patched RTL. ``make eco-bench-rtl-1-0`` applies only the model and bench patches and passes only when the bench fails in exactly that way.

The stages
----------

The block has no spare cells, so the ECO is an all-layer ECO: it adds and removes cells and routes on every signal layer. ``make eco`` runs these stages on build/mdm_top/12_final.odb, the final database of release 1.0, and writes build/eco:

#. Synthesis of the patched copy with the flow's settings (flow/config.mk, the same ORFS step as release 1.0) into build/eco/1_synth.v. The synthesized netlist differs from release 1.0's almost everywhere, because ABC maps the flat design anew, so it is not copied as a whole.
#. scripts/eco_cones.py elaborates both RTL designs with Yosys, hashes the fan-in cone of every register bit by its structure, and takes the bits whose hash differs as changed. It then takes each changed register's D cone from the new netlist, down to register and macro outputs, ports and constants, with buffers collapsed. Registers are matched by name, and gate and net names are new. The script stops if registers were added or removed, if nothing changed, or if the netlist names a source file outside the patched copy.
#. flow/eco_patch.tcl removes the fill, creates the cone cells and nets, connects their inputs to the nets of the matching registers in the database, moves each changed register's D pin to its new cone, and removes every gate that then drives nothing, back through its inputs. Each new cell starts at the mean of its neighbours. Detailed placement then legalizes the new cells with every start cell locked, and the stage stops if a start cell moved. The nets of new and moved cells and the nets that lost a load lose their wires and are routed again incrementally, antennas are repaired, and the rows are filled. It writes build/eco/11_fill.odb.
#. Release 1.0's extraction writes the three SPEF files of that database.
#. flow/eco_repair.tcl repairs slew, capacitance, fanout, hold and setup with the flow's margins (50 ps of hold at both corners, none for setup). Start cells stay locked, sizing keeps a cell's footprint and no buffer is removed. Touched nets are routed again, antennas repaired and the rows filled. It writes build/eco/12_final.odb.
#. Release 1.0's rules extract the final database and write its netlist, DEF and GDS in build/eco, and its views in build/eco/views.

.. image:: images/mdm_top_eco_change.png
   :alt: Cells that the ECO added (red) and removed (blue), with the cells of release 1.0 in grey

The picture (``make eco-picture``, scripts/eco_picture.py) frames the cells that the ECO added, in red, and removed, in blue, over release 1.0's cells in grey and the macros in dark grey. The new cones sit beside the decoder in the north-east of the frame, where the removed gates were. The few red cells away from them are the repair stage's buffers. The frame spans 583 by 704 um, from (843, -17) um.

The ECO's own checks (``make eco-own-checks``) are release 1.0's, run on the ECO's database and the patched copy: the model's self-test, the rx_log unit testbench and its three planted faults, the latency proof and the X-propagation check with their planted faults, the floorplan and scan targets, the clock report, the hold-buffer split, the scan flush through every chain, the structure check of the synthesized netlist and the hand-off views with their check. Each planted fault must fail, as for release 1.0.

Sign-off
--------

signoff/mdm_top_eco.toml is the ECO's sign-off configuration, named mdm_top-eco. It includes the locked limits of mdm_top and the settings that both releases share (signoff/mdm_top.common.toml), so every bar is release 1.0's. Its design is the patched copy, its synthesized netlist for the equivalence check is build/eco/1_synth.v, and its database and GDS are build/eco/12_final.odb and build/eco/12_final.gds.

Its [frozen] table starts from release 1.0's final database and keeps the ports, pin shapes, pin order, outline, clock tree and placement. The placement check counts a removed start cell, so the 51 gates that the patch stage removes are listed under except. They are the gates of release 1.0's cones of stat_rx_drop and ev_log_drop that read nothing once the new cones drive those registers, and build/eco/reports/11_patch.removed.txt lists them. The ECO resizes and moves no start cell.

Its goals bound what the ECO may change, from the size of the patch (run eco_first): 80 cells in the new cones, 54 in release 1.0's cones of the same 17 register bits, 101 nets on the new cells and 71 on the removed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells_added
     - at most 100
     - the 80 cone cells and a quarter more for repair buffers, tie cells and antenna diodes
   * - cells_removed
     - at most 54
     - release 1.0's cones of the changed registers, the only cells that can die
   * - cells_moved
     - 0
     - every start cell keeps its place
   * - nets_rerouted
     - at most 344
     - twice the 172 nets on added and removed cells, for the neighbours that the detailed router moves while it clears the new wires

``make eco-signoff`` runs the whole sign-off on the ECO, and ``make signoff-release-1-1`` runs it with the ECO's own checks. Run release_1_1 ran it beside release 1.0's in ``make signoff``, which since release 1.2 signs off release 1.2 only (below).

Result
------

Run release_1_1 built release 1.0 and the ECO from a clean checkout of commit 5a59dcd with ``make signoff`` in 187 minutes. Both sign-off runs ended with SIGNOFF PASS, every own check of both passed with its planted fault caught, and ``signoff run signoff/mdm_top_eco.toml --release`` passed with nothing open. The ECO added 84 cells (the 80 cone cells, three buffers on nets over the fanout limit and one hold buffer), removed 51, moved and resized none, and routed 189 nets again. Every worst slack of every mode and corner stayed within 2 ps of release 1.0, and the clock report did not move. The release notes (Release 1.1) give the other figures in a before-and-after table.

To rebuild only the ECO, build release 1.0 first (``make gds``) and run ``make eco``. ``make eco-signoff`` and ``make eco-own-checks`` then judge it.

Release 1.2
-----------

Release 1.2 changes the frame synchronization rule: sync no longer returns to search after 16 decisions, so a preamble that arrives while the detector sits in sync after a lock on silence or a DC offset is skipped and its sync word taken, and the timing loop takes no step from the 17th sync decision on (the plan, Detector, and run sync_sweep). It is a second functional ECO, on release 1.1's final database, made by the same stages. Release 1.1's patches, stages and configuration stay as they are, so ``make eco`` still rebuilds release 1.1's database byte for byte.

eco/sync/ holds three patches against release 1.1's files, applied after release 1.1's three:

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - What it changes
   * - rtl.patch
     - rtl/mdm_detector.sv
     - removes the return to search after 16 sync decisions, and holds the loop's step from the 17th sync decision on; sync_count stops at 16
   * - model.patch
     - model/mdm_model.py, model/sync_sweep.py, tests/cases/sync_sweep_1_1.txt, tests/cases/sync_sweep_points.txt
     - the model's rule, slots in its receive function, the sync sweep with its drift runs, release 1.1's miss table and the RTL sweep's points
   * - bench.patch
     - tb/mdm_tb.sv, tb/mdm_tb_tests.svh, scripts/sync_sweep_rtl.py
     - a background of zero, DC or noise under the ADC stimulus, the frames after quiet input in test=sf6, test=sf7 and test=cut, the +test=sync_sweep run and its runner (see the verification page)

``make sync-src`` copies the sources into build/sync/src and applies all six patches. ``make sync`` runs release 1.1's stages with build/eco/12_final.odb as the start and release 1.1's patched copy as the old design, and writes build/sync. The names that the patch creates begin with sync, because release 1.1's begin with eco. Synthesis recodes the detector's state register one-hot, so its three flops have no names in the RTL's two bits. eco_cones.py takes every flop of such a register when any bit of it changes, and the patch stage checks afterwards that no net with loads has lost its driver. The change adds no register, so no clock leaf or scan chain changes.

signoff/mdm_top_sync.toml is release 1.2's sign-off configuration, named mdm_top-sync. It includes the locked limits and the shared settings, judges build/sync/src and build/sync, and starts its [frozen] table from build/eco/12_final.odb with the same items kept as release 1.1's. The gates of release 1.1's cones of the changed registers that the patch removes are listed under except. Its goals come from the size of the patch, as release 1.1's did: 233 cells in the new cones of the 20 changed register bits and the third flop of the one-hot state, 234 in release 1.1's cones of the same 21 flops, 302 nets on the new cells and 193 on the removed ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells_added
     - at most 291
     - the 233 cone cells and a quarter more for repair buffers, tie cells and antenna diodes
   * - cells_removed
     - at most 234
     - release 1.1's cones of the changed registers, the only cells that can die
   * - cells_moved
     - 0
     - every start cell keeps its place
   * - nets_rerouted
     - at most 990
     - twice the 495 nets on added and removed cells

The ECO removed 121 of the 234 old cone cells, because the rest still drive other logic. The repair stage added 15 buffers on 11 nets over the fanout limit and one hold buffer, on the scan input fft1_pong.wdata_q[21]/SCD, which release 1.1's database left 1 ps under the flow's 50 ps margin in the flow's own view. In all the ECO added 249 cells, removed 121, moved and resized none, and routed 559 nets again (runs sync_first and release_1_2).

``make signoff`` builds release 1.0, release 1.1 and release 1.2 in turn. It then checks that release 1.0's and release 1.1's DEF and netlist equal those of run release_1_1 (runs/release_1_1.sha256, ``make release-check``, which also fails on a hash file with one digit changed), so that the sign-off of both in that run stands for them, and runs release 1.2's whole sign-off beside its own checks. ``make signoff-release-1-0`` and ``make signoff-release-1-1`` still run the sign-off of those releases.

Run release_1_2 built releases 1.0, 1.1 and 1.2 from a clean checkout of commit 406d662 with ``make signoff`` in 137 minutes, exit code 0. Releases 1.0 and 1.1 came out byte for byte as in run release_1_1, and release 1.2's database byte for byte as in the working build of run sync_first. Release 1.2's sign-off run ended with SIGNOFF PASS (30 checks, frozen and goals included), every own check passed with its planted fault caught, and ``signoff run signoff/mdm_top_sync.toml --release`` on the same build ended with SIGNOFF PASS with nothing open (31 checks). Every worst slack of every mode and corner stayed within 12 ps of release 1.1's, the worst hold rose from +0.039 to +0.042 ns, and the hold buffers grew by one, to 619. The release notes (Release 1.2) give the other figures in a before-and-after table.

To rebuild only release 1.2's ECO, build releases 1.0 and 1.1 first (``make eco``) and run ``make sync``. ``make sync-signoff`` and ``make sync-own-checks`` then judge it.

