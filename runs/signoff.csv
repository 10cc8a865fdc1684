name,figure,value
dsfec,bench_latency_cycles,102
dsfec,bench_line_mbps,24883.2
dsfec,bench_pin_delay_max_ns,129.584
dsfec,bench_pin_delay_min_ns,127.018
dsfec,cell_area_um2,6096.96
dsfec,core_area_um2,12410.3
dsfec,die_area_um2,13418.3
dsfec,excepted_endpoints,719
dsfec,exceptions,41
dsfec,hold_slack_ns,0.011054
dsfec,max_delays_ns,0.98923
dsfec,period_ns,0.98923
dsfec,power_mw,32.1223
dsfec,setup_slack_ns,0.12152
dsfec,synth_cells,38590
dsfec,timed_endpoints,25510
dsfec,wire_length_um,218976
