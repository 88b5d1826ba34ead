name,figure,value
cumbia_pre,bench_port_transform_cycles,5412
cumbia_pre,bench_transform_cycles,5457
cumbia_pre,cell_area_um2,7604.59
cumbia_pre,core_area_um2,16852.1
cumbia_pre,die_area_um2,18129.5
cumbia_pre,excepted_endpoints,4
cumbia_pre,exceptions,4
cumbia_pre,hold_slack_ns,0.008935
cumbia_pre,max_delays_ns,10.8888
cumbia_pre,outline_ratio,1.25022
cumbia_pre,period_ns,0.8888
cumbia_pre,power_mw,48.5604
cumbia_pre,setup_slack_ns,0.012312
cumbia_pre,synth_cells,43964
cumbia_pre,timed_endpoints,28060
cumbia_pre,wire_length_um,249797
