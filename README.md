# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells in a core of 1,866.72 by 1,243.62 um (run freeze_pass).

The design is flat. mdm_top is its only level, so the sign-off timing below is the block's flat timing, and the whole IR-drop limit belongs to it.

![Routed layout of mdm_top, Metal2 to TopMetal1](doc/images/mdm_top_routed.png)

The picture shows the routing layers and the supply grid of the final database of run freeze_pass (made by `make picture`). The four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners. doc/images/mdm_top_placed.png shows the same database with the cells coloured by unit.

## Status

The design is not signed off. The RTL is frozen, and the second pass to GDS (run freeze_pass, RTL of commit 4f7f4e9, flow scripts of commit 07616bd) meets every timing, electrical, layout and logic check of the sign-off command that has finished on it. Its whole sign-off run passed lock, design, size, structure, equivalence, the RTL match, the bench, coverage, mutants, placement, macros, grid, antennas, power, IR drop, parasitics, corners, clocks, sdc, constrained and exceptions. LVS, routing, electrical and slack (both modes, every corner) found nothing but pending rows that no longer failed, which were removed, and crossings failed on two names of its list that this netlist no longer has, which were dropped. All 96 gate-level bench runs ended with BENCH PASS. A second run with the corrected list (run freeze_record) passed all 23 checks that it took, crossings, slack and electrical among them, and wrote runs/signoff.csv. Its DRC had not finished when the run was stopped at the end of this session: the kit deck's main groups (front end, back end and wells) and four of its six extra rule groups found no violation, while the two extra groups that run flat on one thread (the NW, PWB, NBL and Activ rules, and the latch-up rules) were still running after 100 minutes. DRC therefore stays open, and so the run gave no verdict. Every open item stands in signoff/pending with its cause.

RTL freeze is declared at commit 4f7f4e9. From there on an RTL change needs a reason from a report, a review or a failing test. The last change before it removed an unused clk_adc reset synchronizer, which the scan trace had found missing from the netlist.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | 12 runs pass, 35.0 s | run2 of the mutant work, commit ba3945f; bench passes in freeze_pass |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, freeze_record |
| Coverage | 90% of lines and branches | 97.4% of lines, 94.4% of branches | freeze_record |
| Mutants | 85% of 30 and 70% of 20 control | 27 of 30, 18 of 20 | run2 of the mutant work, commit ba3945f; passes in freeze_pass |
| Control-frame latency | at most 8 cycles | proved within 8 cycles (pdr, unbounded), assertion in every bench run | `make check-latency`, freeze_pass own checks |
| Cell count | about 33,000 | 42,940 without buffers (ARQ_ENTRIES = 16), 55,146 in all | synthesis of freeze_pass |
| Utilization at start | 53% | 53.0% | `make check-floorplan`, CI run of commit 07616bd |
| Setup, slow, with 0.26 ns uncertainty | 0 ns or more | +0.605 ns (clk_core), every mode and corner met | freeze_record |
| Hold, slow, typical and fast, both modes, 50 ps | 0 ns or more | +0.0495 ns worst (fast, func and shift) | freeze_record |
| Hold buffers | under 8% of cell area, split by cause | 614 buffers, 10,026.4 um2, 1.12%: SRAM pin 93.6%, scan shift 6.4%, domain pairs 0% | `make hold-split`, freeze_pass |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | clk_core 0.277 and 1.960 ns at slow, clk_scan in shift 0.308 and 1.869 ns, clk_adc 0.957 ns (local tree under 1.0 ns), hclk within 0.033 ns of clk_core | `make clock-report`, freeze_pass |
| Static IR drop | 3% per rail | 0.06% on VDD, 0.10% on VSS at 38.7 mW, from 220 and 210 TopMetal2 feed points | freeze_pass, freeze_record |
| Antennas, routing, LVS | clean | clean | freeze_pass, freeze_record |
| DRC | clean with the kit's deck | no violation in the main groups and 4 of 6 extra groups; 2 extra groups unfinished after 100 min (open) | freeze_pass |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains (337 to 744 flops) flushed, 29 of 29 synchronizers both stages | `make check-scan`, freeze_pass |

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that run freeze_record recorded.

## Worst paths

From the sign-off timing of run freeze_pass (extracted parasitics, 5% derates).

| Mode, corner, check | Slack | Startpoint | Endpoint |
|---|---|---|---|
| func, slow, setup | +0.605 ns | u_dechirp1.u_multiplier.product[8] | u_dechirp1.wr_data[14] |
| func, fast, hold | +0.050 ns | u_core_port.owed_q | u_arq.g_descriptor[9].deadline_q[15] |
| func, slow, hold | +0.156 ns | slot_table.wdata_q[23] | slot_table A_DIN |
| shift, fast, hold | +0.050 ns | u_core_port.owed_q | u_arq.g_descriptor[9].deadline_q[15] |
| shift, slow, hold | +0.232 ns | u_reset_ctrl.u_xh_core_clocked.q | u_arq.g_descriptor[2].deadline_q[13] |

The setup path is the second stage of the dechirp multiplier into the SRAM write data register, and it is the one path group near the period. Hold is tightest on short clk_core paths, where the ECO's hold margin of 50 ps sets the figure.

## Known weaknesses

- DRC is open. Two rule groups of the kit's deck (NW, PWB, NBL and Activ, and latch-up) run flat on one thread and had not finished after 100 minutes in run freeze_pass, nor after 107 minutes in run full_pass, when each run was stopped. Every other group found nothing on either GDS.
- Mutants: three survivors remain (20, 22 and 27 in the sign-off tool's list, plus control mutants 93 and 104). doc/verification.rst argues 20, 22, 93 and 104 equivalent at the ports. 27 (core_rst_clk_n stuck at 1) is not equivalent, but no test written from the interface page can tell it apart.
- An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
- The bench never wraps the rx_log ring index from 255 to 0. Only the wrap bit of the pointers is exercised.
- A host write whose data phase overlaps an asynchronous hresetn can land in its own word with the reset-state data (0). It never lands in another word.
- The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
- The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
- The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
- The LEF abstract has 24 supply pin rectangles and 57 obstruction rectangles up to 0.63 um beyond the outline, from supply straps that pdngen extends to the boundary.
- The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
- make signoff has not yet run end to end from a clean checkout in one session. Its parts ran from this checkout in build/freeze: the flow to GDS, the sign-off run and every own check.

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
| `make views` | the hand-off views of the final database (GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC of both modes, pin table) |
| `make checks`, `make checks-broken` | the own checks, and each of them on its planted fault |
| `make model` | the Murphi models of the ARQ protocol |
| `make picture` | the two layout pictures of the final database |
| `make power-sources` | the IR feed points from the chip's TopMetal2 pitch |

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the testbench with coverage and mutants through the sign-off tool, the flow through global placement with its floorplan check (and that check on a planted fault), and the early sign-off run on the placed database. `make signoff` takes more than four hours on this machine, most of it in the flow and in the DRC deck, and runs outside CI.

The project needs the tools installed on this machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, rumur, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
