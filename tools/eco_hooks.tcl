# Commands of laypnr's own for the ECO stage, under the names that it calls

# Setup repair on a routed block: sizes and buffers only, with no cell
# already placed moved
proc repair_setup_in_place {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning
}

# Holds the named nets to a layer range in global and detailed routing alike
proc keep_nets_on_layers {names layers} {
    set_net_routing -layers $layers [get_nets $names]
}
