name,figure,value
mbr_slice,bench_issue_per_kcycle,1999
mbr_slice,bench_latency_slice0,9
mbr_slice,bench_latency_slice1,9
mbr_slice,bench_latency_slice2,9
mbr_slice,bench_latency_slice3,9
mbr_slice,cell_area_um2,3215.75
mbr_slice,core_area_um2,7869.58
mbr_slice,die_area_um2,8265.46
mbr_slice,excepted_endpoints,0
mbr_slice,exceptions,4
mbr_slice,hold_slack_ns,0.014825
mbr_slice,period_ns,1.111
mbr_slice,power_mw,13.4064
mbr_slice,setup_slack_ns,0.035083
mbr_slice,synth_cells,19194
mbr_slice,timed_endpoints,16052
mbr_slice,wire_length_um,122840
mbr_slice_1ghz,bench_issue_per_kcycle,1999
mbr_slice_1ghz,bench_latency_slice0,9
mbr_slice_1ghz,bench_latency_slice1,9
mbr_slice_1ghz,bench_latency_slice2,9
mbr_slice_1ghz,bench_latency_slice3,9
mbr_slice_1ghz,bench_parked_issue_per_kcycle,1998
mbr_slice_1ghz,cell_area_um2,3198.41
mbr_slice_1ghz,core_area_um2,7869.58
mbr_slice_1ghz,die_area_um2,8265.46
mbr_slice_1ghz,excepted_endpoints,0
mbr_slice_1ghz,exceptions,4
mbr_slice_1ghz,hold_slack_ns,0.008606
mbr_slice_1ghz,period_ns,1
mbr_slice_1ghz,power_mw,13.9983
mbr_slice_1ghz,setup_slack_ns,0.040961
mbr_slice_1ghz,synth_cells,19390
mbr_slice_1ghz,timed_endpoints,16052
mbr_slice_1ghz,wire_length_um,126570
mbr_top,bench_issue_per_kcycle,1999
mbr_top,bench_latency_slice0,9
mbr_top,bench_latency_slice1,9
mbr_top,bench_latency_slice2,9
mbr_top,bench_latency_slice3,9
mbr_top,bench_parked_issue_per_kcycle,1998
mbr_top,bench_stall_issue_per_kcycle,2000
mbr_top,cell_area_um2,9726.22
mbr_top,core_area_um2,57310.1
mbr_top,die_area_um2,58349.2
mbr_top,excepted_endpoints,260
mbr_top,exceptions,16
mbr_top,hold_slack_ns,0.011844
mbr_top,max_delays_ns,11.111
mbr_top,period_ns,1.111
mbr_top,power_mw,72.7907
mbr_top,setup_slack_ns,0.040851
mbr_top,synth_cells,47689
mbr_top,timed_endpoints,56148
mbr_top,wire_length_um,565033
mbr_top_1_3,bench_issue_per_kcycle,1999
mbr_top_1_3,bench_latency_slice0,9
mbr_top_1_3,bench_latency_slice1,9
mbr_top_1_3,bench_latency_slice2,9
mbr_top_1_3,bench_latency_slice3,9
mbr_top_1_3,bench_parked_issue_per_kcycle,1998
mbr_top_1_3,cell_area_um2,9741.83
mbr_top_1_3,core_area_um2,57310.1
mbr_top_1_3,die_area_um2,58349.2
mbr_top_1_3,excepted_endpoints,260
mbr_top_1_3,exceptions,16
mbr_top_1_3,hold_slack_ns,0.010195
mbr_top_1_3,max_delays_ns,11.111
mbr_top_1_3,period_ns,1.111
mbr_top_1_3,power_mw,72.4186
mbr_top_1_3,setup_slack_ns,0.049437
mbr_top_1_3,synth_cells,47750
mbr_top_1_3,timed_endpoints,56148
mbr_top_1_3,wire_length_um,569120
mbr_top_1ghz,bench_issue_per_kcycle,1999
mbr_top_1ghz,bench_latency_slice0,9
mbr_top_1ghz,bench_latency_slice1,9
mbr_top_1ghz,bench_latency_slice2,9
mbr_top_1ghz,bench_latency_slice3,9
mbr_top_1ghz,bench_parked_issue_per_kcycle,1998
mbr_top_1ghz,bench_stall_issue_per_kcycle,2000
mbr_top_1ghz,cell_area_um2,9854.36
mbr_top_1ghz,core_area_um2,57310.1
mbr_top_1ghz,die_area_um2,58349.2
mbr_top_1ghz,excepted_endpoints,260
mbr_top_1ghz,exceptions,16
mbr_top_1ghz,hold_slack_ns,0.011958
mbr_top_1ghz,max_delays_ns,11
mbr_top_1ghz,period_ns,1
mbr_top_1ghz,power_mw,76.2934
mbr_top_1ghz,setup_slack_ns,0.031276
mbr_top_1ghz,synth_cells,48130
mbr_top_1ghz,timed_endpoints,56148
mbr_top_1ghz,wire_length_um,564801
mbr_top_eco,bench_issue_per_kcycle,1999
mbr_top_eco,bench_latency_slice0,9
mbr_top_eco,bench_latency_slice1,9
mbr_top_eco,bench_latency_slice2,9
mbr_top_eco,bench_latency_slice3,9
mbr_top_eco,bench_parked_issue_per_kcycle,1998
mbr_top_eco,cell_area_um2,9741.83
mbr_top_eco,core_area_um2,57310.1
mbr_top_eco,die_area_um2,58349.2
mbr_top_eco,excepted_endpoints,260
mbr_top_eco,exceptions,16
mbr_top_eco,hold_slack_ns,0.010195
mbr_top_eco,max_delays_ns,11.111
mbr_top_eco,period_ns,1.111
mbr_top_eco,power_mw,72.4186
mbr_top_eco,setup_slack_ns,0.049437
mbr_top_eco,synth_cells,48010
mbr_top_eco,timed_endpoints,56148
mbr_top_eco,wire_length_um,569120
