Third pass to GDS: die margin and the reset fixes
=================================================

This pass took the RTL changed after freeze to GDS with the die margin of
run outline_trial, in build/mdm_top, with ``make backend``. The RTL has three
changes against commit 4f7f4e9, each for a failing case of the design
review (C2 and C3): host write data is taken one edge before the write is
issued and the issue flops see hresetn at once, a table write is
acknowledged at the clk_core edge that issues it and a waiting table access
is dropped as soon as rst_core_n falls, and the core half of the host
crossing reset has a third flop. The database was built from commit
4d46199 in 2 hours 25 minutes of wall time, with a second detailed routing
run and other simulations on the machine beside it.

Synthesis and floorplan
-----------------------

.. code-block:: text

   cells                       55227       776398
   cells without buffers       42977       671819
   flip-flops                   7288       357000
   cells 711816 um2, macros 522486 um2, core 1869.12 x 1247.40 um, utilization 52.94%
   die 1876.80 x 1254.96 um, margin 3.84 um in x and 3.78 um in y, area 2355309 um2, aspect 1.4955

The write data register and the third reset flop add 36 flops. The core grew
by 2.40 um in x and one row in y against run freeze_pass (1,866.72 by
1,243.62 um), and the wider core fits a 21st VDD strap, so the IR feed
points were written again (231 on VDD, 210 on VSS).

Back end
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - no overflow on any layer; setup +0.022 ns (slow, clk_core) and hold +0.052 ns (fast) on the estimates; 38 antenna violations, 22 jumpers and 22 diodes
   * - detailed route
     - 0 violations after three antenna rounds, 63 minutes
   * - ECO, first attempt
     - stopped by hand: its report before the repair showed ``hclk_tree_0_11/X  8  9  (VIOLATED)`` under max fanout
   * - ECO
     - one flop moved between hclk leaves, 5 hold buffers, 227 nets routed again, 0 violations and no antenna violation, 26 minutes
   * - final report (flow's own extraction)
     - setup +0.389 ns (slow, clk_core), hold +0.008 ns (fast, hclk)

The fanout violation came from antenna repair at global route, which put a
diode (ANTENNA_25) on hclk_tree_0_11_x, a leaf that already drove eight
sinks: rx_log's port A clock pin, four of its address flops and three
rxlog_rdata_q flops. Its sg13g2_buf_16 then drove nine pins against the
Liberty's limit of eight, which the sign-off's electrical check counts. The
hclk tree has no sibling of that leaf with room, so the ECO stage (commit
21527e0 onwards) now moves one flop of such a net to the nearest leaf of the
same tree with room and the same cells up to the root, and stops if its own
antenna repair crowds a clock net again:

.. code-block:: text

   ECO: moved rx_log.a_addr_q\[0\]$_DFF_P_ from hclk_tree_0_11_x to hclk_tree_0_46_x, 638.9 um from its new driver, to make room for a diode

The ECO repairs hold on the extracted wires of the filled database, before
the moved nets are routed again. The leaf hclk_tree_0_11_x was one of them,
and after its new route the hold of rx_log.a_addr_q[4] to the macro's
A_ADDR pin, on the same leaf, came out at +0.008 ns at the fast corner,
where run freeze_pass had kept the ECO's 50 ps margin everywhere. Moving the
flop at global route, before detailed routing, would let the ECO see the
final clock wire, and is left for the next pass.
