# Applies a gate change description to the design in the database: the
# release's synthesised netlist in the netlist stage, its routed database in
# the ECO stage. The two differ only in where a logical signal is taken
# from, which nearest_net decides.
#
# Lines of a description, in the order they are applied:
#   signal NAME REGISTER PIN same|inverted
#       a logical signal: the value at PIN of REGISTER, or its inverse. A
#       gate takes a net that carries it, found from that pin through
#       buffers and inverters; in the routed database the copy whose driver
#       stands closest to the register that the gate drives, in the
#       synthesised netlist, which has no places, the first copy found.
#   net NAME
#       a new net between new gates
#   split REGISTER NAME
#       the register's D pin leaves its net for a new net NAME, which a new
#       gate then drives; old:REGISTER names the net that it left
#   gate NAME MASTER PIN REF ...
#       a new gate; REF is signal:NAME, net:NAME, old:REGISTER or
#       qn:REGISTER (the net on the register's QN pin)
#
# After apply_change, ::added holds the new gates in the order of the
# description, ::new_nets the new nets, and ::touched every net that gained
# or lost a pin.

set added {}
set new_nets {}
set touched {}

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco change: no register $name in the design"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco change: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "eco change: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc touch {net} {
    global touched
    if {$net ni $touched} {
        lappend touched $net
    }
}

proc new_net {name} {
    global new_nets
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco change: net $name exists already"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    touch $net
    return $net
}

# A gate named NAME of MASTER, with PINS a list of pin and net. Every signal
# pin of the master must be given.
proc add_gate {name master pins} {
    global added
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco change: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco change: cell $name exists already"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco change: $master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
            error "eco change: $name/[[$iterm getMTerm] getName] is left open"
        }
    }
    lappend added $inst
    return $inst
}

# Moves the D pin of a register onto a new net, which a new gate then drives
proc split_data_pin {flop name} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "eco change: [$flop getName]/D is not connected"
    }
    touch $old
    $iterm disconnect
    set net [new_net $name]
    $iterm connect $net
    return [list $old $net]
}

# Nets that carry the signal of ROOT through its buffers (same) or through an
# odd number of inverters (inverted), in the order of a breadth-first search
proc tree_nets {root polarity} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {$inverted == ($polarity eq "inverted")} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match {BUF*} $master] || [string match {HB*} $master]} {
                set flip 0
            } elseif {[string match {INV*} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet] [expr {$inverted ^ $flip}]
                }
            }
        }
    }
    return $found
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "eco change: net [$net getName] has no driver"
}

# Of NETS, the one whose driver stands closest to INST. Where INST has no
# place, as in a synthesised netlist, the first of NETS.
proc nearest_net {nets inst} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return [lindex $nets 0]
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach net $nets {
        lassign [driver_location $net] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Applies the description in FILE, line by line in its order
proc apply_change {file} {
    global added
    set in [open $file]
    set text [read $in]
    close $in

    set signals {}
    set nets {}
    set old {}
    set split_of {}
    set number 0
    foreach line [split $text \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line}]} {
            error "eco change: $file:$number is not a list"
        }
        set words [lassign $line kind]
        switch -- $kind {
            signal {
                if {[llength $words] != 4} {
                    error "eco change: $file:$number: signal NAME REGISTER PIN same|inverted"
                }
                lassign $words name register_name pin polarity
                if {$polarity ni {same inverted}} {
                    error "eco change: $file:$number: polarity $polarity"
                }
                set candidates [tree_nets [pin_net [register $register_name] $pin] $polarity]
                if {![llength $candidates]} {
                    error "eco change: no $polarity copy of $register_name/$pin for signal $name"
                }
                dict set signals $name $candidates
            }
            net {
                if {[llength $words] != 1} {
                    error "eco change: $file:$number: net NAME"
                }
                dict set nets [lindex $words 0] [new_net [lindex $words 0]]
            }
            split {
                if {[llength $words] != 2} {
                    error "eco change: $file:$number: split REGISTER NAME"
                }
                lassign $words register_name name
                set flop [register $register_name]
                if {[dict exists $old $register_name]} {
                    error "eco change: $file:$number: $register_name is split twice"
                }
                lassign [split_data_pin $flop $name] old_net net
                dict set old $register_name $old_net
                dict set nets $name $net
                dict set split_of $name $flop
            }
            gate {
                if {[llength $words] < 4 || [llength $words] % 2} {
                    error "eco change: $file:$number: gate NAME MASTER PIN REF ..."
                }
                set pins [lassign $words name master]
                # The register that the gate drives, near which its signals
                # are taken
                set anchor ""
                foreach {pin ref} $pins {
                    if {[regexp {^net:(.+)$} $ref -> net_name] && [dict exists $split_of $net_name]} {
                        set anchor [dict get $split_of $net_name]
                    }
                }
                set connections {}
                foreach {pin ref} $pins {
                    if {![regexp {^(signal|net|old|qn):(.+)$} $ref -> what target]} {
                        error "eco change: $file:$number: reference $ref"
                    }
                    switch -- $what {
                        signal {
                            if {![dict exists $signals $target]} {
                                error "eco change: $file:$number: no signal $target"
                            }
                            if {$anchor eq ""} {
                                error "eco change: $file:$number: $name drives no split register, so signal $target has no place to be taken near"
                            }
                            set net [nearest_net [dict get $signals $target] $anchor]
                        }
                        net {
                            if {![dict exists $nets $target]} {
                                error "eco change: $file:$number: no net $target"
                            }
                            set net [dict get $nets $target]
                        }
                        old {
                            if {![dict exists $old $target]} {
                                error "eco change: $file:$number: $target is not split"
                            }
                            set net [dict get $old $target]
                        }
                        qn {
                            set net [pin_net [register $target] QN]
                        }
                    }
                    lappend connections $pin $net
                }
                add_gate $name $master $connections
            }
            default {
                error "eco change: $file:$number: unknown line $kind"
            }
        }
    }
    # Every new net is driven once and read
    foreach name [dict keys $nets] {
        set net [dict get $nets $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$drivers != 1 || $loads == 0} {
            error "eco change: net $name has $drivers drivers and $loads loads"
        }
    }
    return $added
}
