ECOs
====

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


Release 1.3
-----------

Release 1.3 changes no function. It adds the spare-cell clusters of the plan (Spare cells), so that later changes can be made in the metal layers alone, and gives the hclk flop rx_log.a_addr_q[0] a leaf near it (the plan, Clock leaves). It is a physical ECO on release 1.2's final database. The sources stay release 1.2's patched copy in build/sync/src, and the synthesized netlist for the equivalence check stays build/sync/1_synth.v.

``make spare`` runs these stages on build/sync/12_final.odb and writes build/spare:

#. flow/eco_spare.tcl removes the fill, counts the logic cells in each 250 um square of the core, and sets the cluster points by the plan's rule. It creates each cluster's 17 spares from flow/spare_cells.json at its point, with every input on a tie cell of the cluster at the listed level and at most 7 inputs on a tie, and leaves the outputs open. It then builds the new hclk leaf: hclk_split_1 on the root net hclk_tree_2_0_x, halfway to the flops, and below it hclk_split_0 at the mean of rx_log.a_addr_q[0], [1], [4] and [5], whose clock pins move onto it. Detailed placement legalizes the new cells with every start cell locked, and the stage stops if a start cell moved. The nets of the new cells, the root net and the two leaves that lost a load are routed again incrementally, antennas are repaired and the rows are filled. It writes build/spare/11_fill.odb.
#. Release 1.0's extraction writes the three SPEF files of that database.
#. flow/eco_repair.tcl, release 1.1's stage, repairs slew, capacitance, fanout, hold and setup with the flow's margins, with every cell in place. It writes build/spare/12_final.odb.
#. Release 1.0's rules extract the final database and write its netlist, DEF and GDS in build/spare, and its views in build/spare/views.

signoff/mdm_top_spare.toml is release 1.3's sign-off configuration, named mdm_top-spare. Its [frozen] table starts from release 1.2's final database and keeps the ports, pin shapes, pin order, outline, logic, clock tree and placement. The spare and tie cells (spare_*), the two new buffers (hclk_split_*) and the four flops that change leaf are listed under except. Its goals follow from the plan's count: 50 clusters of 22 cells and the two buffers make 1,102 cells, and their nets with the three hclk nets that gain or lose a load make 255.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells_added
     - at most 1,152
     - the 1,102 cells of the plan and one repair buffer or antenna diode a cluster
   * - cells_removed
     - 0
     - the ECO removes nothing
   * - cells_resized
     - 0
     - sizing is left to the repair stage, which keeps every footprint and found nothing to resize
   * - cells_moved
     - 0
     - every start cell keeps its place
   * - nets_rerouted
     - at most 1,357
     - the 255 nets on new and changed cells and one neighbour a new cell, for the wires that the detailed router moves off the new cells' pins

``make spare-own-checks`` runs release 1.2's checks on the new database (floorplan and scan targets, clock report, hold-buffer split, scan flush, views and their check, each with its planted fault), the spare-cell check with its four planted faults, and the proofs of the plan's hand maps with their planted faults.

Metal-only changes
------------------

From release 1.3 on, a change of function can be made in the metal layers alone, with every cell of release 1.3 in its place. The base layers are every layer up to and including Cont, with the cells, their orientation and the fill. A metal-only change may redraw Metal1 to Metal5 and Via1 to Via4 outside the cells. The cells' own Metal1, TopVia1, TopMetal1 and TopVia2 (the supply grid) and the pins stay as they are.

The change starts as for a functional ECO, with patches in eco/ that make applies to a copy of the sources, the bench run on the patched RTL and the patched RTL synthesized for the equivalence check. Hand-map the change onto the spares of the clusters within D of the changed logic, as the plan does for releases 1.1 and 1.2, and prove the map against the patched synthesis (scripts/hand_map_proof.py). flow/eco_metal.tcl then makes the change on build/spare/12_final.odb, from a change file that names the spares and the pins that move (Release 1.4, below):

#. Read the database and start incremental global routing. Do not remove the fill.
#. Take each spare into the logic: disconnect each listed input from its tie net, connect it to its new net, create the output net, and move the listed loads onto it. A tie cell whose loads have all left stays where it is with its output open. A spare flop takes its clock, reset and scan connections as the plan gives them (Spare flops), listed in the change file like any other input.
#. Destroy the wires of every net whose pins changed, end the incremental global routing and run the detailed router. Place no cell: no detailed placement, no fill, no buffer insertion. repair_timing and repair_antennas both add cells, so neither runs. Hold and slew are repaired with the spare delay cells and buffers in the same way as the logic, and an antenna is broken with a jumper to a higher layer or with the cluster's spare diode (the plan, Metal-only repair). The script stops on any antenna, any net left open and any cell that is not as in the start database.
#. Extract, time every mode and corner, and write the netlist, DEF, GDS and views as for release 1.3.

The equivalence check compares the final netlist, register by register, with the patched synthesis. The unused spares drive nothing, so they play no part in it, as in release 1.3's own sign-off run. The bench runs on the patched RTL as for every ECO.

The change's sign-off configuration starts its [frozen] table from release 1.3's final database and keeps base_layers, ports, pins, pin_order, outline and placement, with layers naming TopVia1, TopMetal1 and TopVia2 and every signal layer that the change leaves alone. base_layers holds every cell, its place and its orientation, fill included, so no cell may be added, removed, moved or resized. layers holds the wires, vias and fill on the layers it names. The detailed router reaches a moved pin again with a Via1 and its Metal1 pad, so a change that moves a pin changes Metal1 and Via1 too, and layers may name only the layers that the mask comparison finds unchanged (Release 1.4). A short trial on release 1.3's database showed the command's reading of layers: with one signal net's wire destroyed on Metal1 to Metal3, the frozen check passed with layers = ["TopMetal1"] and failed on the missing Via1 with layers = ["Metal2"]. logic and clock_tree are not kept, because the change alters the function, and a spare flop that is taken changes a leaf. Its goals are cells_added, cells_removed, cells_resized and cells_moved all 0.

flow/eco_metal.tcl came with the first such change, release 1.4. The spare-cell check and the hold split read the same change file, so the check compares a taken flop's clock with the clocks of the registers around it (finding M1 of the design review), and the split counts a spare taken for hold repair as a hold buffer (M9).

Release 1.4
-----------

Release 1.4 makes the receive path inactive in the first clk_core cycle of every slot, so both dechirps restart their windows together at each slot start (the plan, Dechirp, and finding V2 of the design review). It is the block's first metal-only change, made on release 1.3's final database by flow/eco_metal.tcl. The sources and stages of releases 1.0 to 1.3 stay as they are, and ``make release-check`` holds their DEF and netlist to the hashes of run release_1_3.

eco/drift/ holds three patches against release 1.2's patched files, applied after the six of releases 1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - What it changes
   * - rtl.patch
     - rtl/mdm_scheduler.sv
     - rx_active is low while slot_start is high
   * - model.patch
     - model/dsp.py, model/mdm_model.py, model/sync_sweep.py, tests/test_model.py
     - the dechirp's restart, slot starts placed by sample on both chains, the drift runs with 17 cases and --slot-windows, and a self-test check that slot starts restart both chains
   * - bench.patch
     - tb/mdm_tb.sv, tb/mdm_tb_tests.svh
     - an offset on Q of chain 0 alone, and the frames V6, V7 and V8 after 8 quiet receive slots in test=sf6, test=sf7 and test=cut (see the verification page)

eco/drift/change.json is the change file. It lists the spares that the change takes, each with its kind, its use (logic or hold), the net of each input that leaves its tie and the name of its new output net, and the loads that move, each with its cell, pin and old and new net:

.. code-block:: json

   {
     "release": "1.4",
     "spares": [
       {"cell": "spare_28_mux2_0", "kind": "mux2", "use": "logic",
        "inputs": {"A0": "_05961_", "S": "slot_start"}, "output": "drift_rx_inactive"}
     ],
     "moves": [
       {"cell": "place15666", "pin": "A", "from": "_05961_", "to": "drift_rx_inactive"}
     ]
   }

``make drift`` runs these stages and writes build/drift:

#. ``make drift-src`` copies the sources into build/drift/src and applies all nine patches.
#. Synthesis of the copy with the flow's settings writes build/drift/1_synth.v, the reference of the hand-map proof and of the sign-off's equivalence check. The metal-only stage does not read it.
#. flow/eco_metal.tcl reads build/spare/12_final.odb and the change file (DRIFT_START and DRIFT_CHANGE), takes each listed input off its tie, creates the output net, moves the loads, destroys the wires of every touched net, and routes them with ``global_route -start_incremental`` and ``-end_incremental`` and ``detailed_route``. It runs no repair_timing, repair_antennas, detailed placement or filler insertion, and stops on any antenna, open net or changed cell. It writes build/drift/11_fill.odb.
#. build/drift/12_final.odb is a copy of 11_fill.odb, because no repair runs.
#. Release 1.0's extraction, final and view rules write the SPEF files, netlist, DEF, GDS and views.

signoff/mdm_top_drift.toml is release 1.4's sign-off configuration, named mdm_top-drift. Its synthesized netlist is build/drift/1_synth.v. Its [frozen] table starts from release 1.3's final database and keeps base_layers, ports, pins, pin_order, outline and placement, with layers naming Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2, the layers that ``make drift-masks`` finds unchanged. It lists no except item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derived from
   * - cells_added
     - 0
     - a metal-only change places no cell
   * - cells_removed
     - 0
     - every cell of release 1.3 stays, the taken spare included
   * - cells_resized
     - 0
     - every cell keeps its master
   * - cells_moved
     - 0
     - every cell keeps its place
   * - nets_rerouted
     - at most 12
     - the 4 nets of the hand map (the two nets that the mux2 joins, its output and the tie net that its inputs leave) and 8 for neighbours that the detailed router may move off the new wires

In run drift_first the stage took about 6 minutes. It routed the 4 nets spare_28_lo_1, _05961_, slot_start and drift_rx_inactive. The detailed router ended its first pass with 4 violations (two Metal2 spacing, one short on Metal2 and one on Metal3) and cleared them in one optimization pass, and no antenna was found. Wire length rose from 2,287,919 to 2,288,099 um and vias from 367,637 to 367,650, and no cell was added, removed, resized or moved. The sign-off command counts 4 nets rerouted. The release notes (Release 1.4) give the other figures in a before-and-after table.

``make drift-own-checks`` runs release 1.3's checks on the new database (floorplan and scan targets, clock report, views and their check, each with its planted fault), the spare-cell check and the hold split with the change file and their planted faults, the hand-map proof (``make drift-hand-map``) and the mask comparison (``make drift-masks``). ``make drift-signoff`` runs the whole sign-off, and ``make signoff-release-1-4`` runs both. ``make signoff`` builds releases 1.0 to 1.4 in turn, checks that the DEF and netlist of releases 1.0 to 1.4 equal those of their release runs (runs/release_1_4.sha256), and runs ``make signoff-release-1-4``.

The next metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A change on release 1.4 starts from build/drift/12_final.odb in the same way. You make it in these steps:

#. Write the patches in a folder of their own under eco/, and check the patched bench on the patched RTL and on release 1.4's RTL, as ``make drift-bench`` and ``make drift-bench-rtl-1-3`` do.
#. Hand-map the change onto spares of the clusters within D of the changed logic. The check-spares table of release 1.4 (build/drift/checks/spares/check_spares.log) gives the spares that are left in each cluster and, for a flop, the nearest leaf of each clock with its load count and clock gate. Add the map to scripts/hand_map_proof.py beside release 1.4's and prove it against the patched synthesis, with a wrong input as its planted fault.
#. Write the change file. List every input that a spare takes, clock, reset and scan pins of a flop included, and give each spare its use, because the hold split counts a spare with use hold as a hold buffer.
#. Copy flow/eco_drift.mk under the change's name, with the change's build folder, patches and change file, and build/drift/12_final.odb as the start. flow/eco_metal.tcl reads the start and the change file from DRIFT_START and DRIFT_CHANGE whatever the change is called. The copy's targets run the stage, the hand-map proof, the mask comparison and the own checks as release 1.4's do.
#. Run the mask comparison against release 1.4's GDS and name in the [frozen] layers of the change's sign-off configuration every layer that it finds unchanged. Give the copy's list of expected masks (DRIFT_MASKS in release 1.4's, passed to scripts/gds_layer_diff.py as --expect) the layers that it finds changed, so that the comparison fails when a later edit reaches a further mask.
#. Set nets_rerouted to the nets that the change file touches and a margin for neighbours, and keep the four cell goals at 0.
