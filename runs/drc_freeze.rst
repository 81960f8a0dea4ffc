DRC of the second pass, run to its end
======================================

The whole sign-off runs of full_pass and freeze_pass were stopped after 107
and 100 minutes, with two groups of the kit's extra rules unfinished. This
run gave the DRC check alone all the time it needed, on the GDS of run
freeze_pass (RTL of commit 4f7f4e9, flow scripts of commit 07616bd), with the
sign-off configuration of commit 1499041:

.. code-block:: text

   signoff run signoff/mdm_top.toml -D build=build/freeze -j 8 --only drc --out build/signoff/drc_freeze

It started at 15:45 and ended at 17:38 (6,818 s). The sign-off command first
held the GDS to the database (about 7 minutes), then ran the kit's main deck
in its three parts for a die over 1 mm2 and the extra deck in six groups,
four at a time. The groups ended in this order (clock time of each report):

.. list-table::
   :header-rows: 1

   * - Group
     - Rules declared
     - Ended
     - Markers
   * - extra1 (LU.a)
     - 1
     - 16:08
     - 0
   * - extra2 (LU.d)
     - 1
     - 16:14
     - 0
   * - back (back end, tiled)
     - 540
     - 16:18
     - 0
   * - extra5 (metal and via rules)
     - 88
     - 16:27
     - 0
   * - wells
     - 9
     - 16:27
     - 0
   * - front (front end, tiled)
     - 41
     - 16:38
     - 0
   * - extra3 (LU.d1)
     - 1
     - 16:47
     - 0
   * - extra0 (NW, PWB, NBL, Activ and the other front-end extra rules)
     - 179
     - 17:34
     - 0
   * - extra4 (LU.c, LU.c1)
     - 2
     - 17:38
     - 0

The tool's lines:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 6818 s
           fail pending/*: nothing fails under the pending row mdm_top:drc: remove the row
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Its items: gds/wires (0 shapes of the database missing from the GDS),
gds/cells (0 cells differ) and deck (862 rules run) passed, with 0
violations. The one failure is the pending row itself, which no longer had
anything under it.

Diagnosis and fix
-----------------

Nothing was wrong with the layout. The two long groups, extra0 and extra4,
run flat on one thread each and took 102 and 106 minutes from their start,
just past the points where the two earlier runs were stopped. The pending
row mdm_top:drc was removed (commit a2faeff). A whole sign-off run now
needs about two hours, most of it in these two groups.

Not checked: the kit's density rules (the sign-off configuration leaves
density off; the block has filler cells but no metal fill), and the inside
of the four SRAM masters, which the command treats as the kit's black boxes.
