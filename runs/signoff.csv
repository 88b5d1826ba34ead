name,figure,value
cumbia_pre,bench_port_transform_cycles,5412
cumbia_pre,bench_transform_cycles,5457
cumbia_pre,cell_area_um2,7616.45
cumbia_pre,core_area_um2,16852.1
cumbia_pre,die_area_um2,18129.5
cumbia_pre,excepted_endpoints,4
cumbia_pre,exceptions,4
cumbia_pre,hold_slack_ns,0.002422
cumbia_pre,max_delays_ns,10.8888
cumbia_pre,period_ns,0.8888
cumbia_pre,power_mw,48.4789
cumbia_pre,setup_slack_ns,0.01801
cumbia_pre,synth_cells,43859
cumbia_pre,timed_endpoints,28020
cumbia_pre,wire_length_um,250704
