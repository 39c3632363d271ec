name,figure,value
turmeric_idr,bench_cycles,53101
turmeric_idr,bench_steps_per_kcycle,1000
turmeric_idr,bench_workload_end_ns,34431
turmeric_idr,bench_workload_start_ns,8809
turmeric_idr,cell_area_um2,6070.97
turmeric_idr,core_area_um2,37246.8
turmeric_idr,die_area_um2,40594.5
turmeric_idr,excepted_endpoints,324
turmeric_idr,exceptions,18
turmeric_idr,hold_slack_ns,0.007921
turmeric_idr,max_delays_ns,1.111
turmeric_idr,period_ns,1.111
turmeric_idr,power_mw,55.2962
turmeric_idr,setup_slack_ns,0.094869
turmeric_idr,synth_cells,34907
turmeric_idr,timed_endpoints,32214
turmeric_idr,wire_length_um,419851
turmeric_idr_a1,bench_cycles,53101
turmeric_idr_a1,bench_steps_per_kcycle,1000
turmeric_idr_a1,bench_workload_end_ns,34431
turmeric_idr_a1,bench_workload_start_ns,8809
turmeric_idr_a1,cell_area_um2,6070.97
turmeric_idr_a1,core_area_um2,37246.8
turmeric_idr_a1,die_area_um2,40594.5
turmeric_idr_a1,excepted_endpoints,324
turmeric_idr_a1,exceptions,18
turmeric_idr_a1,hold_slack_ns,0.007769
turmeric_idr_a1,max_delays_ns,1.111
turmeric_idr_a1,period_ns,1.111
turmeric_idr_a1,power_mw,55.3025
turmeric_idr_a1,setup_slack_ns,0.094406
turmeric_idr_a1,synth_cells,35251
turmeric_idr_a1,timed_endpoints,32216
turmeric_idr_a1,wire_length_um,422682
