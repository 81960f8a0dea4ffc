# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (run outline_pass).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top, Metal2 to TopMetal1](doc/images/mdm_top_routed.png)

The picture shows the routing layers and the supply grid of the final database of run outline_pass (made by `make picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_placed.png shows the same database with the cells coloured by unit.

## Status

mdm_top is signed off on its new outline: run outline_signoff ended with SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable) on the database of run outline_pass, which `make backend` built from commit 4d46199 in build/mdm_top. It is the third pass to GDS, with the die margin that keeps every shape inside the outline and the RTL fixes of design review findings C2 and C3. The kit's DRC deck, extra rules included, ran to its end in 124 minutes with no marker on 862 rules. Every own check (`make -k own-checks`: the rx_log unit testbench, latency, xprop, structure and scan flush, the clock report, the hold split and the views check, each also on its planted fault) passed on the same database. The whole sign-off run from a clean checkout (`make signoff` into an empty build folder) has not been repeated for this database; run clean_pass did it for the previous one.

One item stays in signoff/pending, the project's own row limit_cells: the locked size limit allows twice the planned cell count, which the requirements do not state. It changes no verdict.

RTL freeze moved to commit 70568a8. The RTL changed after the freeze of commit 4f7f4e9 for two failing cases of the design review, each found by a test that failed on the frozen RTL: a host write cut by hresetn in its data phase landed with zero data (C2), and a table write at the fall of rst_core_n landed while the host received ERROR (C3). Commit 70568a8 added the third flop of the host crossing reset, for the near-edge case of C3.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs end with BENCH PASS in 25.3 s, with the DRC and own checks on the machine | outline_signoff |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, outline_signoff |
| Coverage | 90% of lines and branches | 97.5% of lines, 94.4% of branches | outline_signoff |
| Mutants | 85% of 30 and 70% of 20 control | 28 of 30, 18 of 20 | outline_signoff |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded), assertion in every bench run | `make check-latency` on commit 4d46199 |
| Cell count | about 33,000 | 42,975 without buffers and ties (ARQ_ENTRIES = 16), 55,227 in all | outline_signoff |
| Utilization at start | 53% | 52.94% | floorplan of outline_pass; `make check-floorplan` in the CI dry run of commit 4d46199 |
| Outline | 3:2, west and east short; die 2,300,000 to 2,370,000 um2, aspect 1.47 to 1.53 | die 1,876.80 x 1,254.96 um (2,355,309 um2, aspect 1.4955), core 1,869.12 x 1,247.40 um, margin 3.84 um in x and 3.78 um in y | outline_signoff |
| Shapes inside the outline | every shape of the GDS, DEF and LEF | supply shapes inside the die (floorplan check); 10,353 LEF shapes inside, 229 signal pins on the edge (views check) | outline_pass |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.389 ns (clk_core), every mode and corner met | outline_signoff |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.032 ns worst (fast, func) | outline_signoff |
| Hold buffers | under 8% of cell area, split by cause | 615 buffers, 10,042.7 um2, 1.12%: SRAM pin 93.5%, scan shift 6.5%, domain pairs 0% | `make hold-split`, outline_pass |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.248 ns and 2.007 ns (clk_core at slow); clk_adc 0.947 ns; hclk within 0.033 ns of clk_core | `make clock-report`, outline_pass |
| Static IR drop | 3% per rail | 0.045% on VDD, 0.062% on VSS at 38.9 mW, from 231 and 210 TopMetal2 feed points | outline_signoff |
| Antennas, routing, LVS | clean | clean | outline_signoff |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | outline_signoff |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains (372 to 744 flops) flushed, 29 of 29 synchronizers both stages | `make check-scan`, outline_pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | outline_signoff |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that run outline_signoff recorded.

## Timing by mode and corner

Worst slack of each check in run outline_signoff (extracted parasitics, 5% derates), against run final_pass, the sign-off of the previous database (freeze_pass). Mode shift has no removal item, because its resets are held by case analysis. Written by `python3 scripts/slack_table.py build/signoff/outline_signoff/report.json --against build/signoff/final_pass/report.json`.

| Mode | Corner | Check | Slack (ns) | Change (ps) | Startpoint | Endpoint |
|---|---|---|---|---|---|---|
| func | slow | setup | +0.389 | -216 | u_dechirp0.u_multiplier.product[1] | u_dechirp0.wr_data[15]/D |
| func | slow | hold | +0.166 | +10 | slot_table.wdata_q[22] | slot_table.g_256x32.u_macro/A_DIN[22] |
| func | slow | recovery | +3.746 | +132 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | slow | removal | +0.958 | +86 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | typ | setup | +2.197 | +73 | cf_ready | u_decoder.u_queue.entry_data[198]/D |
| func | typ | hold | +0.101 | +3 | hop_table.addr_q[6] | hop_table.g_256x16.u_macro/A_ADDR[6] |
| func | typ | recovery | +5.586 | +87 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | typ | removal | +0.558 | +85 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | fast | setup | +3.039 | +35 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| func | fast | hold | +0.032 | -18 | rx_log.a_addr_q[4] | rx_log.g_256x32.u_macro/A_ADDR[4] |
| func | fast | recovery | +6.662 | +61 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | fast | removal | +0.284 | +44 | hresetn | u_host_if.state_q[0]/RESET_B |
| shift | slow | setup | +20.427 | +657 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | slow | hold | +0.247 | +15 | u_fft0.pong_read_q[19] | fft0_ping.wdata_q[19]/SCD |
| shift | slow | recovery | +18.772 | -1048 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | typ | setup | +22.275 | +324 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | typ | hold | +0.130 | +13 | u_fft0.b_q[19] | fft0_ping.wdata_q[26]/SCD |
| shift | typ | recovery | +21.245 | -651 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | fast | setup | +23.249 | +90 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| shift | fast | hold | +0.044 | -6 | u_fft0.b_q[19] | fft0_ping.wdata_q[26]/SCD |
| shift | fast | recovery | +22.669 | -418 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |

Setup at the slow corner is 216 ps lower than in run final_pass, on the same kind of path, the second stage of a dechirp multiplier into its SRAM write data register (now in receive chain 0). The netlist and the floorplan changed, and setup repair stops at a margin of 0, so the worst path lands where placement leaves it. Hold at the fast corner is 18 ps lower, on rx_log.a_addr_q[4] into the macro's address pin: the ECO moved a flop off that flop's clock leaf to make room for an antenna diode and routed the leaf again after its hold repair (runs/outline_pass.rst). Recovery and removal moved by up to 132 ps in func, with the third flop of the host crossing reset and the new issue flops on hresetn (the func removal endpoint is now the request toggle). In mode shift the reset pins reach every reset directly, and the worst setup and recovery paths start at rst_core_n. Their recovery slack fell by 0.4 to 1.0 ns, to 18.8 ns or more against a 20 ns budget; the path moved to the reset of adc_ready_q, and its cause was not examined further.

## Clock trees and hold buffers

From `make clock-report` and `make hold-split` on the database of run outline_pass, against run clean_pass (the same database as freeze_pass). Skew and insertion include the SRAM clock pins.

| Mode, corner | Domain | Skew (ns) | Insertion, max (ns) | Before (skew, insertion) |
|---|---|---|---|---|
| func, slow | clk_core | 0.248 | 2.007 | 0.277, 1.960 |
| func, slow | hclk | 0.092 | 1.871 | 0.102, 1.887 |
| func, slow | clk_adc | 0.091 | 0.947 | 0.084, 0.957 |
| func, typ | clk_core | 0.181 | 1.348 | 0.192, 1.306 |
| func, typ | hclk | 0.074 | 1.228 | 0.075, 1.234 |
| func, typ | clk_adc | 0.073 | 0.632 | 0.063, 0.625 |
| func, fast | clk_core | 0.164 | 0.976 | 0.137, 0.927 |
| func, fast | hclk | 0.063 | 0.872 | 0.057, 0.873 |
| func, fast | clk_adc | 0.063 | 0.451 | 0.054, 0.437 |
| shift, slow | clk_scan | 0.248 | 1.917 | 0.308, 1.869 |
| shift, typ | clk_scan | 0.194 | 1.285 | 0.233, 1.243 |
| shift, fast | clk_scan | 0.164 | 0.933 | 0.174, 0.884 |

The mean hclk latency is 0.023, 0.032 and 0.028 ns below that of clk_core at the slow, typical and fast corners (it was 0.033, 0.006 and 0.002 ns above). The hclk tree has 374 sinks instead of 339, because the write data register and the new issue flops joined it. The tree stage again chose nine sg13g2_buf_16 in front of the hclk root, which it measured at +0.012 ns against clk_core at the slow corner on placement estimates (+0.026 ns in run freeze_pass). After routing the offset is within 33 ps at every corner, inside the 100 ps that the plan allows. clk_core insertion rose by 47 ps at the slow corner because the core is one row taller and 2.4 um wider and the tree was built again from the new placement.

| Cause | Area (um2) | Share | Before |
|---|---|---|---|
| SRAM pin | 9,389.5 | 93.5% | 9,389.5, 93.6% |
| scan shift | 653.2 | 6.5% | 636.9, 6.4% |
| domain pair | 0 | 0% | 0 |
| total | 10,042.7 (615 sg13g2_dlygate4sd3_1) | 1.12% of 898,427 um2 | 10,026.4 (614), 1.12% |

## Power and IR drop

Run outline_signoff: 38.94 mW on the workload at the typical corner (38.74 mW in run final_pass). The static drop is 0.045% on VDD (0.54 mV) and 0.062% on VSS (0.74 mV), against 0.060% and 0.105% in run final_pass, from 231 VDD and 210 VSS feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps (220 and 210 before). Both rails dropped less than before, far below the 3% limit.

## Known weaknesses

- Hold margin on one leaf in run outline_signoff. The ECO of that database repaired hold on the wires of the filled database and then moved one flop off the hclk leaf that carries rx_log's port A clock to make room for an antenna diode, so after that leaf was routed again the hold of rx_log.a_addr_q[4] to the macro came out 8 ps above its limit at the fast corner (run outline_pass's own report), where the rest of the block kept the ECO's 50 ps margin. The route stage now moves such a flop in its antenna rounds, before the last detailed route, so the ECO times the final leaf wire. On the same netlist this took the flow's own worst fast-corner hold from +0.008 to +0.048 ns, with setup unchanged at +0.389 ns (run leaf_move); the figures above are still those of run outline_signoff.
- One hclk flop (rx_log.a_addr_q[0]) is clocked from a leaf 639 um away, the nearest leaf of its tree with room (run outline_pass).
- Sign-off DRC runs without the kit's density rules. `make density` runs them as an analysis (run density_outline): no window is above a maximum, and Metal2 to Metal5, TopMetal1 and Activ are below their minimum, so the chip's fill must add metal (doc/integration.rst). The block has no metal fill. DRC and LVS take the four SRAM masters as the kit's black boxes.
- Mutants: four survivors remain, 20 and 22 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (run outline_signoff). doc/verification.rst argues each equivalent at the ports. The mutant that was number 27 in the draw of the frozen RTL (core_rst_clk_n stuck at 1) is no longer drawn; it still passes test=reset_core by hand and is argued equivalent there.
- A reset that falls within the setup window of the edge that decides a write can leave the SRAM enable flop and the acknowledge toggle metastable for a cycle, and the two can resolve differently. The third flop of the host crossing reset closes a wider race at the fall of rst_core_n, which a zero-delay simulation cannot show, so that case rests on the argument in the plan (Resets).
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (`make rxlog-test`, in CI) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it. The interface page does not say whether a frame cut by an abort counts in RX_DROPS, or when the room check reads RXLOG_RPTR.
- The bench takes only its two clock settings (+period_ns=8.6957, +adc_ns of 39.0625 or 13.1), because its delays are constants.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The hand-off SDC generator reads only the project's form of the budgets (a variable set from at_mean_arrival), and the shift Liberty models leave scan_en free, which sign-off's mode shift holds at 1. Their values are not compared with netlist timing.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- `make signoff` takes about 4 hours, so CI runs the flow only through global placement.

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

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench with its planted faults, the testbench with coverage and mutants through the sign-off tool, the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` took 222 minutes from a clean checkout on this machine (run clean_pass, before the views check timed the block under the hand-off SDC, which adds about 10 minutes), most of it in the flow and in the DRC deck, and runs outside CI. A clean clone of commit 4d46199 ran `bash .ci/run` to the end with exit code 0 in 1,165 s.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
