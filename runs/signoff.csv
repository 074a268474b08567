name,figure,value
lonato_rvr,bench_recovered_gate_cycles,84.13
lonato_rvr,bench_single_trip_gate_cycles,32
lonato_rvr,bench_single_trip_latency_cycles,43
lonato_rvr,bench_stall_latency_cycles,43
lonato_rvr,cell_area_um2,2.95367e+06
lonato_rvr,core_area_um2,5.34811e+06
lonato_rvr,die_area_um2,5.44925e+06
lonato_rvr,excepted_endpoints,16
lonato_rvr,exceptions,11
lonato_rvr,hold_slack_ns,0.037625
lonato_rvr,max_delays_ns,9.6
lonato_rvr,period_ns,6.4516
lonato_rvr,power_mw,117.663
lonato_rvr,setup_slack_ns,0.298089
lonato_rvr,synth_cells,169996
lonato_rvr,timed_endpoints,80251
lonato_rvr,wire_length_um,8.39757e+06
