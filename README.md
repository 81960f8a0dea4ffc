# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, with an AHB-Lite slave on hclk (57.5 MHz, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (runs release_1_0 to release_1_3).

The design is flat. mdm_top is its only level, so its sign-off timing is the block's flat timing, and the whole IR-drop limit belongs to it.

The current release is 1.4, the first metal-only change on the spare cells that release 1.3 added. It makes both receive chains restart together at every slot start, so that one chain can no longer drift behind the other over quiet receive slots. It takes one spare mux2 and changes only Metal1 to Metal4 and Via1 to Via3.

![Routed layout of mdm_top release 1.4, Metal2 to TopMetal1](doc/images/mdm_top_drift_routed.png)

The picture shows the routing layers and supply grid of release 1.4 (`make drift-picture`), whose cells all stand where release 1.3 placed them.

## Targets and results

The table gives the figures of release 1.4, from run release_1_4 unless another run is named. Release 1.4 is commit 6bd4505, and its build inputs are those of commit 65ef3c1. The [release notes](doc/releases.rst) give every release against the one before.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | BENCH PASS in 12 runs, 23.1 s of simulation | release_1_4 |
| Transform time | at most 4,200 cycles | 4,107 cycles | bench workload, release_1_4 |
| Coverage | 90% of lines and branches | 97.5% of lines, 94.3% of branches | release_1_4 |
| Mutants | 85% of 30 and 70% of 20 control | 28 of 30, 18 of 20 | release_1_4 |
| Control-frame latency | at most 8 cycles | proved (pdr, unbounded) on release 1.2's decoder, kept since, assertion in every bench run | release_1_2, release_1_4 |
| Frame synchronization | every frame received after zero, DC and noise input | no miss in 7,746 model frames, 17 of 17 after 8 and 64 quiet receive slots, V6 to V8 received by the bench | sync_sweep, drift_first |
| Cell count | about 33,000 | 43,017 in synthesis without buffers and ties, 56,607 placed with 1,100 spares and ties | release_1_4 |
| Outline, utilization, pins | as release 1.0 | unchanged (frozen), floorplan check passes | release_1_4 |
| Setup, slow, 0.26 ns uncertainty | 0 ns or more | +0.389 ns (clk_core), every mode and corner met | release_1_4 |
| Hold, three corners, both modes, 50 ps uncertainty | 0 ns or more | +0.042 ns worst (fast, func and shift) | release_1_4 |
| Hold buffers | under 8% of cell area, split by cause | 622 buffers, 10,157.0 um2, 1.13%: SRAM pin 93.4%, scan shift 6.6%, domain pairs 0% | release_1_4 |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.286 ns (clk_scan at slow) and 2.013 ns (clk_core at slow) | release_1_4 |
| Static IR drop | 3% per rail | 0.045% on VDD, 0.062% on VSS at 38.97 mW | release_1_4 |
| Antennas, routing, LVS | clean | clean | release_1_4 |
| DRC | clean with the kit's deck, no waiver | 0 markers, 862 rules, extra rules included | release_1_4 |
| Scan flush | every chain, 0 and 1 in every synchronizer stage | 12 chains, 29 of 29 synchronizers, 50 tied spare flops left out | release_1_4 |
| Spare cells | clusters for metal-only changes (the plan, Spare cells) | 849 of 850 left (one mux2 taken), every kind within 300 um of every logic cell | release_1_4 |
| Masks of the change | metal layers only | Metal1 to Metal4 and Via1 to Via3, every other layer unchanged | release_1_4 |
| Frozen against release 1.3 | base layers, ports, pins, pin order, outline, placement, Via4 to TopMetal2 | all kept | release_1_4 |
| ECO size (goals of the change) | no cell added, removed, resized or moved, at most 12 nets rerouted | 0, 0, 0, 0, 4 | release_1_4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with --release nothing open | release_1_4 |

## What is open

- Release 1.4 takes no spare flop or delay cell, so the rules for a used spare flop and the hold split's count of a spare taken for hold have run only on planted faults and trial databases (findings M1 to M9).
- No bench run lowers rx_en in mid-frame, starts a slot inside a transform or aims a frame at a slot's last macroticks, the output of a frame cut by a clk_adc reset is not checked, and neither are the slot kinds after a core-only reset (findings W2 to W7).
- Sign-off DRC leaves out the kit's density rules and the block has no fill, so the chip's fill must add metal (run density_release).
- Four mutants survive and are argued equivalent at the ports.
- The bench's probe runs just below the plan's fast clk_adc bound of 12 cycles a sample pass, so `make g130-bench-slow-adc` and `make g115-bench-slow-adc`, which expect the dechirp's sequence assertion to fire, fail. The RTL's bound is 11 cycles: runs just below it fail on that assertion (`make g130-bench-rtl-bound`, `make g115-bench-rtl-bound`, in CI; run g130_probe). The slow-adc targets stay outside CI as listed misses (the verification page, Speed grades).

Apart from those two targets, none of these is a failing check. signoff/pending holds one row of the project's own, limit_cells: the locked size limit allows twice the planned cell count. It changes no verdict. The full list is under Known weaknesses in the [release notes](doc/releases.rst).

## Speed grade mdm_top_130

mdm_top_130 is a second speed grade of the block, with clk_core at 130 MHz and hclk at 65 MHz, for the same place on the chip: release 1.4's function, ports, pins, pin order, outline, macro places and supply grid (the plan, Speed grade mdm_top_130). It is built by release 1.0's stages into build/g130 from release 1.4's RTL, with its own constraints, design file and sign-off configuration, signoff/mdm_top_130.toml. Its first pass took release 1.4's RTL, unchanged, from synthesis to one whole sign-off run (run g130_first, commit 8c5c8e4), in which every check passed but record. A second sign-off run on the same database with --record (run g130_signoff, commit 96c30b1) ended with SIGNOFF PASS, so the grade is signed off in the working build on release 1.4's RTL. A clean clone of commit 83cd401, updated to 47c3d06, which makes `make signoff-130` build release 1.4's database for the frozen check first, ran it to SIGNOFF PASS with 31 checks, record included, and the same figures (run g130_clean). It is not released: it has had no --release run and no hand-off views, and the RTL changes of the plan for it (the two-cycle telemetry read) are still to come.

![Routed layout of mdm_top_130, Metal2 to TopMetal1](doc/images/mdm_top_130_routed.png)

The picture shows the grade's routing on release 1.0's outline and macro places (`make g130-picture`, run g130_first).

| Figure | Specification | Measured | Run |
|---|---|---|---|
| Synthesis at 7.6923 ns | compared with release 1.0 | 43,019 cells and 670,727 um2 without buffers, the same netlist as release 1.4's RTL at 8.6957 ns; release 1.0 42,977 cells, 671,819 um2 | g130_first |
| Utilization at start | reported beside release 1.0's 52.94% | 52.89% on release 1.0's core | g130_first |
| Outline, macros, pins | as release 1.0, and as release 1.4 at sign-off | equal (floorplan check, frozen check) | g130_first |
| Setup at slow, placed, before the tree | | +0.004 ns (ideal clocks), -0.099 ns at global route | g130_first |
| Setup at slow, routed | 0 ns or more | +0.146 ns, telemetry_buf read into the encoder | g130_first |
| Hold, three corners, both modes | 0 ns or more | +0.050 ns (fast) in the flow's view | g130_first |
| Hold buffers | under 8%, split by cause | 612 buffers, 9,993.7 um2, 1.11%: SRAM pin 93.8%, scan shift 6.2% | g130_first |
| Skew and insertion | 0.6 ns and 2.7 ns | 0.270 ns and 2.006 ns | g130_first |
| Bench at 7.6923 ns | 12 runs, under 40 s | BENCH PASS in 12 runs, 19.9 s, 4,107 cycles a transform | g130_first |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, recorded with --record; from a clean clone SIGNOFF PASS, 31 checks with record | g130_signoff, g130_clean |
| Static IR drop, power | 3% per rail | 0.081% at 43.05 mW | g130_signoff |
| DRC, LVS, antennas | clean | clean, 0 DRC markers | g130_signoff |

The bench fails on the dechirp's sequence assertion just below the RTL's fast clk_adc bound of 11 cycles a sample, at 10.5 ns for the grade and 11.9 ns at 115 MHz (run g130_probe). Just below the plan's bound of 12 cycles (11.5 and 13.0 ns) its runs pass, so those two targets fail and stay listed misses (the verification page, Speed grades). runs/g130_first.rst gives every figure, the slack classes and the closure plan.

## Build and sign-off

From a clean checkout, `make signoff` builds release 1.0 and each ECO on the release before it, checks the DEF and netlist of releases 1.0 to 1.4 against runs/release_1_4.sha256, and runs release 1.4's whole sign-off run, own checks and views. It took 141 minutes in run release_1_4. A clean clone of commit 83cd401, whose bench accepts the probe rates of run g130_probe, ran it again in 125 minutes with exit code 0: releases 1.0 to 1.4 byte for byte and release 1.4's SIGNOFF PASS, and the bench, coverage and mutants of releases 1.0 to 1.2 passed with the same bench (run bench_recheck). The second command judges the same build for release.

    make signoff
    signoff run signoff/mdm_top_drift.toml --release -j 6 --out build/signoff/release_1_4

The databases of releases 1.0 to 1.4 (12_final.odb, 12_final.gds, views/) land in build/mdm_top, build/eco, build/sync, build/spare and build/drift, and sign-off reports in build/signoff/NAME/report.json.

| Target | What it does |
|---|---|
| `make gds`, `make eco`, `make sync`, `make spare`, `make drift` | the database of release 1.0, 1.1, 1.2, 1.3 or 1.4 |
| `make signoff-release-1-0` to `make signoff-release-1-4` | the sign-off run and own checks of one release |
| `make g130`, `make signoff-130`, `make g130-own-checks` | the database of mdm_top_130, its whole sign-off run, its own checks |
| `make views` | the hand-off views and their check |
| `make model` | the Murphi models of the ARQ protocol, outside CI |

The verification page lists every other target.

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench, the testbench with coverage and mutants, the patched benches, the reduced sync sweep and the model's drift runs, the bench of mdm_top_130 at 7.6923 ns, the flow through global placement with its floorplan check, the early sign-off run, and mdm_top_130's flow through global placement with its floorplan check against release 1.0. A clean clone of commit 381a161 ran `bash .ci/run` to the end with exit code 0 in 848 s, with an empty HOME.

## Tools

The project's sign-off is the `signoff` command installed on this machine, and only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur, a Debian package. `.ci/run` installs NumPy with pip when it is missing, and no Debian package.

## Documents

The [plan](doc/plan.rst) is the specification, with the floorplan, clocking and budgets. The [interface](doc/interface.rst) page gives the ports and registers, and the [ARQ descriptor protocol](doc/arq_protocol.rst) page its Murphi models. The [design review](doc/design_review.rst), [verification](doc/verification.rst), [integration notes](doc/integration.rst), [hold closure](doc/hold_closure.rst), [ECOs](doc/eco.rst) and [release notes](doc/releases.rst) follow the work from there.
