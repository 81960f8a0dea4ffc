First pass to GDS and the first whole sign-off run
==================================================

``make gds`` rebuilt build/mdm_top from synthesis, with the flow scripts of
commit 042a4f3 on the RTL of commit c227961, and
``signoff run signoff/mdm_top.toml -j 8`` then judged the result
(build/signoff/full_pass). Synthesis gave 42,757 cells without buffers, as
in CI. Every stage but the ECO ran as scripted, at 4 threads and 8 for
detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup, slow
     - Worst hold, fast
     - Other
   * - 7_dplace (ideal clocks)
     - +0.542 ns
     - -0.617 ns before the tree
     - 59% of the core
   * - 8_cts
     - +0.452 ns
     - +0.050 ns
     - 546 hold buffers; skew 0.201 ns at slow
   * - 9_grt
     - +0.010 ns
     - +0.054 ns
     - no overflow; 19 diodes
   * - 10_route
     - 
     - 
     - 10,204, 2,986, 2,468, 45, 7, 1, 1, 0 violations; 2.23 m of wire; 6 more diodes
   * - 12_final, own extraction
     - +0.567 ns
     - +0.001 ns
     - 40 hold buffers added by the ECO

Detailed routing took 34 minutes. Setup gained about 0.55 ns from global
route to extracted wires.

The ECO
-------

The first ECO stopped inside detailed_route:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1864.8, 858.06) end=(1864.32, 858.9), layer Metal3 on net hrdata[0]

The same session had run extract_parasitics, which leaves the router's
patches broken in memory. Extraction now runs in flow/extract.tcl, a session
that never routes or writes the database, and the ECO reads its SPEF. The
second ECO found hold at -0.052 ns at fast (18 endpoints, most of them in
shift), inserted 40 hold buffers and rerouted 213 nets to no violations.
Streaming then failed because KLayout cannot tell the format of a file named
12_final.gds.tmp; the temporary file is now 12_final.tmp.gds.

Sign-off
--------

The verdict was SIGNOFF FAIL, with these misses (the other failures were
pending rows that no longer fail, which were removed):

.. code-block:: text

   OPEN  antenna   rx_log.b_wdata[23] on Metal3 (ratio 220.06, at most 200.00), scan_in[0] on Metal3 (ratio 217.90)
   OPEN  electrical  slot_table.g_256x32.u_macro/A_DOUT[6] 67.14 fF (at most 64)
   OPEN  slack     hold/func/fast_1p32V_m40C: -0.015959 ns, rx_log.a_addr_q[7]$_DFF_P_/Q to rx_log.g_256x32.u_macro/A_ADDR[7]
                   removal/shift/slow_1p08V_125C: -0.73677 ns, hresetn to u_host_if.host_irq$_DFF_PN0_/RESET_B; 23 of 153 endpoints
                   hold/shift/slow_1p08V_125C: -1.372 ns, adc_ch0_i[5] to u_frontend.ch0_i_q[5]$_DFF_P_/D; 365 of 14512 endpoints
   FAIL  sdc       input_delay/shift: adc_ch0_i[0] and 107 more: [-1.639, 18.36] ns against the mean clock arrival
   OPEN  routing   2 shorts: VSS to scan_in[8] on Metal2 at 1013.615 0.048 um, VSS to scan_in[5] on Metal2 at 923.525 0.048 um
   OPEN  lvs       1 shorts: VSS with scan_in[5] with scan_in[8]

lock, design, size, structure, equiv, rtl (against the RTL of commit
4f7f4e9, which drops an unused synchronizer), bench, gatesim, coverage,
crossings, placement, macros, grid, parasitics, corners, power, ir, clocks,
constrained and exceptions passed.

Causes and fixes
----------------

- Shorts: the south pins are spread evenly between hop_table and rx_log,
  and two of them fell under TopMetal1 straps, whose via stacks reach the
  Metal1 rail of the edge row through Metal2. floorplan.tcl now moves a south
  or north pin to the nearer side of a strap, at least 3.18 um from its
  centre.
- Fast-corner hold and the SRAM output load: the ECO timed both corners on
  one nominal extraction, while sign-off scales the capacitance by 1.12 at
  slow and 0.88 at fast. flow/extract.tcl now writes a SPEF per corner with
  those factors, and the ECO reads them and runs repair_design with a 10%
  margin before hold repair. On a copy of this pass's 11_fill.odb the new ECO
  saw hold at -0.061 ns and two capacitance misses, and added 2 buffers and
  67 hold buffers.
- Antennas: the ECO's detailed_route rerouted 213 nets without a repair
  round. It now repairs and reroutes as the routing stage does.
- Shift constraints: hresetn was timed as a held input, so every host flop
  had a removal check against a zero input delay on clk_scan. It now joins
  rst_core_n and rst_adc_n, which the tester holds high in shift. The held
  functional inputs had a zero minimum delay against an insertion delay of
  1.6 ns, so 365 input paths missed hold by up to 1.37 ns; the tester
  changes them half a shift cycle after an edge, which the SDC now states.
  The scan and held ports now count from the mean clk_scan arrival, as the
  sdc check asks.

The own checks on this database: the clock report passes every skew and
insertion limit but one, clk_adc at 1.023 ns at slow against the plan's
1.0 ns for the local tree (2.7 ns is the requirement). The hold split gives
624 hold buffers, 10,187.9 um2, 1.14% of the standard-cell area: SRAM pin
90.9%, scan shift 9.0%, hclk to hclk 0.2%. The scan flush passes all 12
chains, and every one of the 29 synchronizers takes a 0 and a 1 in both
stages.

The trace of the scan chains also found 29 synchronizers in the netlist
against 30 in the RTL: synthesis had dropped u_reset_ctrl.u_adc_clocked,
whose output nothing read. Commit 4f7f4e9 removes it from the RTL. The
second pass (run freeze_pass) starts again from synthesis with that RTL and
all the fixes above.
