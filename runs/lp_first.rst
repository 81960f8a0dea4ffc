Run lp_first: the first mdm_top-lp
==================================

mdm_top-lp was built once from synthesis to the GDS in the working build (build/lp) on release 1.4's RTL with the power patch eco/lp, with the clock tree settings of flow/lp.mk, and judged at global routing before it was routed. Then ``make signoff-lp`` ran its whole sign-off run (--record) beside its own checks, and ``make lp-tx-power`` the transmit run's power. The build inputs are those of commit 0cc0939. The flow ran beside other work on the machine, so its times are not figures of the design.

The patch puts 16 gates (18 cells, with both dechirps) on 3,311 RTL register bits of clk_core and hclk (the plan, Low-power implementation mdm_top-lp). Before the flow, on the patched copy: the locked bench passed its 12 runs with 4,107 cycles a transform, every gate's hold proof passed and each failed with its enable held low (16 and 16, 7 s each), the control-frame latency proof passed (pdr) and failed on its planted delay, the four-state reset run passed 14 of 14 and failed on its planted fault, coverage was 97.54% of lines and 94.23% of branches, and 28 of 30 and 18 of 20 mutants were caught, with the same four survivors as release 1.4.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - mdm_top-lp
     - Release 1.0's flow
   * - synthesis, cells without buffers, flops
     - 42,942, 7,291
     - 42,977, 7,288
   * - utilization at start, on release 1.0's core
     - 52.92%
     - 52.94%
   * - clock tree depth below the mux, clk_core and hclk
     - 6 and 5
     - 5 and 3
   * - leaf buffers (gated trees, clk_core, hclk)
     - 498 buf_2, 185 buf_4, 59 buf_8, 1 buf_16
     - buf_8 and buf_16 only
   * - global routing, overflow, setup at slow, hold at fast
     - 0, +0.054 ns, +0.049 ns
     - 0, +0.022 ns at slow
   * - after routing, setup and hold
     - -0.039 ns (4 endpoints), -0.017 ns (8 endpoints)
     -
   * - after the timing ECO (flow's own figures)
     - +0.284 ns, +0.046 ns
     -

The clock tree stage moved every gate to the centroid of its sinks (18 to 514 um), found all 36 gates clocked from the clk_core or hclk mux, and every sink on the rising edge. The hclk delay chain settled at 8 sg13g2_buf_16 with hclk's mean latency 0.004 ns later than clk_core's at slow and 0.009 ns earlier at fast (stage estimates).

Sign-off
--------

``signoff run signoff/mdm_top_lp.toml -j 8 --record`` ended with SIGNOFF PASS, 30 checks passed, goals 7 of 7 (both power goals included), frozen 4 of 4 against release 1.4's final database, DRC 3 of 3 with the kit's extra rules (3,470 s), and rebuilt, levels, faults and record not applicable (its first figures were written to runs/signoff.csv). Every own check passed with its planted faults (``make lp-own-checks``): floorplan against release 1.0 (hop_table moved in memory fails it), the gate proofs and their broken mode, release 1.4's 17 gates failing their hold proofs, the latency proof and the four-state run on the patched copy, the clock gate rules after the clock tree stage and on the final database (4 of 4 each, each planted fault failing its own rule alone), hold split, clock report, spares (23 of 23, 48 clusters), scan trace and flush, and the views check (63 of 63).

.. list-table:: mdm_top-lp against release 1.4 (runs lp_first and release_1_4)
   :header-rows: 1

   * - Figure
     - mdm_top-lp
     - Release 1.4
   * - power on the workload, typical
     - 16.04 mW
     - 38.97 mW
   * - clock group
     - 4.27 mW
     - 13.01 mW
   * - sequential, combinational, macro groups
     - 8.29, 1.31, 2.17 mW
     - 22.41, 1.38, 2.17 mW
   * - power on the transmit run
     - 14.19 mW
     - 36.97 mW
   * - setup at slow, hold worst (fast, both modes)
     - +0.284 ns, +0.034 ns
     - +0.389 ns, +0.042 ns
   * - skew and insertion at slow, clk_core (clock report)
     - 0.490 and 2.305 ns
     - 0.249 and 2.013 ns
   * - clock pin slew, worst (sign-off's clocks check, typical)
     - 149.8 ps
     -
   * - hclk against clk_core, mean latency at slow, typical, fast
     - +0.021, -0.011, -0.014 ns
     - -0.000 ns at slow
   * - hold buffers
     - 740, 12,083.9 um2, 1.36%: SRAM pin 80.5%, scan shift 19.3%, clk_scan pair 0.1%
     - 622, 10,157.0 um2, 1.13%
   * - placed cells, standard-cell area
     - 56,488, 901,464.7 um2
     - 56,607, 913,480 um2
   * - wire length, vias
     - 2,329,256 um, 368,094
     - 2,288,099 um, 367,650
   * - static IR drop, worst rail
     - 0.054%
     - 0.062%

::

   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=16.044 period_ns=8.6957 setup_slack_ns=0.28361 hold_slack_ns=0.033541 ...
   SIGNOFF PASS mdm_top-lp: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/mdm_top_lp.toml --release -j 6`` then judged the same database in 17 minutes and ended with SIGNOFF PASS, 31 checks passed and nothing open (rebuilt, levels and faults not applicable), the record check now comparing with the figures written above. A clean clone of commit 3a13616 ran ``bash .ci/run`` to the end with exit code 0 in 756 s, with an empty HOME, beside the other runs.

The saving is where the breakdown put it. The decoder falls from 4.90 to 0.15 mW, the detector from 3.44 to 0.22 mW, the ARQ from 2.33 to 0.26 mW, the encoder from 1.23 to 0.16 mW and each dechirp from 1.42 to 0.60 mW, and clk_core's leaves and branches from 11.6 to 3.2 mW (scripts/power_breakdown.py on both runs).

What the run shows to watch
---------------------------

clk_core's skew at slow doubled to 0.490 ns (0.522 ns in the sign-off's own figure), and the worst clock pin slew is 149.8 ps at typical, 0.2 ps inside the sign-off's limit. Both pass, with little margin. With 4,588 of 7,301 sinks behind gates, the ungated clk_core leaves gather sinks that lie far apart, up to 209 um from their driver, and the leaf sizing estimates slew from the driver's resistance and the load alone, without the wire. The latest clk_core sinks are on clk_core_tree_0_34 (fft0_pong's A_CLK and u_dechirp0's product registers, 2.30 ns at slow) and clk_core_tree_0_16 (fft1_pong). A later run should count the leaf's wire in the slew estimate, or keep sg13g2_buf_8 on leaves that drive an SRAM clock pin or span more than about 100 um.

Hold buffers rose from 622 to 740, mostly at SRAM pins and in scan shift, where the later and more spread clk_core sinks widen the hold windows.
