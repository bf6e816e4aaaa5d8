name,figure,value
prion_agg,bench_latency_cycles,10
prion_agg,bench_payload_gbps,102.4
prion_agg,bench_workload_from_ns,736.8
prion_agg,bench_workload_to_ns,8246.8
prion_agg,cell_area_um2,10666.6
prion_agg,core_area_um2,56529.6
prion_agg,die_area_um2,56687
prion_agg,excepted_endpoints,2362
prion_agg,exceptions,12
prion_agg,hold_slack_ns,0.010056
prion_agg,max_delays_ns,16.5
prion_agg,period_ns,1.25
prion_agg,power_mw,82.1013
prion_agg,setup_slack_ns,0.035126
prion_agg,synth_cells,72392
prion_agg,timed_endpoints,51620
prion_agg,wire_length_um,719811
