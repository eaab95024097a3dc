name,figure,value
catmint_fru,bench_cycles_per_kilobeat,1000
catmint_fru,bench_cycles_per_kilofragment,2000
catmint_fru,bench_workload_window_end_ns,6108
catmint_fru,bench_workload_window_start_ns,1220
catmint_fru,cell_area_um2,16681.9
catmint_fru,core_area_um2,67735.2
catmint_fru,die_area_um2,70585.9
catmint_fru,excepted_endpoints,4614
catmint_fru,exceptions,16
catmint_fru,hold_slack_ns,0.002165
catmint_fru,max_delays_ns,1.111
catmint_fru,period_ns,1.111
catmint_fru,power_mw,98.49
catmint_fru,setup_slack_ns,0.057056
catmint_fru,synth_cells,87763
catmint_fru,timed_endpoints,108322
catmint_fru,wire_length_um,1.34185e+06
catmint_fru_1ghz,bench_cycles_per_kilobeat,1000
catmint_fru_1ghz,bench_cycles_per_kilofragment,2000
catmint_fru_1ghz,bench_workload_window_end_ns,5498
catmint_fru_1ghz,bench_workload_window_start_ns,1099
catmint_fru_1ghz,cell_area_um2,16556.2
catmint_fru_1ghz,core_area_um2,67735.2
catmint_fru_1ghz,die_area_um2,70585.9
catmint_fru_1ghz,excepted_endpoints,4774
catmint_fru_1ghz,exceptions,16
catmint_fru_1ghz,hold_slack_ns,0.003154
catmint_fru_1ghz,max_delays_ns,1
catmint_fru_1ghz,period_ns,1
catmint_fru_1ghz,power_mw,103.914
catmint_fru_1ghz,setup_slack_ns,0.036399
catmint_fru_1ghz,synth_cells,87898
catmint_fru_1ghz,timed_endpoints,108490
catmint_fru_1ghz,wire_length_um,1.2875e+06
catmint_fru_eco1,bench_cycles_per_kilobeat,1000
catmint_fru_eco1,bench_cycles_per_kilofragment,2000
catmint_fru_eco1,bench_workload_window_end_ns,6108
catmint_fru_eco1,bench_workload_window_start_ns,1220
catmint_fru_eco1,cell_area_um2,16773.2
catmint_fru_eco1,core_area_um2,67735.2
catmint_fru_eco1,die_area_um2,70585.9
catmint_fru_eco1,excepted_endpoints,4774
catmint_fru_eco1,exceptions,16
catmint_fru_eco1,hold_slack_ns,0.002165
catmint_fru_eco1,max_delays_ns,1.111
catmint_fru_eco1,period_ns,1.111
catmint_fru_eco1,power_mw,98.5089
catmint_fru_eco1,setup_slack_ns,0.035725
catmint_fru_eco1,synth_cells,87671
catmint_fru_eco1,timed_endpoints,108490
catmint_fru_eco1,wire_length_um,1.35673e+06
catmint_fru_rev2,bench_cycles_per_kilobeat,1000
catmint_fru_rev2,bench_cycles_per_kilofragment,2000
catmint_fru_rev2,bench_workload_window_end_ns,6107
catmint_fru_rev2,bench_workload_window_start_ns,1220
catmint_fru_rev2,cell_area_um2,24770.1
catmint_fru_rev2,core_area_um2,67735.2
catmint_fru_rev2,die_area_um2,70585.9
catmint_fru_rev2,excepted_endpoints,4841
catmint_fru_rev2,exceptions,16
catmint_fru_rev2,hold_slack_ns,0.011724
catmint_fru_rev2,max_delays_ns,1.111
catmint_fru_rev2,period_ns,1.111
catmint_fru_rev2,power_mw,100.754
catmint_fru_rev2,setup_slack_ns,0.045751
catmint_fru_rev2,synth_cells,119207
catmint_fru_rev2,timed_endpoints,171110
catmint_fru_rev2,wire_length_um,1.58417e+06
catmint_fru_rev2_1ghz,bench_cycles_per_kilobeat,1000
catmint_fru_rev2_1ghz,bench_cycles_per_kilofragment,2000
catmint_fru_rev2_1ghz,bench_workload_window_end_ns,5497
catmint_fru_rev2_1ghz,bench_workload_window_start_ns,1099
catmint_fru_rev2_1ghz,cell_area_um2,24792.2
catmint_fru_rev2_1ghz,core_area_um2,67735.2
catmint_fru_rev2_1ghz,die_area_um2,70585.9
catmint_fru_rev2_1ghz,excepted_endpoints,4840
catmint_fru_rev2_1ghz,exceptions,16
catmint_fru_rev2_1ghz,hold_slack_ns,0.009122
catmint_fru_rev2_1ghz,max_delays_ns,1
catmint_fru_rev2_1ghz,period_ns,1
catmint_fru_rev2_1ghz,power_mw,108.163
catmint_fru_rev2_1ghz,setup_slack_ns,0.018031
catmint_fru_rev2_1ghz,synth_cells,116147
catmint_fru_rev2_1ghz,timed_endpoints,171110
catmint_fru_rev2_1ghz,wire_length_um,1.59437e+06
