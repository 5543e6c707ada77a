name,figure,value
tte,bench_bist_cycles,23180
tte,bench_fragment_cycles,2
tte,bench_header_cycles,2
tte,bench_latency_cycles,15
tte,cell_area_um2,16525
tte,core_area_um2,55324.7
tte,die_area_um2,57498.9
tte,excepted_endpoints,3546
tte,exceptions,24
tte,hold_slack_ns,0.003849
tte,max_delays_ns,20.909
tte,period_ns,0.909
tte,power_mw,88.5875
tte,setup_slack_ns,-0.058136
tte,synth_cells,91085
tte,timed_endpoints,271688
tte,wire_length_um,931520
