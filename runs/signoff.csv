name,figure,value
lonato_rvr,bench_recovered_gate_cycles,84.13
lonato_rvr,bench_single_trip_gate_cycles,32
lonato_rvr,bench_single_trip_latency_cycles,43
lonato_rvr,bench_stall_latency_cycles,43
lonato_rvr,cell_area_um2,3.01786e+06
lonato_rvr,core_area_um2,5.34811e+06
lonato_rvr,die_area_um2,5.44925e+06
lonato_rvr,excepted_endpoints,16
lonato_rvr,exceptions,11
lonato_rvr,hold_slack_ns,0.052525
lonato_rvr,max_delays_ns,9.6
lonato_rvr,period_ns,6.4516
lonato_rvr,power_mw,120.34
lonato_rvr,setup_slack_ns,0.312499
lonato_rvr,synth_cells,169996
lonato_rvr,timed_endpoints,80251
lonato_rvr,wire_length_um,8.37209e+06
lonato_rvr_compact,bench_recovered_gate_cycles,89.5
lonato_rvr_compact,bench_single_trip_gate_cycles,32
lonato_rvr_compact,bench_single_trip_latency_cycles,43
lonato_rvr_compact,bench_stall_latency_cycles,43
lonato_rvr_compact,cell_area_um2,2.98797e+06
lonato_rvr_compact,core_area_um2,4.80398e+06
lonato_rvr_compact,die_area_um2,4.89989e+06
lonato_rvr_compact,excepted_endpoints,16
lonato_rvr_compact,exceptions,11
lonato_rvr_compact,hold_slack_ns,0.028367
lonato_rvr_compact,max_delays_ns,9.6
lonato_rvr_compact,period_ns,6.4516
lonato_rvr_compact,power_mw,151.431
lonato_rvr_compact,setup_slack_ns,0.271211
lonato_rvr_compact,synth_cells,168258
lonato_rvr_compact,timed_endpoints,80550
lonato_rvr_compact,wire_length_um,7.75561e+06
lonato_rvr_eco1,bench_recovered_gate_cycles,84.13
lonato_rvr_eco1,bench_single_trip_gate_cycles,32
lonato_rvr_eco1,bench_single_trip_latency_cycles,43
lonato_rvr_eco1,bench_stall_latency_cycles,43
lonato_rvr_eco1,cell_area_um2,3.02016e+06
lonato_rvr_eco1,core_area_um2,5.34811e+06
lonato_rvr_eco1,die_area_um2,5.44925e+06
lonato_rvr_eco1,excepted_endpoints,16
lonato_rvr_eco1,exceptions,11
lonato_rvr_eco1,hold_slack_ns,0.052524
lonato_rvr_eco1,max_delays_ns,9.6
lonato_rvr_eco1,period_ns,6.4516
lonato_rvr_eco1,power_mw,120.418
lonato_rvr_eco1,setup_slack_ns,0.312499
lonato_rvr_eco1,synth_cells,171935
lonato_rvr_eco1,timed_endpoints,80336
lonato_rvr_eco1,wire_length_um,8.38567e+06
lonato_rvr_eco2,bench_recovered_gate_cycles,84.13
lonato_rvr_eco2,bench_single_trip_gate_cycles,32
lonato_rvr_eco2,bench_single_trip_latency_cycles,43
lonato_rvr_eco2,bench_stall_latency_cycles,43
lonato_rvr_eco2,cell_area_um2,3.02016e+06
lonato_rvr_eco2,core_area_um2,5.34811e+06
lonato_rvr_eco2,die_area_um2,5.44925e+06
lonato_rvr_eco2,excepted_endpoints,16
lonato_rvr_eco2,exceptions,11
lonato_rvr_eco2,hold_slack_ns,0.052524
lonato_rvr_eco2,max_delays_ns,9.6
lonato_rvr_eco2,period_ns,6.4516
lonato_rvr_eco2,power_mw,120.418
lonato_rvr_eco2,setup_slack_ns,0.312499
lonato_rvr_eco2,synth_cells,171955
lonato_rvr_eco2,timed_endpoints,80572
lonato_rvr_eco2,wire_length_um,8.38621e+06
