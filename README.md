# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (runs release_1_0 and release_1_1).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top release 1.1, Metal2 to TopMetal1](doc/images/mdm_top_eco_routed.png)

The picture shows the routing layers and the supply grid of the final database of release 1.1 (made by `make eco-picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_eco_placed.png shows the same database with the cells coloured by unit. Release 1.0's pictures (`make picture`) are doc/images/mdm_top_routed.png and doc/images/mdm_top_placed.png.

## Release 1.1

Release 1.1 changes one rule: a received control frame cut by an abort after the decoder took its first block (the length) now counts once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2, like a frame that finds too little room in rx_log (doc/interface.rst). It is a functional ECO on the routed database of release 1.0 (doc/eco.rst). Release 1.0's RTL, bench and flow scripts are unchanged, so `make` still rebuilds release 1.0's database byte for byte. The RTL, model and bench changes are the patches in eco/, which make applies to a copy, and the ECO is a scripted set of stages on release 1.0's final database with its own sign-off configuration, signoff/mdm_top_eco.toml.

Release 1.1 is commit 8393df7, which added this section and the record of run release_1_1. Its build inputs are those of commit 5a59dcd: the commits between change only README.md, doc/, runs/ and the third picture of `make eco-picture` (scripts/eco_picture.py and one line of flow/eco.mk), none of which `make signoff` reads. Run release_1_1 built commit 5a59dcd from a fresh clone into an empty build folder with `make signoff`, which ended with exit code 0 in 187 minutes: release 1.0's flow to GDS, then release 1.0's sign-off run and own checks beside the ECO, its sign-off run and own checks. Both sign-off runs ended with SIGNOFF PASS (mdm_top: 29 checks passed; mdm_top-eco: 30 checks passed, frozen and goals included), and `signoff run signoff/mdm_top_eco.toml --release` on the same build ended with SIGNOFF PASS, 31 checks passed and nothing open (rebuilt, levels and faults not applicable). At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole runs included. Release 1.0's database came out byte for byte as in the working build of run eco_first, and so did the ECO's.

What is closed in release 1.1:

- The change: the patched bench fails on release 1.0's RTL in +test=stream on the two frames cut after their first block and passes on the patched RTL (`make eco-bench-rtl-1-0`); the rx_log unit testbench checks the cut frames and when the room check reads RXLOG_RPTR, and catches a room check that reads it a cycle late.
- Function, timing, layout and decks: every check of the sign-off command on the ECO's database, as for release 1.0, with equivalence against the patched RTL synthesized by the flow's settings, and the [frozen] check against release 1.0's database (ports, pin shapes, pin order, outline, clock tree and placement kept, the 51 removed gates listed).
- Own checks on the ECO: the model's self-test, the rx_log unit testbench with three planted faults, the latency proof, the X-propagation check, the floorplan and scan targets, the clock report, the hold-buffer split, the scan flush and the hand-off views with their check, each with its planted fault.

What stays open is listed under Known weaknesses below. None of it is a failing check. signoff/pending holds one row of the project's own, limit_cells: the locked size limit allows twice the planned cell count, which the requirements do not state. It changes no verdict.

To rebuild release 1.1, or only its ECO on a built release 1.0:

    git clone <repository> mdm_top && cd mdm_top && git checkout 8393df7
    make signoff                                   # release 1.0 and the ECO, both sign-off runs, own checks, views
    signoff run signoff/mdm_top_eco.toml --release -j 6 --out build/signoff/release_1_1
    make eco                                       # the ECO alone, from build/mdm_top/12_final.odb

The ECO's database, GDS and views are in build/eco (12_final.odb, 12_final.gds, views/), beside release 1.0's in build/mdm_top. `make signoff` took 187 minutes in run release_1_1, 127 in run release_1_0 (release 1.0 alone) and 240 for release 1.0 alone on another machine, so allow two to four hours.

| Target | Specification | Measured in release 1.1 | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs end with BENCH PASS in 17.3 s on a loaded machine (release 1.0's bench: 17.6 s in the same run) | release_1_1 |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, release_1_1 |
| Coverage | 90% of lines and branches | 97.5% of lines, 94.3% of branches | release_1_1 |
| Mutants | 85% of 30 and 70% of 20 control | 28 of 30, 18 of 20 | release_1_1 |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded) on the patched decoder, assertion in every bench run | `make eco-own-checks`, release_1_1 |
| Cell count | about 33,000 | 42,975 without buffers and ties in release 1.0's synthesis (43,147 in the patched synthesis, which the ECO copies only in part); 55,341 placed cells in release 1.0's database and 55,374 after the ECO (84 added, 51 removed) | release_1_1 |
| Outline, utilization, pins | as release 1.0 | unchanged (frozen: outline, ports, pin shapes, pin order); floorplan check passes | release_1_1 |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.389 ns (clk_core), every mode and corner met | release_1_1 |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.039 ns worst (fast, func and shift) | release_1_1 |
| Hold buffers | under 8% of cell area, split by cause | 618 buffers, 10,091.7 um2, 1.12%: SRAM pin 93.5%, scan shift 6.5%, domain pairs 0% | `make eco-own-checks`, release_1_1 |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.248 ns and 2.007 ns (clk_core at slow), as release 1.0 to the picosecond | `make eco-own-checks`, release_1_1 |
| Static IR drop | 3% per rail | 0.045% on VDD, 0.062% on VSS at 38.94 mW, from 231 and 210 TopMetal2 feed points | release_1_1 |
| Antennas, routing, LVS | clean | clean | release_1_1 |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | release_1_1 |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains flushed, 29 of 29 synchronizers both stages | `make eco-own-checks`, release_1_1 |
| Frozen against release 1.0 | ports, pins, pin order, outline, clock tree, placement | all kept; 51 removed gates listed under except | release_1_1 |
| ECO size (goals of the ECO) | cells_added at most 100, cells_removed at most 54, cells_moved 0, nets_rerouted at most 344 | 84, 51, 0, 189 | release_1_1 |
| Sign-off | SIGNOFF PASS | both configurations SIGNOFF PASS; the ECO's with --release, SIGNOFF PASS, nothing open | release_1_1 |

Release 1.1 against release 1.0, from the same run:

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Placed cells | 55,341 | 55,374: 84 added, 51 removed, none moved or resized |
| Standard-cell area | 898,529 um2 | 898,709 um2 |
| Worst setup / hold | +0.389 / +0.039 ns | +0.389 / +0.039 ns |
| Hold buffers | 617, 10,075.4 um2 | 618, 10,091.7 um2 (one added by the ECO's repair) |
| Power on the workload, typical corner | 38.943 mW, 12.979 in the clock network | 38.944 mW, 12.980 in the clock network |
| Static IR drop, VDD and VSS | 0.045% and 0.062% | 0.045% and 0.062% |
| Wire length and vias | 2,261,984 um, 361,599 | 2,263,876 um, 362,032 |
| Coverage of lines and branches | 97.5% and 94.4% | 97.5% and 94.3% |
| Worst slack of every check, mode and corner | table below | within 2 ps of release 1.0 (table below) |
| Views check | 63 of 63 | 63 of 63 |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that run release_1_1 recorded for both configurations.

## Release 1.0

Release 1.0 is commit 0472792, with the build inputs of commit b70d401. The repository where it was made tagged it v1.0, but the repository as kept holds no tags, so check out the commit. Run release_1_0 built it from a fresh clone of commit b70d401 with `make signoff` in 127 minutes, with SIGNOFF PASS (29 checks), every own check passing, and `--release` passing with nothing open (runs/release_1_0.rst). Its figures are those of the ECO's table above where the two columns agree, and the README of commit 0472792 gives them all.

To rebuild release 1.0 alone, check out commit 0472792 and run `make signoff`, or run `make signoff-release-1-0` in a checkout of release 1.1, which builds the same database from the same scripts.

## Timing by mode and corner

Worst slack of each check in run release_1_1 (extracted parasitics, 5% derates) on the ECO's database, against release 1.0's database in the same run. Mode shift has no removal item, because its resets are held by case analysis. Written by `python3 scripts/slack_table.py build/signoff/mdm_top-eco/report.json --against build/signoff/mdm_top/report.json`.

| Mode | Corner | Check | Slack (ns) | Change (ps) | Startpoint | Endpoint |
|---|---|---|---|---|---|---|
| func | slow | setup | +0.389 | +0 | u_dechirp0.u_multiplier.product[1] | u_dechirp0.wr_data[15]/D |
| func | slow | hold | +0.168 | -0 | slot_table.wdata_q[22] | slot_table.g_256x32.u_macro/A_DIN[22] |
| func | slow | recovery | +3.740 | -2 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | slow | removal | +0.965 | +0 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | typ | setup | +2.197 | -0 | cf_ready | u_decoder.u_queue.entry_data[198]/D |
| func | typ | hold | +0.102 | -0 | rx_log.a_addr_q[6] | rx_log.g_256x32.u_macro/A_ADDR[6] |
| func | typ | recovery | +5.582 | -1 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | typ | removal | +0.561 | +0 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | fast | setup | +3.039 | +0 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| func | fast | hold | +0.039 | -0 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| func | fast | recovery | +6.660 | -1 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | fast | removal | +0.284 | +0 | hresetn | u_host_if.state_q[0]/RESET_B |
| shift | slow | setup | +20.424 | -1 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | slow | hold | +0.247 | -0 | u_fft0.pong_read_q[19] | fft0_ping.wdata_q[19]/SCD |
| shift | slow | recovery | +18.773 | +1 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | typ | setup | +22.273 | -1 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | typ | hold | +0.127 | -0 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| shift | typ | recovery | +21.246 | +1 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | fast | setup | +23.249 | +0 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| shift | fast | hold | +0.039 | -0 | u_fft1.out_a[10] | fft1_pong.wdata_q[21]/SCD |
| shift | fast | recovery | +22.669 | +0 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |

Every figure moved by 2 ps or less, and every worst path is release 1.0's. The ECO's cones lie beside the decoder in the north-east, and none of its paths is near the worst of any check. The worst hold path is a scan input, u_fft1.out_a[10] into fft1_pong.wdata_q[21]/SCD, which release 1.0's timing ECO repaired to +0.051 ns in its own view with both corners loaded. The scan flops' D checks carry no scan-enable condition, so that path is timed in both modes. Setup is the second stage of a dechirp multiplier into its SRAM write data register. In mode shift the reset pins reach every reset directly, and the worst setup and recovery paths start at rst_core_n, with 18.8 ns or more against a 20 ns budget. Release 1.0's figures are those of run release_1_0 to the picosecond, because the database is the same byte for byte.

## Clock trees and hold buffers

From `make eco-own-checks` (clock report and hold split) in run release_1_1. Skew and insertion include the SRAM clock pins. The ECO keeps the clock tree (frozen), and the clock report gives release 1.0's figures to the picosecond.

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

The mean hclk latency is 0.022, 0.032 and 0.028 ns below that of clk_core at the slow, typical and fast corners, inside the 100 ps that the plan allows. The tree stage chose nine sg13g2_buf_16 in front of the hclk root to match the clk_core trunk.

| Cause | Release 1.1 (um2) | Share | Release 1.0 |
|---|---|---|---|
| SRAM pin | 9,438.5 | 93.5% | 9,438.5, 93.7% |
| scan shift | 653.2 | 6.5% | 636.9, 6.3% |
| domain pair | 0 | 0% | 0 |
| total | 10,091.7 (618 sg13g2_dlygate4sd3_1) | 1.12% of 898,709 um2 | 10,075.4 (617), 1.12% of 898,529 um2 |

The ECO's repair stage added one hold buffer, on a scan input that release 1.0's database left 2 ps under the flow's 50 ps margin in the flow's own view.

## Power and IR drop

Run release_1_1, ECO's database: 38.94 mW on the workload at the typical corner, 13.0 mW of it in the clock network. The static drop is 0.045% on VDD (0.54 mV) and 0.062% on VSS (0.74 mV), from 231 VDD and 210 VSS feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, far below the 3% limit. Release 1.0's figures in the same run differ by 1 uW.

## Known weaknesses

- Hold margin after the timing ECO. The timing ECO of release 1.0 and the repair stage of release 1.1's ECO repair hold to 50 ps in the flow's own view, with the slow and fast corners loaded in one session, and sign-off times one corner at a time with its own extraction. On the worst path sign-off kept 39 of the 50 ps (runs release_1_0 and release_1_1). Before the leaf move of run leaf_move, one path of run outline_signoff kept only 32 ps, because its clock leaf was routed again after the repair.
- One hclk flop (rx_log.a_addr_q[0]) is clocked from a leaf 639 um away, the nearest leaf of its tree with room (runs leaf_move and release_1_0). Its own hold and setup are met, but the long wire loads that leaf.
- Sign-off DRC runs without the kit's density rules. `make density` runs them as an analysis (run density_release): no window is above a maximum, and Metal2 to Metal5, TopMetal1 and Activ are below their minimum, so the chip's fill must add metal (doc/integration.rst). The block has no metal fill. DRC and LVS take the four SRAM masters as the kit's black boxes.
- Mutants: four survivors remain, 20 and 22 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (run release_1_0). doc/verification.rst argues each equivalent at the ports. The mutant that was number 27 in the draw of the frozen RTL (core_rst_clk_n stuck at 1) is no longer drawn; it still passes test=reset_core by hand and is argued equivalent there.
- A reset that falls within the setup window of the edge that decides a write can leave the SRAM enable flop and the acknowledge toggle metastable for a cycle, and the two can resolve differently. The third flop of the host crossing reset closes a wider race at the fall of rst_core_n, which a zero-delay simulation cannot show, so that case rests on the argument in the plan (Resets).
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (`make rxlog-test`, in CI) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it. The same holds for release 1.1's test of when the room check reads RXLOG_RPTR, which only the unit testbench can time to the clk_core edge. That test relies on the decoder taking a block at the third clk_core edge after the block's eighth decision.
- Release 1.1: an abort in the same clk_core cycle as the edge that takes the first block counts nowhere (interface page), and RX_DROPS 15:0 saturating at 0xFFFF through cut frames is checked only by the model's self-test. No bench test reaches either case. The top bench checks that a cut frame's stream words match the frame, but not how many words leave before the cut, because the decision time varies at the ports; the unit testbench checks the exact stream.
- Release 1.2 closes the receive miss after quiet input (run sync_sweep): the model misses no offset of the whole sweep at SF6 to SF8, with preambles of 8 and 15 symbols, on zero input, a DC offset and noise, and the RTL receives every one of the 72 offsets that cross release 1.1's misses. What is left: over a run of receive slots with a DC offset on one chain and exact zero on the other, that chain can trail the other by up to one sample more in each quiet slot, because search clears mu but keeps a sample that the loop's wrap took and the dechirps run on between receive slots (review finding V2). In the model a 2-word frame at equal gains was missed after 8 quiet slots of 48 SF6 windows with +24 LSB on Q of chain 0 (chain 0 trailing by 8 samples, 16 in release 1.1). `python3 model/sync_sweep.py --drift 8` in build/sync/src fails on it, and it stays as a listed miss outside CI. Noise on either chain, or an idle or transmit slot between receive slots, removes it.
- The sync sweep uses one frame length, one pair of gains, one noise level and one DC level, and the RTL runs only the offsets that cross the misses. The bench's frames after quiet input use the 8-symbol preamble only; the 15-symbol misses are covered by the RTL sweep, outside CI and outside the sign-off's coverage and mutants. The RTL sweep reads the first window through references into the design, compiled only in its own build.
- Release 1.1 is an all-layer ECO, because the block carries no spare cells: it adds 84 cells, removes 51 and routes 189 nets again on every signal layer, and a metal-only change is not possible on this block. Its repair stage added one hold buffer on a path that release 1.0's database already left 2 ps under the flow's 50 ps margin, away from the change.
- The bench takes only its two clock settings (+period_ns=8.6957, +adc_ns of 39.0625 or 13.1), because its delays are constants.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The hand-off SDC generator reads only the project's form of the budgets (a variable set from at_mean_arrival), and the shift Liberty models leave scan_en free, which sign-off's mode shift holds at 1. Their values are not compared with netlist timing.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- `make signoff` takes two to four hours (187 minutes for both releases in run release_1_1, 127 for release 1.0 alone in run release_1_0, 240 for release 1.0 alone on another machine), so CI runs the flow only through global placement.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, budgets and sizing.
- doc/interface.rst: ports, address map, registers and the outcome where requests meet.
- doc/arq_protocol.rst: the ARQ descriptor protocol and what its Murphi models check.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- doc/verification.rst: the model, the bench, the project's own checks and the CI sequence.
- doc/integration.rst: what chip integration needs, with the hand-off views.
- doc/hold_closure.rst: how hold was closed in every mode and corner, at what cost, and what is left for the chip.
- doc/eco.rst: the functional ECO of release 1.1, its stages, sign-off configuration and goals.

## Make targets

| Target | What it does |
|---|---|
| `make test` | the CI sequence (what `.ci/run` calls) |
| `make signoff` | release 1.0's flow from a clean checkout to GDS, the ECO of release 1.1, the whole sign-off run, every own check and the hand-off views of both |
| `make signoff-release-1-0`, `make signoff-release-1-1` | the sign-off run and own checks of one release (the second builds the ECO first) |
| `make eco` | the ECO of release 1.1 on the built database of release 1.0, into build/eco |
| `make eco-src`, `make eco-bench`, `make eco-bench-rtl-1-0` | the patched copy of the sources, its bench through the sign-off tool, and the patched bench on release 1.0's RTL, which must fail on the cut frames |
| `make eco-signoff`, `make eco-own-checks` | the ECO's whole sign-off run, and every own check on the ECO's database and patched copy |
| `make timing-eco` | release 1.0's timing ECO stage (build/mdm_top/12_final.odb) |
| `make gds` | the flow to the final database and GDS in build/mdm_top |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty of both modes per corner, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, pin table) and their check |
| `make rxlog-test`, `make rxlog-test-broken` | the rx_log unit testbench, and the same bench on two planted wrap faults (three faults in the patched copy) |
| `make checks`, `make checks-broken` | the own checks, and each of them on its planted fault |
| `make model` | the Murphi models of the ARQ protocol |
| `make picture`, `make eco-picture` | the two layout pictures of release 1.0's and of the ECO's final database |
| `make power-sources` | the IR feed points from the chip's TopMetal2 pitch |
| `make density`, `make density-broken` | the kit's density rules on the final GDS as an analysis, and the analysis on two planted faults |

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench with its planted faults, the testbench with coverage and mutants through the sign-off tool, release 1.1's patched bench through the sign-off tool (`make eco-bench`), the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` runs outside CI (two to four hours, see Known weaknesses). A clean clone of commit eeeca37 ran `bash .ci/run` to the end with exit code 0 in 623 s, with an empty HOME (703 s for commit 7c1c541 while two sign-off runs shared the machine). The commits after eeeca37 change only README.md, doc/ and runs/.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur (Debian package, for `make model` only), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
