name,figure,value
fde,bench_block_cycles,512
fde,bench_latency_cycles,640
fde,cell_area_um2,5677.26
fde,core_area_um2,26379.5
fde,die_area_um2,27090.2
fde,excepted_endpoints,0
fde,exceptions,2
fde,hold_slack_ns,0.006117
fde,period_ns,1
fde,power_mw,68.7971
fde,setup_slack_ns,0.049369
fde,synth_cells,38634
fde,timed_endpoints,24408
fde,wire_length_um,301981
fde-eco,bench_block_cycles,512
fde-eco,bench_latency_cycles,640
fde-eco,cell_area_um2,8553.4
fde-eco,core_area_um2,32121.9
fde-eco,die_area_um2,32905.6
fde-eco,excepted_endpoints,0
fde-eco,exceptions,2
fde-eco,hold_slack_ns,0.00501
fde-eco,period_ns,1
fde-eco,power_mw,72.9743
fde-eco,setup_slack_ns,0.028255
fde-eco,synth_cells,62057
fde-eco,timed_endpoints,29114
fde-eco,wire_length_um,395640
