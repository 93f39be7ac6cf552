name,figure,value
bdu,bench_monitor_latency_p0_cycles,16
bdu,bench_pair_interval_cycles,2
bdu,bench_pair_latency_cycles,16
bdu,bench_pairs_accepted,32768
bdu,bench_stall_cycles,0
bdu,cell_area_um2,102708
bdu,core_area_um2,7.03342e+06
bdu,die_area_um2,7.08946e+06
bdu,excepted_endpoints,318
bdu,exceptions,12
bdu,hold_slack_ns,0.072003
bdu,max_delays_ns,28
bdu,period_ns,8
bdu,power_mw,258.441
bdu,setup_slack_ns,0.504185
bdu,synth_cells,3167
bdu,timed_endpoints,7940
bdu,wire_length_um,346606
bdu_eco,bench_monitor_latency_p0_cycles,16
bdu_eco,bench_pair_interval_cycles,2
bdu_eco,bench_pair_latency_cycles,16
bdu_eco,bench_pairs_accepted,32768
bdu_eco,bench_stall_cycles,0
bdu_eco,cell_area_um2,102733
bdu_eco,core_area_um2,7.03342e+06
bdu_eco,die_area_um2,7.08946e+06
bdu_eco,excepted_endpoints,318
bdu_eco,exceptions,12
bdu_eco,hold_slack_ns,0.072109
bdu_eco,max_delays_ns,28
bdu_eco,period_ns,8
bdu_eco,power_mw,258.441
bdu_eco,setup_slack_ns,0.295013
bdu_eco,synth_cells,3171
bdu_eco,timed_endpoints,7940
bdu_eco,wire_length_um,347656
bdu_fast,bench_monitor_latency_p0_cycles,16
bdu_fast,bench_pair_interval_cycles,2
bdu_fast,bench_pair_latency_cycles,16
bdu_fast,bench_pairs_accepted,32768
bdu_fast,bench_stall_cycles,0
bdu_fast,cell_area_um2,103611
bdu_fast,core_area_um2,7.03342e+06
bdu_fast,die_area_um2,7.08946e+06
bdu_fast,excepted_endpoints,318
bdu_fast,exceptions,12
bdu_fast,hold_slack_ns,0.084015
bdu_fast,max_delays_ns,27.27
bdu_fast,period_ns,7.27
bdu_fast,power_mw,287.301
bdu_fast,setup_slack_ns,0.214615
bdu_fast,synth_cells,3164
bdu_fast,timed_endpoints,7928
bdu_fast,wire_length_um,342933
bdu_metal_eco,bench_monitor_latency_p0_cycles,16
bdu_metal_eco,bench_pair_interval_cycles,2
bdu_metal_eco,bench_pair_latency_cycles,16
bdu_metal_eco,bench_pairs_accepted,32768
bdu_metal_eco,bench_stall_cycles,0
bdu_metal_eco,cell_area_um2,104976
bdu_metal_eco,core_area_um2,7.03342e+06
bdu_metal_eco,die_area_um2,7.08946e+06
bdu_metal_eco,excepted_endpoints,318
bdu_metal_eco,exceptions,12
bdu_metal_eco,hold_slack_ns,0.072239
bdu_metal_eco,max_delays_ns,28
bdu_metal_eco,period_ns,8
bdu_metal_eco,power_mw,258.486
bdu_metal_eco,setup_slack_ns,0.288361
bdu_metal_eco,synth_cells,3181
bdu_metal_eco,timed_endpoints,7940
bdu_metal_eco,wire_length_um,351814
bdu_slice,bench_monitor_latency_p0_cycles,16
bdu_slice,bench_pair_interval_cycles,2
bdu_slice,bench_pair_latency_cycles,16
bdu_slice,bench_pairs_accepted,32768
bdu_slice,bench_stall_cycles,0
bdu_slice,cell_area_um2,668949
bdu_slice,core_area_um2,1.58537e+06
bdu_slice,die_area_um2,1.60054e+06
bdu_slice,excepted_endpoints,8
bdu_slice,exceptions,6
bdu_slice,hold_slack_ns,0.074294
bdu_slice,max_delays_ns,4
bdu_slice,period_ns,8
bdu_slice,power_mw,63.206
bdu_slice,setup_slack_ns,0.087685
bdu_slice,synth_cells,37520
bdu_slice,timed_endpoints,28030
bdu_slice,wire_length_um,2.2261e+06
bdu_slice_fast,bench_monitor_latency_p0_cycles,16
bdu_slice_fast,bench_pair_interval_cycles,2
bdu_slice_fast,bench_pair_latency_cycles,16
bdu_slice_fast,bench_pairs_accepted,32768
bdu_slice_fast,bench_stall_cycles,0
bdu_slice_fast,cell_area_um2,708904
bdu_slice_fast,core_area_um2,1.58537e+06
bdu_slice_fast,die_area_um2,1.60054e+06
bdu_slice_fast,excepted_endpoints,8
bdu_slice_fast,exceptions,6
bdu_slice_fast,hold_slack_ns,0.080997
bdu_slice_fast,max_delays_ns,4
bdu_slice_fast,period_ns,7.27
bdu_slice_fast,power_mw,71.0611
bdu_slice_fast,setup_slack_ns,0.100365
bdu_slice_fast,synth_cells,39061
bdu_slice_fast,timed_endpoints,28030
bdu_slice_fast,wire_length_um,2.39276e+06
bdu_slice_spares,bench_monitor_latency_p0_cycles,16
bdu_slice_spares,bench_pair_interval_cycles,2
bdu_slice_spares,bench_pair_latency_cycles,16
bdu_slice_spares,bench_pairs_accepted,32768
bdu_slice_spares,bench_stall_cycles,0
bdu_slice_spares,cell_area_um2,679961
bdu_slice_spares,core_area_um2,1.58537e+06
bdu_slice_spares,die_area_um2,1.60054e+06
bdu_slice_spares,excepted_endpoints,8
bdu_slice_spares,exceptions,6
bdu_slice_spares,hold_slack_ns,0.075522
bdu_slice_spares,max_delays_ns,4
bdu_slice_spares,period_ns,8
bdu_slice_spares,power_mw,63.2168
bdu_slice_spares,setup_slack_ns,0.082998
bdu_slice_spares,synth_cells,37520
bdu_slice_spares,timed_endpoints,28030
bdu_slice_spares,wire_length_um,2.23673e+06
bdu_spares,bench_monitor_latency_p0_cycles,16
bdu_spares,bench_pair_interval_cycles,2
bdu_spares,bench_pair_latency_cycles,16
bdu_spares,bench_pairs_accepted,32768
bdu_spares,bench_stall_cycles,0
bdu_spares,cell_area_um2,104976
bdu_spares,core_area_um2,7.03342e+06
bdu_spares,die_area_um2,7.08946e+06
bdu_spares,excepted_endpoints,318
bdu_spares,exceptions,12
bdu_spares,hold_slack_ns,0.072113
bdu_spares,max_delays_ns,28
bdu_spares,period_ns,8
bdu_spares,power_mw,258.485
bdu_spares,setup_slack_ns,0.290852
bdu_spares,synth_cells,3171
bdu_spares,timed_endpoints,7940
bdu_spares,wire_length_um,349440
