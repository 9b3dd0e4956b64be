name,figure,value
cdr_channel,bench_bist_cycles,10273
cdr_channel,bench_blocks_per_cycle,1
cdr_channel,bench_cycles,8567
cdr_channel,bench_edges_per_cycle,4
cdr_channel,cell_area_um2,5380.25
cdr_channel,core_area_um2,19315.6
cdr_channel,die_area_um2,20603.3
cdr_channel,excepted_endpoints,1120
cdr_channel,exceptions,21
cdr_channel,hold_slack_ns,0.006503
cdr_channel,max_delays_ns,0.88889
cdr_channel,period_ns,0.88889
cdr_channel,power_mw,70.9319
cdr_channel,setup_slack_ns,0.011172
cdr_channel,synth_cells,36054
cdr_channel,timed_endpoints,34733
cdr_channel,wire_length_um,249087
groyne_cdr,bench_bist_cycles,10273
groyne_cdr,bench_blocks_per_cycle,1
groyne_cdr,bench_cycles,8567
groyne_cdr,bench_edges_per_cycle,4
groyne_cdr,cell_area_um2,3780.1
groyne_cdr,core_area_um2,222452
groyne_cdr,die_area_um2,225035
groyne_cdr,excepted_endpoints,713
groyne_cdr,exceptions,25
groyne_cdr,hold_slack_ns,0.001734
groyne_cdr,max_delays_ns,0.88889
groyne_cdr,period_ns,0.88889
groyne_cdr,power_mw,579.688
groyne_cdr,setup_slack_ns,0.005184
groyne_cdr,synth_cells,16737
groyne_cdr,timed_endpoints,23800
groyne_cdr,wire_length_um,441446
