# Setup slack of the routed block at SS in func mode, with the reserve load of
# a later metal-only ECO on every register output net and D net
set started [clock milliseconds]
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/reserve_load.tcl

if {[info exists ::env(RESERVE_LOAD)]} {
    set reserve_load $::env(RESERVE_LOAD)
}
set scene slow

read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
read_spef -corner $scene $::env(SPEF)

# A driven net without parasitics would be timed as a bare pin. Only
# drivers with nothing to drive may lack them.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
        set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    # An open output has no net, which the query gives as NULL.
    set net [get_nets -quiet -of_objects $driver]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    error "[llength $bare] driven nets have no parasitics in $::env(SPEF), first at [lindex $bare 0]"
}

proc worst_paths {count} {
    global scene
    set ends [find_timing_paths -scenes $scene -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        error "no setup path found in scene $scene"
    }
    return [lrange $ends 0 [expr {$count - 1}]]
}

# Worst delay of the cell arcs into a pin, in ps
proc arc_delay {pin} {
    set worst 0.0
    foreach edge [get_timing_edges -to $pin] {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value]} {
                set worst [expr {max($worst, $value)}]
            }
        }
    }
    return $worst
}

set without [get_property [lindex [worst_paths 1] 0] slack]
puts [format "reserve: without the reserve load, setup_wns_ss %.1f ps" $without]

# Probes: for each master below, the first reserve net that it drives from
# inputs on no reserve net, so that only its own load changes
set nets [reserve_nets]
set reserved {}
foreach net $nets {
    dict set reserved [get_full_name $net] 1
}
set probes {}
foreach master {SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R} {
    foreach net $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [get_property [get_property $driver instance] ref_name] ne $master} {
            continue
        }
        set quiet 1
        foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
            set input_net [get_nets -quiet -of_objects $input]
            if {$input_net ni {"" NULL} && [dict exists $reserved [get_full_name $input_net]]} {
                set quiet 0
            }
        }
        if {$quiet} {
            dict set probes $master [list $net $driver [arc_delay $driver]]
            break
        }
    }
}
set wire_before {}
foreach net $nets {
    lappend wire_before [sta::Net_wire_capacitance $net [sta::find_scene $scene] max]
}

# Reserve
set loaded [add_reserve_load -spef $::env(SPEF) -out $stage_dir/reserve.spef -scenes $scene]
if {[llength $loaded] != [llength $nets]} {
    error "the reserve went on [llength $loaded] nets, against [llength $nets] found before"
}

# Every loaded net must carry the reserve in the timer, to 0.01 fF
set short {}
foreach net $nets before $wire_before {
    set after [sta::Net_wire_capacitance $net [sta::find_scene $scene] max]
    if {abs(($after - $before) * 1e15 - $reserve_load) > 0.01} {
        lappend short [format "%s (%.3f fF more)" [get_full_name $net] [expr {($after - $before) * 1e15}]]
    }
}
if {[llength $short]} {
    error "[llength $short] nets do not carry the $reserve_load fF reserve, first [lindex $short 0]"
}

foreach master [dict keys $probes] {
    lassign [dict get $probes $master] net driver before
    set after [arc_delay $driver]
    set rate [expr {$reserve_load > 0 ? ($after - $before) / $reserve_load : 0.0}]
    puts [format "reserve: probe %s driven by %s (%s), worst arc %.1f ps without and %.1f ps with, %.2f ps per fF" \
              [get_full_name $net] [get_full_name $driver] $master $before $after $rate]
}

# Worst paths with the reserve
set ends [worst_paths 10]
set worst [get_property [lindex $ends 0] slack]
foreach end $ends {
    puts [format "reserve: path %.1f ps from %s to %s" [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
set below [llength [find_timing_paths -scenes $scene -path_delay max -slack_max $reserve_floor \
                        -group_path_count 1000000 -endpoint_path_count 1]]
puts [format "reserve: %d ends below the floor of +%g ps" $below $reserve_floor]
set report $stage_dir/reserve_paths.rpt
with_output_to_variable text { sta::report_path_ends $ends }
set handle [open $report w]
puts $handle "Worst setup paths at SS in func mode with $reserve_load fF on [llength $nets] register nets"
puts $handle $text
close $handle
puts "reserve: paths in $report, [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"

set verdict [expr {$worst >= $reserve_floor ? "PASS" : "FAIL"}]
set result [format "reserve: setup_wns_ss %.1f with %g fF on %d nets, floor +%g ps: %s" \
                $worst $reserve_load [llength $nets] $reserve_floor $verdict]
set handle [open $stage_dir/reserve.txt w]
puts $handle $result
close $handle
puts $result
if {$verdict ne "PASS"} {
    error $result
}
