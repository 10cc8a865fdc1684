# Spare cells for metal-only ECOs: clusters on a grid over the standard-cell
# area, closer together over the logic that late changes most often touch

proc spare_cluster_points {} {
    global spare_pitch spare_dense_groups spare_dense_margin dbu
    set block [ord::get_db_block]
    set core [$block getCoreArea]

    # Regions of the dense set, each the box round its group's placed cells
    set regions {}
    foreach {group trim pitch} $spare_dense_groups {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            set name [$inst getName]
            foreach pattern $group {
                if {[string match $pattern $name]} {
                    lassign [centre [$inst getBBox]] x y
                    lappend xs $x
                    lappend ys $y
                    break
                }
            }
        }
        if {![llength $xs]} {
            error "spares: no register matches $group"
        }
        # The box leaves out a share of the registers on each side.
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set cut [expr {int([llength $xs] * $trim)}]
        set last [expr {[llength $xs] - 1 - $cut}]
        set margin [expr {round($spare_dense_margin * $dbu)}]
        set x_low [expr {max([$core xMin], [lindex $xs $cut] - $margin)}]
        set y_low [expr {max([$core yMin], [lindex $ys $cut] - $margin)}]
        set x_high [expr {min([$core xMax], [lindex $xs $last] + $margin)}]
        set y_high [expr {min([$core yMax], [lindex $ys $last] + $margin)}]
        lappend regions [list $x_low $y_low $x_high $y_high [expr {round($pitch * $dbu)}]]
        puts [format "spares: dense region %.1f %.1f %.1f %.1f um round %s" [expr {$x_low / double($dbu)}] \
                  [expr {$y_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_high / double($dbu)}] $group]
    }

    # The coarse grid leaves out the dense regions, and each region gets a
    # grid of its own, centred in it.
    set points {}
    set pitch [expr {round($spare_pitch * $dbu)}]
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            set inside 0
            foreach region $regions {
                lassign $region x_low y_low x_high y_high
                if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
                    set inside 1
                }
            }
            if {!$inside} {
                lappend points [list $x $y]
            }
        }
    }
    foreach region $regions {
        lassign $region x_low y_low x_high y_high pitch
        set columns [expr {max(1, int(round(double($x_high - $x_low) / $pitch)))}]
        set rows [expr {max(1, int(round(double($y_high - $y_low) / $pitch)))}]
        for {set j 0} {$j < $rows} {incr j} {
            for {set i 0} {$i < $columns} {incr i} {
                lappend points [list [expr {$x_low + ($x_high - $x_low) * (2 * $i + 1) / (2 * $columns)}] \
                                    [expr {$y_low + ($y_high - $y_low) * (2 * $j + 1) / (2 * $rows)}]]
            }
        }
    }
    return $points
}

# The clock domain round a point: the clock of most of the nearest flops
proc domain_at {x y flops} {
    global spare_domain_flops
    set nearest {}
    foreach entry $flops {
        lassign $entry flop_x flop_y clock
        lappend nearest [list [expr {abs($flop_x - $x) + abs($flop_y - $y)}] $clock]
    }
    set votes {}
    foreach entry [lrange [lsort -integer -index 0 $nearest] 0 [expr {$spare_domain_flops - 1}]] {
        dict incr votes [lindex $entry 1]
    }
    set best ""
    dict for {clock count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $clock
        }
    }
    return $best
}

proc inside_macro {x y} {
    global macro_halo dbu
    set halo [expr {round($macro_halo * $dbu)}]
    foreach inst [sram_instances] {
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $halo && $x <= [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo} {
            return 1
        }
    }
    return 0
}

proc create_spares {} {
    global spare_kinds spare_reach spare_high_kinds dbu
    set block [ord::get_db_block]
    set db [ord::get_db]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [centre [$inst getBBox]] x y
            lappend flops [list $x $y [clock_source [net_of $inst CLK]]]
        }
    }

    set reach [expr {round($spare_reach * $dbu)}]
    set counters {}
    set cells 0
    set skipped 0
    foreach point [spare_cluster_points] {
        lassign $point x y
        if {[inside_macro $x $y]} {
            incr skipped
            continue
        }
        set clock [domain_at $x $y $flops]
        set domain [dict get {clk_core core clk_ring ring clk_word word} $clock]
        dict incr counters $domain
        set number [format %02d [dict get $counters $domain]]
        set prefix spare_${domain}_$number

        set members {}
        foreach {kind master_name} $spare_kinds {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            if {[place_fixed_near $inst $x $y $reach] < 0} {
                error "spares: no free site within $spare_reach um of [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] for [$inst getName]"
            }
            dict set members $kind $inst
        }

        set high [odb::dbNet_create $block ${prefix}_high]
        set low [odb::dbNet_create $block ${prefix}_low]
        [[dict get $members tiehi] findITerm H] connect $high
        [[dict get $members tielo] findITerm L] connect $low
        set clock_net [[$block findBTerm $clock] getNet]
        dict for {kind inst} $members {
            if {$kind eq "flop"} {
                [$inst findITerm CLK] connect $clock_net
                foreach pin {D SI SE} {
                    [$inst findITerm $pin] connect $low
                }
                continue
            }
            set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie
                }
            }
            $inst setDoNotTouch 1
        }
        $high setDoNotTouch 1
        $low setDoNotTouch 1
        incr cells [dict size $members]
    }
    global_connect
    set total [llength [$block getInsts]]
    puts [format "spares: %d cells in %s clusters (%s), %.2f%% of %d cells, %d grid points on macros" $cells \
              [tcl::mathop::+ {*}[dict values $counters]] $counters [expr {100.0 * $cells / $total}] $total $skipped]
}
