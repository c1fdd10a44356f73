name,figure,value
ldpc_cluster,bench_cycles_per_position,32
ldpc_cluster,bench_workload_end_ns,2938.5
ldpc_cluster,bench_workload_start_ns,762.5
ldpc_cluster,cell_area_um2,3118.66
ldpc_cluster,core_area_um2,155636
ldpc_cluster,die_area_um2,157431
ldpc_cluster,excepted_endpoints,20
ldpc_cluster,exceptions,10
ldpc_cluster,hold_slack_ns,0.004996
ldpc_cluster,max_delays_ns,1
ldpc_cluster,multicycles,3
ldpc_cluster,period_ns,1
ldpc_cluster,power_mw,325.385
ldpc_cluster,setup_slack_ns,0.073711
ldpc_cluster,synth_cells,13081
ldpc_cluster,timed_endpoints,23380
ldpc_cluster,wire_length_um,583417
ldpc_engine,bench_cycles_per_position,32
ldpc_engine,bench_workload_end_ns,2938.5
ldpc_engine,bench_workload_start_ns,762.5
ldpc_engine,cell_area_um2,7697.1
ldpc_engine,core_area_um2,23956.7
ldpc_engine,die_area_um2,24690.4
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,4
ldpc_engine,hold_slack_ns,0.007473
ldpc_engine,period_ns,1
ldpc_engine,power_mw,76.7669
ldpc_engine,setup_slack_ns,0.042518
ldpc_engine,synth_cells,37324
ldpc_engine,timed_endpoints,52000
ldpc_engine,wire_length_um,476068
