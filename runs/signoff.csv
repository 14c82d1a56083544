name,figure,value
fde,bench_block_cycles,512
fde,bench_latency_cycles,640
fde,cell_area_um2,8553.4
fde,core_area_um2,32121.9
fde,die_area_um2,32905.6
fde,excepted_endpoints,0
fde,exceptions,2
fde,hold_slack_ns,0.004582
fde,period_ns,1
fde,power_mw,72.9662
fde,setup_slack_ns,0.028255
fde,synth_cells,61777
fde,timed_endpoints,29114
fde,wire_length_um,393889
