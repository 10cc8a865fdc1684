name,figure,value
dsfec,bench_latency_cycles,102
dsfec,bench_line_mbps,24883.2
dsfec,cell_area_um2,6249.89
dsfec,core_area_um2,12410.3
dsfec,die_area_um2,13418.3
dsfec,excepted_endpoints,699
dsfec,exceptions,35
dsfec,hold_slack_ns,0.011772
dsfec,max_delays_ns,1.16909
dsfec,period_ns,1.16909
dsfec,power_mw,48.1678
dsfec,setup_slack_ns,0.128018
dsfec,synth_cells,41583
dsfec,timed_endpoints,25196
dsfec,wire_length_um,238567
dsfec_eco,bench_latency_cycles,102
dsfec_eco,bench_line_mbps,24883.2
dsfec_eco,cell_area_um2,6249.89
dsfec_eco,core_area_um2,12410.3
dsfec_eco,die_area_um2,13418.3
dsfec_eco,excepted_endpoints,699
dsfec_eco,exceptions,35
dsfec_eco,hold_slack_ns,0.011772
dsfec_eco,max_delays_ns,1.16909
dsfec_eco,period_ns,1.16909
dsfec_eco,power_mw,48.1677
dsfec_eco,setup_slack_ns,0.128018
dsfec_eco,synth_cells,41590
dsfec_eco,timed_endpoints,25201
dsfec_eco,wire_length_um,238649
