name,figure,value
segment,bench_macs_per_cycle,28
segment,cell_area_um2,958.285
segment,core_area_um2,52724.5
segment,die_area_um2,53514.9
segment,excepted_endpoints,0
segment,exceptions,2
segment,hold_slack_ns,0.004641
segment,period_ns,1.176
segment,power_mw,74.3137
segment,setup_slack_ns,0.030295
segment,synth_cells,1364
segment,timed_endpoints,19264
segment,wire_length_um,40673.8
tile,cell_area_um2,2139.27
tile,core_area_um2,3223.93
tile,die_area_um2,3352.35
tile,excepted_endpoints,0
tile,exceptions,17
tile,hold_slack_ns,0.009134
tile,period_ns,1.176
tile,power_mw,5.07679
tile,setup_slack_ns,0.001988
tile,synth_cells,16560
tile,timed_endpoints,6081
tile,wire_length_um,89768.5
