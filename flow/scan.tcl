# Mux-D scan for the kit's flops: swap after the floorplan, stitch by place
# after the first global placement

# SDFH is the scan twin of DFFHQN at the same drive and flavour.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return NULL
    }
    return [$iterm getNet]
}

# Every DFFHQN becomes an SDFH of the same name, with its enable on scan_en.
# The scan input stays open until the chains are stitched.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan_en has no net to put on the scan flops"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    if {$swapped == 0} {
        error "no flop was swapped for a scan flop"
    }
    puts "scan: $swapped flops swapped for SDFH"
    return $swapped
}

# The clock port that reaches a pin, through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [net_of $driver CLK]
        } else {
            set inputs {}
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Orders flops along horizontal bands, alternating direction, so that each
# hop of a chain is short.
proc serpentine {flops bands} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set bottom [$core yMin]
    set band_height [expr {max(1, ([$core yMax] - $bottom) / $bands)}]
    set keyed {}
    foreach flop $flops {
        lassign [location $flop] x y
        set band [expr {($y - $bottom) / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$flop getName] $flop]
    }
    set ordered [lsort -integer -index 1 [lsort -index 2 $keyed]]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap entry $ordered { lindex $entry 3 }]
}

# A chain must not end on a synchronizer's first stage, whose output can be
# metastable in shift. The last other flop moves to the end instead.
proc end_off_first_stage {chain} {
    set first_stage {\.stage1(\[[0-9]+\])?\$}
    if {![regexp $first_stage [[lindex $chain end] getName]]} {
        return $chain
    }
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        if {![regexp $first_stage [[lindex $chain $i] getName]]} {
            set flop [lindex $chain $i]
            return [linsert [lreplace $chain $i $i] end $flop]
        }
    }
    error "scan chain holds only synchronizer first stages"
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set net [net_of $inst $pin]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        [$inst findITerm $pin] connect $net
    }
    return $net
}

# The RTL ties scan_out low through a buffer per bit. The buffer stays as
# the port's driver and takes the chain's last output instead of the tie.
proc drive_scan_out {index net} {
    set port [port_net "scan_out\[$index\]"]
    foreach iterm [$port getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set buffer [$iterm getInst]
        set inputs [lmap pin [$buffer getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
        if {[llength $inputs] != 1} {
            error "scan_out\[$index\] is driven by [$buffer getName], which is no buffer"
        }
        [lindex $inputs 0] disconnect
        [lindex $inputs 0] connect $net
        return
    }
    error "scan_out\[$index\] has no driver to take the chain"
}

proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $inst
        }
    }
}

# Chains by clock domain: chains is a dict of clock and scan_in indices. The
# flops of a domain are ordered along four bands a chain and cut into equal
# runs, one a chain. Writes the chains in order, one line a flop.
proc stitch_scan_chains {chains report} {
    set domains {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [clock_source [net_of $inst CLK]]
        if {$clock eq ""} {
            error "scan flop [$inst getName] has no clock port"
        }
        dict lappend domains $clock $inst
    }
    if {[lsort [dict keys $domains]] ne [lsort [dict keys $chains]]} {
        error "scan flops fall in the clock domains [dict keys $domains], chains are set for [dict keys $chains]"
    }

    set used [lsort -integer [concat {*}[dict values $chains]]]
    if {[llength $used] != [llength [lsort -unique $used]]} {
        error "a scan_in index is set for two chains: $chains"
    }

    set runs {}
    dict for {clock indices} $chains {
        set count [llength $indices]
        set flops [serpentine [dict get $domains $clock] [expr {4 * $count}]]
        set total [llength $flops]
        set start 0
        for {set k 0} {$k < $count} {incr k} {
            set end [expr {($k + 1) * $total / $count}]
            dict set runs [lindex $indices $k] [list $clock [lrange $flops $start [expr {$end - 1}]]]
            set start $end
        }
    }
    set chains [dict create {*}[lsort -integer -stride 2 -index 0 $runs]]

    set out [open $report w]
    dict for {index entry} $chains {
        lassign $entry clock flops
        set flops [end_off_first_stage $flops]
        set previous [port_net "scan_in\[$index\]"]
        foreach flop $flops {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
            puts $out "$index $clock [$flop getName]"
        }
        drive_scan_out $index $previous
        puts "scan: chain $index on $clock, [llength $flops] flops"
    }
    close $out
    remove_unloaded_ties
}
