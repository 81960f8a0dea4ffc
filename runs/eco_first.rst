First functional ECO of release 1.1
===================================

This run took the change of release 1.1 (a frame cut by an abort after its
first block counts in RX_DROPS 15:0) through the new ECO stages on a
rebuild of release 1.0 in the working build folder, and signed it off with
signoff/mdm_top_eco.toml. The ECO's scripts are those of commit 788fa6e,
and release 1.0's database was rebuilt from the same commit (flow 61
minutes). Two attempts failed before the ECO went through, and both left a
check in the scripts.

The patched bench on release 1.0's RTL
--------------------------------------

With only the model and bench patches applied, the sign-off bench fails in
test=stream on the frames X2 and X3, each cut after its first block, and on
nothing else (``make eco-bench-rtl-1-0``):

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 44 s
   BENCH FAIL stream: RX_DROPS after control X2 (cut after its length block, room in rx_log): 0x211c read 0x00000000, expected 0x00000001 (mask 0xffffffff) (at 913.450 us)
   BENCH FAIL stream: IRQ_STATUS after control X2 (cut after its length block, room in rx_log): 0x210c read 0x00000000, expected 0x00000004 (mask 0x0000001e) (at 913.763 us)
   BENCH FAIL stream: host_irq 0 after control X2 (cut after its length block, room in rx_log), with log drop enabled (at 913.832 us)
   BENCH FAIL stream: RX_DROPS after control X3 (cut after its length block, rx_log full): 0x211c read 0x00000000, expected 0x00000001 (mask 0xffffffff) (at 1369.538 us)
   BENCH FAIL stream: IRQ_STATUS after control X3 (cut after its length block, rx_log full): 0x210c read 0x00000000, expected 0x00000004 (mask 0x0000001e) (at 1369.851 us)
   BENCH FAIL stream: host_irq 0 after control X3 (cut after its length block, rx_log full), with log drop enabled (at 1369.920 us)

The rx_log unit testbench fails on release 1.0's RTL on IRQ_STATUS, RX_DROPS
and host_irq of its cuts after 8 and 20 decisions (9 errors), and passes its
RXLOG_RPTR timing test there. With the RTL patch it passes (63 frames), and
it fails on the copy with the fault rptr-late, first on the early release.

Two failed attempts
-------------------

The first synthesis of the patched copy gave release 1.0's netlist. The main
make exports VERILOG_FILES from release 1.0's file list, and the flow's
settings take VERILOG_FILES from the environment before MDM_VERILOG_FILES,
so the sub-make synthesized release 1.0's RTL under the ECO's name. The cone
script found the same 54 cells that it finds in release 1.0's netlist, with
no abort term in them, which gave it away. The ECO's sub-makes now pass
VERILOG_FILES, and scripts/eco_cones.py stops unless every source file that
the netlist names belongs to the patched copy. On that first netlist it
stops with:

.. code-block:: text

   eco_cones: FAIL  the netlist was not synthesized from the new design's files alone: 25 sources named, [... '/work/main/rtl/mdm_arq.sv', '/work/main/rtl/mdm_async_fifo.sv'] not among them

The second attempt stopped in the patch stage:

.. code-block:: text

   ERROR: instance u_decoder.stat_rx_drop[6]$_DFF_PN0_ is not in the database

Synthesis names a flop after its register and its flop type. The patched
stat_rx_drop has its enable folded into the D logic, so its flops became
$_DFF_PN0_ where release 1.0 has $_DFFE_PN0P_. The patch stage now finds a
register by the name before that suffix and requires exactly one match.

The ECO
-------

.. code-block:: text

   eco_cones: 7014 register bits in the old RTL, 7014 in the new
   eco_cones: 17 changed register bits: u_decoder.ev_log_drop, u_decoder.stat_rx_drop[0], ... u_decoder.stat_rx_drop[9]
   eco_cones: the netlist names 24 source files, all of the new design
   eco_cones: 80 cells in the cones, 21 leaf nets
   ECO: 80 cells and 80 nets created
   ECO: 51 dead cells removed
   total displacement        491.3 u
   ECO: 104 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   ECO: against the start, 80 cells added, 51 removed, 0 resized, 0 moved

   before the repair: setup 0.389 ns, hold 0.048 ns
   eco_cell_43/Y                             8     13     -5 (VIOLATED)
   fanout18553/X                             8      9        (VIOLATED)
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 7 nets to route again
   ECO: against the start, 4 cells added, 0 removed, 0 resized, 0 moved

One cone cell drives 13 loads, because the cone is copied with synthesis's
buffers collapsed. The other net is release 1.0's: fanout18553 drives five
buffers and four antenna diodes, which the repair counts as nine loads
against the Liberty limit of 8, although no ECO cell is on it. Both were
buffered. The hold buffer went on the scan input of
fft1_pong.wdata_q[21], which the flow's view put 2 ps under its 50 ps margin,
as it did in release 1.0's database before the ECO. The ECO took 21 minutes:
synthesis 3, cones 5, patch stage 5, extraction 1, repair 7.

The old cones of the 17 register bits hold 54 cells in release 1.0's
synthesized netlist (the cone script run on that netlist), and 51 of them
read nothing after the patch. The 80 new cells carry 101 nets and the 51
removed ones 71. The goals of signoff/mdm_top_eco.toml come from these
numbers, as doc/eco.rst derives them.

Sign-off
--------

``signoff run signoff/mdm_top_eco.toml -j 8`` on this build, without
--record:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 147 s
   PASS  slack        39 of 39 items passed, 162 s
   PASS  frozen       7 of 7 items passed, 272 s
           note: placement: frozen.except allows 51 changes
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  rtl          6 of 6 items passed, 1261 s
   figures: cells_added=84 cells_removed=51 cells_resized=0 cells_moved=0 nets_rerouted=189

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - cells_added
     - at most 100
     - 84
   * - cells_removed
     - at most 54
     - 51
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 344
     - 189

The ECO's own checks (``make eco-own-checks``) passed, with each planted
fault caught: the clock report gave release 1.0's figures to the picosecond,
the hold split 618 buffers and 10,091.7 um2 (SRAM pin 9,438.5, scan shift
653.2, one buffer more than release 1.0), the scan flush 12 chains, the
floorplan check every target, and the views check 63 of 63.
