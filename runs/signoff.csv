name,figure,value
cumbia_pre,bench_port_transform_cycles,5412
cumbia_pre,bench_transform_cycles,5457
cumbia_pre,cell_area_um2,7603.89
cumbia_pre,core_area_um2,16852.1
cumbia_pre,die_area_um2,18129.5
cumbia_pre,excepted_endpoints,4
cumbia_pre,exceptions,4
cumbia_pre,hold_slack_ns,0.008816
cumbia_pre,max_delays_ns,10.8888
cumbia_pre,outline_ratio,1.25022
cumbia_pre,period_ns,0.8888
cumbia_pre,power_mw,48.5592
cumbia_pre,setup_slack_ns,0.011444
cumbia_pre,synth_cells,43964
cumbia_pre,timed_endpoints,28060
cumbia_pre,wire_length_um,249724
cumbia_pre_4lane,bench_port_transform_cycles,5412
cumbia_pre_4lane,bench_transform_cycles,5457
cumbia_pre_4lane,cell_area_um2,13339.3
cumbia_pre_4lane,core_area_um2,30447.6
cumbia_pre_4lane,die_area_um2,32156.5
cumbia_pre_4lane,excepted_endpoints,4
cumbia_pre_4lane,exceptions,4
cumbia_pre_4lane,hold_slack_ns,0.007447
cumbia_pre_4lane,max_delays_ns,10.8888
cumbia_pre_4lane,outline_ratio,1.25017
cumbia_pre_4lane,period_ns,0.8888
cumbia_pre_4lane,power_mw,90.063
cumbia_pre_4lane,setup_slack_ns,0.016619
cumbia_pre_4lane,synth_cells,75450
cumbia_pre_4lane,timed_endpoints,45966
cumbia_pre_4lane,wire_length_um,453003
cumbia_pre_block,bench_port_transform_cycles,5412
cumbia_pre_block,bench_transform_cycles,5457
cumbia_pre_block,cell_area_um2,7603.94
cumbia_pre_block,core_area_um2,16852.1
cumbia_pre_block,die_area_um2,18129.5
cumbia_pre_block,excepted_endpoints,4
cumbia_pre_block,exceptions,4
cumbia_pre_block,hold_slack_ns,0.007283
cumbia_pre_block,max_delays_ns,10.8888
cumbia_pre_block,outline_ratio,1.25022
cumbia_pre_block,period_ns,0.8888
cumbia_pre_block,power_mw,48.7674
cumbia_pre_block,setup_slack_ns,0.017596
cumbia_pre_block,synth_cells,43840
cumbia_pre_block,timed_endpoints,28052
cumbia_pre_block,wire_length_um,246521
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
