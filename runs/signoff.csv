name,figure,value
tte,bench_bist_cycles,23180
tte,bench_fragment_cycles,2
tte,bench_header_cycles,2
tte,bench_latency_cycles,15
tte,cell_area_um2,17991.9
tte,core_area_um2,55324.7
tte,die_area_um2,57498.9
tte,excepted_endpoints,3514
tte,exceptions,24
tte,hold_slack_ns,0.004966
tte,max_delays_ns,20.909
tte,period_ns,0.909
tte,power_mw,89.6271
tte,setup_slack_ns,0.020158
tte,synth_cells,97448
tte,timed_endpoints,289046
tte,wire_length_um,948733
