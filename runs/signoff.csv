name,figure,value
onyx_clu,bench_event_cycles,480
onyx_clu,cell_area_um2,1.11043e+06
onyx_clu,core_area_um2,5.72805e+06
onyx_clu,die_area_um2,5.83187e+06
onyx_clu,excepted_endpoints,39998
onyx_clu,exceptions,21
onyx_clu,hold_slack_ns,0.148892
onyx_clu,max_delays_ns,12.5
onyx_clu,period_ns,12.5
onyx_clu,power_mw,139.45
onyx_clu,setup_slack_ns,1.36296
onyx_clu,synth_cells,77637
onyx_clu,timed_endpoints,111632
onyx_clu,wire_length_um,5.48653e+06
