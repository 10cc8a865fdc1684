# Commands of laypnr's own for the ECO stage, under the names that it calls

# Setup repair on a routed block: sizes and buffers only, with no cell
# already placed moved
proc repair_setup_in_place {setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning
}
