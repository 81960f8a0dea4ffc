# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells in a core of 1,866.72 by 1,243.62 um (run freeze_pass).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top, Metal2 to TopMetal1](doc/images/mdm_top_routed.png)

The picture shows the routing layers and the supply grid of the final database of run freeze_pass (made by `make picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_placed.png shows the same database with the cells coloured by unit.

## Status

mdm_top is signed off: run final_pass ended with SIGNOFF PASS (29 checks passed; frozen, rebuilt, levels, faults and record not applicable), on the database that `make signoff` rebuilds from a clean checkout. That database is the second pass to GDS, on the RTL of commit 4f7f4e9 and the flow scripts of commit 07616bd, and run final_pass judged it with the sign-off configuration of commit a2faeff. The kit's DRC deck, extra rules included, ran to its end in 112 minutes with no marker on 862 rules.

Run clean_pass ran `make signoff` once from a fresh clone of commit 07f4f5e with an empty build folder, in 222 minutes: the flow rebuilt a GDS equal to that of run freeze_pass (the same DEF and netlist, and GDS records that differ only in their dates), every own check passed and failed on its planted fault, and the views check passed. Its sign-off run failed only on a stale pending row for DRC, which commit a2faeff removed; run final_pass is that sign-off run again without the row.

One item stays in signoff/pending, the project's own row limit_cells: the locked size limit allows twice the planned cell count, which the requirements do not state. It changes no verdict.

RTL freeze is declared at commit 4f7f4e9. From there on an RTL change needs a reason from a report, a review or a failing test. The last change before it removed an unused clk_adc reset synchronizer, which the scan trace had found missing from the netlist.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs end with BENCH PASS; 30.2 s in clean_pass, 38.7 s in final_pass (machine shared with two other runs) | clean_pass, final_pass |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, final_pass |
| Coverage | 90% of lines and branches | 97.4% of lines, 94.5% of branches | final_pass |
| Mutants | 85% of 30 and 70% of 20 control | 27 of 30, 18 of 20 | final_pass |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded), assertion in every bench run | `make check-latency`, clean_pass |
| Cell count | about 33,000 | 42,938 without buffers and ties (ARQ_ENTRIES = 16), 55,146 in all | final_pass |
| Utilization at start | 53% | 53.0% | `make check-floorplan`, CI run of commit 07616bd; floorplan of clean_pass |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.605 ns (clk_core), every mode and corner met | final_pass |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.0495 ns worst (fast, func and shift) | final_pass |
| Hold buffers | under 8% of cell area, split by cause | 614 buffers, 10,026.4 um2, 1.12%: SRAM pin 93.6%, scan shift 6.4%, domain pairs 0% | `make hold-split`, clean_pass |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | clk_core 0.277 and 1.960 ns at slow, clk_scan in shift 0.308 and 1.869 ns, clk_adc 0.957 ns (local tree under 1.0 ns), hclk within 0.033 ns of clk_core | `make clock-report`, clean_pass |
| Static IR drop | 3% per rail | 0.06% on VDD, 0.10% on VSS at 38.7 mW, from 220 and 210 TopMetal2 feed points | final_pass |
| Antennas, routing, LVS | clean | clean | final_pass |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | final_pass (and drc_freeze) |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains (337 to 744 flops) flushed, 29 of 29 synchronizers both stages | `make check-scan`, clean_pass |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | final_pass |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that run final_pass recorded (the same values as run freeze_record's).

## Worst paths

From the sign-off timing of run final_pass (extracted parasitics, 5% derates); run clean_pass printed the same 39 slack items, word for word.

| Mode, corner, check | Slack | Startpoint | Endpoint |
|---|---|---|---|
| func, slow, setup | +0.605 ns | u_dechirp1.u_multiplier.product[8] | u_dechirp1.wr_data[14] |
| func, fast, hold | +0.050 ns | u_core_port.owed_q | u_arq.g_descriptor[9].deadline_q[15] |
| func, slow, hold | +0.156 ns | slot_table.wdata_q[23] | slot_table A_DIN |
| shift, fast, hold | +0.050 ns | u_core_port.owed_q | u_arq.g_descriptor[9].deadline_q[15] |
| shift, slow, hold | +0.232 ns | u_reset_ctrl.u_xh_core_clocked.q | u_arq.g_descriptor[2].deadline_q[13] |

The setup path is the second stage of the dechirp multiplier into the SRAM write data register, and it is the one path group near the period. Hold is tightest on short clk_core paths, where the ECO's hold margin of 50 ps sets the figure.

## Known weaknesses

- DRC ran without the kit's density rules, which the sign-off configuration leaves off: the block has filler cells but no metal fill, so fill and density stay with chip assembly. DRC and LVS take the four SRAM masters as the kit's black boxes.
- Mutants: five survivors remain, 20, 22 and 27 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (run final_pass). doc/verification.rst argues 20, 22, 93 and 104 equivalent at the ports. 27 (core_rst_clk_n stuck at 1) is not equivalent, but no test written from the interface page can tell it apart.
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (`make rxlog-test`) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it.
- A host write whose data phase overlaps an asynchronous hresetn can land in its own word with the reset-state data (0). It never lands in another word.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The LEF abstract has 24 supply pin rectangles and 57 obstruction rectangles up to 0.63 um beyond the outline (run freeze_pass), from the Metal1 rails on the die edges and the supply straps and vias that pdngen extends to the boundary. The die equals the core, as the plan sets it, so a neighbour must keep 0.63 um from the outline.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- The bench took 38.7 s of its 40 s in run final_pass, with two other runs on the machine, and 30.2 s in run clean_pass.
- `make signoff` takes about 3 hours 45 minutes, so CI runs the flow only through global placement.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, budgets and sizing.
- doc/interface.rst: ports, address map, registers and the outcome where requests meet.
- doc/arq_protocol.rst: the ARQ descriptor protocol and what its Murphi models check.
- doc/design_review.rst: the review of the plan and the test or run that covers each finding.
- doc/verification.rst: the model, the bench, the project's own checks and the CI sequence.
- doc/integration.rst: what chip integration needs, with the hand-off views.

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

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench with its planted faults, the testbench with coverage and mutants through the sign-off tool, the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` took 222 minutes from a clean checkout on this machine (run clean_pass), most of it in the flow and in the DRC deck, and runs outside CI.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
