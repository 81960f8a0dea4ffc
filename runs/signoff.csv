name,figure,value
mdm_top,bench_transform_cycles,4107
mdm_top,cell_area_um2,894046
mdm_top,core_area_um2,2.32149e+06
mdm_top,die_area_um2,2.32149e+06
mdm_top,excepted_endpoints,6278
mdm_top,exceptions,17
mdm_top,hold_slack_ns,0.04952
mdm_top,max_delays_ns,50.5
mdm_top,period_ns,8.6957
mdm_top,power_mw,38.741
mdm_top,setup_slack_ns,0.605028
mdm_top,synth_cells,55146
mdm_top,timed_endpoints,35392
mdm_top,wire_length_um,2.24192e+06
