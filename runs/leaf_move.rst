Diode room on clock leaves at the route stage
=============================================

Run outline_pass kept the ECO's 50 ps hold margin everywhere but on one
hclk leaf. The ECO moved a flop off that leaf to make room for an antenna
diode and routed the leaf again after its hold repair, so the repair never
saw the final wire. This trial moved the flop earlier and took the same
netlist to GDS in a separate build folder.

Where the diode comes from
--------------------------

The first attempt put the move at the end of global routing, after its
antenna repair. It found no crowded clock net there. The diode on
hclk_tree_0_11_x comes from the first antenna round after detailed routing,
which the route stage runs, and not from global routing as runs/outline_pass.rst
states. The move therefore went into the route stage's antenna rounds
(flow/route.tcl, procedures in flow/clock_leaves.tcl): after each
repair_antennas, a crowded leaf gives up its nearest flop, both nets lose
their wires, and the round's detailed route draws them again. The ECO keeps
the same procedure and now finds nothing to move.

.. code-block:: text

   [INFO GRT-0015] Inserted 11 diodes.
   moved rx_log.a_addr_q\[0\]$_DFF_P_ from hclk_tree_0_11_x to hclk_tree_0_46_x, 638.9 um from its new driver, to make room for a diode

Result
------

The flow's own final report (its extraction, both corners loaded), against
the rebuild of run outline_pass from commit 338f95a on the same machine:

.. list-table::
   :header-rows: 1

   * - Figure
     - Move in the ECO
     - Move at the route stage
   * - ECO: hold before repair, endpoints under the margin, nets routed again
     - -0.118 ns, 66, 227
     - -0.100 ns, 63, 236
   * - hold buffers in the final database (``make hold-split``)
     - 615
     - 617, 10,075.4 um2, 1.12%
   * - setup, slow, clk_core
     - +0.389 ns
     - +0.389 ns
   * - hold, fast: clk_core, hclk, clk_scan
     - +0.028, +0.008, +0.008 ns
     - +0.050, +0.053, +0.048 ns
   * - detailed route after the ECO
     - 0 violations
     - 0 violations

Both ECOs repaired about 60 endpoints to the 50 ps margin (RSZ-0032 reports
5 and 62 buffers, but the totals of the final databases differ by two). In
the trial the leaf's final wire was in the ECO's extraction, so its margin
held there too. The trial was not run through sign-off. The release run of the commit that carries the change
gives its sign-off figures.
