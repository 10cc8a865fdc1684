# Constraints of the cut path: func mode of release 1.3, with an ideal clock

# At the faster grade's 989.23 ps the path misses the floor without the
# load, so the case keeps release 1.3's period.
create_clock -name clk_core -period 1169.09 [get_ports clk_core]
set_clock_uncertainty -setup 35.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# The tester holds scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
