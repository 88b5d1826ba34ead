name,figure,value
cumbia_pre,bench_port_transform_cycles,5412
cumbia_pre,bench_transform_cycles,5457
cumbia_pre,cell_area_um2,7603.89
cumbia_pre,core_area_um2,16852.1
cumbia_pre,die_area_um2,18129.5
cumbia_pre,excepted_endpoints,4
cumbia_pre,exceptions,4
cumbia_pre,hold_slack_ns,0.00892
cumbia_pre,max_delays_ns,10.8888
cumbia_pre,outline_ratio,1.25022
cumbia_pre,period_ns,0.8888
cumbia_pre,power_mw,48.5587
cumbia_pre,setup_slack_ns,0.011398
cumbia_pre,synth_cells,43964
cumbia_pre,timed_endpoints,28060
cumbia_pre,wire_length_um,249769
cumbia_pre_eco,bench_port_transform_cycles,5412
cumbia_pre_eco,bench_transform_cycles,5457
cumbia_pre_eco,cell_area_um2,7604.59
cumbia_pre_eco,core_area_um2,16852.1
cumbia_pre_eco,die_area_um2,18129.5
cumbia_pre_eco,excepted_endpoints,4
cumbia_pre_eco,exceptions,4
cumbia_pre_eco,hold_slack_ns,0.008935
cumbia_pre_eco,max_delays_ns,10.8888
cumbia_pre_eco,outline_ratio,1.25022
cumbia_pre_eco,period_ns,0.8888
cumbia_pre_eco,power_mw,48.5639
cumbia_pre_eco,setup_slack_ns,0.012312
cumbia_pre_eco,synth_cells,44063
cumbia_pre_eco,timed_endpoints,28060
cumbia_pre_eco,wire_length_um,250024
