name,figure,value
mdm_top,bench_transform_cycles,4107
mdm_top,cell_area_um2,898529
mdm_top,core_area_um2,2.33154e+06
mdm_top,die_area_um2,2.35531e+06
mdm_top,die_aspect,1.49551
mdm_top,excepted_endpoints,6294
mdm_top,exceptions,17
mdm_top,hold_slack_ns,0.039412
mdm_top,max_delays_ns,50.5
mdm_top,period_ns,8.6957
mdm_top,power_mw,38.9432
mdm_top,setup_slack_ns,0.389388
mdm_top,synth_cells,55227
mdm_top,timed_endpoints,35546
mdm_top,wire_length_um,2.26198e+06
mdm_top-drift,bench_transform_cycles,4107
mdm_top-drift,cell_area_um2,913480
mdm_top-drift,core_area_um2,2.33154e+06
mdm_top-drift,die_area_um2,2.35531e+06
mdm_top-drift,die_aspect,1.49551
mdm_top-drift,excepted_endpoints,6294
mdm_top-drift,exceptions,17
mdm_top-drift,hold_slack_ns,0.042288
mdm_top-drift,max_delays_ns,50.5
mdm_top-drift,period_ns,8.6957
mdm_top-drift,power_mw,38.9722
mdm_top-drift,setup_slack_ns,0.388925
mdm_top-drift,synth_cells,55408
mdm_top-drift,timed_endpoints,35546
mdm_top-drift,wire_length_um,2.2881e+06
mdm_top-eco,bench_transform_cycles,4107
mdm_top-eco,cell_area_um2,898709
mdm_top-eco,core_area_um2,2.33154e+06
mdm_top-eco,die_area_um2,2.35531e+06
mdm_top-eco,die_aspect,1.49551
mdm_top-eco,excepted_endpoints,6294
mdm_top-eco,exceptions,17
mdm_top-eco,hold_slack_ns,0.039411
mdm_top-eco,max_delays_ns,50.5
mdm_top-eco,period_ns,8.6957
mdm_top-eco,power_mw,38.9439
mdm_top-eco,setup_slack_ns,0.389388
mdm_top-eco,synth_cells,55430
mdm_top-eco,timed_endpoints,35546
mdm_top-eco,wire_length_um,2.26388e+06
mdm_top-lp,bench_transform_cycles,4107
mdm_top-lp,cell_area_um2,901465
mdm_top-lp,core_area_um2,2.33154e+06
mdm_top-lp,die_area_um2,2.35531e+06
mdm_top-lp,die_aspect,1.49551
mdm_top-lp,excepted_endpoints,6306
mdm_top-lp,exceptions,17
mdm_top-lp,hold_slack_ns,0.033541
mdm_top-lp,max_delays_ns,50.5
mdm_top-lp,period_ns,8.6957
mdm_top-lp,power_mw,16.0444
mdm_top-lp,setup_slack_ns,0.283608
mdm_top-lp,synth_cells,55269
mdm_top-lp,timed_endpoints,35596
mdm_top-lp,wire_length_um,2.32926e+06
mdm_top-lp31,bench_transform_cycles,4107
mdm_top-lp31,cell_area_um2,906585
mdm_top-lp31,core_area_um2,2.33154e+06
mdm_top-lp31,die_area_um2,2.35531e+06
mdm_top-lp31,die_aspect,1.49551
mdm_top-lp31,excepted_endpoints,6560
mdm_top-lp31,exceptions,15
mdm_top-lp31,hold_slack_ns,0.035484
mdm_top-lp31,max_delays_ns,33.4
mdm_top-lp31,period_ns,8.6957
mdm_top-lp31,power_mw,16.2646
mdm_top-lp31,setup_slack_ns,0.019705
mdm_top-lp31,synth_cells,55472
mdm_top-lp31,timed_endpoints,36006
mdm_top-lp31,wire_length_um,2.35519e+06
mdm_top-lp32,bench_transform_cycles,4107
mdm_top-lp32,cell_area_um2,918061
mdm_top-lp32,core_area_um2,2.33154e+06
mdm_top-lp32,die_area_um2,2.35531e+06
mdm_top-lp32,die_aspect,1.49551
mdm_top-lp32,excepted_endpoints,6556
mdm_top-lp32,exceptions,15
mdm_top-lp32,hold_slack_ns,0.034275
mdm_top-lp32,max_delays_ns,33.4
mdm_top-lp32,period_ns,8.6957
mdm_top-lp32,power_mw,16.3136
mdm_top-lp32,setup_slack_ns,0.309445
mdm_top-lp32,synth_cells,56116
mdm_top-lp32,timed_endpoints,36035
mdm_top-lp32,wire_length_um,2.38804e+06
mdm_top-lp33,bench_transform_cycles,4107
mdm_top-lp33,cell_area_um2,907211
mdm_top-lp33,core_area_um2,2.33154e+06
mdm_top-lp33,die_area_um2,2.35531e+06
mdm_top-lp33,die_aspect,1.49551
mdm_top-lp33,excepted_endpoints,6536
mdm_top-lp33,exceptions,15
mdm_top-lp33,hold_slack_ns,0.039943
mdm_top-lp33,max_delays_ns,33.4
mdm_top-lp33,period_ns,8.6957
mdm_top-lp33,power_mw,16.263
mdm_top-lp33,setup_slack_ns,0.363989
mdm_top-lp33,synth_cells,55582
mdm_top-lp33,timed_endpoints,35938
mdm_top-lp33,wire_length_um,2.34275e+06
mdm_top-spare,bench_transform_cycles,4107
mdm_top-spare,cell_area_um2,913480
mdm_top-spare,core_area_um2,2.33154e+06
mdm_top-spare,die_area_um2,2.35531e+06
mdm_top-spare,die_aspect,1.49551
mdm_top-spare,excepted_endpoints,6294
mdm_top-spare,exceptions,17
mdm_top-spare,hold_slack_ns,0.04229
mdm_top-spare,max_delays_ns,50.5
mdm_top-spare,period_ns,8.6957
mdm_top-spare,power_mw,38.9721
mdm_top-spare,setup_slack_ns,0.388925
mdm_top-spare,synth_cells,55382
mdm_top-spare,timed_endpoints,35546
mdm_top-spare,wire_length_um,2.28792e+06
mdm_top-sync,bench_transform_cycles,4107
mdm_top-sync,cell_area_um2,899823
mdm_top-sync,core_area_um2,2.33154e+06
mdm_top-sync,die_area_um2,2.35531e+06
mdm_top-sync,die_aspect,1.49551
mdm_top-sync,excepted_endpoints,6294
mdm_top-sync,exceptions,17
mdm_top-sync,hold_slack_ns,0.04236
mdm_top-sync,max_delays_ns,50.5
mdm_top-sync,period_ns,8.6957
mdm_top-sync,power_mw,38.9495
mdm_top-sync,setup_slack_ns,0.389455
mdm_top-sync,synth_cells,55382
mdm_top-sync,timed_endpoints,35546
mdm_top-sync,wire_length_um,2.27657e+06
mdm_top_130,bench_transform_cycles,4107
mdm_top_130,cell_area_um2,910321
mdm_top_130,core_area_um2,2.33154e+06
mdm_top_130,die_area_um2,2.35531e+06
mdm_top_130,die_aspect,1.49551
mdm_top_130,excepted_endpoints,6298
mdm_top_130,exceptions,17
mdm_top_130,hold_slack_ns,0.050498
mdm_top_130,max_delays_ns,47.5
mdm_top_130,period_ns,7.6923
mdm_top_130,power_mw,43.0503
mdm_top_130,setup_slack_ns,0.145796
mdm_top_130,synth_cells,55408
mdm_top_130,timed_endpoints,35548
mdm_top_130,wire_length_um,2.27966e+06
