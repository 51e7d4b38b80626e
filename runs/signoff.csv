name,figure,value
alioth_anc,bench_idle_end_ns,213347
alioth_anc,bench_idle_start_ns,58196
alioth_anc,bench_plan_cycles,16
alioth_anc,bench_workload_end_ns,362312
alioth_anc,bench_workload_start_ns,51731
alioth_anc,cell_area_um2,520339
alioth_anc,core_area_um2,6.35984e+06
alioth_anc,die_area_um2,6.46785e+06
alioth_anc,excepted_endpoints,33550
alioth_anc,exceptions,9
alioth_anc,hold_slack_ns,0.122829
alioth_anc,max_delays_ns,65.968
alioth_anc,period_ns,12.5
alioth_anc,power_mw,40.979
alioth_anc,setup_slack_ns,0.72826
alioth_anc,synth_cells,35104
alioth_anc,timed_endpoints,44646
alioth_anc,wire_length_um,3.70056e+06
alioth_anc_eco,bench_idle_end_ns,213347
alioth_anc_eco,bench_idle_start_ns,58196
alioth_anc_eco,bench_plan_cycles,16
alioth_anc_eco,bench_workload_end_ns,362312
alioth_anc_eco,bench_workload_start_ns,51731
alioth_anc_eco,cell_area_um2,520574
alioth_anc_eco,core_area_um2,6.35984e+06
alioth_anc_eco,die_area_um2,6.46785e+06
alioth_anc_eco,excepted_endpoints,33550
alioth_anc_eco,exceptions,9
alioth_anc_eco,hold_slack_ns,0.122829
alioth_anc_eco,max_delays_ns,65.468
alioth_anc_eco,period_ns,12
alioth_anc_eco,power_mw,41.3552
alioth_anc_eco,setup_slack_ns,0.356382
alioth_anc_eco,synth_cells,35104
alioth_anc_eco,timed_endpoints,44646
alioth_anc_eco,wire_length_um,3.70227e+06
