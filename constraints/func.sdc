# dsfec functional mode, in ps and fF

# Clocks
create_clock -name clk_core -period 989.23 [get_ports clk_core]
create_clock -name clk_word -period 1286.00 [get_ports clk_word]
create_clock -name clk_ring -period 10000.00 [get_ports clk_ring]

set_clock_uncertainty -setup 35.0 [get_clocks clk_core]
set_clock_uncertainty -setup 38.6 [get_clocks clk_word]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The tester holds scan_en low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Neighbours
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Receiver DSP, west edge
set word_edge [at_mean_arrival clk_word]
set dsp_inputs [get_ports {dsp_valid dsp_data[*] dsp_mark[*]}]
set_input_delay {*}$word_edge -max 580.0 $dsp_inputs
set_input_delay {*}$word_edge -min 0.0 $dsp_inputs

# Framing sublayer, east edge
set core_edge [at_mean_arrival clk_core]
set fs_outputs [get_ports {fs_*}]
set_output_delay {*}$core_edge -max 470.0 $fs_outputs
set_output_delay {*}$core_edge -min 0.0 $fs_outputs

# Register ring, north edge
set ring_edge [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_edge -max 5000.0 $ring_inputs
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_output_delay {*}$ring_edge -max 5000.0 [get_ports ring_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_out]

# Scan ports, south edge. The tester holds scan_in low with scan_en in
# functional operation, and nothing samples scan_out then.
set_case_analysis 0 [get_ports {scan_in[*]}]
# Nothing reads the chain ends in this mode and the specification gives
# scan_out no budget here, so its paths are only bounded to one core period.
set_max_delay 989.23 -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] crossings.tcl]
