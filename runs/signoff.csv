name,figure,value
ldpc_engine,bench_cycles_per_position,32
ldpc_engine,bench_workload_end_ns,2938.5
ldpc_engine,bench_workload_start_ns,762.5
ldpc_engine,cell_area_um2,7699.2
ldpc_engine,core_area_um2,24721.3
ldpc_engine,die_area_um2,25461.9
ldpc_engine,excepted_endpoints,0
ldpc_engine,exceptions,4
ldpc_engine,hold_slack_ns,0.006619
ldpc_engine,period_ns,1
ldpc_engine,power_mw,76.3725
ldpc_engine,setup_slack_ns,0.057798
ldpc_engine,synth_cells,37104
ldpc_engine,timed_endpoints,51880
ldpc_engine,wire_length_um,464196
