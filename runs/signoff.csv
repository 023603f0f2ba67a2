name,figure,value
butterwort,bench_layer_hits_per_bin,19
butterwort,bench_records_dropped,0
butterwort,bench_records_per_bin,20
butterwort,bench_trigger_latency_cycles,28
butterwort,cell_area_um2,857415
butterwort,core_area_um2,4.4627e+06
butterwort,die_area_um2,8.0656e+06
butterwort,excepted_endpoints,2292
butterwort,exceptions,23
butterwort,hold_slack_ns,-0.010039
butterwort,max_delays_ns,8
butterwort,period_ns,8.696
butterwort,power_mw,55.5596
butterwort,setup_slack_ns,-0.109671
butterwort,synth_cells,40519
butterwort,timed_endpoints,53849
butterwort,wire_length_um,2.80483e+06
