# Applies a gate change description to the design in the database: the
# release's synthesised netlist in the netlist stage, its routed database in
# the ECO stage. The two differ only in where a logical signal is taken
# from, which nearest_net decides, and in where a gate or register comes
# from: a new cell in the netlist, a spare cell in the routed database when
# a spare map is loaded (load_spare_map).
#
# Lines of a description, in the order they are applied:
#   signal NAME REGISTER PIN same|inverted
#       a logical signal: the value at PIN of REGISTER, or its inverse. A
#       gate takes a net that carries it, found from that pin through
#       buffers and inverters; in the routed database the copy whose driver
#       stands closest to the gate (or, for a new cell, to the register
#       that it drives), in the synthesised netlist the first copy found.
#   net NAME
#       a new net between new gates
#   split REGISTER NAME
#       the register's D pin leaves its net for a new net NAME, which a new
#       gate then drives; old:REGISTER names the net that it left
#   register NAME DOMAIN D REF
#       a new register clocked in DOMAIN (core, ring or word) with its D pin
#       on REF; qn:NAME is then the net on its QN pin
#   gate NAME MASTER PIN REF ...
#       a new gate; REF is signal:NAME, net:NAME, old:REGISTER or
#       qn:REGISTER (the net on the register's QN pin)
#
# After apply_change, ::added holds the new or taken cells in the order of
# the description, ::new_nets the new nets, ::touched every net that gained
# or lost a pin, ::lost those that lost one, and ::taken the spare and the
# description name of each taken spare.

set added {}
set new_nets {}
set touched {}
set lost {}
set taken {}
set new_registers {}
set tie_nets {}
set spare_map {}
set domain_clocks {core clk_core ring clk_ring word clk_word}

proc register {name} {
    global new_registers
    if {[dict exists $new_registers $name]} {
        return [dict get $new_registers $name]
    }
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

proc lose {net} {
    global lost
    touch $net
    if {$net ni $lost} {
        lappend lost $net
    }
}

# Spares for the description's gates and registers, as scripts/spares.py
# map writes them: name, spare, master and distance a line
proc load_spare_map {file} {
    global spare_map
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name spare master
        dict set spare_map $name [list $spare $master]
    }
    close $in
    if {![dict size $spare_map]} {
        error "eco change: the spare map $file is empty"
    }
}

# The spare mapped to NAME, checked for its master. Its inputs leave their
# tie nets.
proc take_spare {name master} {
    global spare_map taken added
    if {![dict exists $spare_map $name]} {
        error "eco change: no spare mapped to $name"
    }
    lassign [dict get $spare_map $name] spare_name spare_master
    set inst [[ord::get_db_block] findInst $spare_name]
    if {$inst eq "NULL" || ![string match spare_* $spare_name]} {
        error "eco change: $spare_name, mapped to $name, is not a spare of the layout"
    }
    if {[[$inst getMaster] getName] ne $master || $spare_master ne $master} {
        error "eco change: $spare_name is [[$inst getMaster] getName], $name needs $master"
    }
    foreach entry $taken {
        if {[lindex $entry 0] eq $spare_name} {
            error "eco change: $spare_name is taken twice"
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco change: $spare_name/[[$iterm getMTerm] getName] already drives [$net getName]"
        }
    }
    # A taken spare is an ordinary cell and loses its dont_touch. The
    # cluster's tie nets keep theirs, which is lifted only while pins leave
    # them.
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            global tie_nets
            if {$net ni $tie_nets} {
                lappend tie_nets $net
            }
        }
    }
    lappend taken [list $spare_name $name]
    lappend added $inst
    return $inst
}

# Moves ITERM onto NET, off whatever net it was on
proc reconnect {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    if {$old ne "NULL"} {
        lose $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    global new_nets
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} {
        error "eco change: net $name exists already"
    }
    # A netlist reader refuses a net and a cell of one name
    if {[$block findInst $name] ne "NULL"} {
        error "eco change: net $name has the name of a cell"
    }
    set net [odb::dbNet_create $block $name]
    lappend new_nets $net
    touch $net
    return $net
}

# A gate named NAME of MASTER, with PINS a list of pin and net. Every signal
# pin of the master must be given.
proc add_gate {name master pins} {
    global added spare_map
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco change: no master $master"
    }
    if {[dict size $spare_map]} {
        set inst [take_spare $name $master]
    } else {
        if {[$block findInst $name] ne "NULL"} {
            error "eco change: cell $name exists already"
        }
        if {[$block findNet $name] ne "NULL"} {
            error "eco change: cell $name has the name of a net"
        }
        set inst [odb::dbInst_create $block $cell $name]
        lappend added $inst
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco change: $master has no pin $pin"
        }
        reconnect $iterm $net
    }
    foreach iterm [$inst getITerms] {
        if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] eq "NULL"} {
            error "eco change: $name/[[$iterm getMTerm] getName] is left open"
        }
    }
    return $inst
}

# A new register of the flop master on DOMAIN's clock, with D on NET and its
# QN on a new net. A spare flop keeps its clock, and its scan pins are left
# for the ECO stage's chain.
proc add_register {name domain net} {
    global spare_map domain_clocks new_registers
    if {![dict exists $domain_clocks $domain]} {
        error "eco change: no clock domain $domain"
    }
    if {[dict exists $new_registers $name]} {
        error "eco change: register $name is described twice"
    }
    set block [ord::get_db_block]
    if {[dict size $spare_map]} {
        set inst [take_spare $name SDFHx1_ASAP7_75t_R]
    } else {
        if {[$block findInst $name] ne "NULL"} {
            error "eco change: cell $name exists already"
        }
        set clock [$block findNet [dict get $domain_clocks $domain]]
        if {$clock eq "NULL"} {
            error "eco change: no net [dict get $domain_clocks $domain] for register $name"
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] $name]
        [$inst findITerm CLK] connect $clock
        global added
        lappend added $inst
    }
    reconnect [$inst findITerm D] $net
    reconnect [$inst findITerm QN] [new_net ${name}_qn]
    dict set new_registers $name $inst
    return $inst
}

# Moves the D pin of a register onto a new net, which a new gate then drives
proc split_data_pin {flop name} {
    set iterm [$flop findITerm D]
    set old [$iterm getNet]
    if {$old eq "NULL"} {
        error "eco change: [$flop getName]/D is not connected"
    }
    lose $old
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
# The register that each gate of the description drives, through the
# description's own nets: a split register or a new register
proc driven_registers {text} {
    set drives {}
    set readers {}
    set ends {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [catch {llength $line}]} {
            continue
        }
        set words [lassign $line kind]
        switch -- $kind {
            split {
                dict set ends [lindex $words 1] [lindex $words 0]
            }
            register {
                if {[regexp {^net:(.+)$} [lindex $words 3] -> net_name]} {
                    dict set ends $net_name [lindex $words 0]
                }
            }
            gate {
                foreach {pin ref} [lrange $words 2 end] {
                    if {[regexp {^net:(.+)$} $ref -> net_name]} {
                        if {$pin eq "Y"} {
                            dict set drives [lindex $words 0] $net_name
                        } else {
                            dict lappend readers $net_name [lindex $words 0]
                        }
                    }
                }
            }
        }
    }
    set found {}
    dict for {gate net_name} $drives {
        set queue [list $net_name]
        set seen {}
        while {[llength $queue] && ![dict exists $found $gate]} {
            set queue [lassign $queue net_name]
            if {$net_name in $seen} {
                continue
            }
            lappend seen $net_name
            if {[dict exists $ends $net_name]} {
                dict set found $gate [dict get $ends $net_name]
            } elseif {[dict exists $readers $net_name]} {
                foreach reader [dict get $readers $net_name] {
                    lappend queue [dict get $drives $reader]
                }
            }
        }
    }
    return $found
}

proc apply_change {file} {
    global added spare_map
    set in [open $file]
    set text [read $in]
    close $in
    set drives [driven_registers $text]

    set signals {}
    set nets {}
    set old {}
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
            }
            register {
                if {[llength $words] != 4 || [lindex $words 2] ne "D" || ![regexp {^net:(.+)$} [lindex $words 3] -> target]} {
                    error "eco change: $file:$number: register NAME DOMAIN D net:NAME"
                }
                if {![dict exists $nets $target]} {
                    error "eco change: $file:$number: no net $target"
                }
                set register_name [lindex $words 0]
                add_register $register_name [lindex $words 1] [dict get $nets $target]
                dict set nets ${register_name}_qn [pin_net [register $register_name] QN]
            }
            gate {
                if {[llength $words] < 4 || [llength $words] % 2} {
                    error "eco change: $file:$number: gate NAME MASTER PIN REF ..."
                }
                set pins [lassign $words name master]
                # Signals are taken near the spare that the gate takes, or
                # near the register that it drives
                set anchor ""
                if {[dict exists $spare_map $name]} {
                    set anchor [[ord::get_db_block] findInst [lindex [dict get $spare_map $name] 0]]
                } elseif {[dict exists $drives $name]} {
                    set anchor [register [dict get $drives $name]]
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
                            if {$anchor eq "" || $anchor eq "NULL"} {
                                error "eco change: $file:$number: $name drives no register, so signal $target has no place to be taken near"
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
