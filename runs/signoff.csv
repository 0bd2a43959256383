name,figure,value
jodhpur_rtu,bench_loop_cycles_per_node,18
jodhpur_rtu,bench_nodes_per_cycle,3.976
jodhpur_rtu,bench_virus_nodes_per_cycle,3.995
jodhpur_rtu,bench_virus_window_end_ns,4280.6
jodhpur_rtu,bench_virus_window_start_ns,2614.1
jodhpur_rtu,cell_area_um2,8218.43
jodhpur_rtu,core_area_um2,148164
jodhpur_rtu,die_area_um2,149832
jodhpur_rtu,excepted_endpoints,2412
jodhpur_rtu,exceptions,12
jodhpur_rtu,hold_slack_ns,0.000858
jodhpur_rtu,max_delays_ns,12.361
jodhpur_rtu,period_ns,1.111
jodhpur_rtu,power_mw,419.688
jodhpur_rtu,setup_slack_ns,0.020031
jodhpur_rtu,synth_cells,33994
jodhpur_rtu,timed_endpoints,46842
jodhpur_rtu,wire_length_um,743681
rtu_partition,bench_loop_cycles_per_node,18
rtu_partition,bench_nodes_per_cycle,3.976
rtu_partition,bench_virus_nodes_per_cycle,3.995
rtu_partition,bench_virus_window_end_ns,4280.6
rtu_partition,bench_virus_window_start_ns,2614.1
rtu_partition,cell_area_um2,14513.1
rtu_partition,core_area_um2,25413
rtu_partition,die_area_um2,26828.6
rtu_partition,excepted_endpoints,0
rtu_partition,exceptions,2
rtu_partition,hold_slack_ns,0.002904
rtu_partition,period_ns,1.111
rtu_partition,power_mw,93.1941
rtu_partition,setup_slack_ns,0.014119
rtu_partition,synth_cells,92500
rtu_partition,timed_endpoints,53526
rtu_partition,wire_length_um,543479
