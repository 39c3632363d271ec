name,figure,value
turmeric_idr,bench_cycles,53101
turmeric_idr,bench_steps_per_kcycle,1000
turmeric_idr,bench_workload_end_ns,34431
turmeric_idr,bench_workload_start_ns,8809
turmeric_idr,cell_area_um2,6232.75
turmeric_idr,core_area_um2,38847.2
turmeric_idr,die_area_um2,40577.5
turmeric_idr,excepted_endpoints,324
turmeric_idr,exceptions,18
turmeric_idr,hold_slack_ns,0.01283
turmeric_idr,max_delays_ns,1.111
turmeric_idr,period_ns,1.111
turmeric_idr,power_mw,54.981
turmeric_idr,setup_slack_ns,0.095605
turmeric_idr,synth_cells,34907
turmeric_idr,timed_endpoints,32228
turmeric_idr,wire_length_um,400119
