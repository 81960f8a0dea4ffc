Run lp32_diodes: antenna diodes at release 3.2's SRAM inputs
============================================================

Release 3.2's GDS broke the antenna rule on one net into an SRAM, which neither check_antennas nor the sign-off had shown. This run measured the antenna ratios on the GDS with the metal inside the macros, added a diode beside every SRAM input but the clock pins (the plan, Antennas at the SRAM pins), and signed release 3.2 off again. It ran in a new working build, which began empty, on the build inputs of commit 2fde264.

How the run went
----------------

* make lp32, lp33 and release 1.0's flow rebuilt their databases from synthesis side by side. Their DEF and netlist equal runs/release_3_3.sha256 byte for byte, so the layouts measured below are those of runs release_3_2 and release_3_3. After the sign-off, make drift, g130, lp and lp31 built the other releases, and all twenty lines of runs/lp32_diodes.sha256 matched (``sha256sum --strict -c``), so every GDS below is that release's own.
* scripts/antenna_gds.py on release 3.2's GDS, before the diodes, failed on hop_table's A_ADDR[0] (net17019) at a cumulative ratio of 243.9 on Metal3. Two more SRAM inputs, one of hop_table and one of rx_log, were at 206.0 and 200.9. On the same database check_antennas put net17019 at 198.35 on Metal3. Its Metal2 ratio is 5.68, the outside wire alone, while the macro's LEF gives that pin 8.90 um2 of its own Metal2, 44 more.
* The first diode stage stopped on its own check. Six write-mask inputs, each on a net that one buffer drives into several mask pins, had counted the new diode of another pin on the same net, which legalization then put beyond 80 um. The stage now counts only the diodes that were there before it, so each input gets its own.
* The second diode stage added 1,469 diodes and kept one that antenna repair had placed before. The diodes lie 27.9 um from their pins at the median and 55.7 um at most, mostly across the halo. The detailed router routed the 1,404 nets again and ended with 0 violations, and check_antennas found none.
* The same stage run again on a copy of the database before the diodes gave the same DEF and netlist byte for byte.
* The first GDS checks wrote no report, because klayout takes a relative report path from the GDS's folder, and the check failed on the missing report as it should. The check now passes klayout absolute paths and also fails on an ERROR line in klayout's log.

::

   722.840 89.977 hop_table.g_256x16.u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist) 2 Metal3 243.9 243.9 FAIL
   711.110 77.130 hop_table.g_256x16.u_macro (RM_IHPSG13_1P_256x16_c2_bm_bist) 2 Metal3 200.7 206.0 stands
   1757.165 128.920 rx_log.g_256x32.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist) 2 Metal3 200.9 200.9 stands
   ANTENNA GDS FAIL 1 nets over 220 and 0 items of other rules, see .../lp32_before/antenna_gds/antenna_gds.rpt
   SRAM diodes: 1469 added, 1 inputs keep a diode that lies within 80 um
   ECO: against the start, 1469 cells added, 0 removed, 0 resized, 0 moved
   SRAM diodes: 1470 of 1470 inputs have a diode within 80 um, the farthest at 55.71 um

Each line gives a net's first gate shape, the cell that holds it, its count of gate shapes, the first metal over the limit with the ratio there, and the highest cumulative ratio. The first run of the check listed each gate shape on its own line. The check now gives one line per net, and the four GDS were measured again with it, with the same ratios.

.. list-table:: GDS antenna check (scripts/antenna_gds.py, 4 threads, about 14 minutes each)
   :header-rows: 1

   * - GDS
     - Nets over 200
     - Worst ratio
     - Verdict
   * - release 3.2 before the diodes
     - 3 (SRAM inputs)
     - 243.9 (hop_table A_ADDR[0], Metal3)
     - fail
   * - release 3.2 with the diodes
     - none
     - 200 or less
     - pass
   * - release 3.3
     - none
     - 200 or less
     - pass
   * - releases 1.0 to 1.4 (the same two nets in each)
     - 2 (slot_table, and the input of the delay cell hold19147)
     - 203.6 (Metal2)
     - pass, both within 220
   * - release 2.0
     - 1 (hop_table)
     - 207.7 (Metal3)
     - pass, within 220
   * - release 3.0
     - 1 (the input of the buffer output16916)
     - 200.5 (Metal3)
     - pass, within 220
   * - release 3.1
     - 2 (rx_log, and the input of the delay cell hold18903)
     - 216.3 (over 200 from Metal2 on)
     - pass, both within 220

Sign-off
--------

The whole sign-off run with --record (``make signoff-lp32``, -j 8) ended with SIGNOFF PASS: 30 checks passed, both power goals, DRC 0 markers with the kit's extra rules and the antenna check clean. The own checks passed with their planted faults but the clock report, whose clk_adc insertion of 1.006 ns is release 3.2's listed miss (lp32_clk_adc_insertion). The GDS check passed and its test passed both ways. ``signoff run signoff/mdm_top_lp32.toml --release -j 8`` then ended with SIGNOFF PASS, 31 checks passed (record 17 of 17) and nothing open.

.. list-table:: Release 3.2 with and without the SRAM diodes (runs lp32_diodes and release_3_2)
   :header-rows: 1

   * - Figure
     - With diodes
     - Without
   * - setup at slow, hold worst
     - +0.309 ns, +0.034 ns
     - +0.309 ns, +0.034 ns
   * - power on the workload, clock group
     - 16.31 mW, 4.39 mW
     - 16.31 mW, 4.38 mW
   * - power on the transmit run
     - 13.48 mW
     - 13.47 mW
   * - cell area, wire length, vias
     - 918,061 um2, 2,388,037 um, 377,303
     - 910,065 um2, 2,376,577 um, 373,375
   * - hold buffers
     - 657, 10,728.5 um2, 1.19%
     - 657, 10,728.5 um2, 1.20%
   * - static IR drop, clock skew (sign-off)
     - 0.038%, 0.394 ns
     - 0.038%, 0.394 ns
   * - coverage, mutants
     - 97.93% and 94.74%; 27 of 30 and 17 of 20
     - 97.93% and 94.74%; 27 of 30 and 17 of 20

doc/images/mdm_top_lp32_diodes.png shows the diodes in the rows along hop_table's pins, and the two layout pictures of release 3.2 were drawn again from the new database (``make lp32-picture``).

runs/lp32_diodes.sha256 is runs/release_3_3.sha256 with release 3.2's DEF and netlist lines from this build, and ``make signoff`` checks it.

A clean clone of commit 2fde264, with the Makefile's hash list changed to runs/lp32_diodes.sha256, ran ``bash .ci/run`` to the end with exit code 0 in 1,061 s, with an empty HOME, beside the sign-off run. A clean clone of commit 2d2f13a, with the GDS check's report by net, ran it with exit code 0 in 926 s.

Not run or not met
------------------

* The SRAM clock pins have no diode of their own. The GDS check measured them under 200 in releases 3.2 and 3.3, but no rule of the flow holds them there.
* Release 3.3 has no SRAM diodes. Its GDS has no ratio over 200, so its layout did not change.
* Every release but 3.2 and 3.3 keeps nets between 200 and 220 in its GDS, the highest 216.3 in release 3.1. They pass the GDS check, which lets such ratios stand for this stricter deck, but they are over the limit by its count.
* No clean clone ran ``make signoff``, so release 3.2's new DEF and netlist lines come from this one build and the repeat of its diode stage.
