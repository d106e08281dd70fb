name,figure,value
turret_port,bench_head_latency_cycles,7
turret_port,bench_port_rate_pct,100
turret_port,cell_area_um2,3748.46
turret_port,core_area_um2,5831.42
turret_port,die_area_um2,6187.17
turret_port,excepted_endpoints,0
turret_port,exceptions,4
turret_port,hold_slack_ns,0.008161
turret_port,period_ns,1
turret_port,power_mw,4.0044
turret_port,setup_slack_ns,-0.018129
turret_port,synth_cells,22393
turret_port,timed_endpoints,16546
turret_port,wire_length_um,178770
