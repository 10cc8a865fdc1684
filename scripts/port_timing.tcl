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

proc ps {seconds} {
    return [format %.4f [sta::time_sta_ui $seconds]]
}

set out [open $::env(OUT) w]
puts $out "derate\t[dict get $derates early]\t[dict get $derates late]"

# Clock at each clock pin, taken where its net meets the root buffer of the
# tree. A search first brings the arrivals up to date.
find_timing_paths -path_delay max -group_path_count 1
foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [get_ports $name]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    if {[llength $loads] != 1} {
        error "$name drives [llength $loads] pins, expected the root buffer of its tree alone"
    }
    set vertex [lindex [[lindex $loads 0] vertices] 0]
    foreach {side delay} {early min late max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
        if {$path eq "NULL" || $path eq ""} {
            error "no rising arrival of $name at [get_full_name $loads]"
        }
        set arrival($name,$side) [ps [$path arrival]]
    }
    puts $out [join [list clock $name $arrival($name,early) $arrival($name,late) \
                         [get_property $port slew_min_rise] [get_property $port slew_max_rise]] "\t"]
}

# Inputs: setup and hold at the pin, against the clock at its own pin.
# Both arrivals are taken at the first cell that the port's net reaches,
# after the driving cell, so the short wire from the port to that cell is
# left out on the data side as on the clock side.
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
            set at_pin [get_property [lindex $points 1] arrival]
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
puts "port timing: $::env(OUT)"
