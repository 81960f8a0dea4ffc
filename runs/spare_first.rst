First ECO of release 1.3
========================

These runs took release 1.3's stages (``make spare``) through the working
build folder on release 1.2's final database, and judged each result with the
whole sign-off run of signoff/mdm_top_spare.toml without --record. The
scripts are those of commit fe5d068 but for one unused variable, and the
first run still had one sg13g2_buf_4 in a cluster.

First run, one buffer a cluster
-------------------------------

The stage put 50 clusters on the grid, all but three squares in the
north-east that telemetry_buf covers, and added 1,052 cells with no start cell
moved. The detailed router began with 817 violations, where the new cells'
pins met existing wires over the fill, and ended with none. No antenna was
found, and the repair stage added three hold buffers for the new leaf.

.. code-block:: text

   spares: 48872 logic cells, 8 macros
   spares: 50 clusters, 800 spare cells, 250 tie cells
   spares: hclk_tree_0_46_x keeps 7 loads
   spares: hclk_tree_0_11_x keeps 5 loads
   ECO: against the start, 1052 cells added, 0 removed, 0 resized, 0 moved
   fast  hold   hclk         wns   -0.011 ns  tns     -0.011 ns  failing 1
   [INFO RSZ-0032] Inserted 3 hold buffers.

Its sign-off run failed on two checks and was stopped in DRC:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 154 s
           fail slow_1p08V_125C: 1 of 56098 loaded nets have no or partial parasitics (unrouted or open?): spare_40_lo_1
   FAIL  frozen       7 of 8 items passed, 208 s
           fail clock_tree: 4 changes: rx_log.a_addr_q[0]$_DFF_P_ (was on hclk_tree_0_46.X, is on hclk_split_0.X), ...
   PASS  routing      6 of 6 items passed, 360 s

The routing check found the tie net spare_40_lo_1 connected, but the
extracted network of the net fell into two pieces, both in the flow's own
extraction and in the sign-off command's. The wire joins five shapes at one
point (two collinear Metal2 segments, a Metal2 jog to an off-track pin, and a
Via1 and a Via2), and the extracted resistors leave out the upper Metal2
segment, so the pins of one o21ai hang apart. Every other net of the
database was whole. The second run's routing differs, and all its nets
extracted whole, in both extractions. No fix went into the stage. The sign-off
parasitics check will catch the same fault on any later ECO.

The four flops that move to the new leaf were missing from the frozen table's
except list. Patterns with ? for the brackets of a bit index matched nothing,
because the command does not treat ? as a wildcard, so the list names the
four flops in full.

The spare-cell check (scripts/check_spares.py) found every cluster complete
and every input on its tie, but the plan's distance D = 250 um failed for
four kinds. The input and output buffers on the west edge lie at x = 4.8 um,
while no cluster lies within 30 um of the core edge. The worst was the spare
flop, 271.9 um from input16898.

Second run, two buffers a cluster
---------------------------------

The review of the spare-cell plan (findings M1 to M9) and the plan's own
count of buffers gave each cluster a second sg13g2_buf_4, one for a flop's
sub-leaf and one for slew repair. D became 300 um, measured to placed spares.
The stage added 1,102 cells (850 spares, 250 ties and the two leaf buffers),
the router again cleared every violation, and the repair stage added three
hold buffers, all on the SRAM pins of rx_log that the four moved flops drive.

.. code-block:: text

   spares: 50 clusters, 850 spare cells, 250 tie cells
   ECO: against the start, 1102 cells added, 0 removed, 0 resized, 0 moved
   before the repair: setup 0.389 ns, hold -0.011 ns
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: against the start, 3 cells added, 0 removed, 0 resized, 0 moved
   PASS  slack        39 of 39 items passed, 164 s
   PASS  drc          3 of 3 items passed, 2906 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF FAIL mdm_top-spare (not signed off): 29 passed; failed: frozen, record

Its sign-off run passed every check but frozen, which still had the ?
patterns, and record, which has no row for mdm_top-spare until a run with
--record writes it. DRC took 2,906 s with the kit's extra rules. A run of the
frozen check alone with the full names passed:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 76 s
           note: logic: frozen.except allows 50 changes
           note: clock_tree: frozen.except allows 56 changes
   cells_added 1055, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 516

The command counts 1,055 added cells, the 1,105 of the stages less the 50
spare diodes, which it takes as physical cells like fill.

The own checks passed but the scan trace (scripts/scan_chains.tcl), which
found the 50 spare flops on no chain. It now leaves out a flop named as a
spare whose clock pin is on a tie cell and counts it, as check_scan.py and
the floorplan check do, and then passed with its planted fault caught.

.. code-block:: text

   spares: pass  flop: worst input16898, 271.9 um from spare_45_flop_0 (limit 300 um)
   spares and ties take 13517.3 um2, 1.480% of 913479.6 um2 standard-cell area (fill left out)
   hold-buffer area 10157.0 um2 of 899962.4 um2 standard-cell area, 1.13% (limit 8%)
   func   hclk            337.9  hclk_tree_0_11, rx_log.g_256x32.u_macro/A_CLK
   7288 scan flops, 50 spare flops with a tied clock left out

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Second run
   * - cells added by the stages
     - 
     - 1,105 (1,102 planned, 3 hold buffers)
   * - spare and tie cells, area
     - none
     - 1,100, 13,517.3 um2
   * - hold buffers
     - 619, 10,108.0 um2, 1.12%
     - 622, 10,157.0 um2, 1.13%
   * - longest leaf wire, hclk
     - 636.5 um (hclk_tree_0_46 to rx_log.a_addr_q[0])
     - 337.9 um (hclk_tree_0_11 to rx_log's A_CLK)
   * - hclk at slow: earliest, latest, skew
     - 1.778, 1.871, 0.093 ns
     - 1.738, 1.901, 0.162 ns
   * - hclk against clk_core, mean latency at slow
     - -0.027 ns
     - -0.000 ns

The release run of the commit that carries these stages gives the sign-off
figures of release 1.3.
