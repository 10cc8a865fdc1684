# Global placement of dsfec: a first pass that orders the scan chains, then
# timing-driven placement with the chains stitched, and the scan_en tree
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl
source $flow_dir/fixed_cells.tcl
source $flow_dir/spares.tcl

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC)
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A first placement, by wire length alone, to order the chains by place
# and, with pin centring on, to find the clock sinks. The initial placement
# alone is not enough: it gathers most cells near the middle of the core,
# the FIFO too.
global_placement -density $placement_density

# Clock entry points
# Register and macro clock pins that a clock port reaches through buffers,
# inverters and clock gates
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set waiting [list [[$block findBTerm $port] getNet]]
    while {[llength $waiting]} {
        set next {}
        foreach net $waiting {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
                    lappend sinks $iterm
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set waiting $next
    }
    return $sinks
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Signal ports on one edge, in order from its west or south end
proc edge_ports {edge} {
    global block dbu
    set die [$block getDieArea]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [centre [$bterm getBBox]] x y
        set on [dict create west [expr {$x <= [$die xMin] + $dbu}] east [expr {$x >= [$die xMax] - $dbu}] \
                    south [expr {$y <= [$die yMin] + $dbu}] north [expr {$y >= [$die yMax] - $dbu}]]
        if {[dict get $on $edge]} {
            lappend found [list [expr {$edge in {south north} ? $x : $y}] [$bterm getName]]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# The clock pin goes to its point of the edge. The other pins keep their
# order and take the evenly spaced slots of the edge, less the slot nearest
# the clock.
proc place_edge_around {edge clock position} {
    global block dbu pin_layer_vertical_edge pin_layer_horizontal_edge
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set horizontal [expr {$edge in {south north}}]
    set low [expr {double($horizontal ? [$core xMin] : [$core yMin]) / $dbu}]
    set length [expr {double($horizontal ? [$core dx] : [$core dy]) / $dbu}]
    set fixed [expr {double([dict get [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]] $edge]) / $dbu}]
    set layer [expr {$horizontal ? $pin_layer_horizontal_edge : $pin_layer_vertical_edge}]

    set others [edge_ports $edge]
    if {[lsearch -exact $others $clock] < 0} {
        error "$clock is not on the $edge edge"
    }
    set others [lsearch -all -inline -not -exact $others $clock]
    set slots [expr {[llength $others] + 1}]
    set taken [expr {min($slots, max(1, round(($position - $low) / $length * ($slots + 1))))}]
    set position [expr {min($low + $length, max($low, $position))}]

    set places [list [list $clock $position]]
    set slot 0
    foreach port $others {
        incr slot
        if {$slot == $taken} {
            incr slot
        }
        lappend places [list $port [expr {$low + $length * $slot / ($slots + 1)}]]
    }
    foreach place $places {
        lassign $place port along
        if {$horizontal} {
            set location [list $along $fixed]
        } else {
            set location [list $fixed $along]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
}

# The pins stay where the floorplan put them unless centring is on.
if {$pin_centring} {
    foreach {clock edge} $clock_entry_points {
        set sinks [clock_sinks $clock]
        if {![llength $sinks]} {
            error "$clock reaches no sink"
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [centre [$iterm getBBox]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set middle_x [expr {$sum_x / [llength $sinks] / $dbu}]
        set middle_y [expr {$sum_y / [llength $sinks] / $dbu}]
        place_edge_around $edge $clock [expr {$edge in {south north} ? $middle_x : $middle_y}]
        lassign [centre [[$block findBTerm $clock] getBBox]] x y
        puts [format "clock: %s enters the %s edge at %.2f %.2f um, the centre of its %d sinks is %.2f %.2f um" \
                  $clock $edge [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks] $middle_x $middle_y]
    }

    # Ring pins over the ring's flops, in their order
    set ring_x {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source [net_of $inst CLK]] eq "clk_ring"} {
            lappend ring_x [lindex [centre [$inst getBBox]] 0]
        }
    }
    set ring_centre [expr {[tcl::mathop::+ {*}$ring_x] / double([llength $ring_x]) / $dbu}]
    set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set first [expr {$ring_centre - $ring_pin_pitch * ([llength $ring_pins] - 1) / 2.0}]
    set first [expr {$ring_pin_pitch * round($first / $ring_pin_pitch)}]
    foreach port $ring_pins {
        place_pin -pin_name $port -layer $pin_layer_horizontal_edge -location [list $first $die_top] -force_to_die_boundary
        set first [expr {$first + $ring_pin_pitch}]
    }
    puts [format "pins: ring pins round x %.2f um, the centre of %d ring flops" $ring_centre [llength $ring_x]]
} else {
    puts "pins: as placed by the floorplan from $pin_list, centring off"
}

# Pin plan, one line a signal port: edge, order from the west or south end,
# port, layer and the pin's centre in um
set plan [open $stage_dir/pin_plan.txt w]
foreach edge {west south east north} {
    set order 0
    foreach port [edge_ports $edge] {
        incr order
        set bterm [$block findBTerm $port]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lassign [centre [$bterm getBBox]] x y
        puts $plan [format "%s %d %s %s %.3f %.3f" $edge $order $port [[$box getTechLayer] getName] \
                        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $plan
puts "layout: pin plan in $stage_dir/pin_plan.txt"

stitch_scan_chains [dict create clk_core $core_chains clk_word $word_chains clk_ring $ring_chains] $stage_dir/scan_chains.txt

# Port buffers. scan_en and scan_in are held by case analysis in this mode,
# which buffer_ports passes over, so they get their buffers by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
insert_buffer -net scan_en -buffer_cell $port_buffer_cell -buffer_name scan_en_port -net_name scan_en_buffered
for {set index 0} {$index < 8} {incr index} {
    insert_buffer -net "scan_in\[$index\]" -buffer_cell $port_buffer_cell \
        -buffer_name scan_in_port_$index -net_name scan_in_buffered_$index
}

# Each port buffer on the free site nearest its pin, inside the core, fixed
free_rows
set core [$block getCoreArea]
set reach [expr {round($port_buffer_distance * $dbu)}]
set farthest 0.0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $port in $unbuffered_ports} {
        continue
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
        error "port $port is not on exactly one buffer: [lmap inst $buffers { $inst getName }]"
    }
    set buffer [lindex $buffers 0]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    lassign [centre [$bterm getBBox]] pin_x pin_y
    set x [expr {min([$core xMax] - $width / 2, max([$core xMin] + $width / 2, $pin_x))}]
    set y [expr {min([$core yMax] - $height / 2, max([$core yMin] + $height / 2, $pin_y))}]
    if {[place_fixed_near $buffer $x $y $reach] < 0} {
        error "no free site within $port_buffer_distance um of port $port"
    }
    lassign [centre [$buffer getBBox]] x y
    set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
    if {$distance > $port_buffer_distance} {
        error [format "the buffer of port %s stands %.2f um from its pin" $port $distance]
    }
    set farthest [expr {max($farthest, $distance)}]

    # Repairs would otherwise put hold buffers between the pin and its buffer.
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
}
puts [format "pins: every port buffer fixed within %.2f um of its pin" $farthest]

# The scan_en tree is built below, so the repairs of timing-driven placement
# must not buffer its trunk. They once strung inverters on it, which the tree
# step cannot take out.
set scan_enable_trunk {}
foreach port_iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {![$port_iterm isInputSignal]} {
        continue
    }
    foreach iterm [[$port_iterm getInst] getITerms] {
        if {[$iterm isOutputSignal]} {
            set scan_enable_trunk [$iterm getNet]
        }
    }
}
if {$scan_enable_trunk eq {}} {
    error "the scan_en port buffer drives no net"
}
$scan_enable_trunk setDoNotTouch 1
global_placement -timing_driven -density $placement_density
$scan_enable_trunk setDoNotTouch 0

# scan_en tree
# The placer's repair strings the scan enable pins on chains of up to 13
# buffers, over 1.5 ns long at the slow corner. Its buffers are taken out
# and the pins regrouped by place under a tree of even depth.
proc load_pins_of {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Splits items {x y iterm} into 2^levels groups of nearly equal size, each
# cut across the longer side of its bounding box
proc bisect {items levels} {
    if {$levels == 0 || [llength $items] < 2} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$levels - 1}]] \
                [bisect [lrange $sorted $half end] [expr {$levels - 1}]]]
}

proc placed_pin {iterm} {
    return [concat [centre [$iterm getBBox]] $iterm]
}

# A new buffer at the centre of the pins that it drives
proc drive_pins {master name items} {
    global block tree_buffers
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double([llength $items]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    set net [odb::dbNet_create $block ${name}_out]
    [output_of $buffer] connect $net
    foreach item $items {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return [placed_pin $iterm]
        }
    }
}

set port_loads [load_pins_of [[$block findBTerm scan_en] getNet]]
if {[llength $port_loads] != 1} {
    error "scan_en has [llength $port_loads] loads at its port, not its one port buffer"
}
set trunk [[output_of [[lindex $port_loads 0] getInst]] getNet]
set pins {}
set repeaters {}
set waiting [list $trunk]
while {[llength $waiting]} {
    set next {}
    foreach net $waiting {
        foreach iterm [load_pins_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match INV* $master]} {
                error "the scan_en tree holds the inverter [$inst getName]"
            }
            if {[string match BUF* $master]} {
                lappend repeaters $inst
                lappend next [[output_of $inst] getNet]
            } else {
                lappend pins [placed_pin $iterm]
            }
        }
    }
    set waiting $next
}

lassign $scan_enable_buffers root_master branch_master leaf_master
set tree_buffers {}
set levels [expr {max(0, int(ceil(log(double([llength $pins]) / $scan_enable_leaf_pins) / log(2))))}]
set branch_levels [expr {int(round(log($scan_enable_branching) / log(2)))}]
set leaves {}
foreach group [bisect $pins $levels] {
    lappend leaves [drive_pins $leaf_master scan_en_leaf_[llength $leaves] $group]
}
set branches {}
foreach group [bisect $leaves [expr {max(0, $levels - $branch_levels)}]] {
    lappend branches [drive_pins $branch_master scan_en_branch_[llength $branches] $group]
}
[lindex [drive_pins $root_master scan_en_root $branches] 2] connect $trunk
foreach inst $repeaters {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
global_connect

# Repair in the functional mode, where scan_en is constant, takes out
# buffers that it finds no use for, so the tree's own are set dont_touch
# once wired. Hold repair can still add cells at the scan enable pins.
foreach buffer $tree_buffers {
    $buffer setDoNotTouch 1
}
puts "scan: scan_en tree of [llength $branches] branches and [llength $leaves] leaves over [llength $pins] pins,\
    in place of [llength $repeaters] buffers"

# Spare cells, after the chains and before the clock trees. They are placed
# over the logic as globally placed, fixed, and detailed placement moves
# the logic off them.
free_rows
create_spares

check_constrained
check_macros
check_supplies 0
write_stage global
