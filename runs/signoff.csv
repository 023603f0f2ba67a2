name,figure,value
butterwort,bench_layer_hits_per_bin,19.01
butterwort,bench_records_dropped,0
butterwort,bench_records_per_bin,20
butterwort,bench_trigger_latency_cycles,24
butterwort,cell_area_um2,811028
butterwort,core_area_um2,4.4627e+06
butterwort,die_area_um2,8.0656e+06
butterwort,excepted_endpoints,2216
butterwort,exceptions,24
butterwort,hold_slack_ns,0.075721
butterwort,max_delays_ns,8
butterwort,period_ns,8.696
butterwort,power_mw,43.2169
butterwort,setup_slack_ns,0.14715
butterwort,synth_cells,40832
butterwort,timed_endpoints,53924
butterwort,wire_length_um,2.73967e+06
