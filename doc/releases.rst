mdm_top releases
================

mdm_top is released as a routed database with its hand-off views. Release 1.0 is the database that the flow itself builds, and releases 1.1 to 1.4 are ECOs, each on the final database of the release before it. Release 2.0 is the speed grade mdm_top_130, a new implementation of release 1.4's RTL at 130 MHz. Release 3.0 is mdm_top-lp, a new implementation at 115 MHz of release 1.4's RTL with clock gates added, which draws 59% less power than release 1.4 and drops into the same place. Release 3.1 is mdm_top-lp with repairs of its RTL in the resets, the slot schedule and the transmit window, implemented anew, release 3.2 is release 3.1 with three more repairs in the reset of the converter crossing and in the AHB slave, implemented anew, and release 3.3 is release 3.2 with the core's answers at a fall of rst_core_n mended, implemented anew. Releases 1.4, 2.0, 3.0, 3.1 and 3.3 are current, and a new chip at 115 MHz should take release 3.3. The sources, patches and stages of an earlier release stay as they are, so make rebuilds every earlier release byte for byte. Each release below is named by its commit and by the run that built it from a fresh clone and signed it off, newest first. The known weaknesses of the block close the page.

The run table is runs/runs.csv, with a record of each deciding run beside it. runs/signoff.csv holds the figures that the release runs recorded.

Release 3.3
-----------

Release 3.3 is release 3.2 with the cause of its answer fault mended in the core. Its ports, pins, pin order, outline, registers and addresses are release 3.2's, and so are the power patch and the flow's stages, the clock net fanout fix included, except the route stage: flow/route_room.tcl gives a macro clock pin that antenna diodes take over the fanout limit a leaf of its own (the plan, Clock leaves). Core-side accesses take the wait states that release 3.1 gave (the interface page, AHB-Lite slave). The change is the patches in eco/lp33, applied after release 3.2's: rtl.patch, formal.patch (the ARQ's gate list without the release report's register) and bench.patch (the new test, listed in the verification page). flow/lp33.mk builds it anew from synthesis in build/lp33, and signoff/mdm_top_lp33.toml judges it with release 3.0's limits and power goals. Its figures are in the README.

.. list-table:: Release 3.3 against release 3.2
   :header-rows: 1

   * - Change in release 3.3
     - Fault of release 3.2 that it mends
   * - The core port takes the word and error of a core answer (a core register, POST or RELEASE) at one clk_core edge and flips the acknowledge at the next, only while rst_core_n is high. The ARQ hands the release report over in the cycle of its pop, without a register, so a RELEASE read keeps its wait states. The AHB slave ends a read when the acknowledge arrives, as release 3.1 did (the plan, Resets).
     - The slave held every core-side read one hclk cycle after the acknowledge, to end it ERROR if core_up had fallen, so a read of a core register, RELEASE or a table took 5, 6 and 7 wait states instead of 4, 5 and 6. The word that this guarded against came from registers that rst_core_n clears between edges, loaded at the edge that also flipped the acknowledge.
   * - The core port's handshake and the scheduler's table accesses for the host run on core_rst_host_n, a two-flop sample of the units' reset, and the SRAM wrappers' enables on core_rst_clk_n, one edge later. A table write is issued and acknowledged at one edge from flops that change only on clock edges, and the slave's view of the core falls two edges after the host path has cleared (the plan, Resets).
     - host_pending and the port's state cleared at once on rst_core_n and fed the tables' enable flops and the acknowledge toggle, which outlive the reset. A fall inside the setup window of the issuing edge could land the write and answer ERROR, or drop it and answer OKAY. Releases 1.0 to 3.2 keep this race, which a zero-delay run of the whole block cannot show.

The reset constraints are release 3.2's. The plain sampler u_core_clocked now samples the units' reset on clk_core, so no crossing reaches it, and its crossing entry moves out of the common file into signoff/mdm_top.resets_pin.toml, which releases 1.0 to 3.2 include.

Release 3.3's build inputs are those of commit 63e2609. Run release_3_3 built it from synthesis in the working build and signed it off there: SIGNOFF PASS with 30 checks, both power goals, crossings 17 of 17 and DRC with the kit's extra rules, recorded in runs/signoff.csv. A ``--release`` run (``-j 12``, from 05:39, started before the whole run had written its row, which was committed while it ran) then ended at 06:09 with SIGNOFF PASS, 31 checks passed and nothing open (runs/release_3_3.rst). No clean clone has built it yet. Its database, GDS and views are in build/lp33.

Release 3.2
-----------

Release 3.2 is release 3.1 with three faults of its RTL repaired. Its ports, pins, pin order, outline, registers and addresses are release 3.1's, and so are the power patch and the flow's stages. A core-side read takes one wait state more (the interface page, AHB-Lite slave). The repairs are the patches in eco/lp32, applied after release 3.1's: rtl.patch, sdc.patch (the comment on the reset pins) and bench.patch (the new tests, listed in the verification page). flow/lp32.mk builds it anew from synthesis in build/lp32, and signoff/mdm_top_lp32.toml judges it with release 3.0's limits and power goals. Its figures are in the README.

.. list-table:: Release 3.2 against release 3.1
   :header-rows: 1

   * - Change in release 3.2
     - Fault of release 3.1 that it mends
   * - A write to RXLOG_RPTR while the hclk half of the host crossing is in reset, or enters it at the edge that accepts the write, ends with the two-cycle ERROR response and has no effect (the interface page, AHB-Lite slave).
     - The write waited until the host crossing left reset, so with rst_core_n held low the bus stayed in wait states for as long as the core reset lasted (3,894 and 3,143 wait states in two runs). A host that held the core in reset through a register on the same bus could never release it.
   * - The converter crossing is reset as a unit by a handshake that a sequencer on clk_core runs with the clk_adc half. The half of the other domain clears first, the half of the domain in reset keeps its values until then, the clk_adc half leaves reset before the core half, and the units of a domain leave reset only after their own half has cleared. The slot timer takes no slot and the scheduler hands over none while their domain's units are in reset, and the chirp generator also resets at once with the converter units (the plan, Resets).
     - The core half followed rst_core_n and left reset two clk_core edges after it rose, while the clk_adc half cleared only at the second clk_adc edge after the fall. After a pulse of one to two clk_core periods the core saw the slot timer's held start toggle, count, kind and cut flag and then its clear, and counted two slot starts that never happened: TX_STATS read 0x00010000, IRQ_STATUS 0x00000008 and SLOT the slot in progress, the next slot was a prepared one, and a frame posted before the next real slot start expired one slot start early. The same cause let a converter FIFO's running side read a word in the cycle before its own half cleared, when the reset side's cleared pointer crossed a synchronizer one edge ahead of the reset.
   * - The AHB slave holds a core-side read one hclk cycle after taking the word and ends it OKAY only if the core has not gone into reset, so a read whose answer meets a fall of rst_core_n ends ERROR.
     - The core port loads the answer at the clk_core edge that flips the acknowledge, from registers that rst_core_n clears at once, while the acknowledge clears on a clocked reset. A fall inside the setup window of that edge could split them, and the slave answered OKAY with a partly cleared word.

The reset constraints are release 3.1's. rst_core_n and rst_adc_n now together reset the sequencer, which is a clk_core register, and the crossing check's entries of release 3.1 for the reset synchronizer that stretched rst_core_n on clk_adc and for the converter reset sampled on clk_core give way to entries for the sequencer's reset and the handshake's three synchronizers (signoff/mdm_top_lp32.toml).

Release 3.2's layout has an antenna diode beside every SRAM input but the clock pins (the plan, Antennas at the SRAM pins). Its first layout, that of run release_3_2, had none, and its GDS put hop_table's A_ADDR[0] at a cumulative ratio of 243.9 on Metal3, against the limit of 200, which neither the flow's antenna check nor the sign-off's saw. The diode stage (flow/sram_diodes.tcl) runs on the routed database after the slew ECO. It adds 1,469 diodes, 27.9 um from their pins at the median and 55.7 um at most, routes their 1,404 nets again with no violation left, and changes no other cell (run lp32_diodes). The layout's other stages, and everything before them, are those of run release_3_2, whose database the new flow rebuilt byte for byte before the diode stage. That layout's build inputs are those of commit 2fde264. Run lp32_diodes signed it off in a new working build: SIGNOFF PASS with 30 checks, both power goals and DRC with the kit's extra rules, recorded in runs/signoff.csv, and then ``--release`` with 31 checks and nothing open. Its setup and hold slack, workload power, hold buffers and IR drop equal run release_3_2's to the digits given there, and the transmit run's power rose from 13.47 to 13.48 mW (runs/lp32_diodes.rst).

.. list-table:: Release 3.2's layout with and without the SRAM diodes (GDS antenna check, scripts/antenna_gds.py)
   :header-rows: 1

   * - Layout
     - Gates over 200
     - Worst cumulative ratio
   * - run release_3_2, no SRAM diodes
     - 3 nets (hop_table's A_ADDR[0] at 243.9 on Metal3, two more at 206.0 and 200.9)
     - 243.9
   * - run lp32_diodes, 1,469 SRAM diodes
     - none
     - 200 or less

.. figure:: images/mdm_top_lp32_diodes.png
   :alt: Antenna diodes of release 3.2 along hop_table's pins

   Diodes (red) in the rows along hop_table's pins, in a window of 280 by 110 um (``make lp32-picture``, run lp32_diodes).

Release 3.2's build inputs are those of commit 735908a. Run release_3_2 built it from synthesis in the working build and signed it off there: SIGNOFF PASS with 30 checks, both power goals, crossings 17 of 17 and DRC with the kit's extra rules, recorded in runs/signoff.csv. A ``--release`` run then passed 31 checks with nothing open, after two earlier ones had failed only the record check, which they reached before that row was written (runs/release_3_2.rst). No clean clone has built it yet. Its database, GDS and views are in build/lp32.

Release 3.1
-----------

Release 3.1 is release 3.0, mdm_top-lp at 115 MHz, with seven faults of the RTL repaired. Releases 1.4, 2.0 and 3.0 share that RTL and keep the faults. Its ports, pins, pin order, outline, registers and addresses are release 3.0's, and so are the power patch and the flow's stages. The repairs are the patches in eco/lp31, applied after release 3.0's: rtl.patch, sdc.patch (the reset constraints and their comment), formal.patch (the gate lists and latency proof that follow the RTL) and bench.patch (the new tests, listed in the verification page). flow/lp31.mk builds it anew from synthesis in build/lp31, and signoff/mdm_top_lp31.toml judges it with release 3.0's limits and power goals. Its figures are in the README.

.. list-table:: Release 3.1 against release 3.0
   :header-rows: 1

   * - Change in release 3.1
     - Fault of release 3.0 that it mends
   * - The host crossing (request and acknowledge toggles, both rx_log pointers) is reset as one on clk_core edges once either rst_core_n or hresetn has been seen low for two edges, and stays in reset for at least four. Its hclk half follows one hclk edge later, and the acknowledge clears two clk_core edges after the slave's view of the core (the plan, Resets).
     - A pulse of rst_core_n that held one clk_core edge kept the core half of the host crossing in reset for one clk_core cycle, which the hclk half missed when no hclk edge fell in it. The core's copy of the request toggle cleared and the host's did not, so the core ran the host's last request again with no transfer on the bus: a POST sent its frame in every transmit slot, and a repeated RELEASE read would drop a report.
   * - rst_core_n and hresetn each clear RXLOG_RPTR and RXLOG_WPTR together, a write to RXLOG_RPTR waits while the host crossing is in reset, and a frame that the decoder is logging when either reset falls is not logged.
     - rst_core_n cleared only RXLOG_WPTR and hresetn only RXLOG_RPTR, so after either reset the room check saw the log full or up to 510 words published. Every later frame was dropped from the log until the host happened to write RXLOG_RPTR, and a host that read up to RXLOG_WPTR read stale words as records.
   * - The slot timer, hop_word and the slot count are reset only by rst_adc_n. The slot grid runs on through rst_core_n with free slots of kind 0, and SLOT reads 0 after a core reset until the first slot start that the core sees (the interface page, Resets of one domain).
     - rst_core_n reset the slot timer through the converter crossing's reset. hop_word fell to 0, a short slot with hop index 0 started after the release, and the count restarted at 0, so the node left the network's slot grid and no register could move it back.
   * - The count runs on through a stop of the schedule: the first slot after sched_en is set again takes the number one above the last slot that started, or the SLOT write's value. Once started, the slot timer stops only on a stop handed by the core or on rst_adc_n.
     - The first slot after a restart was numbered 0, so the count moved under every held deadline. A frame posted with lifetime 2 before a restart expired at the 7th or 8th slot start after it, and with the count near 32,768 every held frame expired at the first slot start.
   * - After rst_core_n the ARQ counts the first slot start that it sees as 0, as after power-up, so a frame posted before it expires at the (L + 1)-th slot start (the ARQ protocol page, Slot starts).
     - None. The schedule now runs on through a core reset, so the core does not know the number of its first slot in advance.
   * - tx_en and the DAC outputs pass from window open x 256 to close x 256 - 1 clk_adc cycles after hop_load, hop_load and hop_word trail the internal slot start by 5 clk_adc cycles, and a frame as long as its window goes out whole (the interface page, Slots and the transmit window).
     - The guard opened and closed on the macrotick boundary while the first sample reached the DAC register four cycles later, and the generator's own abort fired at close. A frame as long as its window lost its last 4 samples, was counted cut, and was sent again in every transmit slot.
   * - The window of every transmit slot is armed, and the ARQ alone reads CTRL.tx_en, once, at the start of each transmit slot.
     - The scheduler read tx_en when it prepared a slot, one slot ahead of the ARQ's read at the slot start. With tx_en set in between, the ARQ selected a frame and counted a transmission, but the window stayed closed and nothing went out.
   * - Each half of the converter crossing asserts on a clock edge of its own when the other domain resets, hresetn clears the configuration registers only from the second rising hclk edge with it low, core_up reaches the AHB slave on a clk_core edge, and a core-side read sends its request one hclk edge after taking its fields, as a write does, so it takes one wait state more (the interface page, AHB-Lite slave).
     - Resets asserted between the running domain's edges cleared registers that it reads. On rst_adc_n the expiry of every pending descriptor could be lost while the schedule restarted at 0, and a frame cut by the reset could run into the next one on the stream. On hresetn a read could flip the request toggle without loading its fields, so the core ran the previous request again, and a split of the configuration could give a slot of a mixed length. On rst_core_n the slave's state register could take a state that writes hwdata into telemetry_buf or answers OKAY with stale data.

The reset constraints follow the RTL: rst_core_n enters the clk_core reset synchronizers and one on clk_adc, rst_adc_n only clk_adc ones, and hresetn reaches only hclk flops, so its bound into clk_core is gone. The crossing check's reset waivers now take only the reset pins' own synchronizers and the AHB slave's own flops (the verification page, Sign-off). Releases 1.4, 2.0 and 3.0 fail that check on 87 crossings from hresetn into the configuration registers, which stay open in signoff/pending, and release 3.1 has entries of its own for its new synchronizers and the slot timer's start report.

Release 3.1's build inputs are those of commit ee4435f. Run release_3_1 built it from synthesis in a build folder emptied before the run, and signed it off there with one ``make signoff``. It gave SIGNOFF PASS with 30 checks, both power goals, frozen and DRC with the kit's extra rules included, and then ``--release`` with 31 checks and nothing open (runs/release_3_1.rst). Run release_3_1b built a fresh clone of commit b536171, which adds only the rx_log pointer reset testbench, into an empty build folder. All eight releases, release 3.1 included, came out byte for byte as runs/release_3_1.sha256 gives them. Release 3.1's own checks gave the same results as before. Its whole sign-off run was stopped in DRC, before it reached a verdict (runs/release_3_1b.rst). Release 3.1's database, GDS and views are in build/lp31.

Release 3.0
-----------

Release 3.0 is mdm_top-lp, the block at 115 MHz on less power (the plan, Low-power implementation mdm_top-lp). Its function, registers, memories and cycle timing at the ports are release 1.4's, so host software and the chip's logic see no change, and it drops into release 1.4's place on the chip. Its RTL is release 1.4's with the power patch in eco/lp, which adds 16 clock gates (18 cells) in front of 3,311 register bits that hold their value in most cycles, and holds the detector's square-sum operands at zero between uses. It is a new implementation from synthesis to the GDS in build/lp, with the clock tree stage's new settings: leaf buffers sized by their load, each gate at the centre of its sinks, and a free load on one leaf of every gated tree.

.. list-table:: What release 3.0 shares with release 1.4
   :header-rows: 1

   * - Shared
     - Its own
   * - function, registers, memories, cycle timing at the ports, the locked bench
     - the power patch (eco/lp): 16 clock gates and the square-sum's operand isolation
   * - ports, pin positions and layers, pin order, die and core outline
     - synthesis, placement, clock trees (36 gates, leaves of sg13g2_buf_2 to buf_8), routing, hold repair
   * - macro places and orientations, supply grid and feed points, constraints of both modes
     - parasitics, timing models and generated constraints
   * - spare plan of release 1.3 and the clock-leaf rule
     - spare clusters placed at global placement: 48, where release 1.3 has 50

The frozen check of its sign-off holds ports, pins, pin order and outline equal to release 1.4's final database, built in the same make, and the floorplan check holds the die, the core, all 8 macros and all 229 signal pins equal to release 1.0's floorplan.

.. list-table:: Power by the sign-off's groups, release 3.0 against release 1.4 (mW, runs release_3_0b and power_breakdown)
   :header-rows: 1

   * - Group
     - Workload, release 3.0
     - Workload, release 1.4
     - Transmit run, release 3.0
     - Transmit run, release 1.4
   * - clock
     - 4.27
     - 13.01
     - 4.12
     - 12.80
   * - sequential
     - 8.29
     - 22.41
     - 7.66
     - 21.70
   * - combinational
     - 1.31
     - 1.38
     - 0.93
     - 0.98
   * - macro
     - 2.17
     - 2.17
     - 1.48
     - 1.48
   * - total
     - 16.04
     - 38.97
     - 14.19
     - 36.97

.. list-table:: Power by unit, release 3.0 against release 1.4 (mW, the units of over 0.4 mW in release 1.4)
   :header-rows: 1

   * - Unit
     - Workload, release 3.0
     - Workload, release 1.4
     - Transmit run, release 3.0
     - Transmit run, release 1.4
   * - clock network
     - 4.27
     - 13.01
     - 4.12
     - 12.80
   * - u_decoder
     - 0.15
     - 4.90
     - 0.15
     - 4.86
   * - u_detector
     - 0.22
     - 3.44
     - 0.22
     - 3.35
   * - u_arq
     - 0.26
     - 2.33
     - 0.26
     - 2.32
   * - u_frontend (clk_adc, no gate)
     - 1.72
     - 1.73
     - 1.54
     - 1.55
   * - u_dechirp0, u_dechirp1
     - 0.59, 0.61
     - 1.42, 1.42
     - 0.55, 0.57
     - 1.42, 1.42
   * - u_scheduler
     - 0.78
     - 1.33
     - 0.75
     - 1.30
   * - u_encoder
     - 0.16
     - 1.23
     - 0.15
     - 1.20
   * - u_fft0, u_fft1 (release 1.4's gates)
     - 1.11, 1.10
     - 1.12, 1.12
     - 0.79, 0.78
     - 0.80, 0.79
   * - u_host_if (hclk)
     - 0.34
     - 0.77
     - 0.34
     - 0.76
   * - FFT buffers, each
     - 0.67 to 0.70
     - 0.68 to 0.69
     - 0.50 to 0.51
     - 0.50 to 0.51
   * - u_core_port
     - 0.09
     - 0.49
     - 0.09
     - 0.48
   * - u_symbol_fifo, u_sample_fifo (crossings, no gate)
     - 0.44, 0.42
     - 0.45, 0.43
     - 0.42, 0.43
     - 0.42, 0.43

The workload is one SF8 receive slot, and the transmit run is the bench's retransmit run with clk_adc at 39.0625 ns, 1.9 ms with 21.3% of its clk_core edges in transmit slots (signoff/mdm_top_lp_tx.toml). The saving holds on both, because the gated banks are idle in most cycles of either. The unit figures are scripts/power_breakdown.py's on each power run.

.. list-table:: Release 3.0 against release 1.4 (runs release_3_0b and release_1_4)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 1.4
   * - Logic cells in synthesis, without buffers; flops
     - 42,942; 7,291
     - 43,017; 7,288
   * - Placed standard cells, standard-cell area
     - 56,488, 901,464.7 um2
     - 56,607, 913,480 um2
   * - Utilization at start, on release 1.0's core
     - 52.92%
     - 52.94% (release 1.0)
   * - Setup at slow, worst
     - +0.284 ns
     - +0.389 ns
   * - Hold, worst (fast, func and shift)
     - +0.034 ns
     - +0.042 ns
   * - Hold buffers
     - 740, 12,083.9 um2, 1.36%: SRAM pin 80.5%, scan shift 19.3%, clk_scan pair 0.1%
     - 622, 10,157.0 um2, 1.13%: SRAM pin 93.4%, scan shift 6.6%
   * - Skew and insertion at slow, clk_core
     - 0.490 and 2.305 ns
     - 0.249 and 2.013 ns
   * - Skew and insertion at slow, hclk
     - 0.203 and 2.113 ns
     - 0.162 and 1.901 ns
   * - Skew and insertion at slow, clk_adc
     - 0.095 and 0.962 ns
     - 0.091 and 0.947 ns
   * - hclk against clk_core, mean latency at slow and fast
     - +0.021 and -0.014 ns
     - -0.000 ns at slow
   * - Clock pin slew, worst, typical
     - 149.8 ps (sign-off limit 150 ps)
     -
   * - Wire length, vias
     - 2,329,256 um, 368,094
     - 2,288,099 um, 367,650
   * - Static IR drop, worst rail
     - 0.054%
     - 0.062%
   * - DRC, LVS, antennas
     - clean, 0 markers with the kit's extra rules
     - clean
   * - Bench, transform time
     - 12 runs at 8.6957 ns, 4,107 cycles
     - 12 runs, 4,107 cycles
   * - Coverage, mutants
     - 97.54% of lines, 94.23% of branches, 28 of 30 and 18 of 20
     - 97.5%, 94.3%, 28 of 30 and 18 of 20

Every gate has its proof: on the unit's RTL without the gate, each register behind it keeps its value in every cycle after one with the enable low (``make lp-gate-proofs``), and each proof fails with its enable held low (``make lp-gate-proofs-broken``). The locked bench passes unchanged on the patched RTL, and the sign-off's gate-level runs pass on the synthesized and final netlists. Release 1.4's own gates (the FFT datapath gates and the ARQ descriptor gates) are part of the function, so their hold proofs fail, as ``make gate-proofs-release-1-4`` checks. The four surviving mutants are release 1.4's, and none lies in the new gating logic in this draw.

The price of the power is clock margin. clk_core's skew at slow rose from 0.249 to 0.490 ns, and the worst clock pin slew is 149.8 ps at typical against the sign-off's 150 ps. With most sinks behind gates, the ungated leaves gather sinks that lie up to 209 um apart, and the leaf sizing leaves the wire out of its slew estimate (run lp_first). Both figures pass, and a later run should count the leaf wire. The hold buffers rose from 622 to 740 for the same reason.

Release 3.0's views are written from its database and the constraints of both modes into build/lp/views/ (``make lp-views``), with the same files as release 1.4's, and the views check passes on them (63 items), failing on its two planted faults. Its own checks are release 2.0's, with the gate proofs, release 1.4's gates failing theirs, the latency proof and four-state run on the patched copy, and the clock gate check after the clock tree stage and on the final database, each with its planted faults (``make lp-own-checks``).

Release 3.0 is commit 26779bd, which added the record of run release_3_0b. Its build inputs are those of commit 1432545, whose stages are those of commit 0cc0939. Run lp_first built release 3.0 in the working build at the build inputs of commit 0cc0939 and signed it off: SIGNOFF PASS with 30 checks, both power goals, frozen and DRC with the kit's extra rules included, then ``--release`` with 31 checks and nothing open, beside every own check with its planted faults. Run release_3_0, ``make signoff`` on a fresh clone of 0cc0939, built all seven releases byte for byte, but the machine's out-of-memory killer stopped release 3.0's whole sign-off run while three whole runs were in DRC at once (runs/release_3_0.rst). Commit 1432545 lets at most two whole runs go at once and changes no stage. Run release_3_0b, ``make signoff`` on a fresh clone of 1432545, then built releases 1.0 to 1.4, 2.0 and 3.0 byte for byte as runs/release_3_0.sha256 gives them and ended with exit code 0 in 164 minutes: SIGNOFF PASS on releases 1.4, 2.0 and 3.0 (30 checks each, recorded with --record, release 3.0's with both power goals), every own check and views check passing with its planted faults, and both transmit figures reproduced. The ``--release`` runs of releases 3.0, 2.0 and 1.4 on that build passed with nothing open (31 checks each; runs/release_3_0b.rst). Every figure of release 3.0's sign-off report in that run equals run lp_first's but the bench's simulation time, and its power report per instance is byte for byte the same, so the tables of this section, which name run release_3_0b, hold for both.

Release 3.0's database, GDS and views are in build/lp (12_final.odb, 12_final.gds and views/).

.. figure:: images/mdm_top_lp_routed.png
   :alt: Routed layout of release 3.0, Metal2 to TopMetal1

   Routing layers and supply grid of release 3.0 (``make lp-picture``), on release 1.0's outline and macro places.

Release 2.0
-----------

Release 2.0 is mdm_top_130, the block at 130 MHz (the plan, Speed grade mdm_top_130). Its RTL, function, registers and bench are release 1.4's, so host software and the chip's logic see no change. It is a new implementation from synthesis at 7.6923 ns to the GDS, built by release 1.0's stages in build/g130, not an ECO. Release 1.4 stays current for mdm_top at 115 MHz.

.. list-table:: What release 2.0 shares with release 1.4
   :header-rows: 1

   * - Shared
     - Its own
   * - RTL (release 1.0's with the patches of releases 1.1, 1.2 and 1.4), function, registers, bench
     - synthesis at 7.6923 ns, placement, clock trees, routing, hold repair
   * - ports, pin positions and layers, pin order, die and core outline
     - constraints of mode func (constraints/mdm_top_130_func.sdc), with every bound computed from the period
   * - macro places and orientations, supply grid and feed points
     - parasitics, timing models and generated constraints
   * - spare plan of release 1.3 and the clock-leaf rule
     - spare clusters placed at global placement: 47, where release 1.3 has 50

The frozen check of its sign-off holds ports, pins, pin order and outline equal to release 1.4's final database, built in the same make, and the floorplan check holds the die, the core, all 8 macros and all 229 signal pins equal to release 1.0's floorplan. The constraints of mode shift are mdm_top's.

.. list-table:: Release 2.0 against release 1.4 (runs release_2_0 and release_1_4)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.4
   * - clk_core, hclk
     - 130 MHz, 65 MHz
     - 115 MHz, 57.5 MHz
   * - AHB and control-frame stream budgets
     - 7.7 ns and 3.45 ns
     - 8.7 ns and 3.9 ns
   * - crossing and domain reset bounds, hresetn into clk_core
     - 7.4 ns, 15.1 ns
     - 8.4 ns, 17.1 ns
   * - Logic cells in synthesis, without buffers
     - 43,017
     - 43,017
   * - Placed standard cells
     - 56,476, of which 799 spares and 235 ties
     - 56,607, of which 850 spares and 250 ties
   * - Standard-cell area, with spares and ties
     - 910,320.8 um2
     - 913,480 um2 (run drift_signoff)
   * - Utilization at start, on release 1.0's core
     - 52.89%
     - 52.94% (release 1.0)
   * - Setup at slow, worst
     - +0.146 ns (telemetry_buf's B_DOUT into u_encoder.word_data)
     - +0.389 ns (u_dechirp0's multiplier into wr_data)
   * - Hold, worst (fast, func and shift)
     - +0.050 ns
     - +0.042 ns
   * - Hold buffers
     - 612, 9,993.7 um2, 1.11%: SRAM pin 93.8%, scan shift 6.2%
     - 622, 10,157.0 um2, 1.13%: SRAM pin 93.4%, scan shift 6.6%
   * - Skew and insertion at slow, worst tree
     - 0.270 ns (clk_scan) and 2.006 ns (clk_core)
     - 0.286 ns (clk_scan) and 2.013 ns (clk_core)
   * - hclk against clk_core, mean latency at slow
     - +0.014 ns
     - -0.000 ns
   * - Wire length, vias
     - 2,279,661 um, 365,623
     - 2,288,099 um, 367,650
   * - Power on the workload, typical
     - 43.05 mW
     - 38.97 mW
   * - Static IR drop
     - 0.048% on VDD, 0.081% on VSS
     - 0.045% on VDD, 0.062% on VSS
   * - DRC, LVS, antennas
     - clean, 0 markers with the kit's extra rules
     - clean
   * - Bench, transform time
     - 12 runs at 7.6923 ns, 4,107 cycles a transform
     - 12 runs at 8.6957 ns, 4,107 cycles
   * - Coverage, mutants
     - 97.47% of lines, 94.35% of branches, 28 of 30 and 18 of 20
     - 97.5%, 94.3%, 28 of 30 and 18 of 20

The power rises with the clock on the same workload. The worst setup path is the telemetry read that the design review expected to fail (finding G1), which meets with +0.146 ns, and the plan lists the margins that a later change on the grade inherits (the plan, Margins of the grade). The integration notes give the grade's clocks, budgets, timing models and sign-off figures (Speed grade mdm_top_130).

Release 2.0's views are written by the views stage from its database and its own func constraints into build/g130/views/ (``make g130-views``), with the same files as release 1.4's, and the views check passes on them (63 items), failing on its two planted faults. Its own checks are those of release 1.4 but for the hand map and the masks, which belong to a metal-only change: floorplan, hold split, clock report, spare clusters and scan trace and flush, each with its planted faults (``make g130-own-checks``).

Run release_2_0 built releases 1.0 to 1.4 and release 2.0 from a fresh clone with one ``make signoff``, checked the DEF and netlist of all six against runs/release_2_0.sha256, and ran the whole sign-off runs and own checks of releases 1.4 and 2.0. The hashes of release 2.0 in that list are those of the working build, so the run is the second build that reproduces them. It took 121 minutes with exit code 0, the DEF and netlist of all six releases matched the list, and both sign-off runs ended with SIGNOFF PASS (30 checks, recorded with --record, the figures of run g130_clean and of run release_1_4) beside every own check with its planted faults. ``signoff run signoff/mdm_top_130.toml --release`` and the same for release 1.4 then judged the same build side by side in 18 minutes, and both ended with SIGNOFF PASS, 31 checks passed and nothing open (runs/release_2_0.rst). Release 2.0 is commit b27e327, and its build inputs are those of commit c4ffad3. The commits after c4ffad3 change only README.md, doc/ and runs/.

To rebuild release 2.0:

.. code-block:: sh

   make signoff                                   # releases 1.0 to 1.4 and 2.0, both sign-off runs, own checks, views
   signoff run signoff/mdm_top_130.toml --release -j 6 --out build/signoff/release_2_0
   make g130                                      # release 2.0's database alone, from synthesis

Release 2.0's database, GDS and views are in build/g130 (12_final.odb, 12_final.gds and views/).

.. figure:: images/mdm_top_130_routed.png
   :alt: Routed layout of release 2.0, Metal2 to TopMetal1

   Routing layers and supply grid of release 2.0 (``make g130-picture``), on release 1.0's outline and macro places.

Release 1.4
-----------

Release 1.4 removes the drift of one receive chain over a run of quiet receive slots (finding V2 of the design review). The receive path is now inactive in the first clk_core cycle of every slot (rx_active is the receive kind and rx_en and not slot_start), so both dechirps restart their windows together at each slot start, in a run of receive slots as after an idle or transmit slot (the plan, Dechirp). In release 1.3 a chain with a DC offset beside a chain at exact zero could keep the sample that its timing loop took in each quiet slot and fall one sample further behind in every slot, and after 8 quiet slots of 48 SF6 windows the model missed a 2-word frame. No port, register or memory changes. The register table now says that CTRL.sf must change only while rx_en is low.

The change is one line of rtl/mdm_scheduler.sv. eco/drift/ holds it as rtl.patch, with model.patch (Dechirp.restart and slot starts placed by sample) and bench.patch (frames V6, V7 and V8), applied after the patches of releases 1.1 and 1.2. It is the block's first metal-only change, made on release 1.3's final database with every cell in its place (ECOs, Release 1.4).

The hand map takes one spare mux2, spare_28_mux2_0 in cluster 28, whose output X follows A1 while S is high and A0 otherwise.

.. list-table:: Hand map of release 1.4
   :header-rows: 1

   * - Pin or net
     - Connection
     - Distance from the mux2
   * - A0
     - _05961_, the old inactive net, driven by the nand3 _47746_ (the inverse of receive kind and rx_en)
     - 91 um to _47746_
   * - S
     - slot_start, from the flop u_scheduler.slot_start
     - 46 um to the flop
   * - A1
     - left on its tie-high
     -
   * - X
     - the new net drift_rx_inactive, which takes the only load of _05961_, the buffer place15666 that drives the old inactive tree
     - 87 um to place15666

Two mux2 inputs leave the tie net spare_28_lo_1, which drops from 7 loads to 5. No flop, buffer or delay cell is taken. Release 1.2's copy of the inactive net, sync_net_4, needed no change. scripts/hand_map_proof.py proves the map (``make drift-hand-map``, about 30 s). It takes the 334 register bits whose next state reads _05961_ or sync_net_4. The 281 bits that the rule must change differ on release 1.3's netlist as it is, the 53 detector state registers keep their next state because they are already cleared at every slot start, and the hand-mapped release 1.3 netlist equals the synthesized patched RTL (build/drift/1_synth.v) on all 334 bits. With the mux2's S on _05958_ the proof fails (``make drift-hand-map-broken``).

The change needs 7 new masks, Metal1 to Metal4 and Via1 to Via3. scripts/gds_layer_diff.py compares the GDS of releases 1.3 and 1.4 layer by layer (``make drift-masks``). Metal1 and Via1 differ only at pin-access vias of the moved pins, and Metal5, Via4, TopVia1, TopMetal1, TopVia2, TopMetal2 and every base layer are unchanged. A Metal5 box planted in a copy must fail the comparison, and does (``make drift-masks-broken``).

.. list-table:: Shapes that differ between the GDS of releases 1.3 and 1.4 (``make drift-masks``, run drift_first)
   :header-rows: 1

   * - Layer
     - Only in release 1.3
     - Only in release 1.4
   * - Metal1
     - 2
     - 3
   * - Via1
     - 2
     - 3
   * - Metal2
     - 29
     - 40
   * - Via2
     - 8
     - 14
   * - Metal3
     - 16
     - 36
   * - Via3
     - 0
     - 6
   * - Metal4
     - 0
     - 9
   * - every other layer
     - 0
     - 0

signoff/mdm_top_drift.toml is the change's sign-off configuration, named mdm_top-drift. Its [frozen] table starts from release 1.3's final database and keeps base_layers, ports, pins, pin_order, outline and placement, with layers naming Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 and no except item. Its goals allow no cell added, removed, resized or moved, and at most 12 nets rerouted (the 4 of the hand map and 8 for neighbours). The sources of releases 1.0 to 1.3 and their stages are unchanged.

Run drift_first made the change in the working build (about 6 minutes for the metal-only stage) and judged it with the whole sign-off run without --record. 30 checks passed and record failed only because mdm_top-drift had no row yet. Run drift_signoff judged the same database, GDS and synthesized netlist with --record and ended with SIGNOFF PASS, with 30 checks passed, frozen (12 items) and goals (4 nets rerouted against at most 12) among them, and release 1.4's row written to runs/signoff.csv. Its bench held the frames V6 to V8, which that of run drift_first did not yet hold, and passed in 23.7 s of simulation, with 97.5% of lines and 94.3% of branches covered, 28 of 30 and 18 of 20 mutants caught (release 1.3's four survivors) and 24 of 24 gate-level items. DRC took 3,127 s with the kit's extra rules. Every figure of the two runs is the same but the simulation time. The record of run drift_first covers both runs.

Run release_1_4 built a fresh clone of commit 65ef3c1 into an empty build folder with ``make signoff`` in 141 minutes, exit code 0: release 1.0's flow to GDS, the ECOs of releases 1.1 to 1.3 and the change of release 1.4 in turn. The DEF and netlist of releases 1.0 to 1.3 equal those of run release_1_3 (runs/release_1_3.sha256, ``make release-check``), and the same check fails on a hash list with one digit changed (``make release-check-broken``). Release 1.4's DEF and netlist equal those of the working build byte for byte. Its whole sign-off run ended with SIGNOFF PASS (30 checks, recorded with --record, the same figures as run drift_signoff) beside every own check with its planted fault, and ``signoff run signoff/mdm_top_drift.toml --release`` then judged the same build in 17 minutes and ended with SIGNOFF PASS, 31 checks passed and nothing open. Release 1.4 is commit 6bd4505, and its build inputs are those of commit 65ef3c1. The commits after 65ef3c1 change only README.md, doc/, runs/ and scripts/eco_picture.py, which draws the change picture and takes no part in the build (runs/release_1_4.rst).

``make signoff`` no longer runs the sign-off of release 1.3. Its DEF and netlist must equal those of run release_1_3, whose sign-off (SIGNOFF PASS, and ``--release``) stands for it, as the earlier release runs stand for releases 1.0 to 1.2. ``make signoff-release-1-0`` to ``make signoff-release-1-3`` still run those sign-offs and own checks with unchanged rules, and were not run in release 1.4's work.

CI gains two steps, ``make drift-sweep-model`` (about 90 s) and ``make drift-bench`` (about 40 s). A clean clone of commit 65ef3c1 ran ``bash .ci/run`` with them to the end with exit code 0 in 726 s, with an empty HOME.

These were closed in release 1.4:

* The drift of one chain (V2). The model's drift runs in 8 quiet slots of 48 SF6 windows and in 64 such slots (``make drift-sweep-model``), each with 17 cases (a DC offset on chain 0, on chain 1, opposite offsets on both, none), received all 17 frames in run drift_first. After the quiet slots the chains lie at most one sample apart within a slot, and they are aligned at every slot start. Release 1.3's model misses 6 of the 17 after 8 slots and 9 after 64, with one chain up to 8 and 64 samples behind. A trial copy of release 1.3's model that places slot starts by sample, as the RTL does, misses 2 and 4, which are the drift. The rest of release 1.3's misses come from its model's slot starts counted in windows. In run drift_first the whole sweep of run sync_sweep (7,746 frames) on release 1.4's model received every frame (27 minutes on 4 cores), and the model's self-test passed 32 checks, one of them that slot starts restart both chains.
* The bench. Frames V6, V7 and V8 follow 8 quiet receive slots of 8 windows, with +24 LSB on Q of chain 0 and zero elsewhere, in test=sf6, test=sf7 and test=cut. They fail on release 1.3's RTL (``make drift-bench-rtl-1-3``) and pass on the patched RTL (``make drift-bench``, and the bench of run drift_signoff). The 12 runs now simulate 40.9 ms of bench time, against 31.3 ms in release 1.3.
* Metal-only changes. flow/eco_metal.tcl makes a change from a change file on release 1.3's final database, and the command judges it with base_layers frozen. The spare-cell check and the hold split read the same change file (findings M1 and M9 of the design review).
* Function, timing, layout and decks. Every check of the sign-off command on release 1.4's database (run drift_signoff), with equivalence against the patched RTL synthesized by the flow's settings, and the frozen check against release 1.3's final database.
* Own checks on release 1.4 (``make drift-own-checks``, run drift_first). The floorplan check, the hand-map proof, the mask comparison, the spare-cell check with the change file, the hold split with the change file, the clock report, the views check and the scan trace and flush all passed, each failing on its planted faults. The spare-cell check has four new faults (taken-input-tied, taken-output-unloaded, unlisted-input-moved, taken-flop-clock) beside release 1.3's four, and the hold split one (spare-open).

The table gives release 1.4's figures against release 1.3's, which come from run release_1_3. Timing, power, IR drop, wire length, vias and the ECO size come from run drift_signoff. The hold buffers, the standard-cell area, the clock trees and the spares come from ``make drift-own-checks``, and the mask count from ``make drift-masks``, on the database of run drift_first, which is the same database.

.. list-table:: Release 1.4 against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3 (run release_1_3)
   * - Placed standard cells
     - 56,607, of which 1,100 spares and ties, one spare taken
     - 56,607, of which 1,100 spares and ties
   * - Standard-cell area, spares and ties left out
     - 899,980.5 um2 (the taken mux2 counts as logic)
     - 899,962.4 um2
   * - Spares left
     - 849 of 850 (mux2 49, every other kind as in release 1.3), cluster 28 holds 16 with no mux2, every other cluster 17
     - 850 (inv, nand2, nor2, buf and delay 100 each, a21oi, o21ai, nand3, xnor2, mux2, flop and diode 50 each), 17 in every cluster
   * - Tie loads on spare_28_lo_1
     - 5
     - 7
   * - Worst distance from a logic cell to a spare left, mux2 and flop
     - 248.6 and 271.9 um
     - 248.6 and 271.9 um
   * - Nets routed again (ECO size)
     - 4 (spare_28_lo_1, _05961_, slot_start, drift_rx_inactive), no cell added, removed, resized or moved
     - 516, with 1,055 cells added
   * - Wire length
     - 2,288,099 um (Metal2 +58, Metal3 +9, Metal4 +113, Metal5 +0 um)
     - 2,287,919 um
   * - Vias
     - 367,650
     - 367,637
   * - Masks changed
     - 7 (Metal1 to Metal4, Via1 to Via3)
     - every layer
   * - Setup, func slow
     - +0.389 ns
     - +0.389 ns
   * - Hold, worst (fast, func and shift)
     - +0.042 ns
     - +0.042 ns
   * - Every worst slack by mode, corner and check
     - within 4 ps of release 1.3 (integration notes, Sign-off figures)
     -
   * - Worst paths through the new mux2
     - setup +2.33 ns at slow (u_host_if.cfg_rx_en to u_dechirp1.first_i[3]), hold +0.56 ns at fast
     -
   * - Hold buffers
     - 622, 10,157.0 um2, 1.13%, no spare taken for hold
     - 622, 10,157.0 um2, 1.13%
   * - Skew at slow, clk_core, hclk, clk_adc, clk_scan
     - 0.249, 0.162, 0.091, 0.286 ns
     - 0.250, 0.162, 0.091, 0.286 ns
   * - Insertion at slow, clk_core, hclk, clk_adc, clk_scan
     - 2.013, 1.901, 0.947, 1.922 ns
     - 2.013, 1.901, 0.947, 1.922 ns
   * - hclk against clk_core, mean latency at slow
     - -0.000 ns
     - -0.000 ns
   * - Total power on the workload, typical
     - 38.97 mW
     - 38.97 mW
   * - Leakage, typical
     - 12.37 uW
     - 12.37 uW
   * - Static IR drop, VDD and VSS
     - 0.045% and 0.062%
     - 0.045% and 0.062%

The worst paths through the mux2 were timed in the flow's view (merged constraints, slow and fast SPEF of the final database) in run drift_first, because the sign-off reports give only the worst path of each check.

.. figure:: images/mdm_top_drift_change.png
   :alt: Cells that release 1.4 rewired (red) and the nets on their changed pins (orange) over release 1.3's cells

   Cells that release 1.4 rewired (red), the mux2 below and place15666 above, with the nets on their changed pins drawn from driver to loads (orange), over release 1.3's cells in grey.

The change adds no cell, so the picture (``make drift-picture``, scripts/eco_picture.py) marks the cells whose pins changed net instead. The same target draws the routing layers and supply grid of release 1.4's final database (images/mdm_top_drift_routed.png).

To rebuild release 1.4, or only its change on a built release 1.3:

.. code-block:: sh

   make signoff                                   # releases 1.0 to 1.4, release 1.4's sign-off run, own checks, views
   signoff run signoff/mdm_top_drift.toml --release -j 6 --out build/signoff/release_1_4
   make drift                                     # the change alone, from build/spare/12_final.odb

Release 1.4's database, GDS and views are in build/drift (12_final.odb, 12_final.gds and views/), beside those of the earlier releases.

Release 1.3
-----------

Release 1.3 changes no function. It adds 50 clusters of spare cells, so that a later change can be made in the metal layers alone, and gives the hclk flop rx_log.a_addr_q[0] a leaf near it. Each cluster holds 17 spares (two inverters, two nand2, two nor2, an a21oi, an o21ai, a nand3, an xnor2, a mux2, a scan flop, two sg13g2_buf_4, two delay cells and a diode) and 5 tie cells, with every input tied to the level of its lowest leakage and every output open (the plan, Spare cells). The plan sizes the clusters from the two functional ECOs mapped by hand onto single gates: release 1.1's change needs an a21oi and an inverter, and release 1.2's an inverter, an a21oi and a nor2, where resynthesis gave 80 and 233 cone cells. One cluster holds either, and every logic cell has a spare of every kind within D = 300 um. The section was reviewed once by a reader who had only the requirements, the plan and the section, and its findings M1 to M9 changed the plan (the design review). A first trial of the ECO, with one buffer a cluster, ran while the review was under way, and the release's ECO ran after it (run spare_first).

In release 1.2 the flop rx_log.a_addr_q[0] hung on hclk_tree_0_46_x, 636.5 um away, because its own leaf was full when antenna repair gave it a diode. The parent of that leaf already drives the fanout limit, so release 1.3 hangs a new pair of sg13g2_buf_16 from the hclk root net. The new leaf hclk_split_0 clocks rx_log.a_addr_q[0], [1], [4] and [5], each sink keeps three buffers to the root, and the crowded leaf drops to 5 loads. The longest hclk leaf wire is now 337.9 um, from hclk_tree_0_11 to rx_log's A_CLK pin.

It is a physical ECO on release 1.2's final database (ECOs, Release 1.3), with its own sign-off configuration, signoff/mdm_top_spare.toml. Its [frozen] table keeps the ports, pin shapes, pin order, outline, logic, clock tree and placement of release 1.2, with the spare and tie cells, the two new buffers and the four flops that change leaf listed under except. No start cell moved or changed size. The sources of releases 1.0 to 1.2 and their stages are unchanged, so make rebuilds all three byte for byte.

.. figure:: images/mdm_top_spare_change.png
   :alt: Cells that release 1.3's ECO added (red) over release 1.2's cells

   Cells that release 1.3's ECO added (red), over release 1.2's cells in grey and the macros in dark grey.

The clusters follow the grid of 250 um squares, two in each square of more than 1,800 logic cells, and none where telemetry_buf covers the north-east squares. The picture (``make spare-picture``, scripts/eco_picture.py) spans 1,893 by 1,112 um from (13, 73) um. The same target draws the routing layers and supply grid of release 1.3's final database (images/mdm_top_spare_routed.png) and its cells coloured by unit (images/mdm_top_spare_placed.png).

Release 1.3 is commit fc3418f, which added its release notes and the record of run release_1_3. Its build inputs are those of commit fe5d068, because the commits after it change only README.md, doc/ and runs/, none of which ``make signoff`` reads. Run release_1_3 built commit fe5d068 from a fresh clone into an empty build folder with ``make signoff``, which ended with exit code 0 in 121 minutes. It ran release 1.0's flow to GDS and the ECOs of releases 1.1, 1.2 and 1.3 in turn, then the check that the DEF and netlist of releases 1.0, 1.1 and 1.2 equal those of run release_1_2 byte for byte (which passed, and failed on a hash list with one digit changed), and release 1.3's whole sign-off run beside its own checks. Release 1.3's DEF and netlist came out byte for byte as in the working build of run spare_first. The sign-off run ended with SIGNOFF PASS (30 checks passed, frozen and goals included, recorded with --record). ``signoff run signoff/mdm_top_spare.toml --release`` on the same build ended with SIGNOFF PASS in 16 minutes, with 31 checks passed and nothing open (rebuilt, levels and faults not applicable). At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole run included.

``make signoff`` no longer runs the sign-off of release 1.2. Its database came out byte for byte as in run release_1_2, whose sign-off (SIGNOFF PASS, and ``--release``) stands for it, as run release_1_1's stands for releases 1.0 and 1.1. ``make signoff-release-1-0``, ``make signoff-release-1-1`` and ``make signoff-release-1-2`` still run those sign-offs and own checks with unchanged rules, and were not run in release 1.3's work.

A clean clone of commit fe5d068 ran ``bash .ci/run`` to the end with exit code 0 in 534 s, with an empty HOME, while the release run shared the machine.

These were closed in release 1.3:

* Spare cells. 50 clusters of 850 spares and 250 ties take 13,517.3 um2, 1.48% of the standard-cell area, and leak 0.166 uW at the typical corner in the sign-off's power run. The spare-cell check (scripts/check_spares.py) finds every cluster complete, every input on a tie of its cluster at the plan's level, every output open and the spare flops on no clock and in no chain, and it fails on each of its four planted faults. The worst distance from a logic cell to a spare of a kind is 271.9 um, for the flop. Both hand maps are proved equal to their ECO's netlist (scripts/hand_map_proof.py), which fails on a map with a wrong input.
* The far leaf. rx_log.a_addr_q[0] is 124 um from its leaf driver. Every leaf drives at most 8 loads, every domain's skew and insertion stay within 0.6 and 2.7 ns with the SRAM pins counted, and the clock report gives the longest leaf wire of every tree.
* Function, timing, layout and decks. Every check of the sign-off command on release 1.3's database, with equivalence against release 1.2's patched RTL synthesized by the flow's settings, and the frozen check against release 1.2's database.

The table gives release 1.3's figures against release 1.2's. Release 1.2's come from run release_1_2. Timing, power, wire length and vias come from the sign-off runs, the hold buffers and standard-cell area from the hold-buffer split, and skew, insertion and leaf wires from the clock report, all on databases that the release runs built.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.3 (run release_1_3)
     - Release 1.2 (run release_1_2)
   * - Placed standard cells
     - 56,607, of which 1,100 spares and ties
     - 55,502
   * - Standard-cell area, spares and ties left out
     - 899,962 um2
     - 899,823 um2
   * - Spare and tie cells
     - 850 spares and 250 ties in 50 clusters, 13,517.3 um2, 1.48% of all standard cells
     - none
   * - Leakage, typical, on the workload's power run
     - 12.37 uW, of which spares and ties 0.17 uW
     - 12.20 uW
   * - Total power on the workload, typical
     - 38.97 mW
     - 38.95 mW
   * - Static IR drop, VDD and VSS
     - 0.045% and 0.062%
     - 0.045% and 0.062%
   * - Wire length, vias
     - 2,287,919 um, 367,637
     - 2,276,566 um, 363,619
   * - Setup, func slow
     - +0.389 ns
     - +0.389 ns
   * - Hold, worst (fast, func and shift)
     - +0.042 ns
     - +0.042 ns
   * - Every worst slack by mode, corner and check
     - within 14 ps of release 1.2 (integration notes, Sign-off figures)
     - 
   * - Hold buffers
     - 622, 10,157.0 um2, 1.13%
     - 619, 10,108.0 um2, 1.12%
   * - Longest leaf wire, clk_core, hclk, clk_adc
     - 243.1, 337.9, 241.7 um
     - 243.1, 636.5, 241.7 um
   * - Skew at slow, clk_core, hclk, clk_adc, clk_scan
     - 0.250, 0.162, 0.091, 0.286 ns
     - 0.250, 0.093, 0.091, 0.250 ns
   * - Insertion at slow, clk_core, hclk, clk_adc, clk_scan
     - 2.013, 1.901, 0.947, 1.922 ns
     - 2.012, 1.871, 0.947, 1.922 ns
   * - hclk against clk_core, mean latency at slow
     - -0.000 ns
     - -0.027 ns
   * - ECO size: cells added, removed, resized, moved, nets rerouted
     - 1,055, 0, 0, 0, 516
     - 249, 121, 0, 0, 559

The sign-off command counts 1,055 added cells, the 1,105 of the stages (1,102 planned and three hold buffers) less the 50 spare diodes, which it takes as physical cells like fill.

Release 1.2
-----------

Release 1.2 receives frames that release 1.1 missed after quiet input. On all-zero input every bin ties and the detector locks on bin 0. Release 1.1 then returned to search after 16 sync decisions, and a frame whose preamble met that return was missed, every 21 windows through a receive slot, at every SF and preamble length, and on a DC offset at some alignments (run sync_sweep). Release 1.2's detector skips preamble in sync however long it lasts, and its timing loop takes no step from the 17th sync decision on, so a long sync on a one-chain DC offset cannot walk that chain away (the plan, Detector, and findings C7, V1 and V2 of the design review). No port, register or memory changes, and the transform time and the 8-cycle latency are untouched.

It is a second functional ECO, on release 1.1's final database (ECOs, Release 1.2). The RTL, model and bench changes are the patches in eco/sync/, which make applies after release 1.1's to a copy. The ECO reuses release 1.1's stages with its own sign-off configuration, signoff/mdm_top_sync.toml.

.. figure:: images/mdm_top_sync_change.png
   :alt: Cells that release 1.2's ECO added (red) and removed (blue) over release 1.1's cells

   Cells that release 1.2's ECO added (red) and removed (blue), over release 1.1's cells in grey and the macros in dark grey.

The new cones of the detector's sync state, count, offset and loop steps (red) sit beside the removed ones (blue), among the detector's cells near the middle of the die. The few red cells away from them are the repair stage's buffers, one of them the hold buffer on fft1_pong's scan input in the south-west. The picture (``make sync-picture``, scripts/eco_picture.py) spans 837 by 647 um from (410, 187) um. The same target draws the routing layers and supply grid of release 1.2's final database (images/mdm_top_sync_routed.png) and its cells coloured by unit (images/mdm_top_sync_placed.png). In them the four FFT macros stand in two stacks on the west side, slot_table and hop_table beside them on the north and south edges, and the two-port macros telemetry_buf and rx_log in the east corners.

Release 1.2 is commit e6a4019, which added its release notes and the record of run release_1_2. Its build inputs are those of commit 406d662, because the commits after it change only README.md, doc/ and runs/, none of which ``make signoff`` reads. Run release_1_2 built commit 406d662 from a fresh clone into an empty build folder with ``make signoff``, which ended with exit code 0 in 137 minutes. It ran release 1.0's flow to GDS, release 1.1's ECO and release 1.2's ECO in turn, then the check that release 1.0's and release 1.1's DEF and netlist equal those of run release_1_1 byte for byte (which passed, and failed on a hash list with one digit changed), and release 1.2's whole sign-off run beside its own checks. The sign-off run ended with SIGNOFF PASS (30 checks passed, frozen and goals included). ``signoff run signoff/mdm_top_sync.toml --release`` on the same build ended with SIGNOFF PASS in 13 minutes, with 31 checks passed and nothing open (rebuilt, levels and faults not applicable). At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole run included.

``make signoff`` no longer runs the sign-off of releases 1.0 and 1.1. Their databases came out byte for byte as in run release_1_1, whose sign-off of both (SIGNOFF PASS, and ``--release`` on release 1.1) stands for them. ``make signoff-release-1-0`` and ``make signoff-release-1-1`` still run those sign-offs and own checks with unchanged rules, and have not been run since run release_1_1.

These were closed in release 1.2:

* The receive miss. The model's sweep misses no offset at SF6, SF7 and SF8, with preambles of 8 and 15 symbols, on zero input, a DC offset and noise (7,746 frames), where release 1.1's model missed 48 offsets on zero input. The RTL receives all 72 offsets that cross release 1.1's misses and agrees with the model at every one, as release 1.1's RTL agrees with release 1.1's model (run sync_sweep). A long sync on a DC offset of one chain no longer walks that chain away (finding V1, the model's drift run in one slot, and the bench's frame D6).
* The bench. Frames inside release 1.1's first miss at SF6, SF7 and SF8 (Q6, Q7 and Q8) fail on release 1.1's RTL, and on nothing else, and pass on the patched RTL (``make sync-bench-rtl-1-1``). CI runs the patched bench and the reduced sweep.
* Function, timing, layout and decks. Every check of the sign-off command passed on release 1.2's database, with equivalence against the patched RTL synthesized by the flow's settings, and the frozen check against release 1.1's database (ports, pin shapes, pin order, outline, clock tree and placement kept, the 121 removed gates listed).
* Own checks on release 1.2. The model's self-test, the reduced sweep on both models, the RTL sweep on both RTLs, the rx_log unit testbench with three planted faults, the latency proof, the X-propagation check, the floorplan and scan targets, the clock report, the hold-buffer split, the scan flush and the hand-off views with their check all passed, each with its planted fault caught.

What stays open is listed under Known weaknesses, the drift of one chain over a run of quiet receive slots (finding V2) first.

To rebuild release 1.2, or only its ECO on a built release 1.1:

.. code-block:: sh

   git clone <repository> mdm_top && cd mdm_top && git checkout e6a4019
   make signoff                                   # releases 1.0, 1.1 and 1.2, release 1.2's sign-off run, own checks, views
   signoff run signoff/mdm_top_sync.toml --release -j 6 --out build/signoff/release_1_2
   make sync                                      # the ECO alone, from build/eco/12_final.odb

Release 1.2's database, GDS and views are in build/sync (12_final.odb, 12_final.gds and views/), beside release 1.1's in build/eco and release 1.0's in build/mdm_top. A clean clone of commit 406d662 ran ``bash .ci/run`` to the end with exit code 0 in 723 s, with an empty HOME, while the release run and another flow shared the machine, and a clean clone of commit 9e958a9 in 508 s.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Target
     - Specification
     - Measured in release 1.2
     - Run
   * - Bench
     - 12 runs at most, under 40 s
     - 12 runs end with BENCH PASS in 17.9 s of simulation on a loaded machine
     - release_1_2
   * - Transform time
     - at most 4,200 cycles
     - 4,107 cycles
     - bench workload, release_1_2
   * - Coverage
     - 90% of lines and branches
     - 97.5% of lines, 94.3% of branches
     - release_1_2
   * - Mutants
     - 85% of 30 and 70% of 20 control
     - 28 of 30, 18 of 20 (the survivors of release 1.1)
     - release_1_2
   * - Control-frame latency
     - at most 8 cycles
     - proved within 8 cycles (pdr, unbounded) on the patched decoder, assertion in every bench run
     - ``make sync-own-checks``, release_1_2
   * - Frame synchronization
     - every frame received after zero, DC and noise input
     - no miss in 7,746 model frames, 72 of 72 RTL offsets as the model, all received
     - sync_sweep, release_1_2
   * - Cell count
     - about 33,000
     - 43,039 without buffers and ties in the patched synthesis, which the ECO copies only in part, 55,502 placed cells after the ECO (249 added, 121 removed)
     - release_1_2
   * - Outline, utilization, pins
     - as release 1.0
     - unchanged (frozen: outline, ports, pin shapes, pin order), floorplan check passes
     - release_1_2
   * - Setup, slow, with 0.26 ns uncertainty
     - 0 ns or more
     - +0.389 ns (clk_core), every mode and corner met
     - release_1_2
   * - Hold, slow, typical and fast, both modes, 50 ps
     - 0 ns or more
     - +0.042 ns worst (fast, func and shift)
     - release_1_2
   * - Hold buffers
     - under 8% of cell area, split by cause
     - 619 buffers, 10,108.0 um2, 1.12%: SRAM pin 93.4%, scan shift 6.6%, domain pairs 0%
     - ``make sync-own-checks``, release_1_2
   * - Skew and insertion, SRAM pins included
     - 0.6 ns and 2.7 ns per domain
     - at most 0.250 ns and 2.012 ns (clk_core at slow)
     - ``make sync-own-checks``, release_1_2
   * - Static IR drop
     - 3% per rail
     - 0.045% on VDD, 0.062% on VSS at 38.95 mW, from 231 and 210 TopMetal2 feed points
     - release_1_2
   * - Antennas, routing, LVS
     - clean
     - clean
     - release_1_2
   * - DRC
     - clean with the kit's deck, no waiver
     - 0 markers, 862 rules, extra rules included
     - release_1_2
   * - Scan flush
     - every chain, 0 and 1 in every synchronizer stage
     - 12 chains flushed, 29 of 29 synchronizers both stages
     - ``make sync-own-checks``, release_1_2
   * - Frozen against release 1.1
     - ports, pins, pin order, outline, clock tree, placement
     - all kept, 121 removed gates listed under except
     - release_1_2
   * - ECO size (goals of the ECO)
     - cells_added at most 291, cells_removed at most 234, cells_moved 0, nets_rerouted at most 990
     - 249, 121, 0, 559
     - release_1_2
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, with --release, SIGNOFF PASS, nothing open
     - release_1_2

Release 1.1's figures in the table below come from run release_1_1, on the same database that run release_1_2 rebuilt byte for byte.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Frames missed in the model's sweep (ALIGN -8)
     - 48 of 7,746, on zero input
     - none
   * - Placed cells
     - 55,374
     - 55,502: 249 added, 121 removed, none moved or resized
   * - Standard-cell area
     - 898,709 um2
     - 899,823 um2
   * - Worst setup / hold
     - +0.389 / +0.039 ns
     - +0.389 / +0.042 ns
   * - Hold buffers
     - 618, 10,091.7 um2
     - 619, 10,108.0 um2 (one added by the ECO's repair)
   * - Power on the workload, typical corner
     - 38.944 mW, 12.980 in the clock network
     - 38.950 mW, 12.985 in the clock network
   * - Static IR drop, VDD and VSS
     - 0.045% and 0.062%
     - 0.045% and 0.062%
   * - Wire length and vias
     - 2,263,876 um, 362,032
     - 2,276,566 um, 363,619
   * - Coverage of lines and branches
     - 97.5% and 94.3%
     - 97.5% and 94.3%
   * - Mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same survivors
   * - Bench simulation
     - 17.3 s
     - 17.9 s (three runs gained frames after quiet input)
   * - Worst slack of every check, mode and corner
     - table below
     - within 12 ps of release 1.1 (table below)
   * - Views check
     - 63 of 63
     - 63 of 63

The worst slack of each check, mode and corner, with the worst path, is in the integration notes (Sign-off figures), and the hold buffers by cause in Hold closure.

Release 1.1
-----------

Release 1.1 changes one rule. A received control frame cut by an abort after the decoder took its first block (the length) now counts once in RX_DROPS 15:0 and sets IRQ_STATUS bit 2, like a frame that finds too little room in rx_log (the interface page). It is a functional ECO on the routed database of release 1.0, with the patches in eco/ and the configuration signoff/mdm_top_eco.toml (ECOs). Release 1.0's RTL, bench and flow scripts are unchanged, so make still rebuilds release 1.0's database byte for byte. The ECO's change picture, ``make eco-picture``, is shown on the ECO page, and the same target draws the routed layout (images/mdm_top_eco_routed.png) and the cells by unit (images/mdm_top_eco_placed.png).

Release 1.1 is commit 8393df7, which added its release notes and the record of run release_1_1. Its build inputs are those of commit 5a59dcd. The commits between change only README.md, doc/, runs/ and the third picture of ``make eco-picture`` (scripts/eco_picture.py and one line of flow/eco.mk), none of which ``make signoff`` reads. Run release_1_1 built commit 5a59dcd from a fresh clone into an empty build folder with ``make signoff``, which ended with exit code 0 in 187 minutes. It ran release 1.0's flow to GDS, then release 1.0's sign-off run and own checks beside the ECO with its sign-off run and own checks. Both sign-off runs ended with SIGNOFF PASS (mdm_top: 29 checks passed, mdm_top-eco: 30 checks passed, frozen and goals included). ``signoff run signoff/mdm_top_eco.toml --release`` on the same build ended with SIGNOFF PASS, 31 checks passed and nothing open (rebuilt, levels and faults not applicable). At a release of this size the sign-off command leaves out the kit's extra DRC rules, which the whole runs included. Release 1.0's database came out byte for byte as in the working build of run eco_first, and so did the ECO's.

These were closed in release 1.1:

* The change. The patched bench fails on release 1.0's RTL in +test=stream on the two frames cut after their first block and passes on the patched RTL (``make eco-bench-rtl-1-0``). The rx_log unit testbench checks the cut frames and when the room check reads RXLOG_RPTR, and catches a room check that reads it a cycle late.
* Function, timing, layout and decks. Every check of the sign-off command passed on the ECO's database, as for release 1.0, with equivalence against the patched RTL synthesized by the flow's settings, and the frozen check against release 1.0's database (ports, pin shapes, pin order, outline, clock tree and placement kept, the 51 removed gates listed).
* Own checks on the ECO. The model's self-test, the rx_log unit testbench with three planted faults, the latency proof, the X-propagation check, the floorplan and scan targets, the clock report, the hold-buffer split, the scan flush and the hand-off views with their check all passed, each with its planted fault caught.

Release 1.1 left one receive miss open, which release 1.2 closed. The bench's tests of cut frames showed that, with all-zero input between frames, the detector did not synchronize a frame that started 48 to 64 macroticks (12 to 16 symbols) into a receive slot, while frames starting 3 to 44 and 68 to 88 macroticks in were received.

To rebuild release 1.1, or only its ECO on a built release 1.0:

.. code-block:: sh

   git clone <repository> mdm_top && cd mdm_top && git checkout 8393df7
   make signoff                                   # release 1.0 and the ECO, both sign-off runs, own checks, views
   signoff run signoff/mdm_top_eco.toml --release -j 6 --out build/signoff/release_1_1
   make eco                                       # the ECO alone, from build/mdm_top/12_final.odb

In a checkout of release 1.2, ``make eco`` builds the same database in build/eco and ``make signoff-release-1-1`` runs its sign-off and own checks. A clean clone of commit eeeca37 ran ``bash .ci/run`` to the end with exit code 0 in 623 s, with an empty HOME, and one of commit 7c1c541 in 703 s while two sign-off runs shared the machine.

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - Target
     - Specification
     - Measured in release 1.1
     - Run
   * - Bench
     - 12 runs at most, under 40 s
     - 12 runs end with BENCH PASS in 17.3 s on a loaded machine (release 1.0's bench: 17.6 s in the same run)
     - release_1_1
   * - Transform time
     - at most 4,200 cycles
     - 4,107 cycles
     - bench workload, release_1_1
   * - Coverage
     - 90% of lines and branches
     - 97.5% of lines, 94.3% of branches
     - release_1_1
   * - Mutants
     - 85% of 30 and 70% of 20 control
     - 28 of 30, 18 of 20
     - release_1_1
   * - Control-frame latency
     - at most 8 cycles
     - proved within 8 cycles (pdr, unbounded) on the patched decoder, assertion in every bench run
     - ``make eco-own-checks``, release_1_1
   * - Cell count
     - about 33,000
     - 42,975 without buffers and ties in release 1.0's synthesis (43,147 in the patched synthesis, which the ECO copies only in part), 55,341 placed cells in release 1.0's database and 55,374 after the ECO (84 added, 51 removed)
     - release_1_1
   * - Outline, utilization, pins
     - as release 1.0
     - unchanged (frozen: outline, ports, pin shapes, pin order), floorplan check passes
     - release_1_1
   * - Setup, slow, with 0.26 ns uncertainty
     - 0 ns or more
     - +0.389 ns (clk_core), every mode and corner met
     - release_1_1
   * - Hold, slow, typical and fast, both modes, 50 ps
     - 0 ns or more
     - +0.039 ns worst (fast, func and shift)
     - release_1_1
   * - Hold buffers
     - under 8% of cell area, split by cause
     - 618 buffers, 10,091.7 um2, 1.12%: SRAM pin 93.5%, scan shift 6.5%, domain pairs 0%
     - ``make eco-own-checks``, release_1_1
   * - Skew and insertion, SRAM pins included
     - 0.6 ns and 2.7 ns per domain
     - at most 0.248 ns and 2.007 ns (clk_core at slow), as release 1.0 to the picosecond
     - ``make eco-own-checks``, release_1_1
   * - Static IR drop
     - 3% per rail
     - 0.045% on VDD, 0.062% on VSS at 38.94 mW, from 231 and 210 TopMetal2 feed points
     - release_1_1
   * - Antennas, routing, LVS
     - clean
     - clean
     - release_1_1
   * - DRC
     - clean with the kit's deck, no waiver
     - 0 markers, 862 rules, extra rules included
     - release_1_1
   * - Scan flush
     - every chain, 0 and 1 in every synchronizer stage
     - 12 chains flushed, 29 of 29 synchronizers both stages
     - ``make eco-own-checks``, release_1_1
   * - Frozen against release 1.0
     - ports, pins, pin order, outline, clock tree, placement
     - all kept, 51 removed gates listed under except
     - release_1_1
   * - ECO size (goals of the ECO)
     - cells_added at most 100, cells_removed at most 54, cells_moved 0, nets_rerouted at most 344
     - 84, 51, 0, 189
     - release_1_1
   * - Sign-off
     - SIGNOFF PASS
     - both configurations SIGNOFF PASS, the ECO's with --release, SIGNOFF PASS, nothing open
     - release_1_1

.. list-table:: Release 1.1 against release 1.0, run release_1_1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Placed cells
     - 55,341
     - 55,374: 84 added, 51 removed, none moved or resized
   * - Standard-cell area
     - 898,529 um2
     - 898,709 um2
   * - Worst setup / hold
     - +0.389 / +0.039 ns
     - +0.389 / +0.039 ns
   * - Hold buffers
     - 617, 10,075.4 um2
     - 618, 10,091.7 um2 (one added by the ECO's repair)
   * - Power on the workload, typical corner
     - 38.943 mW, 12.979 in the clock network
     - 38.944 mW, 12.980 in the clock network
   * - Static IR drop, VDD and VSS
     - 0.045% and 0.062%
     - 0.045% and 0.062%
   * - Wire length and vias
     - 2,261,984 um, 361,599
     - 2,263,876 um, 362,032
   * - Coverage of lines and branches
     - 97.5% and 94.4%
     - 97.5% and 94.3%
   * - Worst slack of every check, mode and corner
     - table below
     - within 2 ps of release 1.0 (table below)
   * - Views check
     - 63 of 63
     - 63 of 63

Every worst slack moved by 2 ps or less, and every worst path is release 1.0's. The ECO's cones lie beside the decoder in the north-east, and none of their paths is near the worst of any check. The table below gives both releases from run release_1_1, which judged release 1.0's database to the picosecond as run release_1_0 did, because the database is the same byte for byte. It also gives release 1.0's change against run outline_rebuild, which reproduced the figures of run outline_signoff (``python3 scripts/slack_table.py`` with ``--against``). Mode shift has no removal item, because its resets are held by case analysis.

.. list-table:: Worst slack of releases 1.0 and 1.1 by mode, corner and check
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Release 1.0 (ns)
     - Against outline_rebuild (ps)
     - Release 1.1 (ns)
     - Against release 1.0 (ps)
     - Startpoint
     - Endpoint
   * - func
     - slow
     - setup
     - +0.389
     - +0
     - +0.389
     - +0
     - u_dechirp0.u_multiplier.product[1]
     - u_dechirp0.wr_data[15]/D
   * - func
     - slow
     - hold
     - +0.168
     - +3
     - +0.168
     - -0
     - slot_table.wdata_q[22]
     - slot_table.g_256x32.u_macro/A_DIN[22]
   * - func
     - slow
     - recovery
     - +3.742
     - -4
     - +3.740
     - -2
     - u_reset_ctrl.u_core_sync.sync_stage2_q
     - u_encoder.crc[9]/RESET_B
   * - func
     - slow
     - removal
     - +0.965
     - +6
     - +0.965
     - +0
     - u_reset_ctrl.xh_host_q
     - u_host_if.hreq_toggle/RESET_B
   * - func
     - typ
     - setup
     - +2.197
     - +0
     - +2.197
     - -0
     - cf_ready
     - u_decoder.u_queue.entry_data[198]/D
   * - func
     - typ
     - hold
     - +0.102
     - +1
     - +0.102
     - -0
     - rx_log.a_addr_q[6]
     - rx_log.g_256x32.u_macro/A_ADDR[6]
   * - func
     - typ
     - recovery
     - +5.583
     - -2
     - +5.582
     - -1
     - u_reset_ctrl.u_core_sync.sync_stage2_q
     - u_encoder.crc[9]/RESET_B
   * - func
     - typ
     - removal
     - +0.561
     - +4
     - +0.561
     - +0
     - u_reset_ctrl.xh_host_q
     - u_host_if.hreq_toggle/RESET_B
   * - func
     - fast
     - setup
     - +3.039
     - -0
     - +3.039
     - +0
     - cf_ready
     - u_decoder.u_queue.entry_data[65]/D
   * - func
     - fast
     - hold
     - +0.039
     - +8
     - +0.039
     - -0
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD
   * - func
     - fast
     - recovery
     - +6.661
     - -1
     - +6.660
     - -1
     - u_reset_ctrl.u_core_sync.sync_stage2_q
     - u_encoder.crc[9]/RESET_B
   * - func
     - fast
     - removal
     - +0.284
     - -0
     - +0.284
     - +0
     - hresetn
     - u_host_if.state_q[0]/RESET_B
   * - shift
     - slow
     - setup
     - +20.425
     - -2
     - +20.424
     - -1
     - rst_core_n
     - u_reset_ctrl.u_core_up_host.sync_stage1_q/D
   * - shift
     - slow
     - hold
     - +0.247
     - +0
     - +0.247
     - -0
     - u_fft0.pong_read_q[19]
     - fft0_ping.wdata_q[19]/SCD
   * - shift
     - slow
     - recovery
     - +18.772
     - +0
     - +18.773
     - +1
     - rst_core_n
     - u_reset_ctrl.adc_ready_q/RESET_B
   * - shift
     - typ
     - setup
     - +22.274
     - -1
     - +22.273
     - -1
     - rst_core_n
     - u_reset_ctrl.u_core_up_host.sync_stage1_q/D
   * - shift
     - typ
     - hold
     - +0.127
     - -3
     - +0.127
     - -0
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD
   * - shift
     - typ
     - recovery
     - +21.245
     - +0
     - +21.246
     - +1
     - rst_core_n
     - u_reset_ctrl.adc_ready_q/RESET_B
   * - shift
     - fast
     - setup
     - +23.249
     - +0
     - +23.249
     - +0
     - cf_ready
     - u_decoder.u_queue.entry_data[65]/D
   * - shift
     - fast
     - hold
     - +0.039
     - -4
     - +0.039
     - -0
     - u_fft1.out_a[10]
     - fft1_pong.wdata_q[21]/SCD
   * - shift
     - fast
     - recovery
     - +22.669
     - +0
     - +22.669
     - +0
     - rst_core_n
     - u_reset_ctrl.adc_ready_q/RESET_B

The ECO keeps the clock tree (frozen), and the clock report of run release_1_1 gives release 1.0's figures to the picosecond (Hold closure, What it cost). The ECO's repair stage added one hold buffer, on a scan input that release 1.0's database left 2 ps under the flow's 50 ps margin in the flow's own view.

.. list-table:: Hold buffers by cause, run release_1_1 (``make eco-own-checks``)
   :header-rows: 1

   * - Cause
     - Release 1.1 (um2)
     - Share
     - Release 1.0
   * - SRAM pin
     - 9,438.5
     - 93.5%
     - 9,438.5, 93.7%
   * - scan shift
     - 653.2
     - 6.5%
     - 636.9, 6.3%
   * - domain pair
     - 0
     - 0%
     - 0
   * - total
     - 10,091.7 (618 sg13g2_dlygate4sd3_1)
     - 1.12% of 898,709 um2
     - 10,075.4 (617), 1.12% of 898,529 um2

On the workload at the typical corner release 1.1 drew 38.94 mW, 13.0 mW of it in the clock network, with a static drop of 0.045% on VDD (0.54 mV) and 0.062% on VSS (0.74 mV). Release 1.0's figures in the same run differ by 1 uW.

Release 1.0
-----------

Release 1.0 is commit 0472792, with the build inputs of commit b70d401. It was tagged v1.0, but the repository as kept holds no tags, so check out the commit. Run release_1_0 built commit b70d401 from a fresh clone into an empty build folder with ``make signoff``, which ended with exit code 0 in 127 minutes. It ran the flow to GDS with the timing ECO, the whole sign-off run with SIGNOFF PASS (29 checks passed, with frozen, rebuilt, levels, faults and record not applicable), every own check with its planted fault, and the hand-off views. ``signoff run signoff/mdm_top.toml --release`` judged the same build and ended with SIGNOFF PASS, 30 checks passed and nothing open (frozen, rebuilt, levels and faults not applicable). Its record check found every main figure within 2% of runs/signoff.csv. The commits from b70d401 to release 1.0 change only README.md, doc/ and runs/.

Release 1.0 differs from the signed-off third pass (runs outline_pass and outline_signoff, commit 4d46199) in one flow script. The flop that makes room for an antenna diode on a full clock leaf now moves in the route stage's antenna rounds, where the diode is inserted, instead of in the timing ECO, so the ECO's hold repair times that leaf's final wire (run leaf_move). The RTL is that of commit 70568a8, unchanged since the third pass. Run outline_rebuild rebuilt the third pass from a clean clone of commit 338f95a on the same day and reproduced its recorded figures exactly, and its ``--release`` run passed too.

RTL freeze is at commit 70568a8. The RTL changed after the freeze of commit 4f7f4e9 for two failing cases of the design review, each found by a test that failed on the frozen RTL. A host write cut by hresetn in its data phase landed with zero data (C2), and a table write at the fall of rst_core_n landed while the host received ERROR (C3). Commit 70568a8 added the third flop of the host crossing reset, for the near-edge case of C3.

These were closed in release 1.0:

* Function. The sign-off command passed 12 bench runs, coverage, mutants, gate-level simulation of both netlists, equivalence of RTL, synthesis and the routed netlist, crossings and structure. The own checks passed the control-frame latency proof, the X-propagation check, the scan flush and the rx_log unit testbench, and the Murphi models of the ARQ protocol passed (``make model`` in the same clone).
* Timing. Setup, hold, recovery and removal in modes func and shift at the slow, typical and fast corners on extracted parasitics, with clocks, port budgets, exceptions and electrical limits.
* Layout. DRC with the kit's deck and extra rules, LVS, antennas, routing, placement, macros, the supply grid, static IR drop and power.
* Hand-off. GDS, LEF, Liberty of both modes at three corners, netlist, SPEF per corner, SDC of both modes per corner without the sign-off helper, the pin table and the IR feed points, each checked by ``make views``.

To rebuild release 1.0:

.. code-block:: sh

   git clone <repository> mdm_top && cd mdm_top && git checkout 0472792
   make signoff                                   # flow, sign-off run, own checks, views
   signoff run signoff/mdm_top.toml --release -j 6 --out build/signoff/release
   make density DENSITY_RUN=density_release       # density analysis for chip fill

The flow pins its thread counts (4, and 8 for routing), so the database repeats exactly. The flow of run release_1_0 wrote the same DEF and netlist, byte for byte, as that of run leaf_move before it, and so did a fresh clone of release 1.0 after it (run release_check), whose ``--release`` run passed with the same figures and whose own checks all passed. The views are in build/mdm_top/views. ``make picture`` draws the routing layers of release 1.0's final database (images/mdm_top_routed.png) and its cells coloured by unit (images/mdm_top_placed.png). In a checkout of release 1.2, ``make gds`` builds the same database in build/mdm_top and ``make signoff-release-1-0`` runs its sign-off and own checks. A clean clone of commit b70d401 ran ``bash .ci/run`` to the end with exit code 0 in 478 s, with an empty HOME.

.. list-table:: Targets of release 1.0
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Bench
     - 12 runs at most, under 40 s
     - 12 runs end with BENCH PASS in 13.9 s
     - release_1_0
   * - Transform time
     - at most 4,200 cycles
     - 4,107 cycles
     - bench workload, release_1_0
   * - Coverage
     - 90% of lines and branches
     - 97.5% of lines, 94.4% of branches
     - release_1_0
   * - Mutants
     - 85% of 30 and 70% of 20 control
     - 28 of 30, 18 of 20
     - release_1_0
   * - Control-frame latency
     - at most 8 cycles
     - proved within 8 cycles (pdr, unbounded), assertion in every bench run
     - ``make check-latency``, release_1_0
   * - Cell count
     - about 33,000
     - 42,975 without buffers and ties (ARQ_ENTRIES = 16), 55,227 in all
     - release_1_0
   * - Utilization at start
     - 53%
     - 52.94%
     - floorplan of release_1_0
   * - Outline
     - 3:2, west and east short, die 2,300,000 to 2,370,000 um2, aspect 1.47 to 1.53
     - die 1,876.80 x 1,254.96 um (2,355,309 um2, aspect 1.4955), core 1,869.12 x 1,247.40 um, margin 3.84 um in x and 3.78 um in y
     - release_1_0
   * - Shapes inside the outline
     - every shape of the GDS, DEF and LEF
     - supply shapes inside the die (floorplan check), 10,328 LEF shapes inside, 229 signal pins on the edge (views check)
     - release_1_0
   * - Setup, slow, with 0.26 ns uncertainty
     - 0 ns or more
     - +0.389 ns (clk_core), every mode and corner met
     - release_1_0
   * - Hold, slow, typical and fast, both modes, 50 ps
     - 0 ns or more
     - +0.039 ns worst (fast, func and shift)
     - release_1_0
   * - Hold buffers
     - under 8% of cell area, split by cause
     - 617 buffers, 10,075.4 um2, 1.12%: SRAM pin 93.7%, scan shift 6.3%, domain pairs 0%
     - ``make hold-split``, release_1_0
   * - Skew and insertion, SRAM pins included
     - 0.6 ns and 2.7 ns per domain
     - at most 0.248 ns and 2.007 ns (clk_core at slow), clk_adc 0.947 ns, hclk within 0.032 ns of clk_core
     - ``make clock-report``, release_1_0
   * - Static IR drop
     - 3% per rail
     - 0.045% on VDD, 0.062% on VSS at 38.9 mW, from 231 and 210 TopMetal2 feed points
     - release_1_0
   * - Antennas, routing, LVS
     - clean
     - clean
     - release_1_0
   * - DRC
     - clean with the kit's deck, no waiver
     - 0 markers, 862 rules, extra rules included
     - release_1_0
   * - Scan flush
     - every chain, 0 and 1 in every synchronizer stage
     - 12 chains (372 to 744 flops) flushed, 29 of 29 synchronizers both stages
     - ``make check-scan``, release_1_0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks, with --release, SIGNOFF PASS, 30 checks, nothing open
     - release_1_0

Every worst slack moved by 8 ps or less against run outline_rebuild (table under Release 1.1). The worst hold rose from +0.032 to +0.039 ns at the fast corner. The rx_log port A path that set it in run outline_signoff now keeps the ECO's margin, and the worst path is a scan input, u_fft1.out_a[10] into fft1_pong.wdata_q[21]/SCD, which the ECO repaired to +0.051 ns in its own view with both corners loaded. Setup is unchanged, on the second stage of a dechirp multiplier into its SRAM write data register.

Against run outline_pass only the hclk tree moved, by 1 ps, because one of its leaves now gets its extra flop before detailed routing. The clock trees of run release_1_0 are in Hold closure (What it cost).

.. list-table:: Hold buffers by cause, run release_1_0 against run outline_pass (``make hold-split``)
   :header-rows: 1

   * - Cause
     - Area (um2)
     - Share
     - outline_pass
   * - SRAM pin
     - 9,438.5
     - 93.7%
     - 9,389.5, 93.5%
   * - scan shift
     - 636.9
     - 6.3%
     - 653.2, 6.5%
   * - domain pair
     - 0
     - 0%
     - 0
   * - total
     - 10,075.4 (617 sg13g2_dlygate4sd3_1)
     - 1.12% of 898,529 um2
     - 10,042.7 (615), 1.12%

On the workload at the typical corner release 1.0 drew 38.94 mW, 13.0 mW of it in the clock network, with a static drop of 0.045% on VDD (0.54 mV) and 0.062% on VSS (0.74 mV), the figures of run outline_signoff.

Known weaknesses
----------------

None of these is a failing check. Where a run shows an item, the item names it. A later release adds its own items to this list and marks those that it closes.

* Hold margin after the timing ECO. The timing ECO of release 1.0 and the repair stages of the functional ECOs repair hold to 50 ps in the flow's own view, with the slow and fast corners loaded in one session, and sign-off times one corner at a time with its own extraction. On the worst path sign-off kept 39 of the 50 ps in releases 1.0 and 1.1 and 42 in release 1.2 (runs release_1_0, release_1_1 and release_1_2). Before the leaf move of run leaf_move, one path of run outline_signoff kept only 32 ps, because its clock leaf was routed again after the repair.
* One hclk flop (rx_log.a_addr_q[0]) is clocked from a leaf 639 um away, the nearest leaf of its tree with room (runs leaf_move and release_1_0). Its own hold and setup are met, but the long wire loads that leaf. Closed in release 1.3, which gives the flop a new leaf 124 um away (run release_1_3).
* Sign-off DRC runs without the kit's density rules. ``make density`` runs them as an analysis (run density_release). No window is above a maximum, and Metal2 to Metal5, TopMetal1 and Activ are below their minimum, so the chip's fill must add metal (the integration notes, Metal density). The block has no metal fill. DRC and LVS take the four SRAM masters as the kit's black boxes.
* Four mutants survive, 20 and 22 of the 30 drawn over all modules and 93 and 104 of the 20 in control logic (runs release_1_0 and release_1_2, the same four). The verification page (Surviving mutants) argues each equivalent at the ports. The mutant that was number 27 in the draw of the frozen RTL (core_rst_clk_n stuck at 1) is no longer drawn. It still passes test=reset_core by hand and is argued equivalent on the same page.
* An ack cannot meet a frame in flight at the ports, so the ARQ's marking rule (review finding R6) is covered only by the Murphi models.
* The main bench never wraps the rx_log ring index from 255 to 0. The rx_log unit testbench (``make rxlog-test``, in CI) wraps it three times, but it repeats mdm_top's connections of the decoder, rx_log and host units, and the sign-off's coverage and mutants do not count it. The same holds for release 1.1's test of when the room check reads RXLOG_RPTR, which only the unit testbench can time to the clk_core edge. That test relies on the decoder taking a block at the third clk_core edge after the block's eighth decision.
* In release 1.1 and later, an abort in the same clk_core cycle as the edge that takes the first block counts nowhere (the interface page), and RX_DROPS 15:0 saturating at 0xFFFF through cut frames is checked only by the model's self-test. No bench test reaches either case. The top bench checks that a cut frame's stream words match the frame, but not how many words leave before the cut, because the decision time varies at the ports. The unit testbench checks the exact stream.
* Release 1.2 closes the receive miss after quiet input (run sync_sweep). The model misses no offset of the whole sweep at SF6 to SF8, with preambles of 8 and 15 symbols, on zero input, a DC offset and noise, and the RTL receives every one of the 72 offsets that cross release 1.1's misses. The drift of one chain over a run of quiet receive slots, which release 1.2 left, is closed in release 1.4 (runs drift_first and drift_signoff).
* The sync sweep uses one frame length, one pair of gains, one noise level and one DC level, and the RTL runs only the offsets that cross the misses. The bench's frames after quiet input use the 8-symbol preamble only, so the 15-symbol misses are covered by the RTL sweep, outside CI and outside the sign-off's coverage and mutants. The RTL sweep reads the first window through references into the design, compiled only in its own build.
* Both functional ECOs are all-layer ECOs, because the block carries no spare cells. Release 1.1 adds 84 cells, removes 51 and routes 189 nets again, and release 1.2 adds 249, removes 121 and routes 559 again, on every signal layer, so a metal-only change is not possible on this block. Each repair stage added one hold buffer on a path that the database before it already left 1 or 2 ps under the flow's 50 ps margin, away from the change. Release 1.3 adds spare cells, and release 1.4 is the first change made in the metal layers alone. Releases 1.1 and 1.2 stay all-layer ECOs.
* Release 1.0's extraction stages depend on flow/extract.tcl by its file date, not its content, so in a new checkout over a kept build folder make redoes release 1.0's extraction and timing ECO and every later stage (about 45 minutes). In the working build folder the DEF and netlist of the redone releases 1.0 and 1.1 came out byte for byte as before (runs/release_1_1.sha256). make's -o option does not reach the makes that a recipe starts, so in a kept build folder ``make -o`` on an earlier release's database does not stop the own checks of release 1.3 or 1.4 from redoing release 1.0's extraction and timing ECO (seen and stopped in run spare_first). A clean build is not affected.
* Release 1.4 takes one spare mux2 and no flop, buffer or delay cell. The plan's rules for a used spare flop are therefore tested by no change: its clock source under the same clock gate (finding M1), its reset (M2), the hold slack of the flops that a sub-leaf takes (M4), the arrival of a sub-leaf (M5) and its place in a chain (M6). The spare-cell check compares the clock of a taken spare flop with the clocks of the registers that it feeds or that feed it (M1), and the hold split counts a spare taken for hold as a hold buffer (M9), but both counts have run only on their planted faults (taken-flop-clock and spare-open) and on one trial database each.
* No bench run lowers rx_en in mid-frame. The detector takes its slot-start action whenever the receive path is inactive, so such a fall aborts the frame at once and returns to search (the plan, Frame synchronization, finding W2). A unit proof on the detector of releases 1.4 and 3.0, with every input free, shows it: in the cycle after rx_active is low the detector is in search and gives no step, slip, symbol or frame start, and no symbol leaves before a new frame start (``make restart-proofs``, with planted faults that fail it). The whole block's behaviour in such a slot has no bench run.
* The plan does not say which slot kind and number the core holds after a reset of clk_core alone in mid-slot, until the next slot number arrives from clk_adc. The behaviour is that of release 1.0. test=reset_core resets the core in mid-slot but does not check the slot kinds that follow against the table (finding W3). Closed in release 3.1, whose slot grid runs on through a core reset and whose test=reset_core checks the slots that follow.
* No bench run places a slot start inside a transform on purpose. The same unit proof shows that after rx_active is low (as it is in the first cycle of every slot) no decision reaches the detector's outputs before a transform has started after that cycle (``make restart-proofs``; finding W4). That the new start cannot come before the last bin of the transform in flight rests on the plan's window and transform times, and is not proved.
* A frame whose last decision falls after the end of its receive slot is aborted. The last decision comes 0.8, 1.7 and 3.7 macroticks after the last symbol ends at SF6, SF7 and SF8, so the schedule must leave that time at the end of a receive slot (the plan, Frame synchronization, finding W5). No bench run aims at the last macroticks of a slot.
* Finding W7 held that a reset of clk_adc alone in mid-frame does not lower rx_active, so that the dechirps join samples from before the reset and from the restarted decimators in one window. By the RTL, the reset of the converter crossing's core half clears the scheduler's slot kind, so rx_active falls with it (in release 3.1 on a clk_core edge two or three edges after rst_adc_n falls) and the detector returns to search. This was read from the RTL, not simulated. test=reset_adc resets clk_adc in the middle of a received frame and checks reception afterwards, but does not check what the cut frame gives.
* The bench's frames V6, V7 and V8 fail on release 1.3's RTL only when they start within a band after the slot start, about 192 to 848 clk_adc cycles at SF6, 480 to 1,856 at SF7 and 1,216 to 3,904 at SF8, and the bench places them inside it. With the frame 20 macroticks into the slot, release 1.3 missed 0 to 6 of 64 starts. The bench therefore shows the restart at one start offset of each SF.
* At a slot start the model still takes the last decision of a window completed before it, where the RTL drops that decision if its transform is still running. The drift runs do not reach this case, so the model and the RTL are compared on it by no run.
* Release 1.3's model misses 6 and 9 of the 17 drift frames, but a trial copy of it that places slot starts by sample misses 2 and 4. The other misses come from that model's slot starts counted in windows, so the comparison with release 1.3's model overstates the drift.
* Few leaves have room for a new flop. Only hclk_split_0_x (4 loads) and hclk_tree_0_11_x (5 loads) keep room under the plan's 7-load rule, and no cluster has a clk_core or clk_adc leaf with room within 250 um (the spare-cell check's nearest-leaf table, run release_1_3). Every other use of a spare flop needs a sub-leaf from a spare buffer, which adds one buffer delay to three sinks.
* D is 300 um. The input and output buffers on the west and south edges lie more than 100 um outside the nearest cluster in x, and the farthest, input16898, is 271.9 um from a spare flop (run release_1_3). A new wire of that length onto a spare input needs a jumper to a higher layer for the antenna rule (the plan, Metal-only repair).
* The new hclk leaf clocks four rx_log address flops 0.148 ns before the macro's A_CLK at slow, so hclk's skew rose from 0.093 to 0.162 ns and three delay cells went onto rx_log's address pins (run release_1_3). Both are far within their limits.
* In the first trial of release 1.3's ECO, the extracted network of one tie net (spare_40_lo_1) fell into two pieces where the routing check found it whole, in the flow's extraction as in the sign-off command's, so the parasitics check failed (run spare_first). The release's routing has no such net, and no fix went into the stage. A later ECO can meet the same fault, which the parasitics check will catch.
* The bench takes only its listed clock settings (+period_ns of 8.6957 or 7.6923, +adc_ns of 39.0625, the grade's fast rate of 13.1 or 11.6, or the probe rates of 13.0 and 11.9 or of 11.5 and 10.5), because its delays are constants. A pipeline stage in the dechirp would change the grade's fast rate, which the bench then does not accept.
* The probe runs just below the plan's fast clk_adc bound of 12 cycles a sample (11.5 ns at 7.6923 ns, 13.0 ns at 8.6957 ns) pass, so ``make g130-bench-slow-adc`` and ``make g115-bench-slow-adc``, which expect the dechirp's sequence assertion to fire, fail. The dechirp stays busy for 10 clk_core edges after a chip starts and the sample crossing hands samples over 11 or 12 cycles apart at those rates, so the RTL's bound is 11 cycles a sample. Runs just below it (10.5 and 11.9 ns) fire the assertion (``make g130-bench-rtl-bound``, ``make g115-bench-rtl-bound``, in CI). The slow-adc targets stay in as listed misses, outside CI, and no run was made between 11 and 11.96 cycles a sample (the verification page, Speed grades).
* The bench's port latency check divides by the nominal period, while the bench's clocks run at 8.696 and 7.692 ns, so its cycle count is off by about 0.2 cycles in 4,400 in opposite directions at the two grades.
* mdm_top_130 was not released after runs g130_first, g130_signoff and g130_clean, which had no ``--release`` run and no hand-off views. Closed in release 2.0 (run release_2_0).
* Release 2.0's worst setup path is the telemetry read at +0.146 ns, with its two-cycle form designed but not built (finding G1). Its spare clusters follow global placement (47, against release 1.3's 50), and its spare-flop rules are as untested as release 1.4's.
* ``make signoff`` takes 164 minutes (run release_3_0b). The whole runs of releases 2.0 and 3.0 read release 1.4's database in their frozen check, so they wait for the ECO chain, and the machine runs one job for about half an hour before them.
* Release 3.0's clk_core skew at slow is 0.490 ns against release 1.4's 0.249 ns, and its worst clock pin slew is 149.8 ps at typical against the sign-off's 150 ps. The leaf sizing estimates slew from the buffer's drive and the load without the wire, and the ungated leaves that remain gather sinks up to 209 um from their driver (run lp_first). A later implementation should count the wire, or keep sg13g2_buf_8 on long leaves and those that drive an SRAM clock pin.
* Release 3.0's hold buffers rose to 740 (1.36%), with the scan-shift share at 19.3% against 6.6% in release 1.4, from the wider spread of clk_core's sinks.
* The gate proofs show only that a gate changes no register value. The enables' timing rests on the sign-off's gating checks, scan mode on the scan flush with the gates opened by scan_en, and the function on the locked bench and the gate-level runs. The proof harness leaves every unit input free, so a gate whose enable relied on a neighbour's protocol would fail its proof, and none did. The scheduler's proof cuts the slot timer's clk_adc registers, whose outputs it then takes as free.
* The dechirp multiplier pipelines (100 flops a chain) stay ungated, because their hold proof did not finish within 600 s (it must show two copies of the Booth tree equal). They draw about 0.37 mW a chain on the workload.
* Release 1.4's gates are part of the function: the FFT datapath registers and the ARQ descriptor fields load on every edge of their gated clock, so they hold only because the gate is closed, and their hold proofs fail (``make gate-proofs-release-1-4``). A change that opened these gates in shift or by a wrong enable would change values, where a new gate's would not.
* ``make check-latency-broken`` in release 1.0's tree passes when the proof errors instead of failing, because it only negates the exit code. In release 3.0's copy the planted delay is seen to fail on both assertions (run lp_first), but the target itself is unchanged.
* The scan flush runs in Icarus without delays, with scan_en held at 1. Shift timing rests on the sign-off's shift mode, and capture is not simulated.
* The hand-off SDC generator reads only the project's form of the budgets (a variable set from at_mean_arrival, with a number or a variable for the delay, the latter taken at its value once the file is read), and the shift Liberty models leave scan_en free, which sign-off's mode shift holds at 1. The Liberty models' values are not compared with netlist timing.
* The platform has one nominal set of extraction rules. Slow and fast wires are its capacitance scaled by 1.12 and 0.88, in the flow as in sign-off.
* The SRAM fast-corner Liberty is characterized at -55 C, and the standard cells at -40 C.
* The locked size limit allows 99,000 cells, twice the planned 33,000 (listed as limit_cells in signoff/pending).
* ``make signoff`` takes two to four hours (121 minutes for releases 1.0 to 1.3 and release 1.3's sign-off in run release_1_3, 137 for three releases and release 1.2's sign-off in run release_1_2, 187 for release 1.0 and 1.1 with both sign-offs in run release_1_1, 127 for release 1.0 alone in run release_1_0, 240 for release 1.0 alone on another machine), so CI runs the flow only through global placement. Releases 1.0 to 1.4 with release 1.4's sign-off took 141 minutes in run release_1_4. Releases 1.0 to 1.4 and 2.0 with the sign-offs of releases 1.4 and 2.0 took 121 minutes in run release_2_0, with the grade built beside the ECO chain.
* Releases 1.4, 2.0 and 3.0 fail the narrowed crossing check on 87 crossings from hresetn into the configuration registers that clk_core reads (signoff/pending), and keep the seven faults that release 3.1 repairs.
* In release 3.1 a pulse of hresetn across fewer than two rising hclk edges resets the AHB slave, the host crossing and both rx_log pointers, but leaves the other host registers as they were (the integration notes, Resets).
* In release 3.1 every core reset costs at least one slot after the slot in progress, which runs as a free slot with no reception or transmission whatever the table holds.
* In release 3.1 a core-side read whose answer leaves at the clk_core edge at which rst_core_n falls can be answered OKAY with a word that the reset has partly cleared: the core port's target handshake clears at once with the core, while the acknowledge and its data clear on the clocked host crossing reset. The fall must land within the setup window of that one edge. Closed in release 3.2, where such a read ends ERROR. A four-state unit testbench shows the fault on release 3.1 and its repair (``make lp32-unit-tests``).
* In release 3.1 each half of a converter FIFO clears on its own domain's edges, so after a reset of one domain the other side can see the reset side's pointer jump through its synchronizer about one clock before its own half clears. A word read in that cycle is not one that was written. Both FIFOs then carry only the frame that the same reset cuts. Closed in release 3.2, whose converter crossing is reset as a unit. A unit testbench with synchronizers that resolve one edge late at random shows the fault on release 3.1 and its repair (``make lp32-unit-tests``).
* In release 3.2 the sequencer's reset by both pins low, the only asynchronous clear of the converter crossing, is released while one pin is still low, so its registers keep their state across the release. That it then stays in the same state rests on the argument in the plan (Resets) and on the four-state reset run, not on a proof.
* In release 3.2, during a core reset, the core half of the converter crossing keeps running until the clk_adc half has cleared. Its sample FIFO read side then pops words, one of which can be garbage once the clk_adc half clears, and the scheduler's walk runs on without handing over a slot. The core's units are in reset then and take nothing, and the core half clears before they leave reset (the crossing reset testbench discards words taken while core_rst_n is low).
* Release 3.2's bench runs the short core pulse at clk_adc 13.1 ns too, but release 3.1 passed those pulses in 16 trials, so only the run at 39.0625 ns shows the fault. The answer testbench reads only TX_STATS with the core idle.
* The structural check of release 1.0 (``make check-structure``), which no own check of releases 3.0 to 3.3 runs, fails on the copies of releases 3.1 and 3.2 on three items: the host crossing's request toggle and the acknowledge toggle and error flag are cleared from flop outputs of the reset controller (xh_host_q and the link delay chain), which its rule for crossing registers does not take. This was seen when running it by hand on both copies. On release 3.3's synthesized netlist it fails on 11 items, those three and the enable flops of all eight SRAM ports on clk_core, which release 3.3 clears from core_late_q, one flop after the sampler u_core_clocked that the check's rule names (run release_3_3, by hand).
* Release 3.1's bench takes about 54 to 64 s of run time on a loaded machine, over the 40 s that the sign-off aims at, because the table write sweep of test=reset_core now waits one 16-macrotick slot for each of its 352 points on the running slot grid. Release 3.2's tests add about 10 ms of simulated time, and its bench took 95 s of run time in its sign-off run on a loaded machine.
* The host case of release 3.1's test of the rx_log pointers in the bench logs and releases one frame before hresetn, because logging 311 words takes more simulation than the whole bench. The full case runs only in the rx_log pointer reset testbench (``make lp31-rxlog-reset``), which repeats mdm_top's connections of the units, tries each reset at one phase and width, and counts towards neither coverage nor mutants.
* Release 3.1's SIGNOFF PASS was given in the working build (run release_3_1). A fresh clone rebuilt the same database byte for byte (run release_3_1b), but its whole sign-off run did not reach a verdict.
* Release 3.2's clk_adc tree reaches 1.006 ns at slow, over the 1.0 ns that the own clock report allows the local tree (signoff/pending, lp32_clk_adc_insertion), with its longest leaf wire of 401 um to the slot timer's rate_step registers.
* One mutant of release 3.2's new RTL survives: the test-mode leg of xh_host_next_n inverted. The bench makes no AHB transfer with test_mode high, so no run reaches it. Release 3.2's draw leaves six survivors in all (27 of 30 and 17 of 20 caught, within the bars), and the other five were not argued again for release 3.2.
* Release 3.2's SIGNOFF PASS was given in the working build (run release_3_2), and no clean clone has built it. Its DEF and netlist lines in runs/release_3_2.sha256 come from that one build.
* Release 3.3's SIGNOFF PASS was given in the working build (run release_3_3), and no clean clone has built it. Its DEF and netlist lines in runs/release_3_3.sha256 come from that one build.
* The sign-off's antenna check leaves out the wire inside an SRAM that the macro's LEF gives each input (signoff/pending, antenna_sram_metal). scripts/antenna_gds.py measures the GDS instead. In run lp32_diodes every release passed it, and every release but 3.2 and 3.3 keeps one or two nets over the limit of 200 and within the 220 that may stand for this stricter deck: 203.6 and 201.7 in releases 1.0 to 1.4, 207.7 in release 2.0, 200.5 in release 3.0, and 216.3 and 201.2 in release 3.1. Only the own checks of releases 3.2 and 3.3 run it.
* Only release 3.2 has a diode beside each SRAM input. The SRAM clock pins get none in any release, and release 3.3 has no SRAM diodes, so their margins rest on the GDS check of run lp32_diodes, not on a rule of the flow.
* Release 3.2's layout with the SRAM diodes was built once in the working build, and its diode stage once more on a copy of its database (run lp32_diodes). Its DEF and netlist lines in runs/lp32_diodes.sha256 come from that build.
* Release 3.3's route stage gave fft1_pong's A_CLK a leaf of its own, hung from clk_core_tree_1_3_x with five diodes, and moved the leaf buffer clk_core_tree_0_23 to clk_core_tree_1_7_x, 277 um from its new driver (run release_3_3). Its clk_core tree has no free load on the leaves of the other SRAM clock pins, so a later route or ECO that puts diodes there takes the same path, and the ECO stage's own leaf move (flow/clock_leaves.tcl) still needs a leaf with the same cells to the root.
* Release 3.3's clk_adc tree reaches 1.020 ns at slow, over the 1.0 ns that the own clock report allows the local tree (signoff/pending, lp33_clk_adc_insertion).
* Release 3.3's draw leaves the same six surviving mutants as release 3.2's, the test-mode leg of xh_host_next_n among them, with 27 of 30 and 17 of 20 caught.
* The table testbench (``make lp33-table-reset``) takes one slot_table word, one phase of the clocks and an idle scheduler, and models a race only as the two values of the zero-delay runs. The answer testbench covers the core answers for TX_STATS alone, so POST and RELEASE at a fall of rst_core_n rest on the argument in the plan (Resets).
* Release 3.1's timing ECO left one SRAM enable pin over its slew limit, which a slew ECO on the routed database (flow/eco_slew.tcl) then buffered. The back end's merged constraints of release 3.1 also bound hresetn into clk_core through the scan test muxes, which sign-off's functional constraints do not time (the verification page, Sign-off).
