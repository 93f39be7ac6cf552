name,figure,value
bdu,bench_monitor_latency_p0_cycles,16
bdu,bench_pair_interval_cycles,2
bdu,bench_pair_latency_cycles,16
bdu,bench_pairs_accepted,32768
bdu,bench_stall_cycles,0
bdu,cell_area_um2,121626
bdu,core_area_um2,7.03342e+06
bdu,die_area_um2,7.08946e+06
bdu,excepted_endpoints,318
bdu,exceptions,12
bdu,hold_slack_ns,0.065126
bdu,max_delays_ns,28
bdu,period_ns,8
bdu,power_mw,258.47
bdu,setup_slack_ns,0.195299
bdu,synth_cells,3697
bdu,timed_endpoints,9460
bdu,wire_length_um,368956
bdu_eco,bench_monitor_latency_p0_cycles,16
bdu_eco,bench_pair_interval_cycles,2
bdu_eco,bench_pair_latency_cycles,16
bdu_eco,bench_pairs_accepted,32768
bdu_eco,bench_stall_cycles,0
bdu_eco,cell_area_um2,121688
bdu_eco,core_area_um2,7.03342e+06
bdu_eco,die_area_um2,7.08946e+06
bdu_eco,excepted_endpoints,318
bdu_eco,exceptions,12
bdu_eco,hold_slack_ns,0.065271
bdu_eco,max_delays_ns,28
bdu_eco,period_ns,8
bdu_eco,power_mw,258.47
bdu_eco,setup_slack_ns,0.194768
bdu_eco,synth_cells,3695
bdu_eco,timed_endpoints,9460
bdu_eco,wire_length_um,370033
bdu_fast,bench_monitor_latency_p0_cycles,16
bdu_fast,bench_pair_interval_cycles,2
bdu_fast,bench_pair_latency_cycles,16
bdu_fast,bench_pairs_accepted,32768
bdu_fast,bench_stall_cycles,0
bdu_fast,cell_area_um2,125281
bdu_fast,core_area_um2,7.03342e+06
bdu_fast,die_area_um2,7.08946e+06
bdu_fast,excepted_endpoints,318
bdu_fast,exceptions,12
bdu_fast,hold_slack_ns,0.091308
bdu_fast,max_delays_ns,27.27
bdu_fast,period_ns,7.27
bdu_fast,power_mw,286.921
bdu_fast,setup_slack_ns,0.168145
bdu_fast,synth_cells,3705
bdu_fast,timed_endpoints,9460
bdu_fast,wire_length_um,374309
bdu_metal_eco,bench_monitor_latency_p0_cycles,16
bdu_metal_eco,bench_pair_interval_cycles,2
bdu_metal_eco,bench_pair_latency_cycles,16
bdu_metal_eco,bench_pairs_accepted,32768
bdu_metal_eco,bench_stall_cycles,0
bdu_metal_eco,cell_area_um2,123931
bdu_metal_eco,core_area_um2,7.03342e+06
bdu_metal_eco,die_area_um2,7.08946e+06
bdu_metal_eco,excepted_endpoints,318
bdu_metal_eco,exceptions,12
bdu_metal_eco,hold_slack_ns,0.065384
bdu_metal_eco,max_delays_ns,28
bdu_metal_eco,period_ns,8
bdu_metal_eco,power_mw,258.513
bdu_metal_eco,setup_slack_ns,0.194317
bdu_metal_eco,synth_cells,3692
bdu_metal_eco,timed_endpoints,9460
bdu_metal_eco,wire_length_um,373840
bdu_slice,bench_monitor_latency_p0_cycles,16
bdu_slice,bench_pair_interval_cycles,2
bdu_slice,bench_pair_latency_cycles,16
bdu_slice,bench_pairs_accepted,32768
bdu_slice,bench_stall_cycles,0
bdu_slice,cell_area_um2,672763
bdu_slice,core_area_um2,1.58537e+06
bdu_slice,die_area_um2,1.60054e+06
bdu_slice,excepted_endpoints,8
bdu_slice,exceptions,6
bdu_slice,hold_slack_ns,0.075084
bdu_slice,max_delays_ns,4
bdu_slice,period_ns,8
bdu_slice,power_mw,63.2022
bdu_slice,setup_slack_ns,0.026928
bdu_slice,synth_cells,37520
bdu_slice,timed_endpoints,28030
bdu_slice,wire_length_um,2.22219e+06
bdu_slice_fast,bench_monitor_latency_p0_cycles,16
bdu_slice_fast,bench_pair_interval_cycles,2
bdu_slice_fast,bench_pair_latency_cycles,16
bdu_slice_fast,bench_pairs_accepted,32768
bdu_slice_fast,bench_stall_cycles,0
bdu_slice_fast,cell_area_um2,697287
bdu_slice_fast,core_area_um2,1.58537e+06
bdu_slice_fast,die_area_um2,1.60054e+06
bdu_slice_fast,excepted_endpoints,8
bdu_slice_fast,exceptions,6
bdu_slice_fast,hold_slack_ns,0.081477
bdu_slice_fast,max_delays_ns,4
bdu_slice_fast,period_ns,7.27
bdu_slice_fast,power_mw,70.175
bdu_slice_fast,setup_slack_ns,0.055266
bdu_slice_fast,synth_cells,39061
bdu_slice_fast,timed_endpoints,28030
bdu_slice_fast,wire_length_um,2.3228e+06
bdu_slice_spares,bench_monitor_latency_p0_cycles,16
bdu_slice_spares,bench_pair_interval_cycles,2
bdu_slice_spares,bench_pair_latency_cycles,16
bdu_slice_spares,bench_pairs_accepted,32768
bdu_slice_spares,bench_stall_cycles,0
bdu_slice_spares,cell_area_um2,683775
bdu_slice_spares,core_area_um2,1.58537e+06
bdu_slice_spares,die_area_um2,1.60054e+06
bdu_slice_spares,excepted_endpoints,8
bdu_slice_spares,exceptions,6
bdu_slice_spares,hold_slack_ns,0.075326
bdu_slice_spares,max_delays_ns,4
bdu_slice_spares,period_ns,8
bdu_slice_spares,power_mw,63.2128
bdu_slice_spares,setup_slack_ns,0.029929
bdu_slice_spares,synth_cells,37520
bdu_slice_spares,timed_endpoints,28030
bdu_slice_spares,wire_length_um,2.2326e+06
bdu_spares,bench_monitor_latency_p0_cycles,16
bdu_spares,bench_pair_interval_cycles,2
bdu_spares,bench_pair_latency_cycles,16
bdu_spares,bench_pairs_accepted,32768
bdu_spares,bench_stall_cycles,0
bdu_spares,cell_area_um2,123931
bdu_spares,core_area_um2,7.03342e+06
bdu_spares,die_area_um2,7.08946e+06
bdu_spares,excepted_endpoints,318
bdu_spares,exceptions,12
bdu_spares,hold_slack_ns,0.065326
bdu_spares,max_delays_ns,28
bdu_spares,period_ns,8
bdu_spares,power_mw,258.513
bdu_spares,setup_slack_ns,0.194492
bdu_spares,synth_cells,3695
bdu_spares,timed_endpoints,9460
bdu_spares,wire_length_um,372007
