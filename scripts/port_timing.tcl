# Timing of each port of the routed block at one corner, for scripts/check_liberty.py
source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(CORNER)
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        # Where the kit has a library under two dates, the older name is a
        # link to the newer file, so the first name alone is read.
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $::env(SRAM_LIBERTY)
read_verilog $::env(NETLIST)
link_design dsfec
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Pin slews of an earlier run with the driving cells
set ramps {}
if {[info exists ::env(SLEWS)]} {
    set handle [open $::env(SLEWS)]
    foreach line [split [read $handle] "\n"] {
        set words [split $line "\t"]
        if {[lindex $words 0] eq "slew"} {
            lassign $words - port edge min max
            dict set ramps $port $edge [list $min $max]
        }
    }
    close $handle
    if {![dict size $ramps]} {
        error "no pin slews in $::env(SLEWS)"
    }
}

# A Liberty pin assumes an ideal ramp, and the model carries the wire from
# the pin to the first cell on it. OpenSTA folds that wire into a driving
# cell's delay instead, so for the model's figures we drop the driving cells
# and put on each pin a ramp of the slew that they gave there.
set dropped {}
if {[dict size $ramps]} {
    rename ::set_driving_cell ::driving_cell_of_sdc
    proc ::set_driving_cell {args} {
        global dropped
        foreach port [get_ports [lindex $args end]] {
            dict set dropped [get_full_name $port] 1
        }
    }
}

# Cell derates as the constraints give them for the whole design
set derates {early 1.0 late 1.0}
proc record_derate {command operation} {
    global derates
    set words [lrange $command 1 end]
    set side [expr {"-early" in $words ? "early" : "late"}]
    set values [lsearch -all -inline -not -regexp $words {^-[a-z_]+$}]
    if {"-cell_delay" in $words && [llength $values] == 1 && !("-early" in $words && "-late" in $words)} {
        dict set derates $side [lindex $values 0]
    }
}
trace add execution set_timing_derate enter record_derate
read_sdc $::env(SDC)
trace remove execution set_timing_derate enter record_derate

if {[dict size $ramps]} {
    rename ::set_driving_cell {}
    rename ::driving_cell_of_sdc ::set_driving_cell
    if {![dict size $dropped]} {
        error "the constraints set no driving cell, so there is nothing to replace by a ramp"
    }
    foreach port [dict keys $dropped] {
        if {![dict exists $ramps $port]} {
            error "no slew of $port in $::env(SLEWS)"
        }
        foreach edge {rise fall} {
            lassign [dict get $ramps $port $edge] min max
            set_input_transition -$edge -min $min [get_ports $port]
            set_input_transition -$edge -max $max [get_ports $port]
        }
    }
}

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

set out [open $::env(OUT) w]
puts $out "# written by scripts/port_timing.tcl"
puts $out "corner\t$corner"
puts $out "derate\t[dict get $derates early]\t[dict get $derates late]"
puts $out "stimulus\t[expr {[dict size $ramps] ? "ramp" : "driving_cell"}]"

# A search first brings slews and arrivals up to date.
find_timing_paths -path_delay max -group_path_count 1

# Input slews at the pins
foreach port [all_inputs] {
    foreach edge {rise fall} {
        puts $out [join [list slew [get_full_name $port] $edge \
                             [get_property $port slew_min_$edge] [get_property $port slew_max_$edge]] "\t"]
    }
}

# Each port is timed from its pin under a ramp. A driving cell's delay sits
# on the wire from the pin to the first cell, so there the first cell stands
# for the pin, on the data side as on the clock side.
set from_cell [expr {![dict size $ramps]}]

# Clock arrival at each clock pin
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    if {$from_cell} {
        set pin [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        if {[llength $pin] != 1} {
            error "$name drives [llength $pin] pins, expected the root buffer of its tree alone"
        }
    }
    set vertex [lindex [[lindex $pin 0] vertices] 0]
    foreach {side delay} {early min late max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
        if {$path eq "NULL" || $path eq ""} {
            error "no rising arrival of $name at its pin"
        }
        set arrival($name,$side) [ps [$path arrival]]
    }
    puts $out [join [list clock $name $arrival($name,early) $arrival($name,late) \
                         [get_property $port slew_min_rise] [get_property $port slew_max_rise]] "\t"]
}

# Inputs: setup and hold, against the clock at its own pin
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[get_clocks -quiet $name] ne ""} {
        continue
    }
    foreach edge {rise fall} {
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            if {![$end is_check]} {
                puts $out [join [list skip $name $kind $edge "ends on a [expr {[$end is_path_delay] ? {path delay} : {non-check}}]"] "\t"]
                continue
            }
            set points [get_property $end points]
            set at_pin [get_property [lindex $points $from_cell] arrival]
            set data [expr {[get_property [lindex $points end] arrival] - $at_pin}]
            set clock [get_name [$end target_clk]]
            set latency [expr {[ps [$end target_clk_delay]] - $arrival($clock,[expr {$kind eq "setup" ? "early" : "late"}])}]
            set margin [ps [$end margin]]
            set value [expr {$kind eq "setup" ? $data + $margin - $latency : $margin + $latency - $data}]
            set slew [get_property $port slew_[expr {$kind eq "setup" ? "max" : "min"}]_$edge]
            puts $out [join [list $kind $name $edge $clock [format %.4f $value] $slew] "\t"]
        }
    }
}

# Outputs: clock to output, from the clock at its own pin
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {kind delay} {late max early min} {
            set ends [find_timing_paths -path_delay $delay -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set end [lindex $ends 0]
            set start_clock [get_property $end startpoint_clock]
            if {$start_clock eq ""} {
                puts $out [join [list skip $name $kind $edge "no clock launches it"] "\t"]
                continue
            }
            set clock [get_name $start_clock]
            set value [expr {[get_property [lindex [get_property $end points] end] arrival] - $arrival($clock,$kind)}]
            set load [sta::port_ext_pin_cap $port $delay]
            puts $out [join [list $kind $name $edge $clock [format %.4f $value] [sta::capacitance_sta_ui $load]] "\t"]
        }
    }
}
close $out
puts "port timing: $::env(OUT)[expr {[dict size $ramps] ? ", ramps on [dict size $dropped] pins" : ""}]"
