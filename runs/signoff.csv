name,figure,value
turret_port,bench_alloc_stuck_max_cycles,309
turret_port,bench_alloc_wait_max_cycles,293
turret_port,bench_drop_credit_cycles,6
turret_port,bench_drop_stream_flits_in_200,200
turret_port,bench_head_latency_cycles,7
turret_port,bench_one_port_flits_in_1000,1000
turret_port,bench_perm_idle_output_cycles,0
turret_port,bench_port_rate_pct,100
turret_port,bench_single_flit_4_ports_in_1000,1000
turret_port,bench_single_flit_8_ports_in_1000,1000
turret_port,bench_twoport_flits_per_cycle,2
turret_port,bench_workload_flits_per_cycle,8
turret_port,cell_area_um2,3906.65
turret_port,core_area_um2,5919.48
turret_port,die_area_um2,6187.17
turret_port,excepted_endpoints,0
turret_port,exceptions,4
turret_port,hold_slack_ns,0.01045
turret_port,period_ns,1
turret_port,power_mw,3.45849
turret_port,setup_slack_ns,0.004096
turret_port,synth_cells,23694
turret_port,timed_endpoints,16620
turret_port,wire_length_um,194089
turret_rip,bench_head_latency_cycles,7
turret_rip,bench_port_rate_pct,100
turret_rip,cell_area_um2,4781.76
turret_rip,core_area_um2,81240.1
turret_rip,die_area_um2,81861.2
turret_rip,excepted_endpoints,0
turret_rip,exceptions,4
turret_rip,hold_slack_ns,0.01122
turret_rip,period_ns,1
turret_rip,power_mw,49.5114
turret_rip,setup_slack_ns,0.001546
turret_rip,synth_cells,26974
turret_rip,timed_endpoints,19770
turret_rip,wire_length_um,1.07654e+06
