run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first_synthesis,335a003,1_synth,,,,,,752093
first_placement,335a003,7_dplace,-1.122,-15.746,-0.609,0.0990,,969935
pdn_one_pass,335a003,4_pdn failed,,,,,,
scan_out_false_path,335a003,5_place check failed,,,,,,
reset_max_delay_only,335a003,5_place check failed,,,,,,
second_placement,b18a5e4,7_dplace,-1.129,-1.129,-0.607,0.0995,,964867
third_placement,5229e81,7_dplace,0.346,0.000,-0.596,0.0998,,836722
fourth_placement,bc55388,7_dplace,0.129,0.000,-0.594,,,767051
cts_stock_tree,b18a5e4,8_cts stock tree (clock check failed),,,,,,
cts_own_tree,b18a5e4,8_cts,-1.358,-17.968,0.051,,,1024588
backend_cts_check,584b390,8_cts check failed,,,,,,
backend_cts,584b390,8_cts,0.114,0.000,0.050,,,890100
backend_grt_scan_order,584b390,9_grt stopped at overflow,,,,27547,,
backend_fix_dplace,584b390,7_dplace with scan order fix,0.356,0.000,-0.624,,,842582
backend_fix_cts,584b390,8_cts,0.154,0.000,0.045,,,892538
backend_fix_grt,584b390,9_grt,0.037,0.000,0.058,0,,893028
backend_fix_route,584b390,10_route stopped in iteration 3,,,,,1865,
ci_global_placement,5e118dc,5_place,0.600,0.000,-0.618,,,767068
full_pass_grt,042a4f3,9_grt,0.010,0.000,0.054,0,,891419
full_pass_route,042a4f3,10_route,,,,0,0,891452
full_pass_final,715a28e,12_final (own extraction),0.567,0.000,0.001,0,0,892528
eco_test,7f890bc,12_final ECO on a copy of full_pass (sign-off timing),0.578,0.000,0.043,,,
freeze_pass_grt,07616bd,9_grt,-0.076,-0.076,0.051,0,,892945
freeze_pass_route,07616bd,10_route,,,,0,0,
freeze_pass_final,07616bd,12_final (own extraction),0.506,0.000,0.050,0,0,894132
freeze_record,bad10e1,sign-off (all but mutants gatesim rtl drc lvs),0.605,0.000,0.0495,0,,894046
freeze_pass,07616bd,sign-off whole run stopped in drc (2 of 9 deck groups unfinished),0.605,0.000,0.0495,0,,894046
drc_freeze,1499041,sign-off drc alone on the freeze_pass GDS (every deck group ended),,,,,0,
clean_pass,07f4f5e,make signoff from a clean checkout: GDS equal to freeze_pass; sign-off failed only on the stale drc pending row,0.605,0.000,0.0495,0,0,894046
final_pass,a2faeff,sign-off whole run on the freeze_pass database: SIGNOFF PASS,0.605,0.000,0.0495,0,0,894046
outline_trial,12eb9b0,12_final on the RTL of 4f7f4e9 (die margin trial): route and ECO clean; views check 63 of 63 with every LEF shape inside the outline,,,,0,0,
outline_pass,4d46199,12_final (die margin; RTL of 70568a8): route and ECO clean,0.389,0.000,0.008,0,0,898427
outline_signoff,4d46199,sign-off whole run on the outline_pass database: SIGNOFF PASS,0.389,0.000,0.0318,0,0,898427
leaf_move,338f95a+route.tcl,12_final (flop moved in the route stage's antenna rounds): route and ECO clean; flow's own report,0.389,0.000,0.048,0,0,
outline_rebuild,338f95a,make signoff from a clean checkout and --release: both SIGNOFF PASS; runs/signoff.csv reproduced byte for byte,0.389,0.000,0.0318,0,0,898427
density_release,b70d401,make density on the release 1.0 GDS: no maximum exceeded; within 0.01 points of density_outline,,,,,,
release_1_0,b70d401,make signoff from a clean checkout (SIGNOFF PASS 29) and --release (SIGNOFF PASS 30; nothing open),0.389,0.000,0.0394,0,0,898529
release_check,0472792,v1.0 from a clean clone: flow byte for byte as release_1_0; --release SIGNOFF PASS (30); own checks pass,0.389,0.000,0.0394,0,0,898529
eco_first,788fa6e,functional ECO on a rebuild of release 1.0 and its sign-off: 30 passed; record not run (no row yet),0.389,0.000,0.0394,0,0,898709
release_1_1,5a59dcd,make signoff from a clean checkout (mdm_top SIGNOFF PASS 29; mdm_top-eco SIGNOFF PASS 30) and --release on mdm_top-eco (SIGNOFF PASS 31; nothing open); 187 min,0.389,0.000,0.0394,0,0,898709
sync_sweep,0ce9c3b,model sweep of the sync rule (release 1.1: zero-input misses at every SF and preamble; release 1.2: none in 7746 frames) and RTL at 72 crossing offsets (72 of 72 as the model on both RTLs),,,,,,
sync_first,32d0a51,release 1.2 ECO in the working build and its sign-off without --record: 30 passed; record error (no row yet); own checks pass,0.389,0.000,0.0424,0,0,899823
release_1_2,406d662,make signoff from a clean checkout (releases 1.0 and 1.1 byte for byte as release_1_1; mdm_top-sync SIGNOFF PASS 30) and --release on mdm_top-sync (SIGNOFF PASS 31; nothing open); 137 min,0.389,0.000,0.0424,0,0,899823
spare_first,fe5d068,release 1.3 ECO in the working build (second run: 1102 cells added; 0 moved) and its sign-off without --record: 29 passed; frozen failed on except patterns (passed alone with full names); record error (no row yet); own checks pass after the scan-trace fix,0.389,0.000,0.0423,0,0,899962
release_1_3,fe5d068,make signoff from a clean checkout (releases 1.0 to 1.2 byte for byte as release_1_2; mdm_top-spare SIGNOFF PASS 30; own checks pass) and --release on mdm_top-spare (SIGNOFF PASS 31; nothing open); 121 min,0.389,0.000,0.0423,0,0,899962
drift_first,53fa176,release 1.4 metal-only change in the working build (spare_28_mux2_0 taken; 0 cells added removed resized or moved; 4 nets rerouted; detailed route 0 violations; 0 antennas) and its sign-off without --record: 30 passed; record error (no row yet); own checks pass,0.389,0.000,0.0423,0,0,899962
drift_signoff,65ef3c1,release 1.4 sign-off with --record in the working build (patched bench and model in): mdm_top-drift SIGNOFF PASS 30; goals 0 0 0 0 and 4 nets rerouted; own checks pass,0.389,0.000,0.0423,0,0,899962
release_1_4,65ef3c1,make signoff from a clean checkout (releases 1.0 to 1.3 byte for byte as release_1_3; mdm_top-drift SIGNOFF PASS 30; own checks pass) and --release on mdm_top-drift (SIGNOFF PASS 31; nothing open); 141 min,0.389,0.000,0.0423,0,0,899962
g130_first_dplace,8c5c8e4,mdm_top_130 7_dplace (release 1.4's RTL at 7.6923 ns; ideal clocks),0.004,0.000,-0.616,,,858408
g130_first_grt,8c5c8e4,mdm_top_130 9_grt,-0.099,-0.154,0.044,0,,909419
g130_first_final,8c5c8e4,mdm_top_130 12_final (own extraction),0.146,0.000,0.050,0,0,910321
g130_first,8c5c8e4,mdm_top_130 sign-off whole run without --record: 30 passed; failed record only (no row yet),0.146,0.000,0.0505,0,0,910321
g130_releases,25a9750,make signoff from a clean clone with the grade's shared-file changes (releases 1.0 to 1.4 byte for byte as runs/release_1_4.sha256; mdm_top-drift SIGNOFF PASS 30; own checks pass); 138 min,0.389,0.000,0.0423,0,0,899962
g130_signoff,96c30b1,mdm_top_130 sign-off whole run with --record on the g130_first database: SIGNOFF PASS 30,0.146,0.000,0.0505,0,0,910321
g130_probe,97eb259,bench probes of the fast clk_adc bound: runs at 10.5 ns (7.6923) and 11.9 ns (8.6957) fail on the dechirp's sequence assertion as expected; runs at 11.5 and 13.0 ns pass (targets fail; listed misses),,,,,,
bench_recheck,83cd401,releases 1.0 to 1.2 bench coverage and mutants with the bench of 97eb259 (28/30 and 18/20 each) and make signoff from a clean clone (releases 1.0 to 1.4 byte for byte as runs/release_1_4.sha256; mdm_top-drift SIGNOFF PASS 30 without --record; own checks pass); 125 min,0.389,0.000,0.0423,0,0,899962
g130_clean,47c3d06,mdm_top_130 from a clean clone of 83cd401: make signoff-130 failed only on frozen (no build/drift/12_final.odb); updated to 47c3d06 it built releases 1.0 to 1.4 and ended with SIGNOFF PASS 31 (record passed; figures as g130_first); own checks pass,0.146,0.000,0.0505,0,0,910321
release_2_0,c4ffad3,make signoff from a clean clone: releases 1.0 to 1.4 and 2.0 byte for byte as runs/release_2_0.sha256; SIGNOFF PASS 30 on mdm_top_130 and mdm_top-drift with --record; own checks and views pass; --release SIGNOFF PASS 31 on both with nothing open; 121 min,0.146,0.000,0.0505,0,0,910321
lp_first,0cc0939,mdm_top-lp from synthesis to GDS in the working build (16 gates; leaves sized by load): SIGNOFF PASS 30 with --record and power goals (16.04 mW and clock 4.27 mW on the workload against 38.97 and 13.01); transmit run 14.19 mW; own checks pass,0.284,0.000,0.0335,0,0,901465
release_3_0,0cc0939,make signoff from a clean clone (135 min; exit 2): releases 1.0 to 1.4 2.0 and 3.0 byte for byte as runs/release_3_0.sha256; SIGNOFF PASS 30 on mdm_top-drift and mdm_top_130; own checks of all three pass; mdm_top-lp whole run killed by the OOM killer; --release PASS 31 on releases 1.4 and 2.0 and on mdm_top-lp 30 passed with record failed (no signoff.csv row in the clone),0.284,0.000,0.0335,0,0,901465
release_3_0b,1432545,make signoff from a clean clone with at most two whole sign-off runs at once (164 min; exit 0; peak 33.4 GB): releases 1.0 to 1.4 2.0 and 3.0 byte for byte as runs/release_3_0.sha256; SIGNOFF PASS 30 on mdm_top-lp (power goals included) mdm_top_130 and mdm_top-drift with --record; own checks and views of all three pass; --release SIGNOFF PASS 31 on all three with nothing open,0.284,0.000,0.0335,0,0,901465
release_3_1,ee4435f,make signoff in an emptied working build on build inputs that landed as ee4435f (136 min; exit 2 on the own clock report of release 3.1 and release 3.0's whole run taken from the queue): all eight releases byte for byte; SIGNOFF PASS 30 on mdm_top-lp31 with --record and power goals and --release SIGNOFF PASS 31 nothing open; SIGNOFF OPEN 29 on releases 1.4 2.0 and 3.0 (crossings: 87 from hresetn),0.020,0.000,0.035,0,0,906585
release_3_1b,b536171,make signoff from a clean clone (281 min; exit 2 on release 3.1's clock report and the whole runs taken from the queue): all eight releases byte for byte as runs/release_3_1.sha256; release 3.1 own checks as in release_3_1 (clock report fails on clk_adc insertion); own checks of releases 1.4 2.0 and 3.0 pass; transmit runs 13.441 14.193 and 36.965 mW on releases 3.1 3.0 and 1.4; release 3.1 whole sign-off stopped in DRC with no verdict; releases 1.4 2.0 and 3.0 whole runs taken out of the queue,,,,,,
release_3_2,735908a,release 3.2 built from synthesis in the working build (first route stopped on a diode on a full clock trunk; clock_fanout copy of its driver; slew ECO found nothing); whole sign-off run with --record SIGNOFF PASS 30 (power goals; crossings 17 of 17; DRC with extra rules); own checks pass but the clock report (clk_adc 1.006 ns); transmit run 13.473 mW; two --release runs passed 30 and failed only record (no row yet); third --release run SIGNOFF PASS 31 nothing open,0.309,0.000,0.034,0,0,910065
release_3_3,63e2609,release 3.3 built from synthesis in the working build (first two routes stopped on diodes at fft1_pong A_CLK on a full leaf under a full parent; route_room gives the macro pin its own leaf; slew ECO found nothing); whole sign-off run with --record SIGNOFF PASS 30 (power goals; crossings 17 of 17; DRC with extra rules); own checks pass but the clock report (clk_adc 1.020 ns); transmit run 13.439 mW; --release SIGNOFF PASS 31 nothing open,0.364,0.000,0.040,0,0,907211
lp32_diodes,2fde264,release 3.2 with an antenna diode beside every SRAM input but the clock pins (flow/sram_diodes.tcl after the slew ECO: 1469 diodes at most 55.7 um from their pins; 1404 nets routed again with 0 violations; repeat gave the same DEF and netlist); GDS antenna check (scripts/antenna_gds.py) before: hop_table A_ADDR[0] 243.9 on Metal3 and two nets at 206.0 and 200.9; after: none over 200; release 3.3 none over 200; releases 1.0 to 1.4 two at 203.6 and 201.7, 2.0 one at 207.7, 3.0 one at 200.5, 3.1 two at 216.3 and 201.2 (all within 220; all ten releases' DEF and netlist match runs/lp32_diodes.sha256); whole sign-off run with --record SIGNOFF PASS 30 (power goals; DRC with extra rules); own checks pass but the clock report (clk_adc 1.006 ns); transmit run 13.479 mW; --release SIGNOFF PASS 31 nothing open,0.309,0.000,0.034,0,0,918061
