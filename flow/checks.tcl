# Checks that stop the flow: unconstrained endpoints, illegal macros and
# unconnected supply pins. Constraints that match nothing already stop the
# constraint read.

# Spares that an ECO took, as a dict of spare and the name in the change
# that it carries, from the list that SPARES_TAKEN names. Without the
# variable, or with it empty, every spare is free.
proc spares_taken {} {
    set taken {}
    if {![info exists ::env(SPARES_TAKEN)] || $::env(SPARES_TAKEN) eq ""} {
        return $taken
    }
    set file $::env(SPARES_TAKEN)
    set in [open $file]
    set lines [split [read $in] "\n"]
    close $in
    set block [ord::get_db_block]
    set faults {}
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)$} $line -> spare name]} {
            error "spares: cannot read '$line' in $file"
        }
        if {[dict exists $taken $spare]} {
            lappend faults "$spare is listed twice"
        } elseif {![regexp {^spare_(core|ring|word)_\d+_(\w+)$} $spare -> domain kind]} {
            lappend faults "$spare, listed as taken, is not a spare cell"
        } elseif {[$block findInst $spare] eq "NULL"} {
            lappend faults "$spare, listed as taken, is not in the layout"
        } elseif {$kind in {tiehi tielo}} {
            lappend faults "$spare, listed as taken, is a tie cell, which stays with its cluster"
        }
        dict set taken $spare $name
    }
    if {[llength $faults]} {
        error "spares: [llength $faults] faults in the list of spares taken, first [lindex $faults 0]"
    }
    return $taken
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the reset synchronizers' inputs, so each listed one is judged by its slack.
# Free spare cells have tied inputs and open outputs, so they are left out by
# name and checked by check_spares instead. A taken spare is a cell of the
# ECO and is checked here like any other.
proc check_constrained {} {
    set taken [spares_taken]
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }
    set loose {}
    set spares 0
    set heading ""
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: .*(unconstrained endpoints|unclocked|no clock)} $line]} {
            set heading $line
            continue
        }
        if {$heading eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[string match spare_* $name] && ![dict exists $taken [regsub {/[^/]*$} $name ""]]} {
            incr spares
            continue
        }
        if {[string match *unconstrained* $heading]} {
            set object [get_pins -quiet $name]
            if {$object eq ""} {
                set object [get_ports -quiet $name]
            }
            if {$object ne "" && [get_property $object slack_max] < 1e20} {
                continue
            }
        }
        lappend loose $name
    }
    if {[llength $loose]} {
        puts $text
        error "[llength $loose] unconstrained endpoints or unclocked registers, first [lindex $loose 0]"
    }
    if {[dict size $taken]} {
        puts "check: every endpoint is constrained and every register clocked, [dict size $taken] taken spares among them, $spares pins of free spares left out"
    } else {
        puts "check: every endpoint is constrained and every register clocked, $spares spare pins left out"
    }
    puts "check: [check_spares] spare cells on their tie nets and clocks"
}

# Spare inputs on their cluster's tie nets, spare outputs open and spare
# flops on their domain's clock, in place of the endpoint checks, which
# leave free spares out. A taken spare keeps only its clock and must drive
# something. Tie nets reach their own cluster alone.
proc check_spares {} {
    if {[info procs clock_source] eq ""} {
        source $::flow_dir/scan.tcl
    }
    set taken [spares_taken]
    set block [ord::get_db_block]
    set faults {}
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_(core|ring|word)_\d+)_(\w+)$} $name -> prefix domain kind]} {
            continue
        }
        incr count
        set drives 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} {
                    continue
                }
                set loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    set owner [[$other getInst] getName]
                    if {$owner ne $name && !($kind in {tiehi tielo} && [string match ${prefix}_* $owner])} {
                        incr loads
                    }
                }
                incr drives $loads
                if {$loads && ![dict exists $taken $name]} {
                    if {$kind in {tiehi tielo}} {
                        lappend faults "$name/$pin drives [$net getName], which only its cluster may use"
                    } else {
                        lappend faults "$name/$pin drives [$net getName], so the spare is connected but not listed as taken"
                    }
                }
            } elseif {$net eq "NULL"} {
                lappend faults "$name/$pin is open"
            } elseif {$pin eq "CLK"} {
                if {[clock_source $net] ne "clk_$domain"} {
                    lappend faults "$name/CLK is not on clk_$domain"
                }
            } elseif {![dict exists $taken $name] && [$net getName] ni [list ${prefix}_high ${prefix}_low]} {
                lappend faults "$name/$pin is on [$net getName], not a tie net of its cluster, so the spare is connected but not listed as taken"
            }
        }
        if {[dict exists $taken $name] && !$drives} {
            lappend faults "$name is listed as taken for [dict get $taken $name] but drives nothing"
        }
    }
    if {[llength $faults]} {
        error "spares: [llength $faults] faults, first [lindex $faults 0]"
    }
    return $count
}


# Macros lie inside the core, on the manufacturing grid, fixed and apart.
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid at $x $y"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} {
                continue
            }
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macros: [join $faults {; }]"
    }
    puts "check: [llength $macros] macros fixed, on grid, in the core and apart"
}

# Every supply pin of every instance is on a supply net, and each supply net
# is one connected grid that reaches its block pins. Cells join the rails
# only once they are legal, so before that the grid is checked alone.
proc check_supplies {{cells_legal 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins unconnected, first [lindex $faults 0]"
    }
    foreach net {VDD VSS} {
        if {$cells_legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "check: every supply pin is on its net and both grids are connected"
}
