# dsfec scan shift mode, in ps and fF

# Clocks, all from the tester at 100 MHz
create_clock -name clk_core -period 10000.00 [get_ports clk_core]
create_clock -name clk_word -period 10000.00 [get_ports clk_word]
create_clock -name clk_ring -period 10000.00 [get_ports clk_ring]

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# Scan port budgets, counted from the mean clock arrival at the registers:
# the tester's half period.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set word_edge [at_mean_arrival clk_word]
set ring_edge [at_mean_arrival clk_ring]

# Scan enable, south edge
# scan_en is timed like a chain input, so that its tree and the switch
# between shift and capture have setup and hold checks. It reaches the scan
# flops and clock gates of all three clocks, so it takes each clock's budget.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max 5000.0 $scan_enable
set_input_delay {*}$core_edge -min 0.0 $scan_enable
set_input_delay {*}$word_edge -max 5000.0 -add_delay $scan_enable
set_input_delay {*}$word_edge -min 0.0 -add_delay $scan_enable
set_input_delay {*}$ring_edge -max 5000.0 -add_delay $scan_enable
set_input_delay {*}$ring_edge -min 0.0 -add_delay $scan_enable

# clk_core chains, scan_in[4:0] to scan_out[4:0]
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_input_delay {*}$core_edge -max 5000.0 $core_chain_inputs
set_input_delay {*}$core_edge -min 0.0 $core_chain_inputs
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_edge -max 5000.0 $core_chain_outputs
set_output_delay {*}$core_edge -min 0.0 $core_chain_outputs

# clk_word chains, scan_in[6:5] to scan_out[6:5]
set word_chain_inputs [get_ports {scan_in[5] scan_in[6]}]
set_input_delay {*}$word_edge -max 5000.0 $word_chain_inputs
set_input_delay {*}$word_edge -min 0.0 $word_chain_inputs
set word_chain_outputs [get_ports {scan_out[5] scan_out[6]}]
set_output_delay {*}$word_edge -max 5000.0 $word_chain_outputs
set_output_delay {*}$word_edge -min 0.0 $word_chain_outputs

# clk_ring chain, scan_in[7] to scan_out[7]
set_input_delay {*}$ring_edge -max 5000.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max 5000.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[7]}]

# Functional ports. The tester holds the DSP and ring inputs still in this
# mode, while shifting and at the switch to capture, and nothing samples the
# functional outputs.
set_case_analysis 0 [get_ports {dsp_valid dsp_data[*] dsp_mark[*] ring_in ring_shift ring_capture ring_update}]
# Only the scan outputs are observed in this mode and the specification
# gives the others no budget here, so their paths are only bounded to one
# core period.
set_max_delay 989.23 -to [get_ports {fs_* ring_out}]

source [file join [file dirname [info script]] crossings.tcl]
