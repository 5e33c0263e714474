name,figure,value
mbr_slice,bench_issue_per_kcycle,1999
mbr_slice,bench_latency_slice0,9
mbr_slice,bench_latency_slice1,9
mbr_slice,bench_latency_slice2,9
mbr_slice,bench_latency_slice3,9
mbr_slice,cell_area_um2,3212.41
mbr_slice,core_area_um2,7869.58
mbr_slice,die_area_um2,8265.46
mbr_slice,excepted_endpoints,0
mbr_slice,exceptions,4
mbr_slice,hold_slack_ns,0.014308
mbr_slice,period_ns,1.111
mbr_slice,power_mw,33.4155
mbr_slice,setup_slack_ns,0.035996
mbr_slice,synth_cells,19194
mbr_slice,timed_endpoints,16052
mbr_slice,wire_length_um,123302
