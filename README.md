# mdm_top

mdm_top is the baseband modem and hopping controller of a 2.4 GHz long-range radio-control transceiver in IHP SG13G2. It receives uplink control frames on two antenna chains with chirp spread-spectrum modulation at spreading factors 6 to 8, sends downlink telemetry with retransmission, and follows a time-triggered slot schedule in which both directions share one hop sequence. It runs on clk_core at 115 MHz, or 130 MHz in the speed grade mdm_top_130, with an AHB-Lite slave on hclk (half of clk_core, edge-aligned), the converters and slot timer on clk_adc (25.6 MHz) and scan on clk_scan. It holds eight SRAM macros and about 43,000 logic cells on a die of 1,876.80 by 1,254.96 um, with its core 3.84 um inside the west and east edges and 3.78 um inside the south and north edges (runs release_1_0 to release_1_4, release_2_0 and lp_first).

The design is flat. mdm_top is its only level, so its sign-off timing is the block's flat timing, and the whole IR-drop limit belongs to it.

Five releases are current. Release 3.3 is release 3.2 with the cause of its answer fault mended in the core: the core's host path runs on a clocked reset, a core answer leaves one edge after its word and only while rst_core_n is high, and core-side accesses take release 3.1's wait states again. It is implemented anew from synthesis by release 3.2's stages and replaces release 3.2, which stays buildable. Release 3.1 is mdm_top-lp with seven faults of its RTL repaired, in the resets of one domain, the slot schedule and the transmit window, implemented anew from synthesis by release 3.0's stages. Release 3.0 is mdm_top-lp, mdm_top at 115 MHz on 59% less power: release 1.4's function, registers and cycle timing at the ports, with 16 clock gates added in front of the register banks that hold their value in most cycles. Release 1.4 is mdm_top at 115 MHz as the first metal-only change on the spare cells of release 1.3. Release 2.0 is mdm_top_130, the speed grade at 130 MHz (clk_core 7.6923 ns, hclk 65 MHz) on release 1.4's RTL. All of them have release 1.4's ports, pins, pin order, outline, macro places and supply grid, so each drops into the same place on the chip. A new chip at 115 MHz should take release 3.3. Releases 1.4, 2.0 and 3.0 keep the faults that release 3.1 repairs (the [release notes](doc/releases.rst), Release 3.1), and their sign-off is open on them. Release 3.1 keeps the three faults that release 3.2 repairs, and releases 1.0 to 3.2 keep the race that release 3.3 removes (the release notes, Releases 3.2 and 3.3). Release 2.0 stays the only grade at 130 MHz, and release 1.4 stays for chips already built around it.

![Routed layout of mdm_top-lp release 3.3, Metal2 to TopMetal1](doc/images/mdm_top_lp33_routed.png)

The picture shows the routing layers and supply grid of release 3.3 (`make lp33-picture`, from the database of run release_3_3).

## Targets and results

### Release 3.3, mdm_top-lp with the core's answers mended at 115 MHz

Release 3.3's build inputs are those of commit 63e2609, and its figures come from run release_3_3 in the working build: `make lp33` built it from synthesis, and a whole sign-off run with --record, its own checks and the transmit run's power (the parts of `make signoff-lp33`) and a `--release` run judged it there (runs/release_3_3.rst). No `make signoff` from a clean clone has built it yet. Run lp32_diodes rebuilt its DEF and netlist byte for byte in a new working build and measured its GDS's antenna ratios. Release 3.2's figures are in runs/release_3_2.rst, and those of its layout with the SRAM diodes in runs/lp32_diodes.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | the interface page | the bench with release 3.3's test: 12 of 12 runs pass, 74 to 87 s of run time (over the 40 s aimed at, listed open); the same bench fails on release 3.2's RTL on the 9 listed reads (`make lp33-bench-rtl-3-2`); the table testbench passes and fails on release 3.2 on its 4 listed lines, and the answer, crossing and rx_log pointer reset testbenches pass (`make lp33-unit-tests`, `make lp33-rxlog-reset`) | release_3_3 |
| Core-side wait states, core idle | 4 for a core register, 5 for RELEASE, POST written and a table written, 6 for a table read (the interface page) | as specified, every access of the bench's list | release_3_3 |
| Transform time | at most 4,200 cycles | 4,107 cycles | release_3_3 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 control | 98.00% of lines, 94.72% of branches; 27 of 30 and 17 of 20 mutants caught (the same six survivors as release 3.2, listed open) | release_3_3 |
| Clock-domain crossings | every crossing with a listed scheme | 17 of 17 items pass | release_3_3 |
| Power on the sign-off's workload, typical | at most 33.1 mW (release 3.0's goal) | 16.26 mW (release 3.2: 16.31 mW) | release_3_3 |
| Clock network power, same run | at most 9.76 mW (release 3.0's goal) | 4.36 mW (release 3.2: 4.38 mW) | release_3_3 |
| Power on the transmit run | reported beside release 3.2's | 13.44 mW (release 3.2: 13.47 mW) | release_3_3 |
| Clock gates | a hold proof for every gate | 16 of 16 proofs pass and 16 of 16 fail with the enable held low | release_3_3 |
| Cell count | about 33,000 | 43,235 logic cells in synthesis, 56,859 placed with spares and ties | release_3_3 |
| Outline, pins, pin order | as release 1.4 | equal to release 1.0's, which releases 1.1 to 1.4 keep (frozen check, 4 items); die, core, macros and pins equal to release 1.0's (floorplan check) | release_3_3 |
| Setup, slow, 0.26 ns uncertainty | 0 ns or more | +0.364 ns, every mode and corner met | release_3_3 |
| Hold, three corners, both modes, 50 ps uncertainty | 0 ns or more | +0.040 ns worst | release_3_3 |
| Hold buffers | under 8% of cell area, split by cause | 640 buffers, 10,450.9 um2, 1.17%: SRAM pin 91.1%, scan shift 8.9% | release_3_3 |
| Skew and insertion | 0.6 ns and 2.7 ns per domain | 0.320 ns worst skew in the sign-off's clock check; in the own clock report at most 0.303 ns skew and 2.152 ns insertion (clk_core at slow); clk_adc reaches 1.020 ns at slow, over the own clock report's 1.0 ns for the local tree (listed open) | release_3_3 |
| Static IR drop | 3% per rail | 0.034% on the worst rail at 16.26 mW | release_3_3 |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers with the kit's extra rules (whole run, 6,861 s), 0 router violations, LVS and antennas clean; on the GDS, with the metal inside the SRAMs, no antenna ratio over 200 (scripts/antenna_gds.py) | release_3_3, lp32_diodes |
| Scan flush, spare cells | every chain; the spare plan | 12 chains flushed (23 of 23), 49 clusters, 23 of 23 spare items | release_3_3 |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty and SDC at three corners, pins | written into build/lp33/views, views check 63 of 63 | release_3_3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with both power goals, recorded in runs/signoff.csv, and with --release SIGNOFF PASS, 31 checks, nothing open | release_3_3 |

### Release 3.1, mdm_top-lp with RTL repairs at 115 MHz

Release 3.1's build inputs are those of commit ee4435f, and its figures come from run release_3_1: one `make signoff` in a build folder emptied before the run, which rebuilt releases 1.0 to 1.4, 2.0 and 3.0 byte for byte from the committed files, built release 3.1 for the first time and signed off all four current releases (runs/release_3_1.rst). Run release_3_1b built a fresh clone of commit b536171, which adds only the rx_log pointer reset testbench, into an empty build folder. All eight releases came out byte for byte again, including release 3.1's DEF and netlist. Release 3.1's own checks gave the same results as in run release_3_1. Its whole sign-off run was stopped in DRC, so that run gives no verdict (runs/release_3_1b.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | the interface page, with the seven repairs | the bench with release 3.1's tests: 12 of 12 runs pass, 48.3 s of run time (over the 40 s aimed at, listed open); the same bench fails on release 3.0's RTL on one line of each repaired item (`make lp31-bench-rtl-3-0`) | release_3_1 |
| Transform time | at most 4,200 cycles | 4,107 cycles | release_3_1 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 control | 97.75% of lines, 94.74% of branches; 93.3% of the 30 and 85% of the 20 control mutants caught | release_3_1 |
| Clock-domain crossings | every crossing with a listed scheme | 16 of 16 items pass with the narrowed reset waivers and release 3.1's own entries (4,188 crossings) | release_3_1 |
| Power on the sign-off's workload, typical | at most 33.1 mW (release 3.0's goal) | 16.26 mW (release 3.0: 16.04 mW) | release_3_1 |
| Clock network power, same run | at most 9.76 mW (release 3.0's goal) | 4.41 mW (release 3.0: 4.27 mW) | release_3_1 |
| Power on the transmit run | reported beside release 3.0's | 13.44 mW (release 3.0: 14.19 mW) | release_3_1 |
| Clock gates | a hold proof for every gate | 16 of 16 proofs pass and 16 of 16 fail with the enable held low, with the gate lists of the repaired RTL | release_3_1 |
| Cell count | about 33,000 | 43,182 logic cells in synthesis, 56,731 placed with spares and ties | release_3_1 |
| Outline, pins, pin order | as release 1.4 | equal to release 1.4 (frozen check, 4 items); die, core, macros and pins equal to release 1.0's (floorplan check) | release_3_1 |
| Setup, slow, 0.26 ns uncertainty | 0 ns or more | +0.020 ns (clk_core), every mode and corner met | release_3_1 |
| Hold, three corners, both modes, 50 ps uncertainty | 0 ns or more | +0.035 ns worst (fast, func and shift) | release_3_1 |
| Hold buffers | under 8% of cell area, split by cause | 637 buffers, 10,402.0 um2, 1.16%: SRAM pin 91.1%, scan shift 8.9% | release_3_1 |
| Skew and insertion | 0.6 ns and 2.7 ns per domain | at most 0.311 ns and 2.09 ns (clk_core at slow); clk_adc reaches 1.048 ns at slow, over the own clock report's 1.0 ns for the local tree (listed open), with its port registers at most 0.973 ns | release_3_1 |
| Static IR drop | 3% per rail | 0.044% on the worst rail at 16.26 mW | release_3_1 |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS and antennas clean, 0 router violations | release_3_1 |
| Scan flush, spare cells | every chain; the spare plan | 12 chains flushed (23 of 23), 23 of 23 spare items | release_3_1 |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty and SDC at three corners, pins | written into build/lp31/views, views check 63 of 63 | release_3_1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks with both power goals, and with --release SIGNOFF PASS, 31 checks, nothing open | release_3_1 |

### Release 3.0, mdm_top-lp at 115 MHz

Release 3.0 is commit 26779bd, which added the record of run release_3_0b, and its build inputs are those of commit 1432545. Its stages are those of commit 0cc0939, at which it was first built; 1432545 changes only how `make signoff` schedules the whole sign-off runs and the check of the latency proof's planted fault, and the commits after it change no stage: besides README.md, doc/ and runs/ they add the detector's restart proofs (formal/mdm_detector_restart.sv, scripts/check_restart.py and their targets), which `make signoff` does not run. Its figures come from run release_3_0b, one `make signoff` on a fresh clone of 1432545, which built all seven releases byte for byte, ended with SIGNOFF PASS on releases 1.4, 2.0 and 3.0 and exit code 0 in 164 minutes, and whose `--release` runs passed with nothing open (runs/release_3_0b.rst). Every figure of release 3.0's report there equals that of run lp_first, its first build in the working build, except the bench's simulation time.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Power on the sign-off's workload, typical | at most 33.1 mW (goal of mdm_top-lp) | 16.04 mW (release 1.4: 38.97 mW) | release_3_0b |
| Clock network power, same run | at most 9.76 mW (goal of mdm_top-lp) | 4.27 mW (release 1.4: 13.01 mW) | release_3_0b |
| Power on the transmit run (retransmit, clk_adc 39.0625 ns) | reported beside release 1.4's | 14.19 mW (release 1.4: 36.97 mW) | release_3_0b, power_breakdown |
| Clock gates | a hold proof for every new gate | 16 gates, 18 cells, 3,311 register bits; 16 of 16 proofs pass, 16 of 16 fail with the enable held low | release_3_0b |
| Bench at 8.6957 ns, locked | 12 runs at most, under 40 s | BENCH PASS in 12 runs, 19.8 s of simulation | release_3_0b |
| Transform time | at most 4,200 cycles | 4,107 cycles | release_3_0b |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 control | 97.54% of lines, 94.23% of branches; 28 of 30, 18 of 20 | release_3_0b |
| Control-frame latency | at most 8 cycles | proved again (pdr) on the gated decoder, assertion in every bench run | release_3_0b |
| Cell count | about 33,000 | 42,942 in synthesis without buffers and ties, 56,488 placed with 1,056 spares and ties | release_3_0b |
| Outline, pins, pin order | as release 1.4 | equal (frozen check, 4 items); die, core, macros and pins equal to release 1.0's (floorplan check) | release_3_0b |
| Setup, slow, 0.26 ns uncertainty | 0 ns or more | +0.284 ns, every mode and corner met | release_3_0b |
| Hold, three corners, both modes, 50 ps uncertainty | 0 ns or more | +0.034 ns worst (fast, func and shift) | release_3_0b |
| Hold buffers | under 8% of cell area, split by cause | 740 buffers, 12,083.9 um2, 1.36%: SRAM pin 80.5%, scan shift 19.3%, domain pair 0.1% | release_3_0b |
| Skew and insertion, SRAM pins and gated sinks included | 0.6 ns and 2.7 ns per domain | at most 0.490 ns (clk_core at slow) and 2.305 ns (clk_core at slow) | release_3_0b |
| hclk against clk_core, mean latency | within 100 ps at slow and fast | +0.021 ns at slow, -0.014 ns at fast | release_3_0b |
| Gated trees | rising edge everywhere, no gate in a gated tree, a free load on one leaf of each | 4 of 4 rules after the clock tree stage and on the final database | release_3_0b |
| Static IR drop | 3% per rail | 0.054% on the worst rail at 16.04 mW | release_3_0b |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS and antennas clean | release_3_0b |
| Scan flush, spare cells | every chain; the spare plan | 12 chains flushed, 48 clusters, 23 of 23 spare items | release_3_0b |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty and SDC at three corners, pins | written into build/lp/views, views check 63 of 63 | release_3_0b |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with both power goals (30 checks), and with --release nothing open (31 checks), under the reset waiver of that time; with the waiver narrowed, SIGNOFF OPEN, 29 checks passed and crossings open on 87 crossings from hresetn into the configuration registers (signoff/pending) | release_3_0b, release_3_1 |

### Release 2.0, mdm_top_130 at 130 MHz

Release 2.0 is commit b27e327, and its build inputs are those of commit c4ffad3 (the commits between change only README.md, doc/ and runs/). Every figure comes from run release_2_0, a fresh clone of c4ffad3 built and signed off by one `make signoff`, unless another run is named. Runs release_3_0b and release_3_1 rebuilt it byte for byte and signed it off again at the same figures, release_3_0b with --release nothing open.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench at 7.6923 ns | 12 runs at most, under 40 s | BENCH PASS in 12 runs, 16.9 s of simulation | release_2_0 |
| Transform time | at most 4,200 cycles | 4,107 cycles | release_2_0 |
| Coverage, mutants | 90% of lines and branches; 85% of 30 and 70% of 20 control | 97.47% of lines, 94.35% of branches; 28 of 30, 18 of 20 | release_2_0 |
| Control-frame latency | at most 8 cycles | release 1.4's decoder, assertion in every bench run | release_2_0 |
| Cell count | about 33,000 | 43,017 in synthesis without buffers and ties, 56,476 placed with 1,034 spares and ties | release_2_0 |
| Outline, pins, pin order | as release 1.4 | equal (frozen check, 4 items); die, core, macros and pins equal to release 1.0's (floorplan check) | release_2_0 |
| Utilization at start | 53%, reported beside release 1.0's 52.94% | 52.89% on release 1.0's core | g130_first |
| Setup, slow, 0.26 ns uncertainty | 0 ns or more | +0.146 ns (telemetry_buf read), every mode and corner met | release_2_0 |
| Hold, three corners, both modes, 50 ps uncertainty | 0 ns or more | +0.050 ns worst (fast, func and shift) | release_2_0 |
| Hold buffers | under 8% of cell area, split by cause | 612 buffers, 9,993.7 um2, 1.11%: SRAM pin 93.8%, scan shift 6.2%, domain pairs 0% | release_2_0 |
| Skew and insertion, SRAM pins included | 0.6 ns and 2.7 ns per domain | at most 0.270 ns (clk_scan at slow) and 2.006 ns (clk_core at slow) | release_2_0 |
| Static IR drop | 3% per rail | 0.048% on VDD, 0.081% on VSS at 43.05 mW | release_2_0 |
| DRC, LVS, antennas, routing | clean, no waiver | 0 DRC markers with the kit's extra rules, LVS and antennas clean | release_2_0 |
| Scan flush, spare cells | every chain; the spare plan | 23 of 23 and 23 of 23 items, 47 clusters | release_2_0 |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty and SDC at three corners, pins | written into build/g130/views, views check 63 of 63 | release_2_0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with --release nothing open, under the reset waiver of that time; with the waiver narrowed, SIGNOFF OPEN, 29 checks passed and crossings open on 87 crossings from hresetn into the configuration registers (signoff/pending) | release_2_0, release_3_1 |

### Release 1.4, mdm_top at 115 MHz

Release 1.4 is commit 6bd4505, and its build inputs are those of commit 65ef3c1. Its figures come from run release_1_4, and runs release_2_0, release_3_0, release_3_0b and release_3_1 rebuilt its DEF and netlist byte for byte and signed it off again. The [release notes](doc/releases.rst) give every release against the one before.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Bench | 12 runs at most, under 40 s | BENCH PASS in 12 runs, 23.1 s of simulation | release_1_4 |
| Transform time | at most 4,200 cycles | 4,107 cycles | release_1_4 |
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
| ECO size (goals of the change) | no cell added, removed, resized or moved, at most 12 nets rerouted | 0, 0, 0, 0, 4 | release_1_4 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and with --release nothing open, under the reset waiver of that time; with the waiver narrowed, SIGNOFF OPEN, 29 checks passed and crossings open on the same 87 crossings (signoff/pending) | release_1_4, release_2_0, release_3_1 |

## What is open

The releases share the bench and the spare plan, and releases 1.4 and 2.0 the RTL, so each item holds for all unless it names one.

- Releases 1.4, 2.0 and 3.0 keep the seven faults that release 3.1 repairs (the release notes, Release 3.1). Their sign-off, with the crossing check's reset waivers narrowed to what their reasons state, is open on 87 crossings from hresetn into the configuration registers that clk_core reads (signoff/pending, run release_3_1). Their earlier SIGNOFF PASS was given under the wider waiver.
- Release 3.1's bench takes 48.3 s of run time in run release_3_1, over the 40 s that the sign-off aims at, because the table write sweep around core resets now waits one 16-macrotick slot for each of its 352 points on the running slot grid. The host case of its rx_log pointer test logs one frame before hresetn. The full case of 311 words runs at unit level in the rx_log pointer reset testbench (`make lp31-rxlog-reset`, in CI, which must fail on release 3.0's RTL), whose connections repeat mdm_top's.
- Release 3.1 keeps three faults that release 3.2 repairs: an RXLOG_RPTR write while rst_core_n is held low holds the bus until the core reset ends, a pulse of one to two clk_core periods on rst_core_n makes the core count slot starts that never happened (and a converter FIFO's running side can read one word before its own half clears), and a core-side read whose answer meets a fall of rst_core_n can end OKAY with a partly cleared word.
- The sign-off's antenna check leaves out the wire inside an SRAM that the macro's LEF gives each input, so it passed release 3.2's first layout, whose GDS puts hop_table's A_ADDR[0] at 243.9 against 200 on Metal3 (signoff/pending, antenna_sram_metal, a 'tool:' row). scripts/antenna_gds.py stands in: the kit's antenna deck on the GDS, counting a layer's metal only while nothing joins the gate's part of the net (`make lp32-antenna-gds`, `make lp33-antenna-gds`, and its test `make antenna-gds-test` in CI). Release 3.2 now has a diode beside every SRAM input but the clock pins, and its GDS has no ratio over 200; release 3.3's GDS has none without them. Every other release passes with one or two nets between 200 and 220, which may stand for this deck: 203.6 in releases 1.0 to 1.4, 207.7 in release 2.0, 200.5 in release 3.0 and 216.3 in release 3.1 (run lp32_diodes). The SRAM clock pins and release 3.3 rely on that measurement, not on a rule of the flow, and the GDS check runs in the own checks of releases 3.2 and 3.3 only.
- Release 3.3's SIGNOFF PASS comes from the working build (run release_3_3), and so did release 3.2's (run release_3_2, and run lp32_diodes for its layout with the SRAM diodes). No `make signoff` from a clean clone has built either, and `make signoff` as committed was not run in this form, so their DEF and netlist lines in runs/lp32_diodes.sha256 come from those builds (release 3.2's from run lp32_diodes, whose diode stage gave the same bytes twice).
- Release 3.3's route stage gives an SRAM clock pin that antenna diodes take over the fanout limit a leaf of its own (flow/route_room.tcl). In run release_3_3 fft1_pong's A_CLK took five diodes on a new leaf, and a leaf buffer moved 277 um to make room on its parent. The other SRAM clock pins' leaves have no free load, and the timing ECO's own leaf move still needs a leaf with the same cells to the root.
- The table testbench takes one slot_table word at one clock phase with an idle scheduler and models a race as the two zero-delay outcomes; POST and RELEASE at a fall of rst_core_n rest on the plan's argument (Resets).
- The clk_adc trees of releases 3.2 and 3.3 reach 1.006 and 1.020 ns at slow, over the 1.0 ns that the own clock report allows the local tree, so `make lp32-own-checks` and `make lp33-own-checks` fail on it (signoff/pending, lp32_clk_adc_insertion and lp33_clk_adc_insertion). The sign-off's timing of the converter ports passes.
- The benches of releases 3.2 and 3.3 take 74 to 102 s of run time in their sign-off runs, over the 40 s aimed at. Release 3.2's short-pulse test shows release 3.1's fault only at clk_adc 39.0625 ns; the two pulses at 13.1 ns passed on release 3.1. The answer testbench reads only TX_STATS with the core idle, and the crossing testbench models late synchronizer resolution but asserts resets at once.
- One mutant of release 3.2's new RTL survives in releases 3.2 and 3.3: the test-mode leg of xh_host_next_n inverted, which no bench run reaches, because the bench makes no AHB transfer with test_mode high. Both catch 27 of 30 and 17 of 20 mutants, within the bars, and no better test was written for this survivor in runs release_3_2 and release_3_3.
- Release 3.1's clk_adc tree reaches 1.048 ns at slow, over the 1.0 ns that the own clock report allows the local tree, so `make lp31-own-checks` fails on it (signoff/pending, lp31_clk_adc_insertion; runs release_3_1 and release_3_1b). The late sinks are the reset controller's clk_adc synchronizers and the slot timer's own registers. The converter port registers reach at most 0.973 ns, and the sign-off's timing of the converter ports passes.
- Release 3.1's SIGNOFF PASS comes from run release_3_1 in the working build. Run release_3_1b rebuilt the same database byte for byte from a fresh clone, but it was stopped before its whole sign-off run reached a verdict.
- Release 3.1's setup margin at slow is +0.020 ns on clk_core, against release 3.0's +0.284 ns. Its timing ECO left one SRAM enable over its slew limit, which a slew ECO on the routed database buffered (flow/eco_slew.tcl).
- Release 3.0's clock margins are small, though within their limits: clk_core's skew at slow is 0.490 ns (release 1.4: 0.249 ns) and the worst clock pin slew 149.8 ps at typical against the sign-off's 150 ps. The leaf sizing leaves the wire out of its slew estimate, and the ungated leaves gather sinks up to 209 um apart (run lp_first). Its hold buffers rose from 622 to 740 for the same reason. Release 3.1 is built by the same stages.
- Releases 3.0 and 3.1 leave the dechirp multipliers' pipelines ungated (their hold proof did not finish in 600 s), and their gate proofs show only that a gate changes no value. Release 1.4's FFT and ARQ descriptor gates are part of the function and fail such a proof, as `make gate-proofs-release-1-4` checks.
- Release 2.0 keeps release 1.4's RTL. The two-cycle telemetry read that the design review asked for (finding G1) is designed in the plan but not built, because the read meets setup at +0.146 ns. It is the grade's worst path, so a later change in front of it must build the two-cycle read first (the plan, Margins of the grade).
- No change has taken a spare flop or delay cell (release 1.4 takes one mux2, releases 2.0, 3.0 and 3.1 none), so the rules for a used spare flop and the hold split's count of a spare taken for hold have run only on planted faults and trial databases (findings M1 to M9).
- No bench run lowers rx_en in mid-frame, starts a slot inside a transform or aims a frame at a slot's last macroticks, and the output of a frame cut by a clk_adc reset is not checked (findings W2, W4, W5 and W7). For W2 and W4 a unit proof stands: on the detector of releases 1.4, 3.0 and 3.1, with every input free, a fall of rx_active returns it to search at once, no symbol leaves before a new frame start, and no decision leaves before a transform started after the fall (`make restart-proofs`, in CI, with planted faults). That a new transform cannot start before the last bin of one in flight rests on the plan's window and transform times, not on a proof or bench run. The slot kinds after a core-only reset (finding W3) are specified and tested in release 3.1.
- Sign-off DRC leaves out the kit's density rules and the block has no fill, so the chip's fill must add metal (run density_release).
- Four mutants survive in releases 1.0 to 3.1 and are argued equivalent at the ports (the verification page, Surviving mutants). The draws of releases 3.2 and 3.3 leave six survivors, among them the new one above, and the other five were not argued again.
- The bench's probe runs just below the plan's fast clk_adc bound of 12 cycles a sample pass, so `make g130-bench-slow-adc` and `make g115-bench-slow-adc`, which expect the dechirp's sequence assertion to fire, fail. The RTL's bound is 11 cycles: runs just below it fail on that assertion (`make g130-bench-rtl-bound`, `make g115-bench-rtl-bound`, in CI; run g130_probe). The slow-adc targets stay outside CI as listed misses (the verification page, Speed grades).

Apart from those two targets, the open crossing check of releases 1.4, 2.0 and 3.0 and the own clock reports of releases 3.1 to 3.3, none of these is a failing check. signoff/pending also holds two rows of the project's own, which change no verdict: limit_cells (the locked size limit allows twice the planned cell count) and antenna_sram_metal (the sign-off's antenna check cannot see the SRAMs' own wire, and scripts/antenna_gds.py stands in). The full list is under Known weaknesses in the [release notes](doc/releases.rst).

## Build and sign-off

From a clean checkout, one `make signoff` builds every release: release 1.0's flow to GDS with the ECOs of releases 1.1 to 1.4 in turn, and the flows of releases 2.0 and 3.0 to 3.3 beside that chain. It checks the DEF and netlist of all ten against runs/lp32_diodes.sha256, runs the whole sign-off run, own checks and views of releases 1.4, 2.0 and 3.0 to 3.3, and the transmit run's power on releases 1.4 and 3.0 to 3.3. At most two whole sign-off runs go at once (scripts/slot.sh, `SIGNOFF_SLOTS`), since three in their DRC groups together ran this 47 GB machine out of memory in run release_3_0. In run release_3_1 it took 136 minutes with exit code 2 (the own clock report of release 3.1, listed open, and release 3.0's whole run, taken out of the queue and run after) in a build folder emptied before the run (runs/release_3_1.rst). The `--release` runs then judge the same build; they take the same slots, so they may run beside the make's last whole run.

    make signoff
    scripts/slot.sh 2 build/locks/signoff signoff run signoff/mdm_top_lp33.toml --release -j 6 --out build/signoff/release_3_3

The databases of releases 1.0 to 1.4 (12_final.odb, 12_final.gds, views/) land in build/mdm_top, build/eco, build/sync, build/spare and build/drift, that of release 2.0 in build/g130, those of releases 3.0 to 3.3 in build/lp, build/lp31, build/lp32 and build/lp33, and sign-off reports in build/signoff/NAME/report.json.

| Target | What it does |
|---|---|
| `make gds`, `make eco`, `make sync`, `make spare`, `make drift` | the database of release 1.0, 1.1, 1.2, 1.3 or 1.4 |
| `make g130`, `make lp`, `make lp31`, `make lp32`, `make lp33` | the database of release 2.0 (mdm_top_130), 3.0, 3.1, 3.2 or 3.3 (mdm_top-lp) |
| `make signoff-release-1-0` to `make signoff-release-1-4`, `make signoff-release-2-0`, `make signoff-release-3-0`, `make signoff-release-3-1`, `make signoff-release-3-2`, `make signoff-release-3-3` | the sign-off run and own checks of one release |
| `make views`, `make g130-views`, `make lp-views`, `make lp31-views`, `make lp32-views`, `make lp33-views` | the hand-off views of release 1.0, 2.0, 3.0, 3.1, 3.2 or 3.3 and their check |
| `make lp31-bench`, `make lp31-bench-rtl-3-0` | release 3.1's bench with its new tests, and the same bench on release 3.0's RTL, which must fail on one listed line of each repaired item |
| `make lp31-rxlog-reset`, `make lp31-rxlog-reset-rtl-3-0` | the rx_log pointer reset testbench on release 3.1's units, and on release 3.0's RTL, where it must fail on four listed lines |
| `make lp32-bench`, `make lp32-bench-rtl-3-1`, `make lp32-unit-tests` | release 3.2's bench with its new tests and on release 3.1's RTL, where it must fail on eight listed lines, and the answer and crossing reset testbenches on releases 3.2 and 3.1 |
| `make lp33-bench`, `make lp33-bench-rtl-3-2`, `make lp33-unit-tests` | release 3.3's bench with its wait-state test and on release 3.2's RTL, where it must fail on nine listed lines, and the answer, table and crossing reset testbenches on release 3.3, with the table testbench on release 3.2's RTL, where it must fail on four listed lines |
| `make lp-gate-proofs`, `make lp31-gate-proofs`, `make lp-tx-power`, `make lp31-tx-power`, `make power-breakdown` | the gate proofs and transmit run's power of releases 3.0 and 3.1, and the power breakdown of release 1.4 |
| `make model` | the Murphi models of the ARQ protocol, outside CI |

The verification page lists every other target.

## Test command

    make test

`.ci/run` calls it. It runs the model's self-test, the rx_log unit testbench, the testbench with coverage and mutants, the patched benches, the reduced sync sweep and the model's drift runs, the bench of mdm_top_130 at 7.6923 ns, the benches of releases 3.0, 3.1 and 3.3, release 3.1's rx_log pointer reset testbench and its failure on release 3.0's RTL, the same testbench on release 3.3's units, release 3.3's answer, table and crossing reset testbenches with the table testbench's failure on release 3.2's RTL, the gate proofs with their test unit and planted faults, the detector's restart proofs (findings W2 and W4) with their planted faults, the GDS antenna check's test, the flows through global placement of releases 1.0, 2.0, 3.0, 3.1 and 3.3 side by side with their floorplan checks against release 1.0, and the early sign-off run. A clean clone of commit 2d2f13a ran `bash .ci/run` to the end with exit code 0 in 926 s, with an empty HOME (run lp32_diodes). The commits after it change only the text of `make help`, README.md, doc/ and runs/

## Tools

The project's sign-off is the `signoff` command installed on this machine, and only its SIGNOFF PASS counts as signed off. The flow also needs OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout with its Python module, Python 3 with NumPy and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs rumur, a Debian package. `.ci/run` installs NumPy with pip when it is missing, and no Debian package.

## Documents

The [plan](doc/plan.rst) is the specification, with the floorplan, clocking and budgets. The [interface](doc/interface.rst) page gives the ports and registers, and the [ARQ descriptor protocol](doc/arq_protocol.rst) page its Murphi models. The [design review](doc/design_review.rst), [verification](doc/verification.rst), [power breakdown](runs/power_breakdown.rst), [integration notes](doc/integration.rst), [hold closure](doc/hold_closure.rst), [ECOs](doc/eco.rst) and [release notes](doc/releases.rst) follow the work from there.
