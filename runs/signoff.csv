name,figure,value
fde,bench_block_cycles,512
fde,bench_latency_cycles,640
fde,cell_area_um2,5907.2
fde,core_area_um2,26379.5
fde,die_area_um2,27090.2
fde,excepted_endpoints,0
fde,exceptions,2
fde,hold_slack_ns,0.005095
fde,period_ns,0.833
fde,power_mw,83.4069
fde,setup_slack_ns,0.006412
fde,synth_cells,39927
fde,timed_endpoints,25416
fde,wire_length_um,312458
