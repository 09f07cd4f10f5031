name,figure,value
fru,bench_latency_max_cycles,10
fru,bench_partials_per_kcycle,1346
fru,cell_area_um2,8436.18
fru,core_area_um2,25614.1
fru,die_area_um2,27123.9
fru,excepted_endpoints,0
fru,exceptions,1
fru,hold_slack_ns,0.009279
fru,period_ns,0.943
fru,power_mw,58.1683
fru,setup_slack_ns,0.035924
fru,synth_cells,39629
fru,timed_endpoints,63086
fru,wire_length_um,633066
fru_1200,bench_egress_flits_per_kcycle,1000
fru_1200,bench_latency_max_cycles,10
fru_1200,bench_partials_per_kcycle,1346
fru_1200,cell_area_um2,8406.96
fru_1200,core_area_um2,25614.1
fru_1200,die_area_um2,27123.9
fru_1200,excepted_endpoints,0
fru_1200,exceptions,1
fru_1200,hold_slack_ns,0.012428
fru_1200,period_ns,0.833
fru_1200,power_mw,65.2356
fru_1200,setup_slack_ns,0.02626
fru_1200,synth_cells,38860
fru_1200,timed_endpoints,63096
fru_1200,wire_length_um,605516
fru_2k,bench_capacity_unmerged,0
fru_2k,bench_egress_flits_per_kcycle,1000
fru_2k,bench_latency_max_cycles,10
fru_2k,bench_partials_per_kcycle,1392
fru_2k,cell_area_um2,8614.61
fru_2k,core_area_um2,34245.5
fru_2k,die_area_um2,36100.5
fru_2k,excepted_endpoints,0
fru_2k,exceptions,1
fru_2k,hold_slack_ns,0.008801
fru_2k,period_ns,0.943
fru_2k,power_mw,77.1656
fru_2k,setup_slack_ns,0.070739
fru_2k,synth_cells,40012
fru_2k,timed_endpoints,64405
fru_2k,wire_length_um,737185
fru_compact,bench_egress_flits_per_kcycle,1000
fru_compact,bench_latency_max_cycles,10
fru_compact,bench_partials_per_kcycle,1346
fru_compact,cell_area_um2,8412.18
fru_compact,core_area_um2,21695
fru_compact,die_area_um2,23048.1
fru_compact,excepted_endpoints,0
fru_compact,exceptions,1
fru_compact,hold_slack_ns,0.009297
fru_compact,period_ns,0.943
fru_compact,power_mw,58.2853
fru_compact,setup_slack_ns,0.041273
fru_compact,synth_cells,39497
fru_compact,timed_endpoints,63096
fru_compact,wire_length_um,634354
fru_eco1,bench_egress_flits_per_kcycle,1000
fru_eco1,bench_latency_max_cycles,10
fru_eco1,bench_partials_per_kcycle,1346
fru_eco1,cell_area_um2,8436.18
fru_eco1,core_area_um2,25614.1
fru_eco1,die_area_um2,27123.9
fru_eco1,excepted_endpoints,0
fru_eco1,exceptions,1
fru_eco1,hold_slack_ns,0.009238
fru_eco1,period_ns,0.943
fru_eco1,power_mw,58.1704
fru_eco1,setup_slack_ns,0.035709
fru_eco1,synth_cells,39497
fru_eco1,timed_endpoints,63096
fru_eco1,wire_length_um,633653
