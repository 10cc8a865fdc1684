# Cuts the worst setup path under the reserve load out of a routed block,
# with its wires, into a netlist and a SPEF file of its own
source [file join [file dirname [info script]] .. .. .. flow common.tcl]
source $flow_dir/reserve_load.tcl

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner slow $::env(SPEF)
add_reserve_load -spef $::env(SPEF) -out $stage_dir/reserve.spef -scenes slow
set path [lindex [find_timing_paths -scenes slow -path_delay max -sort_by_slack] 0]
puts "cut: [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]],\
 [format %.1f [get_property $path slack]] ps with the reserve"

# Cells of the path in order, each with the pin that the path leaves by
set cells {}
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
        lappend cells [list [get_full_name [get_property $pin instance]] [get_property $pin lib_pin_name]]
    }
}
set capture [get_full_name [get_property [get_property $path endpoint] instance]]
lappend cells [list $capture ""]

# New names: launch, stage_1 and on, capture; path nets path_0 and on
set names {}
set nets {}
set index 0
foreach cell $cells {
    lassign $cell inst out
    if {$index == 0} {
        set name launch
    } elseif {$inst eq $capture} {
        set name capture
    } else {
        set name stage_$index
    }
    dict set names $inst $name
    if {$out ne ""} {
        dict set nets [get_full_name [get_nets -of_objects [get_pins $inst/$out]]] path_$index
    }
    incr index
}

# Netlist. Each input of a path cell that is off the path gets a port of its
# own, so that no input floats, and outputs off the path stay open.
set ports {clk_core scan_en scan_in launch_d capture_q}
set outputs {capture_q}
set side 0
set lines {}
set wires {}
foreach cell $cells {
    lassign $cell inst out
    set name [dict get $names $inst]
    set master [get_property [get_cells $inst] ref_name]
    set connections {}
    foreach pin [get_pins -of_objects [get_cells $inst]] {
        set port [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        if {$port eq "CLK"} {
            set wire clk_core
        } elseif {$port in {SE SI}} {
            set wire [dict get {SE scan_en SI scan_in} $port]
        } elseif {$net ni {"" NULL} && [dict exists $nets [get_full_name $net]]} {
            set wire [dict get $nets [get_full_name $net]]
        } elseif {$name eq "launch" && $port eq "D"} {
            set wire launch_d
        } elseif {$name eq "capture" && $direction eq "output"} {
            set wire capture_q
        } elseif {$direction eq "input" && $net ni {"" NULL}} {
            set wire side_$side
            lappend ports side_$side
            incr side
        } else {
            continue
        }
        lappend connections ".$port\($wire\)"
        dict lappend wires $wire [list $name:$port [expr {$direction eq "input" ? "I" : "O"}]]
    }
    lappend lines "  // $inst"
    lappend lines "  $master $name ([join $connections {, }]);"
}
set handle [open $::env(OUT_DIR)/case.v w]
set origin "written by tests/cases/reserve_timing/cut_path.tcl from $::env(CUT_FROM)"
puts $handle "// $origin"
puts $handle "module reserve_case ([join $ports {, }]);"
foreach port $ports {
    puts $handle "  [expr {$port in $outputs ? "output" : "input"}] $port;"
}
foreach net [dict values $nets] {
    puts $handle "  wire $net;"
}
puts $handle [join $lines "\n"]
puts $handle "endmodule"
close $handle

# Parasitics. Each path net keeps its extracted network. A load that the
# cut leaves out becomes a node of its own carrying that pin's capacitance,
# and a coupling capacitor goes to ground at its node on the path net, as
# the timer counts it. Every port net is a short lumped wire.
set handle [open $::env(OUT_DIR)/case.spef w]
puts $handle "// $origin"
puts $handle "*SPEF \"ieee 1481-1999\""
puts $handle "*DESIGN \"reserve_case\""
puts $handle "*PROGRAM \"tests/cases/reserve_timing/cut_path.tcl\""
puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
puts $handle "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
puts $handle "*PORTS"
foreach port $ports {
    puts $handle "$port [expr {$port in $outputs ? "O" : "I"}]"
}

set port_wire 0.0005
foreach port $ports {
    puts $handle "\n*D_NET $port [format %g [expr {2 * $port_wire}]]"
    puts $handle "*CONN"
    puts $handle "*P $port [expr {$port in $outputs ? "O" : "I"}]"
    foreach connection [dict get $wires $port] {
        puts $handle "*I [join $connection]"
    }
    puts $handle "*CAP"
    puts $handle "1 $port $port_wire"
    puts $handle "2 $port:1 $port_wire"
    puts $handle "*RES"
    puts $handle "1 $port $port:1 10"
    set count 1
    foreach connection [dict get $wires $port] {
        puts $handle "[incr count] $port:1 [lindex $connection 0] 10"
    }
    puts $handle "*END"
}

proc write_path_net {handle key net section} {
    global names map
    set nodes {}
    set ground {}
    set connections {}
    set resistors {}
    set couplings {}
    set extra_node 1000
    set mode ""
    foreach line $section {
        set words [regexp -inline -all {\S+} $line]
        set first [lindex $words 0]
        if {$first in {*CONN *CAP *RES}} {
            set mode $first
            continue
        }
        if {$mode eq "*CONN" && $first eq "*I"} {
            lassign [split [lindex $words 1] :] inst_key pin
            set inst [real_name $inst_key]
            if {[dict exists $names $inst]} {
                set node "[dict get $names $inst]:$pin"
                lappend connections "*I $node [lindex $words 2]"
            } else {
                set node "$net:[incr extra_node]"
                set capacitance [get_property [get_property [get_pins $inst/$pin] liberty_port] capacitance]
                dict set ground $node [expr {$capacitance * 1e-3}]
            }
            dict set nodes [lindex $words 1] $node
        } elseif {$mode eq "*CAP" && [llength $words] == 3} {
            dict set ground [lindex $words 1] [expr {[lindex $words 2] + 0.0}]
        } elseif {$mode eq "*CAP" && [llength $words] == 4} {
            lappend couplings [lrange $words 1 end]
        } elseif {$mode eq "*RES"} {
            lappend resistors [lrange $words 1 end]
        }
    }
    foreach coupling $couplings {
        lassign $coupling first second value
        set own [expr {[dict exists $nodes $first] || [string first "$key:" $first] == 0 ? $first : $second}]
        dict set ground $own [expr {([dict exists $ground $own] ? [dict get $ground $own] : 0.0) + $value}]
    }
    set renamed {}
    dict for {node value} $ground {
        set name [expr {[dict exists $nodes $node] ? [dict get $nodes $node] : [string match "$net:*" $node] ? $node : "$net:[lindex [split $node :] 1]"}]
        dict set renamed $name [expr {([dict exists $renamed $name] ? [dict get $renamed $name] : 0.0) + $value}]
    }
    puts $handle "\n*D_NET $net [format %g [tcl::mathop::+ 0.0 {*}[dict values $renamed]]]"
    puts $handle "*CONN"
    puts $handle [join $connections "\n"]
    puts $handle "*CAP"
    set count 0
    dict for {node value} $renamed {
        puts $handle "[incr count] $node [format %g $value]"
    }
    puts $handle "*RES"
    set count 0
    foreach resistor $resistors {
        lassign $resistor first second value
        set ends {}
        foreach node [list $first $second] {
            lappend ends [expr {[dict exists $nodes $node] ? [dict get $nodes $node] : "$net:[lindex [split $node :] 1]"}]
        }
        puts $handle "[incr count] [join $ends] $value"
    }
    puts $handle "*END"
}

proc real_name {key} {
    global map
    return [expr {[dict exists $map $key] ? [dict get $map $key] : [regsub -all {\\(.)} $key {\1}]}]
}

set map {}
set in [open $::env(SPEF)]
set section {}
set key ""
set in_map 0
while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
        set in_map 1
        continue
    }
    if {$in_map && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
        dict set map $index [regsub -all {\\(.)} $name {\1}]
        continue
    }
    if {[regexp {^\*D_NET (\S+)} $line -> found]} {
        set in_map 0
        set real [real_name $found]
        if {[dict exists $nets $real]} {
            set key $found
            set section {}
        }
        continue
    }
    if {$key eq ""} {
        continue
    }
    if {$line eq "*END"} {
        set real [real_name $key]
        write_path_net $handle $key [dict get $nets $real] $section
        dict unset nets $real
        set key ""
    } else {
        lappend section $line
    }
}
close $in
close $handle
if {[dict size $nets]} {
    error "no parasitics of [join [dict keys $nets] {, }] in $::env(SPEF)"
}
puts "cut: [llength $cells] cells, $side side inputs, netlist and parasitics in $::env(OUT_DIR)"
