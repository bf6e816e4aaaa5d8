name,figure,value
prion_agg,bench_latency_cycles,10
prion_agg,bench_payload_gbps,102.4
prion_agg,bench_workload_from_ns,745.6
prion_agg,bench_workload_to_ns,8255.6
prion_agg,cell_area_um2,10728.4
prion_agg,core_area_um2,56529.6
prion_agg,die_area_um2,56687
prion_agg,excepted_endpoints,2364
prion_agg,exceptions,10
prion_agg,hold_slack_ns,0.008549
prion_agg,max_delays_ns,6.25
prion_agg,period_ns,1.25
prion_agg,power_mw,82.0588
prion_agg,setup_slack_ns,0.025716
prion_agg,synth_cells,72273
prion_agg,timed_endpoints,51640
prion_agg,wire_length_um,718978
