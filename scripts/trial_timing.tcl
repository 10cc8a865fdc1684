# Setup figures of a placed or clock-tree database at SS in func mode, by unit and path
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(DB)
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC)
set_wire_values
if {$tree} {
    set_wire_rc -clock -layer $clock_estimate_layer
}
estimate_parasitics -placement

set out [open $stage_dir/trial.txt w]
proc say {text} {
    global out
    puts $out $text
    puts $text
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return ports
    }
    set name [get_full_name [get_property $pin instance]]
    set first [lindex [split $name .] 0]
    if {$first in {u_frame_sync u_syndrome u_kes u_chien_forney u_delay_line u_out_stage u_in_fifo u_reg_ring u_descrambler}} {
        return $first
    }
    return other
}

# Late and early clock arrival at an instance's clock pin, 0 when ideal
proc clock_arrival {inst which} {
    set pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$pin eq ""} {
        set pin [get_pins -quiet [get_full_name $inst]/clk]
    }
    if {$pin eq ""} {
        return 0.0
    }
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return 0.0
    }
    return [expr {$which eq "late" ? $late : $early}]
}

proc launch_latency {end} {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
        return 0.0
    }
    return [clock_arrival [get_property $start instance] late]
}

proc capture_latency {end} {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
        return 0.0
    }
    return [clock_arrival [get_property $pin instance] early]
}

# Worst and total by group and overall
set all [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 150]
set worst ""
foreach end $all {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
say [format "trial: %d setup ends below +150 ps at SS, worst %.2f ps" [llength $all] $worst]
foreach limit {0 10 49 100 150} {
    set total 0.0
    set count 0
    array unset by_unit
    foreach end $all {
        set slack [get_property $end slack]
        if {$slack < $limit} {
            incr count
            if {$slack < 0} { set total [expr {$total + $slack}] }
            set unit [unit_of [get_property $end endpoint]]
            set clock [get_property $end endpoint_clock]
            set group [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
            incr by_unit($unit)
            incr by_group($limit,$group)
        }
    }
    set units [join [lmap unit [lsort [array names by_unit]] { set unit "$unit $by_unit($unit)" }] ", "]
    say [format "trial: below %+d ps: %d ends (%s)" $limit $count $units]
}
set tns 0.0
foreach end $all {
    set slack [get_property $end slack]
    if {$slack < 0} { set tns [expr {$tns + $slack}] }
}
say [format "trial: wns %.2f tns %.2f" $worst $tns]
foreach name [array names by_group 150,*] {
    say "trial: group [lindex [split $name ,] 1] below +150: $by_group($name)"
}

foreach end $all {
    puts $out [format "end %.2f %s %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Worst end of each unit, and of the register groups that the plan names
set every [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
array unset unit_worst
foreach end $every {
    set unit [unit_of [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![info exists unit_worst($unit)] || $slack < [lindex $unit_worst($unit) 0]} {
        set unit_worst($unit) [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
foreach unit [lsort [array names unit_worst]] {
    say [format "unit %s: worst %.2f ps, %s -> %s" $unit {*}$unit_worst($unit)]
}
foreach pattern {u_frame_sync.frame_sfc* u_frame_sync.u_lane* u_frame_sync.sfc_* u_kes.broadcast* u_kes.g_element*.u_pe.delta* u_kes.g_element*.u_pe.theta* u_kes.gamma* u_chien_forney.omega_value* u_chien_forney.odd_value* u_chien_forney.even_value* u_chien_forney.odd_inverse* u_syndrome.* u_out_stage.* u_descrambler.*} {
    set pins [get_pins -quiet $pattern/D]
    if {![llength $pins]} {
        say "group $pattern: no D pins"
        continue
    }
    set end [lindex [find_timing_paths -scenes slow -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1] 0]
    say [format "group %s: worst %.2f ps, %s -> %s" $pattern [get_property $end slack] \
             [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# The 20 worst ends, each with its path's make-up
set sorted [lsort -real -command {apply {{a b} { expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1} }}} $all]
set worst20 [lrange $sorted 0 19]
set index 0
foreach end $worst20 {
    incr index
    set points [get_property $end points]
    set cells {}
    set wire 0.0
    set cell_delay 0.0
    set fanout_max 0
    set fanout_where ""
    set launch [launch_latency $end]
    set capture [capture_latency $end]
    set first_arrival [get_property [lindex $points 0] arrival]
    set clock_to_q [format "%s %.1f" [get_property [get_property [get_property $end startpoint] instance] ref_name] [expr {$first_arrival - $launch}]]
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set master [get_property [get_property $pin instance] ref_name]
                lappend cells [regsub {_ASAP7_75t_} $master _]
                set cell_delay [expr {$cell_delay + $step}]
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                    if {$loads > $fanout_max} {
                        set fanout_max $loads
                        set fanout_where [get_full_name $pin]
                    }
                }
            }
        }
        set previous $arrival
    }
    set arrival [get_property [lindex $points end] arrival]
    say [format "path %d: %.2f ps | %s -> %s | clocks %.1f/%.1f | start %s | %d cells %.1f ps | wire %.1f ps | max fanout %d at %s | %s" \
             $index [get_property $end slack] [get_full_name [get_property $end startpoint]] \
             [get_full_name [get_property $end endpoint]] $launch $capture $clock_to_q [llength $cells] $cell_delay $wire \
             $fanout_max $fanout_where [join $cells " "]]
}
with_output_to_variable text { sta::report_path_ends $worst20 }
set handle [open $stage_dir/worst20.rpt w]
puts $handle $text
close $handle

# Macro read path: worst path through any read data pin, and to fs_data
set srams [get_cells -filter "ref_name == $sram_master" *]
set reads [get_pins -of_objects $srams -filter "direction == output"]
foreach {label extra} [list any {} fs_data [list -to [get_ports fs_data*]]] {
    set ends [find_timing_paths -scenes slow -path_delay max -through $reads {*}$extra -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        set points [get_property $end points]
        set macro_delay ""
        set clock_at [launch_latency $end]
        set previous $clock_at
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$macro_delay eq "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output" \
                    && [get_property [get_property $pin instance] ref_name] eq $sram_master} {
                set macro_delay [expr {$arrival - $previous}]
                set macro_out $arrival
            }
            set previous $arrival
        }
        set required [get_property $end required]
        set end_arrival [get_property [lindex $points end] arrival]
        say [format "macro %s: %.2f ps | %s -> %s | clock at pin %.1f, clk->rd_out %.1f ps, rest %.1f ps, required %.1f" \
                 $label [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                 [get_full_name [get_property $end endpoint]] $clock_at $macro_delay [expr {$end_arrival - $macro_out}] $required]
        with_output_to_variable text { sta::report_path_ends [list $end] }
        set handle [open $stage_dir/macro_$label.rpt w]
        puts $handle $text
        close $handle
    }
}
close $out
