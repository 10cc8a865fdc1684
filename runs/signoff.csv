name,figure,value
dsfec,bench_latency_cycles,102
dsfec,bench_line_mbps,24883.2
dsfec,cell_area_um2,5995.88
dsfec,core_area_um2,12410.3
dsfec,die_area_um2,13418.3
dsfec,excepted_endpoints,699
dsfec,exceptions,35
dsfec,hold_slack_ns,0.011174
dsfec,logic_power_mw,10.6802
dsfec,max_delays_ns,1.16909
dsfec,period_ns,1.16909
dsfec,power_mw,31.5731
dsfec,setup_slack_ns,0.143741
dsfec,synth_cells,37963
dsfec,timed_endpoints,25360
dsfec,wire_length_um,215458
