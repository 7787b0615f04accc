name,figure,value
onyx_clu,bench_event_cycles,480
onyx_clu,cell_area_um2,1.10322e+06
onyx_clu,core_area_um2,5.72805e+06
onyx_clu,die_area_um2,5.83187e+06
onyx_clu,excepted_endpoints,40492
onyx_clu,exceptions,21
onyx_clu,hold_slack_ns,0.093525
onyx_clu,max_delays_ns,12.5
onyx_clu,period_ns,12.5
onyx_clu,power_mw,140.6
onyx_clu,setup_slack_ns,0.671254
onyx_clu,synth_cells,75928
onyx_clu,timed_endpoints,111720
onyx_clu,wire_length_um,5.40412e+06
