name,figure,value
tte,bench_bist_cycles,23180
tte,bench_fragment_cycles,2
tte,bench_header_cycles,2
tte,bench_latency_cycles,15
tte,cell_area_um2,16898.7
tte,core_area_um2,55324.7
tte,die_area_um2,57498.9
tte,excepted_endpoints,3514
tte,exceptions,24
tte,hold_slack_ns,0.001525
tte,max_delays_ns,20.909
tte,period_ns,0.909
tte,power_mw,89.6949
tte,setup_slack_ns,0.020032
tte,synth_cells,92994
tte,timed_endpoints,272745
tte,wire_length_um,940119
