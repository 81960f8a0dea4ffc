# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (run release_1_0).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top, Metal2 to TopMetal1](doc/images/mdm_top_routed.png)

The picture shows the routing layers and the supply grid of the final database of release 1.0 (made by `make picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_placed.png shows the same database with the cells coloured by unit.

## Release 1.0

Release 1.0 is the tag v1.0. Run release_1_0 built it from a fresh clone of commit b70d401 into an empty build folder with `make signoff`, which ended with exit code 0 in 127 minutes: the flow to GDS with the ECO, the whole sign-off run with SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), every own check with its planted fault, and the hand-off views. `signoff run signoff/mdm_top.toml --release` judged the same build and ended with SIGNOFF PASS, 30 checks passed and nothing open (frozen, rebuilt, levels and faults not applicable). At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole run included. Its record check found every main figure within 2% of runs/signoff.csv. The commits from b70d401 to v1.0 change only this README, doc/ and runs/, and runs/signoff.csv now holds the figures that run release_1_0 recorded.

Release 1.0 differs from the signed-off third pass (runs outline_pass and outline_signoff, commit 4d46199) in one flow script. The flop that makes room for an antenna diode on a full clock leaf now moves in the route stage's antenna rounds, where the diode is inserted, instead of in the ECO, so the ECO's hold repair times that leaf's final wire (run leaf_move). The RTL is that of commit 70568a8, unchanged since the third pass. Run outline_rebuild rebuilt the third pass from a clean clone of commit 338f95a on the same day and reproduced its recorded figures exactly, and its `--release` run passed too.

What is closed in release 1.0:

- Function: 12 bench runs, coverage, mutants, gate-level simulation of both netlists, equivalence of RTL, synthesis and the routed netlist, crossings and structure (sign-off); the control-frame latency proof, the X-propagation check, the scan flush, the rx_log unit testbench (own checks), and the Murphi models of the ARQ protocol (`make model` in the same clone).
- Timing: setup, hold, recovery and removal in modes func and shift at the slow, typical and fast corners on extracted parasitics; clocks, port budgets, exceptions and electrical limits.
- Layout: DRC with the kit's deck and extra rules, LVS, antennas, routing, placement, macros, the supply grid, static IR drop and power.
- Hand-off: GDS, LEF, Liberty of both modes at three corners, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, the pin table and the IR feed points, each checked by `make views`.

What stays open is listed under Known weaknesses below. None of it is a failing check. signoff/pending holds one row of the project's own, limit_cells: the locked size limit allows twice the planned cell count, which the requirements do not state. It changes no verdict.

To rebuild release 1.0:

    git clone <repository> mdm_top && cd mdm_top && git checkout v1.0
    make signoff                                   # flow, sign-off run, own checks, views
    signoff run signoff/mdm_top.toml --release -j 6 --out build/signoff/release
    make density DENSITY_RUN=density_release       # density analysis for chip fill

The flow pins its thread counts (4, and 8 for routing), so the database repeats exactly: the flow of run release_1_0 wrote the same DEF and netlist, byte for byte, as that of run leaf_move before it, and so did a fresh clone of the tag v1.0 after it (run release_check), whose `--release` run passed with the same figures and whose own checks all passed. The views are in build/mdm_top/views.

RTL freeze is at commit 70568a8. The RTL changed after the freeze of commit 4f7f4e9 for two failing cases of the design review, each found by a test that failed on the frozen RTL: a host write cut by hresetn in its data phase landed with zero data (C2), and a table write at the fall of rst_core_n landed while the host received ERROR (C3). Commit 70568a8 added the third flop of the host crossing reset, for the near-edge case of C3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs end with BENCH PASS in 13.9 s | release_1_0 |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, release_1_0 |
| Coverage | 90% of lines and branches | 97.5% of lines, 94.4% of branches | release_1_0 |
| Mutants | 85% of 30 and 70% of 20 control | 28 of 30, 18 of 20 | release_1_0 |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded), assertion in every bench run | `make check-latency`, release_1_0 |
| Cell count | about 33,000 | 42,975 without buffers and ties (ARQ_ENTRIES = 16), 55,227 in all | release_1_0 |
| Utilization at start | 53% | 52.94% | floorplan of release_1_0 |
| Outline | 3:2, west and east short; die 2,300,000 to 2,370,000 um2, aspect 1.47 to 1.53 | die 1,876.80 x 1,254.96 um (2,355,309 um2, aspect 1.4955), core 1,869.12 x 1,247.40 um, margin 3.84 um in x and 3.78 um in y | release_1_0 |
| Shapes inside the outline | every shape of the GDS, DEF and LEF | supply shapes inside the die (floorplan check); 10,328 LEF shapes inside, 229 signal pins on the edge (views check) | release_1_0 |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.389 ns (clk_core), every mode and corner met | release_1_0 |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.039 ns worst (fast, func and shift) | release_1_0 |
| Hold buffers | under 8% of cell area, split by cause | 617 buffers, 10,075.4 um2, 1.12%: SRAM pin 93.7%, scan shift 6.3%, domain pairs 0% | `make hold-split`, release_1_0 |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.248 ns and 2.007 ns (clk_core at slow); clk_adc 0.947 ns; hclk within 0.032 ns of clk_core | `make clock-report`, release_1_0 |
| Static IR drop | 3% per rail | 0.045% on VDD, 0.062% on VSS at 38.9 mW, from 231 and 210 TopMetal2 feed points | release_1_0 |
| Antennas, routing, LVS | clean | clean | release_1_0 |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | release_1_0 |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains (372 to 744 flops) flushed, 29 of 29 synchronizers both stages | `make check-scan`, release_1_0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with --release, SIGNOFF PASS, 30 checks, nothing open | release_1_0 |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that run release_1_0 recorded.

## Timing by mode and corner

Worst slack of each check in run release_1_0 (extracted parasitics, 5% derates), against run outline_rebuild, which reproduced the figures of run outline_signoff. Mode shift has no removal item, because its resets are held by case analysis. Written by `python3 scripts/slack_table.py build/signoff/release/report.json --against` the report of run outline_rebuild.

| Mode | Corner | Check | Slack (ns) | Change (ps) | Startpoint | Endpoint |
|---|---|---|---|---|---|---|
| func | slow | setup | +0.389 | +0 | u_dechirp0.u_multiplier.product[1] | u_dechirp0.wr_data[15]/D |
| func | slow | hold | +0.168 | +3 | slot_table.wdata_q[22] | slot_table.g_256x32.u_macro/A_DIN[22] |
| func | slow | recovery | +3.742 | -4 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | slow | removal | +0.965 | +6 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | typ | setup | +2.197 | +0 | cf_ready | u_decoder.u_queue.entry_data[198]/D |
| func | typ | hold | +0.102 | +1 | rx_log.a_addr_q[6] | rx_log.g_256x32.u_macro/A_ADDR[6] |
| func | typ | recovery | +5.583 | -2 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | typ | removal | +0.561 | +4 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | fast | setup | +3.039 | -0 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| func | fast | hold | +0.039 | +8 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| func | fast | recovery | +6.661 | -1 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | fast | removal | +0.284 | -0 | hresetn | u_host_if.state_q[0]/RESET_B |
| shift | slow | setup | +20.425 | -2 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | slow | hold | +0.247 | +0 | u_fft0.pong_read_q[19] | fft0_ping.wdata_q[19]/SCD |
| shift | slow | recovery | +18.772 | +0 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | typ | setup | +22.274 | -1 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | typ | hold | +0.127 | -3 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| shift | typ | recovery | +21.245 | +0 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | fast | setup | +23.249 | +0 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| shift | fast | hold | +0.039 | -4 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| shift | fast | recovery | +22.669 | +0 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |

Every figure moved by 8 ps or less. Worst hold rose from +0.032 to +0.039 ns at the fast corner. The rx_log port A path that set it in run outline_signoff now keeps the ECO's margin, and the worst path is a scan input, u_fft1.out_a[10] into fft1_pong.wdata_q[21]/SCD, which the ECO repaired to +0.051 ns in its own view with both corners loaded. The scan flops' D checks carry no scan-enable condition, so that path is timed in both modes. Setup is unchanged: the second stage of a dechirp multiplier into its SRAM write data register. In mode shift the reset pins reach every reset directly, and the worst setup and recovery paths start at rst_core_n, with 18.8 ns or more against a 20 ns budget.

## Clock trees and hold buffers

From `make clock-report` and `make hold-split` in run release_1_0. Skew and insertion include the SRAM clock pins.

| Mode, corner | Domain | Skew (ns) | Insertion, max (ns) |
|---|---|---|---|
| func, slow | clk_core | 0.248 | 2.007 |
| func, slow | hclk | 0.093 | 1.871 |
| func, slow | clk_adc | 0.091 | 0.947 |
| func, typ | clk_core | 0.181 | 1.348 |
| func, typ | hclk | 0.074 | 1.229 |
| func, typ | clk_adc | 0.073 | 0.632 |
| func, fast | clk_core | 0.164 | 0.976 |
| func, fast | hclk | 0.063 | 0.872 |
| func, fast | clk_adc | 0.063 | 0.451 |
| shift, slow | clk_scan | 0.248 | 1.917 |
| shift, typ | clk_scan | 0.194 | 1.285 |
| shift, fast | clk_scan | 0.164 | 0.933 |

The mean hclk latency is 0.022, 0.032 and 0.028 ns below that of clk_core at the slow, typical and fast corners, inside the 100 ps that the plan allows. The tree stage chose nine sg13g2_buf_16 in front of the hclk root to match the clk_core trunk. Against run outline_pass only the hclk tree moved, by 1 ps, because one of its leaves now gets its extra flop before detailed routing.

| Cause | Area (um2) | Share | outline_pass |
|---|---|---|---|
| SRAM pin | 9,438.5 | 93.7% | 9,389.5, 93.5% |
| scan shift | 636.9 | 6.3% | 653.2, 6.5% |
| domain pair | 0 | 0% | 0 |
| total | 10,075.4 (617 sg13g2_dlygate4sd3_1) | 1.12% of 898,529 um2 | 10,042.7 (615), 1.12% |

## Power and IR drop

Run release_1_0: 38.94 mW on the workload at the typical corner, 13.0 mW of it in the clock network. The static drop is 0.045% on VDD (0.54 mV) and 0.062% on VSS (0.74 mV), from 231 VDD and 210 VSS feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, far below the 3% limit. Both are the figures of run outline_signoff.

## Known weaknesses

- Hold margin after the ECO. The ECO repairs hold to 50 ps in the flow's own view, with the slow and fast corners loaded in one session, and sign-off times one corner at a time with its own extraction. On the worst path sign-off kept 39 of the 50 ps (run release_1_0). Before the leaf move of run leaf_move, one path of run outline_signoff kept only 32 ps, because its clock leaf was routed again after the repair.
- One hclk flop (rx_log.a_addr_q[0]) is clocked from a leaf 639 um away, the nearest leaf of its tree with room (runs leaf_move and release_1_0). Its own hold and setup are met, but the long wire loads that leaf.
- Sign-off DRC runs without the kit's density rules. `make density` runs them as an analysis (run density_release): no window is above a maximum, and Metal2 to Metal5, TopMetal1 and Activ are below their minimum, so the chip's fill must add metal (doc/integration.rst). The block has no metal fill. DRC and LVS take the four SRAM masters as the kit's black boxes.
- Mutants: four survivors remain, 20 and 22 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (run release_1_0). doc/verification.rst argues each equivalent at the ports. The mutant that was number 27 in the draw of the frozen RTL (core_rst_clk_n stuck at 1) is no longer drawn; it still passes test=reset_core by hand and is argued equivalent there.
- A reset that falls within the setup window of the edge that decides a write can leave the SRAM enable flop and the acknowledge toggle metastable for a cycle, and the two can resolve differently. The third flop of the host crossing reset closes a wider race at the fall of rst_core_n, which a zero-delay simulation cannot show, so that case rests on the argument in the plan (Resets).
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (`make rxlog-test`, in CI) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it. The interface page states, after v1.0, that a frame cut by an abort counts in neither RX_STATS nor RX_DROPS and when the room check reads RXLOG_RPTR, as read from the RTL. No bench test checks either statement.
- The bench takes only its two clock settings (+period_ns=8.6957, +adc_ns of 39.0625 or 13.1), because its delays are constants.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The hand-off SDC generator reads only the project's form of the budgets (a variable set from at_mean_arrival), and the shift Liberty models leave scan_en free, which sign-off's mode shift holds at 1. Their values are not compared with netlist timing.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- `make signoff` takes about 2 hours 7 minutes on this machine (run release_1_0), so CI runs the flow only through global placement.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, budgets and sizing.
- doc/interface.rst: ports, address map, registers and the outcome where requests meet.
- doc/arq_protocol.rst: the ARQ descriptor protocol and what its Murphi models check.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- doc/verification.rst: the model, the bench, the project's own checks and the CI sequence.
- doc/integration.rst: what chip integration needs, with the hand-off views.
- doc/hold_closure.rst: how hold was closed in every mode and corner, at what cost, and what is left for the chip.

## Make targets

| Target | What it does |
|---|---|
| `make test` | the CI sequence (what `.ci/run` calls) |
| `make signoff` | the whole flow from a clean checkout to GDS with the ECO, the whole sign-off run, every own check and the hand-off views |
| `make gds` | the flow to the final database and GDS in build/mdm_top |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty of both modes per corner, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, pin table) and their check |
| `make rxlog-test`, `make rxlog-test-broken` | the rx_log unit testbench, and the same bench on two planted wrap faults |
| `make checks`, `make checks-broken` | the own checks, and each of them on its planted fault |
| `make model` | the Murphi models of the ARQ protocol |
| `make picture` | the two layout pictures of the final database |
| `make power-sources` | the IR feed points from the chip's TopMetal2 pitch |
| `make density`, `make density-broken` | the kit's density rules on the final GDS as an analysis, and the analysis on two planted faults |

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench with its planted faults, the testbench with coverage and mutants through the sign-off tool, the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` took 127 minutes from a clean checkout on this machine (run release_1_0), most of it in the flow and in the DRC deck's extra rules, and runs outside CI. A clean clone of commit b70d401 ran `bash .ci/run` to the end with exit code 0 in 478 s, with an empty HOME.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur (Debian package, for `make model` only), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
