name,figure,value
segment,bench_macs_per_cycle,28
segment,bench_workload_end_ns,2522.52
segment,bench_workload_start_ns,339.864
segment,cell_area_um2,712.904
segment,core_area_um2,52514.3
segment,die_area_um2,53297.5
segment,excepted_endpoints,0
segment,exceptions,2
segment,hold_slack_ns,0.009673
segment,period_ns,1.176
segment,power_mw,80.111
segment,setup_slack_ns,0.079567
segment,synth_cells,1364
segment,timed_endpoints,19264
segment,wire_length_um,35121.7
segment_eco,bench_macs_per_cycle,28
segment_eco,bench_workload_end_ns,2522.52
segment_eco,bench_workload_start_ns,339.864
segment_eco,cell_area_um2,717.453
segment_eco,core_area_um2,52514.3
segment_eco,die_area_um2,53297.5
segment_eco,excepted_endpoints,0
segment_eco,exceptions,2
segment_eco,hold_slack_ns,0.009692
segment_eco,period_ns,1.176
segment_eco,power_mw,80.1191
segment_eco,setup_slack_ns,0.079567
segment_eco,synth_cells,1392
segment_eco,timed_endpoints,19284
segment_eco,wire_length_um,35469.6
segment_s24,bench_macs_per_cycle,24
segment_s24,bench_workload_end_ns,2510.76
segment_s24,bench_workload_start_ns,328.104
segment_s24,cell_area_um2,655.808
segment_s24,core_area_um2,44784.6
segment_s24,die_area_um2,45512
segment_s24,excepted_endpoints,0
segment_s24,exceptions,2
segment_s24,hold_slack_ns,0.005178
segment_s24,period_ns,1.176
segment_s24,power_mw,67.7427
segment_s24,setup_slack_ns,0.073436
segment_s24,synth_cells,1404
segment_s24,timed_endpoints,16720
segment_s24,wire_length_um,31466
segment_s24_eco,bench_macs_per_cycle,24
segment_s24_eco,bench_workload_end_ns,2510.76
segment_s24_eco,bench_workload_start_ns,328.104
segment_s24_eco,cell_area_um2,660.284
segment_s24_eco,core_area_um2,44784.6
segment_s24_eco,die_area_um2,45512
segment_s24_eco,excepted_endpoints,0
segment_s24_eco,exceptions,2
segment_s24_eco,hold_slack_ns,0.004556
segment_s24_eco,period_ns,1.176
segment_s24_eco,power_mw,67.7511
segment_s24_eco,setup_slack_ns,0.032396
segment_s24_eco,synth_cells,1432
segment_s24_eco,timed_endpoints,16740
segment_s24_eco,wire_length_um,31836.5
tile,bench_workload_end_ns,2261.01
tile,bench_workload_start_ns,78.351
tile,cell_area_um2,2109
tile,core_area_um2,3228.6
tile,die_area_um2,3357.13
tile,excepted_endpoints,0
tile,exceptions,18
tile,hold_slack_ns,0.006232
tile,period_ns,1.176
tile,power_mw,5.516
tile,setup_slack_ns,0.005137
tile,synth_cells,16448
tile,timed_endpoints,8639
tile,wire_length_um,90525.2
tile_s24,bench_workload_end_ns,2261.01
tile_s24,bench_workload_start_ns,78.351
tile_s24,cell_area_um2,2109.9
tile_s24,core_area_um2,3191.45
tile_s24,die_area_um2,3316.72
tile_s24,excepted_endpoints,0
tile_s24,exceptions,18
tile_s24,hold_slack_ns,0.008306
tile_s24,period_ns,1.176
tile_s24,power_mw,5.4588
tile_s24,setup_slack_ns,0.005041
tile_s24,synth_cells,16448
tile_s24,timed_endpoints,8639
tile_s24,wire_length_um,86474.6
