# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (runs release_1_0 to release_1_2).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top release 1.2, Metal2 to TopMetal1](doc/images/mdm_top_sync_routed.png)

The picture shows the routing layers and the supply grid of the final database of release 1.2 (made by `make sync-picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_sync_placed.png shows the same database with the cells coloured by unit. Release 1.1's pictures (`make eco-picture`) are doc/images/mdm_top_eco_*.png, and release 1.0's (`make picture`) doc/images/mdm_top_routed.png and doc/images/mdm_top_placed.png.

## Release 1.2

Release 1.2 receives frames that release 1.1 missed after quiet input. On all-zero input every bin ties and the detector locks on bin 0; release 1.1 then returned to search after 16 sync decisions, and a frame whose preamble met that return was missed, every 21 windows through a receive slot, at every SF and preamble length, and on a DC offset at some alignments (run sync_sweep). Release 1.2's detector skips preamble in sync however long it lasts, and its timing loop takes no step from the 17th sync decision on, so a long sync on a one-chain DC offset cannot walk that chain away (the plan, Detector; review findings C7, V1 and V2 in doc/design_review.rst). No port, register or memory changes, and the transform time and the 8-cycle latency are untouched.

It is a second functional ECO, on release 1.1's final database (doc/eco.rst). The RTL, model and bench changes are the patches in eco/sync/, which make applies after release 1.1's to a copy, and the ECO reuses release 1.1's stages with its own sign-off configuration, signoff/mdm_top_sync.toml. Release 1.1's and 1.0's sources, patches and stages are unchanged, so make still rebuilds both byte for byte.

![Cells that release 1.2's ECO added (red) and removed (blue) over release 1.1's cells](doc/images/mdm_top_sync_change.png)

The new cones of the detector's sync state, count, offset and loop steps (red) sit beside the removed ones (blue), among the detector's cells near the middle of the die. The few red cells away from them are the repair stage's buffers, one of them the hold buffer on fft1_pong's scan input in the south-west. The picture (`make sync-picture`, scripts/eco_picture.py) spans 837 by 647 um from (410, 187) um, with release 1.1's cells in grey and a macro in dark grey.

Release 1.2 is commit e6a4019, which added this section and the record of run release_1_2. Its build inputs are those of commit 406d662: the commits after it change only README.md, doc/ and runs/, none of which `make signoff` reads. Run release_1_2 built commit 406d662 from a fresh clone into an empty build folder with `make signoff`, which ended with exit code 0 in 137 minutes: release 1.0's flow to GDS, release 1.1's ECO and release 1.2's ECO in turn, the check that release 1.0's and release 1.1's DEF and netlist equal those of run release_1_1 byte for byte (which passed, and failed on a hash list with one digit changed), and release 1.2's whole sign-off run beside its own checks. The sign-off run ended with SIGNOFF PASS (30 checks passed, frozen and goals included), and `signoff run signoff/mdm_top_sync.toml --release` on the same build ended with SIGNOFF PASS, 31 checks passed and nothing open (rebuilt, levels and faults not applicable), in 13 minutes. At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole run included. `make signoff` no longer runs the sign-off of releases 1.0 and 1.1: their databases came out byte for byte as in run release_1_1, whose sign-off of both (SIGNOFF PASS, and --release on release 1.1) stands for them.

What is closed in release 1.2:

- The receive miss: the model's sweep misses no offset at SF6, SF7 and SF8, with preambles of 8 and 15 symbols, on zero input, a DC offset and noise (7,746 frames), where release 1.1's missed 48 offsets on zero input; the RTL receives all 72 offsets that cross release 1.1's misses and agrees with the model at every one, as release 1.1's RTL agrees with release 1.1's model (run sync_sweep). A long sync on a DC offset of one chain no longer walks that chain away (review finding V1; the model's drift run in one slot, and the bench's frame D6).
- The bench: frames inside release 1.1's first miss at SF6, SF7 and SF8 (Q6, Q7, Q8) fail on release 1.1's RTL, and on nothing else, and pass on the patched RTL (`make sync-bench-rtl-1-1`); CI runs the patched bench and the reduced sweep.
- Function, timing, layout and decks: every check of the sign-off command on release 1.2's database, with equivalence against the patched RTL synthesized by the flow's settings, and the [frozen] check against release 1.1's database (ports, pin shapes, pin order, outline, clock tree and placement kept, the 121 removed gates listed).
- Own checks on release 1.2: the model's self-test, the reduced sweep on both models, the RTL sweep on both RTLs, the rx_log unit testbench with three planted faults, the latency proof, the X-propagation check, the floorplan and scan targets, the clock report, the hold-buffer split, the scan flush and the hand-off views with their check, each with its planted fault.

What stays open is listed under Known weaknesses, the drift of one chain over a run of quiet receive slots (V2) first. None of it is a failing check. signoff/pending holds one row of the project's own, limit_cells: the locked size limit allows twice the planned cell count, which the requirements do not state. It changes no verdict.

To rebuild release 1.2, or only its ECO on a built release 1.1:

    git clone <repository> mdm_top && cd mdm_top && git checkout e6a4019
    make signoff                                   # releases 1.0, 1.1 and 1.2, release 1.2's sign-off run, own checks, views
    signoff run signoff/mdm_top_sync.toml --release -j 6 --out build/signoff/release_1_2
    make sync                                      # the ECO alone, from build/eco/12_final.odb

Release 1.2's database, GDS and views are in build/sync (12_final.odb, 12_final.gds, views/), beside release 1.1's in build/eco and release 1.0's in build/mdm_top. `make signoff` took 137 minutes in run release_1_2, 187 in run release_1_1 and 127 in run release_1_0, so allow two to four hours.

| Target | Specification | Measured in release 1.2 | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs end with BENCH PASS in 17.9 s of simulation on a loaded machine | release_1_2 |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, release_1_2 |
| Coverage | 90% of lines and branches | 97.5% of lines, 94.3% of branches | release_1_2 |
| Mutants | 85% of 30 and 70% of 20 control | 28 of 30, 18 of 20 (the survivors of release 1.1) | release_1_2 |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded) on the patched decoder, assertion in every bench run | `make sync-own-checks`, release_1_2 |
| Frame synchronization | every frame received after zero, DC and noise input | no miss in 7,746 model frames; 72 of 72 RTL offsets as the model, all received | sync_sweep, release_1_2 |
| Cell count | about 33,000 | 43,039 without buffers and ties in the patched synthesis, which the ECO copies only in part; 55,502 placed cells after the ECO (249 added, 121 removed) | release_1_2 |
| Outline, utilization, pins | as release 1.0 | unchanged (frozen: outline, ports, pin shapes, pin order); floorplan check passes | release_1_2 |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.389 ns (clk_core), every mode and corner met | release_1_2 |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.042 ns worst (fast, func and shift) | release_1_2 |
| Hold buffers | under 8% of cell area, split by cause | 619 buffers, 10,108.0 um2, 1.12%: SRAM pin 93.4%, scan shift 6.6%, domain pairs 0% | `make sync-own-checks`, release_1_2 |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.250 ns and 2.012 ns (clk_core at slow) | `make sync-own-checks`, release_1_2 |
| Static IR drop | 3% per rail | 0.045% on VDD, 0.062% on VSS at 38.95 mW, from 231 and 210 TopMetal2 feed points | release_1_2 |
| Antennas, routing, LVS | clean | clean | release_1_2 |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | release_1_2 |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains flushed, 29 of 29 synchronizers both stages | `make sync-own-checks`, release_1_2 |
| Frozen against release 1.1 | ports, pins, pin order, outline, clock tree, placement | all kept; 121 removed gates listed under except | release_1_2 |
| ECO size (goals of the ECO) | cells_added at most 291, cells_removed at most 234, cells_moved 0, nets_rerouted at most 990 | 249, 121, 0, 559 | release_1_2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS; with --release, SIGNOFF PASS, nothing open | release_1_2 |

Release 1.2 against release 1.1 (release 1.1's figures from run release_1_1, on the same database that run release_1_2 rebuilt byte for byte):

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Frames missed in the model's sweep (ALIGN -8) | 48 of 7,746, on zero input | none |
| Placed cells | 55,374 | 55,502: 249 added, 121 removed, none moved or resized |
| Standard-cell area | 898,709 um2 | 899,823 um2 |
| Worst setup / hold | +0.389 / +0.039 ns | +0.389 / +0.042 ns |
| Hold buffers | 618, 10,091.7 um2 | 619, 10,108.0 um2 (one added by the ECO's repair) |
| Power on the workload, typical corner | 38.944 mW, 12.980 in the clock network | 38.950 mW, 12.985 in the clock network |
| Static IR drop, VDD and VSS | 0.045% and 0.062% | 0.045% and 0.062% |
| Wire length and vias | 2,263,876 um, 362,032 | 2,276,566 um, 363,619 |
| Coverage of lines and branches | 97.5% and 94.3% | 97.5% and 94.3% |
| Mutants | 28 of 30, 18 of 20 | 28 of 30, 18 of 20, the same survivors |
| Bench simulation | 17.3 s | 17.9 s (three runs gained frames after quiet input) |
| Worst slack of every check, mode and corner | table below | within 12 ps of release 1.1 (table below) |
| Views check | 63 of 63 | 63 of 63 |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that runs release_1_1 and release_1_2 recorded.

## Release 1.1

Release 1.1 counts a received control frame cut by an abort after the decoder took its first block (the length) once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2 (doc/interface.rst). It is a functional ECO on release 1.0's routed database with the patches in eco/ and the configuration signoff/mdm_top_eco.toml (doc/eco.rst). Release 1.1 is commit 8393df7, with the build inputs of commit 5a59dcd. Run release_1_1 built that commit from a fresh clone with `make signoff` in 187 minutes: SIGNOFF PASS on release 1.0 (29 checks) and on the ECO (30 checks, frozen and goals included), every own check passing, and `--release` on the ECO passing with nothing open (runs/release_1_1.rst). The ECO added 84 cells, removed 51, moved none and routed 189 nets again, with every worst slack within 2 ps of release 1.0 (setup +0.389 ns, hold +0.039 ns). The README of commit 8393df7 gives its whole targets table.

`make signoff-release-1-1` runs release 1.1's sign-off and own checks in a checkout of release 1.2 with unchanged rules (not run since run release_1_1), and `make eco` builds its database in build/eco.

## Release 1.0

Release 1.0 is commit 0472792, with the build inputs of commit b70d401. Run release_1_0 built it from a fresh clone with `make signoff` in 127 minutes, with SIGNOFF PASS (29 checks), every own check passing, and `--release` passing with nothing open (runs/release_1_0.rst). The README of commit 0472792 gives its figures. `make signoff-release-1-0` runs its sign-off and own checks in a checkout of release 1.2 with unchanged rules (not run since run release_1_1), on the same database, which `make gds` builds in build/mdm_top.

## Timing by mode and corner

Worst slack of each check in run release_1_2 (extracted parasitics, 5% derates) on release 1.2's database, against release 1.1's database in run release_1_1. Mode shift has no removal item, because its resets are held by case analysis. Written by `python3 scripts/slack_table.py build/signoff/mdm_top-sync/report.json --against REPORT_OF_RELEASE_1_1`, with the report of release 1.1's sign-off run.

| Mode | Corner | Check | Slack (ns) | Change (ps) | Startpoint | Endpoint |
|---|---|---|---|---|---|---|
| func | slow | setup | +0.389 | +0 | u_dechirp0.u_multiplier.product[1] | u_dechirp0.wr_data[15]/D |
| func | slow | hold | +0.168 | -1 | slot_table.wdata_q[22] | slot_table.g_256x32.u_macro/A_DIN[22] |
| func | slow | recovery | +3.747 | +7 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | slow | removal | +0.965 | +0 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | typ | setup | +2.196 | -1 | cf_ready | u_decoder.u_queue.entry_data[198]/D |
| func | typ | hold | +0.102 | -0 | rx_log.a_addr_q[6] | rx_log.g_256x32.u_macro/A_ADDR[6] |
| func | typ | recovery | +5.586 | +3 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | typ | removal | +0.561 | +0 | u_reset_ctrl.xh_host_q | u_host_if.hreq_toggle/RESET_B |
| func | fast | setup | +3.038 | -1 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| func | fast | hold | +0.042 | +3 | u_fft0.b_q[19] | fft0_ping.wdata_q[26]/SCD |
| func | fast | recovery | +6.662 | +2 | u_reset_ctrl.u_core_sync.sync_stage2_q | u_encoder.crc[9]/RESET_B |
| func | fast | removal | +0.284 | -0 | hresetn | u_host_if.state_q[0]/RESET_B |
| shift | slow | setup | +20.436 | +12 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | slow | hold | +0.248 | +1 | u_fft0.pong_read_q[19] | fft0_ping.wdata_q[19]/SCD |
| shift | slow | recovery | +18.779 | +6 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | typ | setup | +22.280 | +7 | rst_core_n | u_reset_ctrl.u_core_up_host.sync_stage1_q/D |
| shift | typ | hold | +0.128 | +1 | u_fft0.b_q[19] | fft0_ping.wdata_q[26]/SCD |
| shift | typ | recovery | +21.250 | +4 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |
| shift | fast | setup | +23.249 | +0 | cf_ready | u_decoder.u_queue.entry_data[65]/D |
| shift | fast | hold | +0.042 | +3 | u_fft0.b_q[19] | fft0_ping.wdata_q[26]/SCD |
| shift | fast | recovery | +22.671 | +2 | rst_core_n | u_reset_ctrl.adc_ready_q/RESET_B |

Every figure moved by 12 ps or less. The setup path and the worst paths of recovery and removal are release 1.1's. The ECO's cones lie beside the detector between the two chains, and none of their paths is near the worst of any check. The worst hold path of release 1.1, the scan input u_fft1.out_a[10] into fft1_pong.wdata_q[21]/SCD at +0.039 ns, gained a hold buffer in the ECO's repair stage, which works to the flow's 50 ps margin in its own view, so the worst hold is now another scan input of the FFT channels, u_fft0.b_q[19] into fft0_ping.wdata_q[26]/SCD, at +0.042 ns at the fast corner in both modes. The scan flops' D checks carry no scan-enable condition, so those paths are timed in both modes. In mode shift the reset pins reach every reset directly, and the worst setup and recovery paths start at rst_core_n, with 18.8 ns or more against a 20 ns budget.

## Clock trees and hold buffers

From `make sync-own-checks` (clock report and hold split) in run release_1_2. Skew and insertion include the SRAM clock pins. The ECO keeps the clock tree (frozen: no clock cell, net or sink changed), yet a few figures moved by up to 5 ps from release 1.1's (run release_1_1). With the tree's cells and connections the same, that can come only from the extracted parasitics of clock wires whose neighbours were routed again.

| Mode, corner | Domain | Skew (ns) | Insertion, max (ns) | Release 1.1 |
|---|---|---|---|---|
| func, slow | clk_core | 0.250 | 2.012 | 0.248, 2.007 |
| func, slow | hclk | 0.093 | 1.871 | 0.093, 1.871 |
| func, slow | clk_adc | 0.091 | 0.947 | 0.091, 0.947 |
| func, typ | clk_core | 0.183 | 1.351 | 0.181, 1.348 |
| func, typ | hclk | 0.074 | 1.229 | 0.074, 1.229 |
| func, typ | clk_adc | 0.073 | 0.632 | 0.073, 0.632 |
| func, fast | clk_core | 0.165 | 0.979 | 0.164, 0.976 |
| func, fast | hclk | 0.063 | 0.872 | 0.063, 0.872 |
| func, fast | clk_adc | 0.063 | 0.451 | 0.063, 0.451 |
| shift, slow | clk_scan | 0.250 | 1.922 | 0.248, 1.917 |
| shift, typ | clk_scan | 0.197 | 1.288 | 0.194, 1.285 |
| shift, fast | clk_scan | 0.165 | 0.935 | 0.164, 0.933 |

The mean hclk latency is 0.027, 0.036 and 0.031 ns below that of clk_core at the slow, typical and fast corners, inside the 100 ps that the plan allows. The tree stage chose nine sg13g2_buf_16 in front of the hclk root to match the clk_core trunk.

| Cause | Release 1.2 (um2) | Share | Release 1.1 |
|---|---|---|---|
| SRAM pin | 9,438.5 | 93.4% | 9,438.5, 93.5% |
| scan shift | 669.5 | 6.6% | 653.2, 6.5% |
| domain pair | 0 | 0% | 0 |
| total | 10,108.0 (619 sg13g2_dlygate4sd3_1) | 1.12% of 899,823 um2 | 10,091.7 (618), 1.12% of 898,709 um2 |

The ECO's repair stage added one hold buffer, on the scan input that was release 1.1's worst hold path, which release 1.1's database left 1 ps under the flow's 50 ps margin in the flow's own view.

## Power and IR drop

Run release_1_2, release 1.2's database: 38.95 mW on the workload at the typical corner, 13.0 mW of it in the clock network. The static drop is 0.045% on VDD (0.55 mV) and 0.062% on VSS (0.74 mV), from 231 VDD and 210 VSS feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, far below the 3% limit. Release 1.1's figures (run release_1_1) differ by 6 uW.

## Known weaknesses

- Hold margin after the timing ECO. The timing ECO of release 1.0 and the repair stages of the functional ECOs repair hold to 50 ps in the flow's own view, with the slow and fast corners loaded in one session, and sign-off times one corner at a time with its own extraction. On the worst path sign-off kept 39 of the 50 ps in releases 1.0 and 1.1 and 42 in release 1.2 (runs release_1_0, release_1_1 and release_1_2). Before the leaf move of run leaf_move, one path of run outline_signoff kept only 32 ps, because its clock leaf was routed again after the repair.
- One hclk flop (rx_log.a_addr_q[0]) is clocked from a leaf 639 um away, the nearest leaf of its tree with room (runs leaf_move and release_1_0). Its own hold and setup are met, but the long wire loads that leaf.
- Sign-off DRC runs without the kit's density rules. `make density` runs them as an analysis (run density_release): no window is above a maximum, and Metal2 to Metal5, TopMetal1 and Activ are below their minimum, so the chip's fill must add metal (doc/integration.rst). The block has no metal fill. DRC and LVS take the four SRAM masters as the kit's black boxes.
- Mutants: four survivors remain, 20 and 22 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (runs release_1_0 and release_1_2, the same four). doc/verification.rst argues each equivalent at the ports. The mutant that was number 27 in the draw of the frozen RTL (core_rst_clk_n stuck at 1) is no longer drawn; it still passes test=reset_core by hand and is argued equivalent there.
- A reset that falls within the setup window of the edge that decides a write can leave the SRAM enable flop and the acknowledge toggle metastable for a cycle, and the two can resolve differently. The third flop of the host crossing reset closes a wider race at the fall of rst_core_n, which a zero-delay simulation cannot show, so that case rests on the argument in the plan (Resets).
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (`make rxlog-test`, in CI) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it. The same holds for release 1.1's test of when the room check reads RXLOG_RPTR, which only the unit testbench can time to the clk_core edge. That test relies on the decoder taking a block at the third clk_core edge after the block's eighth decision.
- Release 1.1: an abort in the same clk_core cycle as the edge that takes the first block counts nowhere (interface page), and RX_DROPS 15:0 saturating at 0xFFFF through cut frames is checked only by the model's self-test. No bench test reaches either case. The top bench checks that a cut frame's stream words match the frame, but not how many words leave before the cut, because the decision time varies at the ports; the unit testbench checks the exact stream.
- Release 1.2 closes the receive miss after quiet input (run sync_sweep): the model misses no offset of the whole sweep at SF6 to SF8, with preambles of 8 and 15 symbols, on zero input, a DC offset and noise, and the RTL receives every one of the 72 offsets that cross release 1.1's misses. What is left: over a run of receive slots with a DC offset on one chain and exact zero on the other, that chain can trail the other by up to one sample more in each quiet slot, because search clears mu but keeps a sample that the loop's wrap took and the dechirps run on between receive slots (review finding V2). In the model a 2-word frame at equal gains was missed after 8 quiet slots of 48 SF6 windows with +24 LSB on Q of chain 0 (chain 0 trailing by 8 samples, 16 in release 1.1). `python3 model/sync_sweep.py --drift 8` in build/sync/src fails on it, and it stays as a listed miss outside CI. Noise on either chain, or an idle or transmit slot between receive slots, removes it.
- The sync sweep uses one frame length, one pair of gains, one noise level and one DC level, and the RTL runs only the offsets that cross the misses. The bench's frames after quiet input use the 8-symbol preamble only; the 15-symbol misses are covered by the RTL sweep, outside CI and outside the sign-off's coverage and mutants. The RTL sweep reads the first window through references into the design, compiled only in its own build.
- Both functional ECOs are all-layer ECOs, because the block carries no spare cells: release 1.1 adds 84 cells, removes 51 and routes 189 nets again, and release 1.2 adds 249, removes 121 and routes 559 again, on every signal layer, so a metal-only change is not possible on this block. Each repair stage added one hold buffer on a path that the database before it already left 1 or 2 ps under the flow's 50 ps margin, away from the change.
- Release 1.0's extraction stages depend on flow/extract.tcl by its file date, not its content, so in a new checkout over a kept build folder make redoes release 1.0's extraction and timing ECO and every later stage (about 45 minutes). In this work's build folder the DEF and netlist of the redone release 1.0 and 1.1 came out byte for byte as before (runs/release_1_1.sha256).
- The bench takes only its two clock settings (+period_ns=8.6957, +adc_ns of 39.0625 or 13.1), because its delays are constants.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The hand-off SDC generator reads only the project's form of the budgets (a variable set from at_mean_arrival), and the shift Liberty models leave scan_en free, which sign-off's mode shift holds at 1. Their values are not compared with netlist timing.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- `make signoff` takes two to four hours (137 minutes for all three releases and release 1.2's sign-off in run release_1_2, 187 for release 1.0 and 1.1 with both sign-offs in run release_1_1, 127 for release 1.0 alone in run release_1_0, 240 for release 1.0 alone on another machine), so CI runs the flow only through global placement.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, budgets and sizing.
- doc/interface.rst: ports, address map, registers and the outcome where requests meet.
- doc/arq_protocol.rst: the ARQ descriptor protocol and what its Murphi models check.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- doc/verification.rst: the model, the bench, the project's own checks and the CI sequence.
- doc/integration.rst: what chip integration needs, with the hand-off views.
- doc/hold_closure.rst: how hold was closed in every mode and corner, at what cost, and what is left for the chip.
- doc/eco.rst: the functional ECOs of releases 1.1 and 1.2, their stages, sign-off configurations and goals.

## Make targets

| Target | What it does |
|---|---|
| `make test` | the CI sequence (what `.ci/run` calls) |
| `make signoff` | release 1.0's flow from a clean checkout to GDS, the ECOs of releases 1.1 and 1.2, the check of releases 1.0 and 1.1 against run release_1_1's hashes, and release 1.2's whole sign-off run, every own check and its hand-off views |
| `make signoff-release-1-0`, `make signoff-release-1-1`, `make signoff-release-1-2` | the sign-off run and own checks of one release (the later ones build their ECOs first) |
| `make release-check`, `make release-check-broken` | release 1.0's and 1.1's DEF and netlist against runs/release_1_1.sha256, and the same check on a hash list with one digit changed, which must fail |
| `make eco` | the ECO of release 1.1 on the built database of release 1.0, into build/eco |
| `make sync` | the ECO of release 1.2 on the built database of release 1.1, into build/sync |
| `make sync-src`, `make sync-bench`, `make sync-bench-rtl-1-1` | release 1.2's patched copy, its bench through the sign-off tool, and the patched bench on release 1.1's RTL, which must fail on the three frames after quiet input |
| `make sync-sweep-model`, `make sync-sweep-rtl` | the reduced model sweep of CI on both models and the drift run in one slot, and the RTL sweep at the offsets that cross release 1.1's misses on both RTLs |
| `make sync-signoff`, `make sync-own-checks`, `make sync-picture` | release 1.2's whole sign-off run, every own check on its database and patched copy, and its three pictures |
| `make eco-src`, `make eco-bench`, `make eco-bench-rtl-1-0` | the patched copy of the sources, its bench through the sign-off tool, and the patched bench on release 1.0's RTL, which must fail on the cut frames |
| `make eco-signoff`, `make eco-own-checks` | the ECO's whole sign-off run, and every own check on the ECO's database and patched copy |
| `make timing-eco` | release 1.0's timing ECO stage (build/mdm_top/12_final.odb) |
| `make gds` | the flow to the final database and GDS in build/mdm_top |
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty of both modes per corner, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, pin table) and their check |
| `make rxlog-test`, `make rxlog-test-broken` | the rx_log unit testbench, and the same bench on two planted wrap faults (three faults in the patched copy) |
| `make checks`, `make checks-broken` | the own checks, and each of them on its planted fault |
| `make model` | the Murphi models of the ARQ protocol |
| `make picture`, `make eco-picture` | the two layout pictures of release 1.0's and of release 1.1's final database |
| `make power-sources` | the IR feed points from the chip's TopMetal2 pitch |
| `make density`, `make density-broken` | the kit's density rules on the final GDS as an analysis, and the analysis on two planted faults |

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench with its planted faults, the testbench with coverage and mutants through the sign-off tool, release 1.1's patched bench (`make eco-bench`), release 1.2's reduced model sweep (`make sync-sweep-model`) and patched bench (`make sync-bench`) through the sign-off tool, the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` runs outside CI (two to four hours, see Known weaknesses). A clean clone of commit 406d662 ran `bash .ci/run` to the end with exit code 0 in 723 s, with an empty HOME, while the release run and another flow shared the machine, and a clean clone of commit 9e958a9 in 508 s (623 s for commit eeeca37 of release 1.1). The commits after 406d662 change only README.md, doc/ and runs/.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur (Debian package, for `make model` only), Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
