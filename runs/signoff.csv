name,figure,value
galatea_pre,bench_cycles,2652
galatea_pre,bench_in_ready_share,1
galatea_pre,bench_throughput_gbps,256.5
galatea_pre,cell_area_um2,5904.43
galatea_pre,core_area_um2,152020
galatea_pre,die_area_um2,152020
galatea_pre,excepted_endpoints,412
galatea_pre,exceptions,16
galatea_pre,hold_slack_ns,0.00513
galatea_pre,max_delays_ns,15.889
galatea_pre,period_ns,0.889
galatea_pre,power_mw,146.333
galatea_pre,setup_slack_ns,0.042898
galatea_pre,synth_cells,27170
galatea_pre,timed_endpoints,45116
galatea_pre,wire_length_um,916767
galatea_pre_length_check,bench_cycles,2652
galatea_pre_length_check,bench_in_ready_share,1
galatea_pre_length_check,bench_throughput_gbps,256.5
galatea_pre_length_check,cell_area_um2,5970.93
galatea_pre_length_check,core_area_um2,152020
galatea_pre_length_check,die_area_um2,152020
galatea_pre_length_check,excepted_endpoints,2102
galatea_pre_length_check,exceptions,18
galatea_pre_length_check,hold_slack_ns,0.002423
galatea_pre_length_check,max_delays_ns,15.889
galatea_pre_length_check,period_ns,0.889
galatea_pre_length_check,power_mw,267.287
galatea_pre_length_check,setup_slack_ns,0.046551
galatea_pre_length_check,synth_cells,27399
galatea_pre_length_check,timed_endpoints,45125
galatea_pre_length_check,wire_length_um,914251
pre_slice,bench_cycles,2652
pre_slice,bench_in_ready_share,1
pre_slice,bench_throughput_gbps,256.5
pre_slice,cell_area_um2,4641.6
pre_slice,core_area_um2,13809.7
pre_slice,die_area_um2,14626
pre_slice,excepted_endpoints,400
pre_slice,exceptions,12
pre_slice,hold_slack_ns,0.008184
pre_slice,max_delays_ns,2.889
pre_slice,period_ns,0.889
pre_slice,power_mw,15.3117
pre_slice,setup_slack_ns,0.024672
pre_slice,synth_cells,22992
pre_slice,timed_endpoints,30264
pre_slice,wire_length_um,238193
pre_slice_length_check,bench_cycles,2652
pre_slice_length_check,bench_in_ready_share,1
pre_slice_length_check,bench_throughput_gbps,256.5
pre_slice_length_check,cell_area_um2,5019.25
pre_slice_length_check,core_area_um2,13809.7
pre_slice_length_check,die_area_um2,14626
pre_slice_length_check,excepted_endpoints,400
pre_slice_length_check,exceptions,12
pre_slice_length_check,hold_slack_ns,0.008045
pre_slice_length_check,max_delays_ns,2.889
pre_slice_length_check,period_ns,0.889
pre_slice_length_check,power_mw,30.4072
pre_slice_length_check,setup_slack_ns,0.019942
pre_slice_length_check,synth_cells,25778
pre_slice_length_check,timed_endpoints,30166
pre_slice_length_check,wire_length_um,236213
