name,figure,value
turmeric_idr,bench_cycles,53101
turmeric_idr,bench_steps_per_kcycle,1000
turmeric_idr,bench_workload_end_ns,34431
turmeric_idr,bench_workload_start_ns,8809
turmeric_idr,cell_area_um2,6078.66
turmeric_idr,core_area_um2,37246.8
turmeric_idr,die_area_um2,40594.5
turmeric_idr,excepted_endpoints,324
turmeric_idr,exceptions,18
turmeric_idr,hold_slack_ns,0.008714
turmeric_idr,max_delays_ns,1.111
turmeric_idr,period_ns,1.111
turmeric_idr,power_mw,27.539
turmeric_idr,setup_slack_ns,0.180726
turmeric_idr,synth_cells,35078
turmeric_idr,timed_endpoints,32172
turmeric_idr,wire_length_um,405636
turmeric_idr_1ghz,bench_cycles,55388
turmeric_idr_1ghz,bench_steps_per_kcycle,1000
turmeric_idr_1ghz,bench_workload_end_ns,31424
turmeric_idr_1ghz,bench_workload_start_ns,8383
turmeric_idr_1ghz,cell_area_um2,6078.66
turmeric_idr_1ghz,core_area_um2,37246.8
turmeric_idr_1ghz,die_area_um2,40594.5
turmeric_idr_1ghz,excepted_endpoints,324
turmeric_idr_1ghz,exceptions,18
turmeric_idr_1ghz,hold_slack_ns,0.008714
turmeric_idr_1ghz,max_delays_ns,1
turmeric_idr_1ghz,period_ns,1
turmeric_idr_1ghz,power_mw,30.2475
turmeric_idr_1ghz,setup_slack_ns,0.069726
turmeric_idr_1ghz,synth_cells,35078
turmeric_idr_1ghz,timed_endpoints,32172
turmeric_idr_1ghz,wire_length_um,405636
turmeric_idr_1ghz_a1,bench_cycles,55388
turmeric_idr_1ghz_a1,bench_steps_per_kcycle,1000
turmeric_idr_1ghz_a1,bench_workload_end_ns,31424
turmeric_idr_1ghz_a1,bench_workload_start_ns,8383
turmeric_idr_1ghz_a1,cell_area_um2,6078.66
turmeric_idr_1ghz_a1,core_area_um2,37246.8
turmeric_idr_1ghz_a1,die_area_um2,40594.5
turmeric_idr_1ghz_a1,excepted_endpoints,324
turmeric_idr_1ghz_a1,exceptions,18
turmeric_idr_1ghz_a1,hold_slack_ns,0.008058
turmeric_idr_1ghz_a1,max_delays_ns,1
turmeric_idr_1ghz_a1,period_ns,1
turmeric_idr_1ghz_a1,power_mw,30.2539
turmeric_idr_1ghz_a1,setup_slack_ns,0.069724
turmeric_idr_1ghz_a1,synth_cells,35210
turmeric_idr_1ghz_a1,timed_endpoints,32174
turmeric_idr_1ghz_a1,wire_length_um,408190
turmeric_idr_a1,bench_cycles,53101
turmeric_idr_a1,bench_steps_per_kcycle,1000
turmeric_idr_a1,bench_workload_end_ns,34431
turmeric_idr_a1,bench_workload_start_ns,8809
turmeric_idr_a1,cell_area_um2,6078.66
turmeric_idr_a1,core_area_um2,37246.8
turmeric_idr_a1,die_area_um2,40594.5
turmeric_idr_a1,excepted_endpoints,324
turmeric_idr_a1,exceptions,18
turmeric_idr_a1,hold_slack_ns,0.008058
turmeric_idr_a1,max_delays_ns,1.111
turmeric_idr_a1,period_ns,1.111
turmeric_idr_a1,power_mw,27.5449
turmeric_idr_a1,setup_slack_ns,0.136202
turmeric_idr_a1,synth_cells,35210
turmeric_idr_a1,timed_endpoints,32174
turmeric_idr_a1,wire_length_um,408190
