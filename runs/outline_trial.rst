Die margin on the frozen RTL
============================

The die of run freeze_pass equalled its core, so the Metal1 rails on the
north and south rows, the ends of the TopMetal1 straps and their vias, and
the SRAM grids reached up to 0.63 um beyond the outline. Commit 12eb9b0 gave
the die a margin of one site in x and one row in y and ended the straps at
the core edge. This run took that floorplan to GDS on the RTL of commit
4f7f4e9 (the synthesized netlist of run freeze_pass) in build/trial, to see
whether anything in the back end depended on the old origin before the new
RTL was synthesized.

.. code-block:: text

   die 1874.40 x 1251.18 um, margin 3.84 um in x and 3.78 um in y, area 2345212 um2, aspect 1.4981
   PASS die margin on every side: west 3.84, south 3.78, east 3.84, north 3.78 um
   PASS supply shapes inside the outline

The floorplan check failed on the database of run freeze_pass, as it must
(``FAIL die margin on every side``, ``FAIL supply shapes inside the outline:
VDD 1415.50 0.00 1419.50 1243.62 ...``), and passed here. Global routing
had no overflow, detailed routing and the ECO ended with no violation, and
the views check of the final database passed every item (63 of 63),
including every LEF shape inside the outline (10,253 shapes) and every
signal pin on the outline edge (229 pins).

The run was stopped once by hand in detailed routing and resumed from its
routed database, so its logs are split; its figures decided nothing beyond
the outline and are not in the sign-off table. Run outline_pass, on the new
RTL, is the database that was signed off.
