name,figure,value
herat_sar,bench_idle_end_ns,141412
herat_sar,bench_idle_start_ns,121418
herat_sar,bench_load_end_ns,76835.9
herat_sar,bench_load_start_ns,20833.1
herat_sar,bench_pdu_latency_cycles,11
herat_sar,bench_segment_cycles,34
herat_sar,cell_area_um2,721189
herat_sar,core_area_um2,6.88289e+06
herat_sar,die_area_um2,6.99659e+06
herat_sar,excepted_endpoints,2458
herat_sar,exceptions,19
herat_sar,hold_slack_ns,0.064868
herat_sar,max_delays_ns,13.333
herat_sar,period_ns,13.333
herat_sar,power_mw,179.069
herat_sar,setup_slack_ns,0.345
herat_sar,synth_cells,55916
herat_sar,timed_endpoints,41213
herat_sar,wire_length_um,4.27152e+06
herat_sar_eco,bench_idle_end_ns,141412
herat_sar_eco,bench_idle_start_ns,121418
herat_sar_eco,bench_load_end_ns,76835.9
herat_sar_eco,bench_load_start_ns,20833.1
herat_sar_eco,bench_pdu_latency_cycles,11
herat_sar_eco,bench_segment_cycles,34
herat_sar_eco,cell_area_um2,727823
herat_sar_eco,core_area_um2,6.88289e+06
herat_sar_eco,die_area_um2,6.99659e+06
herat_sar_eco,excepted_endpoints,2458
herat_sar_eco,exceptions,19
herat_sar_eco,hold_slack_ns,0.053739
herat_sar_eco,max_delays_ns,13.333
herat_sar_eco,period_ns,13.333
herat_sar_eco,power_mw,179.886
herat_sar_eco,setup_slack_ns,0.133188
herat_sar_eco,synth_cells,55806
herat_sar_eco,timed_endpoints,41204
herat_sar_eco,wire_length_um,4.31357e+06
