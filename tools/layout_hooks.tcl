# Commands of laypnr's own, under the names that the layout scripts call

# Opens, dead ends and rings in the routed metal of signal nets
proc count_wiring_faults {} {
    return [check_wiring]
}

# Evens out the standing trees after cells were hung on them by hand
proc balance_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew -judge_by skew
}

# Gates whose inputs share one net, timed one input at a time as OpenSTA does
proc time_inputs_one_by_one {} {
    set_joint_inputs 0
}

# Hold repair on a routed block: only the ends under the margin are padded,
# and no cell already placed is moved
proc repair_hold_in_place {hold_margin setup_margin} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only \
        -skip_cell_moves -skip_placing_again
}

# Cells of the registers that launch into the given pins, and of those that
# capture from them
proc launching_cells {pins} {
    get_fanin -to $pins -startpoints_only -only_cells
}

proc capturing_cells {pins} {
    get_fanout -from $pins -endpoints_only -only_cells
}
