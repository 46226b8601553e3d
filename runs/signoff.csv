name,figure,value
rce_slice,bench_line_cycles,8
rce_slice,cell_area_um2,6668.16
rce_slice,core_area_um2,19869.5
rce_slice,die_area_um2,20584.6
rce_slice,excepted_endpoints,0
rce_slice,exceptions,2
rce_slice,hold_slack_ns,0.000403
rce_slice,period_ns,0.909
rce_slice,power_mw,26.4923
rce_slice,setup_slack_ns,0.000715
rce_slice,synth_cells,35134
rce_slice,timed_endpoints,39520
rce_slice,wire_length_um,391048
