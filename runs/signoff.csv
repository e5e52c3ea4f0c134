name,figure,value
segment,bench_macs_per_cycle,28
segment,bench_workload_end_ns,2522.52
segment,bench_workload_start_ns,339.864
segment,cell_area_um2,720.981
segment,core_area_um2,54470.2
segment,die_area_um2,55262.3
segment,excepted_endpoints,0
segment,exceptions,2
segment,hold_slack_ns,0.005585
segment,period_ns,1.176
segment,power_mw,91.255
segment,setup_slack_ns,0.012249
segment,synth_cells,1364
segment,timed_endpoints,19264
segment,wire_length_um,42181.6
tile,bench_workload_end_ns,2261.01
tile,bench_workload_start_ns,78.351
tile,cell_area_um2,2209.6
tile,core_area_um2,3228.6
tile,die_area_um2,3357.13
tile,excepted_endpoints,0
tile,exceptions,18
tile,hold_slack_ns,0.009206
tile,period_ns,1.176
tile,power_mw,6.29573
tile,setup_slack_ns,0.005156
tile,synth_cells,16580
tile,timed_endpoints,8639
tile,wire_length_um,98976.5
