name,figure,value
dnr_tile,bench_idle_from_ns,1639
dnr_tile,bench_idle_to_ns,20498
dnr_tile,bench_lanes,2
dnr_tile,bench_quarter_from_ns,161033
dnr_tile,bench_quarter_to_ns,321456
dnr_tile,bench_tile_cycles,42496
dnr_tile,bench_workload_from_ns,2421
dnr_tile,bench_workload_to_ns,82569
dnr_tile,cell_area_um2,19306.3
dnr_tile,core_area_um2,66430.1
dnr_tile,die_area_um2,69616.7
dnr_tile,excepted_endpoints,155
dnr_tile,exceptions,10
dnr_tile,hold_slack_ns,0.005101
dnr_tile,max_delays_ns,0.943
dnr_tile,period_ns,0.943
dnr_tile,power_mw,59.0663
dnr_tile,setup_slack_ns,0.022214
dnr_tile,synth_cells,113952
dnr_tile,tile_cycle_margin,1504
dnr_tile,timed_endpoints,107967
dnr_tile,wire_length_um,1.23772e+06
dnr_tile4,bench_idle_from_ns,1639
dnr_tile4,bench_idle_to_ns,20498
dnr_tile4,bench_lanes,4
dnr_tile4,bench_quarter_from_ns,85125
dnr_tile4,bench_quarter_to_ns,169641
dnr_tile4,bench_tile_cycles,22360
dnr_tile4,bench_workload_from_ns,2421
dnr_tile4,bench_workload_to_ns,44592
dnr_tile4,cell_area_um2,24919.2
dnr_tile4,core_area_um2,75163.4
dnr_tile4,die_area_um2,78550.6
dnr_tile4,excepted_endpoints,155
dnr_tile4,exceptions,10
dnr_tile4,hold_slack_ns,0.00919
dnr_tile4,max_delays_ns,0.943
dnr_tile4,period_ns,0.943
dnr_tile4,power_mw,71.4078
dnr_tile4,setup_slack_ns,0.018524
dnr_tile4,synth_cells,145966
dnr_tile4,tile_cycle_margin,1640
dnr_tile4,timed_endpoints,135455
dnr_tile4,wire_length_um,1.72816e+06
dnr_tile4_eco,bench_idle_from_ns,1639
dnr_tile4_eco,bench_idle_to_ns,20498
dnr_tile4_eco,bench_lanes,4
dnr_tile4_eco,bench_quarter_from_ns,85125
dnr_tile4_eco,bench_quarter_to_ns,169641
dnr_tile4_eco,bench_tile_cycles,22361
dnr_tile4_eco,bench_workload_from_ns,21682
dnr_tile4_eco,bench_workload_to_ns,63855
dnr_tile4_eco,cell_area_um2,25107.3
dnr_tile4_eco,core_area_um2,75163.4
dnr_tile4_eco,die_area_um2,78550.6
dnr_tile4_eco,excepted_endpoints,155
dnr_tile4_eco,exceptions,10
dnr_tile4_eco,hold_slack_ns,0.009144
dnr_tile4_eco,max_delays_ns,0.943
dnr_tile4_eco,period_ns,0.943
dnr_tile4_eco,power_mw,71.4084
dnr_tile4_eco,setup_slack_ns,0.01896
dnr_tile4_eco,synth_cells,146128
dnr_tile4_eco,tile_cycle_margin,1639
dnr_tile4_eco,timed_endpoints,135453
dnr_tile4_eco,wire_length_um,1.73321e+06
dnr_tile_eco,bench_idle_from_ns,1639
dnr_tile_eco,bench_idle_to_ns,20498
dnr_tile_eco,bench_lanes,2
dnr_tile_eco,bench_quarter_from_ns,161033
dnr_tile_eco,bench_quarter_to_ns,321456
dnr_tile_eco,bench_tile_cycles,42497
dnr_tile_eco,bench_workload_from_ns,40670
dnr_tile_eco,bench_workload_to_ns,120820
dnr_tile_eco,cell_area_um2,19457.4
dnr_tile_eco,core_area_um2,66430.1
dnr_tile_eco,die_area_um2,69616.7
dnr_tile_eco,excepted_endpoints,155
dnr_tile_eco,exceptions,10
dnr_tile_eco,hold_slack_ns,0.005119
dnr_tile_eco,max_delays_ns,0.943
dnr_tile_eco,period_ns,0.943
dnr_tile_eco,power_mw,59.0696
dnr_tile_eco,setup_slack_ns,0.022253
dnr_tile_eco,synth_cells,113815
dnr_tile_eco,tile_cycle_margin,1503
dnr_tile_eco,timed_endpoints,107965
dnr_tile_eco,wire_length_um,1.24159e+06
