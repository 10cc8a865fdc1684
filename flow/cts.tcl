# Clock trees of dsfec, then repair on the propagated clocks
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/modes.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(PLACED_DB)
read_modes
set_wire_values
set_wire_rc -clock -layer $clock_estimate_layer
puts "threads: [thread_count]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports

# SRAM clock gates off their nets, kept by name for later
# Each SRAM's clock pin is driven by its own clock gate. The gate's clock
# input comes off the tree's net, so that the tree builder sees neither the
# gate nor the pin.
proc clock_gate_of {sram} {
    set net [[$sram findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "[$sram getName] has no clock net"
    }
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend gates [$iterm getInst]
        }
    }
    if {[llength $gates] != 1 || [llength [$net getITerms]] != 2} {
        error "[$sram getName]: its clock net [$net getName] is not driven by a clock gate alone"
    }
    return [lindex $gates 0]
}

set sram_clock_nets {}
set sram_gates {}
foreach inst [sram_instances] {
    set gate [clock_gate_of $inst]
    set iterm [$gate findITerm CLK]
    dict set sram_clock_nets [$inst getName] [[$iterm getNet] getName]
    dict set sram_gates [$inst getName] $gate
    $iterm disconnect
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file $reports/cts.rpt

# SRAMs onto the register tree
# Each SRAM's gate is driven from the same net as the nearest leaf buffer of
# its clock, and the SRAM gets a strong buffer of its own behind the gate, so
# its pin sees about the registers' latency. Hung on a leaf net directly, its
# 25 fF would slow that leaf's registers, and the gate alone cannot drive it.
proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc leaf_buffers {net} {
    set leaves {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set next {}
        foreach net $waiting {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set out [output_net_of $inst]
                if {$out eq "NULL"} {
                    continue
                }
                # A leaf drives registers, not only buffers, clock gates or
                # the SRAM buffers hung so far.
                set drives_registers 0
                foreach load [$out getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && ![regexp {^(BUF|ICG)} [$master getName]]} {
                        set drives_registers 1
                    }
                }
                if {$drives_registers} {
                    lappend leaves $inst
                }
                lappend next $out
            }
        }
        set waiting $next
    }
    return $leaves
}

dict for {name net_name} $sram_clock_nets {
    set inst [$block findInst $name]
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach leaf [leaf_buffers [$block findNet $net_name]] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "no leaf of the $net_name tree to clock $name"
    }
    set feeding [[$nearest findITerm A] getNet]
    # The gate and the strong buffer take about one buffer's delay more than
    # the leaf buffer, so the gate is hung one level further up.
    for {set level 0} {$level < $sram_gate_levels_up} {incr level} {
        set driver [$feeding getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set feeding [[[$driver getInst] findITerm A] getNet]
    }
    set gate [dict get $sram_gates $name]
    [$gate findITerm CLK] connect $feeding
    set feeding_driver [[$feeding getFirstOutput] getInst]
    if {[string match BUF* [[$feeding_driver getMaster] getName]]} {
        $feeding_driver swapMaster [[ord::get_db] findMaster $sram_feed_buffer]
    }
    # Into the channel, beside the pin: the pins face west on the right-hand
    # column and east on the mirrored left-hand one. The gate stands just
    # outside its buffer.
    set box [$inst getBBox]
    set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
    set location [list [expr {double($pin_x) / $dbu + $side * 1.5}] [expr {double($pin_y) / $dbu}]]
    # The database keeps the escaped brackets of the name, which the pin query
    # then reads as plain ones.
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $name/clk] \
        -location $location -buffer_name sram_clock_buffer -net_name sram_clock
    $gate setLocation [expr {round($pin_x + $side * 3.5 * $dbu)}] [expr {round($pin_y)}]
    puts "clock: $name gated by [$gate getName] on [$feeding getName], beside [$nearest getName]"
}

# The SRAM buffers load the nets that feed the leaves near the bank, and
# those leaves' registers fall behind the rest, so the tree is evened out.
balance_clock_trees $clock_max_skew
global_connect

# Port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_modes

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_macros
check_supplies

report_stage $reports
write_stage cts
