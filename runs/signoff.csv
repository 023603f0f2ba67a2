name,figure,value
butterwort,bench_layer_hits_per_bin,19.01
butterwort,bench_records_dropped,0
butterwort,bench_records_per_bin,20
butterwort,bench_trigger_latency_cycles,24
butterwort,cell_area_um2,791347
butterwort,core_area_um2,4.4627e+06
butterwort,die_area_um2,8.0656e+06
butterwort,excepted_endpoints,2284
butterwort,exceptions,24
butterwort,hold_slack_ns,0.078014
butterwort,max_delays_ns,8
butterwort,period_ns,8.696
butterwort,power_mw,39.6912
butterwort,setup_slack_ns,0.145762
butterwort,synth_cells,41468
butterwort,timed_endpoints,54049
butterwort,wire_length_um,2.96242e+06
