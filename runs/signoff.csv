name,figure,value
onyx_clu,bench_event_cycles,480
onyx_clu,cell_area_um2,1.10655e+06
onyx_clu,core_area_um2,5.72805e+06
onyx_clu,die_area_um2,5.83187e+06
onyx_clu,excepted_endpoints,40484
onyx_clu,exceptions,21
onyx_clu,hold_slack_ns,0.150238
onyx_clu,max_delays_ns,12.5
onyx_clu,period_ns,12.5
onyx_clu,power_mw,141.525
onyx_clu,setup_slack_ns,0.735131
onyx_clu,synth_cells,75928
onyx_clu,timed_endpoints,111716
onyx_clu,wire_length_um,5.40416e+06
