name,figure,value
cdr_channel,bench_bist_cycles,10273
cdr_channel,bench_blocks_per_cycle,1
cdr_channel,bench_cycles,8567
cdr_channel,bench_edges_per_cycle,4
cdr_channel,cell_area_um2,5268.15
cdr_channel,core_area_um2,19315.6
cdr_channel,die_area_um2,20603.3
cdr_channel,excepted_endpoints,1120
cdr_channel,exceptions,21
cdr_channel,hold_slack_ns,0.002644
cdr_channel,max_delays_ns,0.88889
cdr_channel,period_ns,0.88889
cdr_channel,power_mw,70.745
cdr_channel,setup_slack_ns,0.061586
cdr_channel,synth_cells,35501
cdr_channel,timed_endpoints,34715
cdr_channel,wire_length_um,242636
