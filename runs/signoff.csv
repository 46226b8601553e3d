name,figure,value
rce_slice,bench_line_cycles,8
rce_slice,cell_area_um2,6679.93
rce_slice,core_area_um2,19904.2
rce_slice,die_area_um2,20577.5
rce_slice,excepted_endpoints,0
rce_slice,exceptions,2
rce_slice,hold_slack_ns,-0.003848
rce_slice,period_ns,0.909
rce_slice,power_mw,26.5811
rce_slice,setup_slack_ns,0.014894
rce_slice,synth_cells,35394
rce_slice,timed_endpoints,39576
rce_slice,wire_length_um,394505
