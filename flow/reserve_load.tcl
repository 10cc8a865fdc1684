# Reserve load of a later metal-only ECO on the register nets

# A metal-only ECO taps a register's output net, or splits its D net, to
# reach a spare input up to 20 um away. Timing keeps room for that wire.
set reserve_load 4.0
set reserve_scan_pins {SE SI}
# Setup slack at SS that every path keeps with the reserve in. Release 1.5
# kept +30 ps; the faster grade keeps +10 ps, which covers the tap's
# resistance that the load leaves out.
set reserve_floor 10.0

# Output nets and D nets of every register and macro, each once. The macros
# count as registers: their read data leave on the clock edge and their
# inputs are captured with setup checks, so an ECO on the read or write path
# taps them as it would a flop's nets. Scan pins are left out, since they
# are timed in shift alone, and so are spares, tie nets and nets without a
# load. Clock gates are not registers here, because they drive clock nets.
proc reserve_nets {} {
    global reserve_scan_pins
    set pins [all_registers -output_pins]
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] ni $reserve_scan_pins} {
            lappend pins $pin
        }
    }
    set nets {}
    foreach pin $pins {
        if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [dict exists $nets [get_full_name $net]]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set tied 0
        foreach driver $drivers {
            if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} {
                set tied 1
            }
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                       [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$tied || ![llength $loads]} {
            continue
        }
        dict set nets [get_full_name $net] $net
    }
    return [dict values $nets]
}

# Adds the reserve to every net of reserve_nets, on the late side alone, and
# returns those nets. On the early side the load would delay the data and
# hide hold misses of the block as it stands.
#
# Note that set_load on a net does not add to its parasitics. The timer then
# drops the net's extracted or estimated network for a lumped load of the
# value given, and with it the net's wire delays. On extracted wires
# (-spef IN -out OUT) the reserve therefore goes into a copy of the SPEF as a
# capacitor at each net's driver, and the copy is read for the scenes given.
#
# Without -spef, for repair on estimated wires, each net gets set_load of its
# wire capacitance at the time plus the reserve, in every mode. That keeps
# the total load but not the wire delays: on release 1.3's routed block it
# read 2.6 ps better at the worst end than the capacitor. It cannot be taken
# back in the session, so the stage times and writes its results with it.
proc add_reserve_load {args} {
    global reserve_load
    set options [dict create -spef "" -out "" -scenes [lmap scene [get_scenes] { get_name $scene }]]
    foreach {option value} $args {
        if {![dict exists $options $option]} {
            error "add_reserve_load: unknown option $option"
        }
        dict set options $option $value
    }
    set nets [reserve_nets]
    if {![llength $nets]} {
        error "add_reserve_load: no register output or D net found"
    }

    if {[dict get $options -spef] ne ""} {
        if {[dict get $options -out] eq ""} {
            error "add_reserve_load: -spef needs -out"
        }
        # The early side keeps the parasitics read before.
        write_reserve_spef [dict get $options -spef] [dict get $options -out] $nets $reserve_load
        foreach scene [dict get $options -scenes] {
            read_spef -max -corner $scene [dict get $options -out]
        }
        return $nets
    }

    set scene [lindex [dict get $options -scenes] 0]
    set loads {}
    foreach net $nets {
        set wire [expr {[sta::Net_wire_capacitance $net [sta::find_scene $scene] max] * 1e15}]
        lappend loads [expr {$wire + $reserve_load}]
    }
    # With one mode there is nothing to switch, and set_mode on the
    # default mode would clear its constraints.
    set modes [lmap mode [get_modes] { get_name $mode }]
    set current [sta::cmd_mode_name]
    foreach mode $modes {
        if {[llength $modes] > 1} {
            set_mode $mode
        }
        foreach net $nets load $loads {
            set_load -max $load $net
        }
    }
    if {[llength $modes] > 1} {
        set_mode $current
    }
    return $nets
}

# Copy of a SPEF file with LOAD fF more on each net in NETS, as a ground
# capacitor at the net's driver. A capacitor there leaves every resistance
# and the Elmore delay to each load as they were.
proc write_reserve_spef {spef out nets load} {
    set wanted {}
    foreach net $nets {
        dict set wanted [get_full_name $net] 1
    }
    set in [open $spef]
    set copy [open $out w]
    set scale ""
    set indices {}
    set section ""
    set current ""
    set found 0
    while {[gets $in line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        set first [lindex $words 0]

        # Header and name map
        if {$current eq ""} {
            if {$first eq "*C_UNIT"} {
                set scale [expr {1e-15 / ([lindex $words 1] * [dict get {PF 1e-12 FF 1e-15} [string toupper [lindex $words 2]]])}]
            } elseif {$first eq "*NAME_MAP"} {
                set section map
            } elseif {$section eq "map" && [string match {\**} $first] && [llength $words] == 2} {
                set name [regsub -all {\\(.)} [lindex $words 1] {\1}]
                if {[dict exists $wanted $name]} {
                    dict set indices $first $name
                }
            } elseif {$first eq "*D_NET"} {
                set section ""
                set key [lindex $words 1]
                set name [expr {[dict exists $indices $key] ? [dict get $indices $key] : [regsub -all {\\(.)} $key {\1}]}]
                if {[dict exists $wanted $name]} {
                    if {$scale eq ""} {
                        error "write_reserve_spef: $spef has no *C_UNIT ahead of its nets"
                    }
                    set current $name
                    set driver ""
                    set capacitors 0
                    set added 0
                    set net_section ""
                    set line "*D_NET $key [format %g [expr {[lindex $words 2] + $load * $scale}]]"
                    dict unset wanted $name
                    incr found
                }
            }
            puts $copy $line
            continue
        }

        # A net that takes the reserve
        if {$first in {*CONN *CAP *RES *INDUC *END}} {
            if {$net_section eq "*CAP" || ($first in {*RES *INDUC *END} && $net_section eq "*CONN")} {
                if {!$added} {
                    if {$driver eq ""} {
                        error "write_reserve_spef: net $current has no driver in $spef"
                    }
                    if {$net_section eq "*CONN"} {
                        puts $copy "*CAP"
                    }
                    puts $copy "[incr capacitors] $driver [format %g [expr {$load * $scale}]]"
                    set added 1
                }
            }
            set net_section $first
            puts $copy $line
            if {$first eq "*END"} {
                set current ""
            }
            continue
        }
        if {$net_section eq "*CONN"} {
            if {($first eq "*I" && [lindex $words 2] eq "O") || ($first eq "*P" && [lindex $words 2] eq "I")} {
                set driver [lindex $words 1]
            }
        } elseif {$net_section eq "*CAP" && [string is integer -strict $first]} {
            set capacitors [expr {max($capacitors, $first)}]
            if {!$added && [llength $words] == 3 && [lindex $words 1] eq $driver} {
                set line "$first $driver [format %g [expr {[lindex $words 2] + $load * $scale}]]"
                set added 1
            }
        }
        puts $copy $line
    }
    close $in
    close $copy
    if {[dict size $wanted]} {
        error "write_reserve_spef: [dict size $wanted] reserve nets have no parasitics in $spef, first [lindex [dict keys $wanted] 0]"
    }
    return $found
}
