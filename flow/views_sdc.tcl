# Hand-off constraints of one mode, evaluated on the routed block
source [file join [file dirname [info script]] common.tcl]

read_db $::env(FINAL_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1

set source_sdc $::env(SDC)
set out $::env(OUT)

namespace eval handoff {
    variable script [file normalize [info script]]
    variable sdc_dir [file normalize [file dirname $::source_sdc]]
    variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks all_registers}
    # Tcl that only sets up the constraints' own variables and files
    variable plain {set if for foreach while expr list lindex llength concat lappend join split
        string format info file source puts at_mean_arrival mean_clock_arrival}
    variable query_text {}
    variable lines {}
    variable done {}
    variable text {}
}

# Constraint file and line of the command that a trace sees, or nothing
# when it runs inside a procedure or outside the constraint files
proc handoff::site {} {
    variable script
    variable sdc_dir
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source"} {
            continue
        }
        set file [file normalize [dict get $frame file]]
        if {$file eq $script} {
            continue
        }
        if {[file dirname $file] ne $sdc_dir} {
            return {}
        }
        return [list $file [dict get $frame line]]
    }
    return {}
}

# Comment lines of a constraint file between the last command written from
# it and this one, with runs of blank lines made one
proc handoff::comments {file line} {
    variable lines
    variable done
    variable text
    if {![dict exists $lines $file]} {
        set handle [open $file]
        dict set lines $file [split [read $handle] "\n"]
        close $handle
        dict set done $file 0
        if {[llength $text] && [lindex $text end] ne ""} {
            lappend text ""
        }
    }
    set blank [expr {[llength $text] == 0 || [lindex $text end] eq ""}]
    for {set index [dict get $done $file]} {$index < $line - 1} {incr index} {
        set content [string trim [lindex [dict get $lines $file] $index]]
        if {$content eq ""} {
            if {!$blank} {
                lappend text ""
                set blank 1
            }
        } elseif {[string index $content 0] eq "#"} {
            lappend text $content
            set blank 0
        }
    }
    dict set done $file $line
}

# An argument as SDC text: a query's result as that query, other objects by
# their names, anything else as it stands
proc handoff::word {value} {
    variable query_text
    if {[dict exists $query_text $value]} {
        return "\[[dict get $query_text $value]\]"
    }
    set kinds {}
    set names {}
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
            return [list $value]
        }
        dict set kinds $kind 1
        lappend names [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    }
    if {![llength $names] || [dict size $kinds] != 1} {
        return [list $value]
    }
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
        LibertyCell get_lib_cells} [lindex [dict keys $kinds] 0]]
    return "\[[list $query [lsort $names]]\]"
}

# Clock arrival at a reference pin in one corner, early or late
proc handoff::arrival {pin clock corner side} {
    with_output_to_variable report { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $report -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# A port delay against a reference pin, made a delay against the ideal
# clock edge. Input delays add the pin's latency and output delays take it
# off. -max takes the slow corner's latency and -min the fast one's, each on
# the side of the clock that the timer takes for that check, so the figures
# are exact where setup and hold bind and leave out the reconvergence credit
# between the reference pin and the launching register.
proc handoff::port_delay {command} {
    set words [lrange $command 1 end]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        return [list $command]
    }
    set pin [lindex $words $index+1]
    set words [lreplace $words $index $index+1]
    if {"-clock" ni $words} {
        error "a reference pin without a clock in: $command"
    }
    set clock [lindex $words [lsearch -exact $words -clock]+1]
    set clock [expr {[string match _*_p_Clock $clock] ? [get_name $clock] : $clock}]
    set sides {}
    foreach side {-max -min} {
        if {$side in $words} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {-max -min}
    }
    set input [expr {[lindex $command 0] eq "set_input_delay"}]
    # The delay is the first word that is neither an option nor its value.
    for {set delay_index 0} {$delay_index < [llength $words]} {incr delay_index} {
        set word [lindex $words $delay_index]
        if {$word in {-clock -reference_pin}} {
            incr delay_index
        } elseif {[string is double -strict $word] || ![string match -* $word]} {
            break
        }
    }
    set delay [lindex $words $delay_index]
    if {![string is double -strict $delay]} {
        error "no delay in: $command"
    }
    set found {}
    foreach side $sides {
        if {$side eq "-max"} {
            set latency [arrival $pin $clock slow [expr {$input ? "late" : "early"}]]
        } else {
            set latency [arrival $pin $clock fast [expr {$input ? "early" : "late"}]]
        }
        set value [format %.3f [expr {$input ? $delay + $latency : $delay - $latency}]]
        set each [lsearch -all -inline -not -exact [lreplace $words $delay_index $delay_index $value] -max]
        set each [lsearch -all -inline -not -exact $each -min]
        lappend found [list [lindex $command 0] $side {*}$each]
    }
    return $found
}

# Every command of the constraint files, after it has run
proc handoff::leave {command code result operation} {
    variable queries
    variable plain
    variable query_text
    variable text
    if {$code != 0 || [info level] != 1} {
        return
    }
    set site [site]
    if {![llength $site]} {
        return
    }
    set name [lindex $command 0]
    if {$name in $queries} {
        if {![llength $result]} {
            error "constraint matches nothing: $command"
        }
        dict set query_text $result $command
        return
    }
    if {$name in $plain || [string match ::tcl::* $name]} {
        return
    }
    if {![regexp {^(create|set|group|unset)_} $name]} {
        error "[join $site :]: $name is no SDC command that the hand-off writer knows"
    }
    comments {*}$site
    set forms [expr {$name in {set_input_delay set_output_delay} ? [port_delay $command] : [list $command]}]
    foreach form $forms {
        lappend text [join [concat [lindex $form 0] [lmap value [lrange $form 1 end] { word $value }]]]
    }
}

trace add execution source leavestep handoff::leave
uplevel #0 [list source $source_sdc]
trace remove execution source leavestep handoff::leave

set header [list \
    "# generated by make views (flow/views_sdc.tcl) from $source_sdc on the routed block; do not edit" \
    "# Port budgets that the constraints count from the mean clock arrival at the registers are" \
    "# given here against the ideal clock edge, with the driving cells below: -max figures at SS" \
    "# and -min figures at FF." \
    ""]
set handle [open $out w]
puts $handle [join [concat $header $handoff::text] "\n"]
close $handle
puts "views: $out, [llength [lsearch -all -regexp $handoff::text {^[a-z]}]] commands"
