# Figures of the stages from the clock tree on

# Worst slack and the sum of the negative ones in one scene, setup (max) or
# hold (min)
proc scene_slack {scene delay} {
    set worst ""
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing 0
    foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -slack_max 0 \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path_end slack]}]
        incr failing
    }
    return [list $worst $total $failing]
}

# Latency of each register clock pin at a corner, by clock, midway between
# its early and late arrival. Clock gates are left out, and the SRAMs are
# kept apart under CLOCK/sram, since neither is a leaf of the register tree.
# all_registers -clock would miss the registers behind clock gates, so the
# clock is read off the arrival.
proc register_latencies {corner} {
    global sram_master
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            if {$master eq $sram_master} {
                set clock $clock/sram
            }
            dict set found $clock [get_full_name $pin] [list [expr {($early + $late) / 2}] [get_property $pin slew_max]]
        }
    }
    return $found
}

# Clock latency of a pin at a corner, midway between its early and late
# arrival
proc clock_pin_latency {corner pin} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {($early + $late) / 2}]
}

# Each SRAM's clock latency against the registers that launch its address,
# data and enables and those that capture its read data
proc report_sram_latency {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        set worst 0.0
        set slews {}
        foreach inst [sram_instances] {
            set name [$inst getName]
            set sram [clock_pin_latency $corner [get_pins $name/clk]]
            lappend slews [get_property [get_pins $name/clk] slew_max]
            set inputs [get_pins -quiet [list $name/addr_in* $name/wd_in* $name/ce_in $name/we_in]]
            set offsets {}
            foreach cell [concat [launching_cells $inputs] [capturing_cells [get_pins $name/rd_out*]]] {
                if {[get_full_name $cell] eq ""} {
                    continue
                }
                set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {[llength $clock_pin] == 1} {
                    lappend offsets [expr {$sram - [clock_pin_latency $corner $clock_pin]}]
                }
            }
            if {![llength $offsets]} {
                error "$name: no registers found at its pins"
            }
            set low [tcl::mathfunc::min {*}$offsets]
            set high [tcl::mathfunc::max {*}$offsets]
            set worst [expr {max($worst, abs($low), abs($high))}]
            set line [format "%-5s %-40s clock %7.1f ps, %d registers, offset %.1f to %.1f ps" $corner $name $sram \
                          [llength $offsets] $low $high]
            puts $out $line
        }
        set line [format "clock: SRAM clock pins within %.1f ps of their registers at %s, slew at most %.1f ps" \
                      $worst $corner [tcl::mathfunc::max {*}$slews]]
        puts $out $line
        puts $line
    }
    close $out
}

# Registers that a port reaches or is reached from, by their clock pins
proc port_registers {} {
    set found {}
    foreach path_end [find_timing_paths -from [all_inputs] -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        dict set found "[get_full_name [get_property $pin instance]]/CLK" 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end startpoint]
        if {![get_property $pin is_port]} {
            dict set found [get_full_name $pin] 1
        }
    }
    return [dict keys $found]
}

# Clock latency, skew and the offset of the port registers from the mean,
# for every clock at both corners
proc report_clocks {file} {
    set ports [port_registers]
    set out [open $file w]
    puts $out [format "%-9s %-5s %6s %8s %8s %8s %6s %10s" clock corner sinks min mean max skew port_off]
    foreach corner {slow fast} {
        set by_clock [register_latencies $corner]
        foreach clock [lsort [dict keys $by_clock]] {
            if {[string match */sram $clock]} {
                continue
            }
            set latencies [dict map {pin figures} [dict get $by_clock $clock] { lindex $figures 0 }]
            set values [dict values $latencies]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set offset 0.0
            foreach pin $ports {
                if {[dict exists $latencies $pin]} {
                    set offset [expr {max($offset, abs([dict get $latencies $pin] - $mean))}]
                }
            }
            set line [format "%-9s %-5s %6d %8.1f %8.1f %8.1f %6.1f %10.1f" $clock $corner [llength $values] \
                          $low $mean $high [expr {$high - $low}] $offset]
            puts $out $line
            puts "clock: $line"
            set sinks [dict values [dict get $by_clock $clock]]
            if {[dict exists $by_clock $clock/sram]} {
                set srams [dict values [dict get $by_clock $clock/sram]]
                set offsets [lmap figures $srams { expr {[lindex $figures 0] - $mean} }]
                set line [format "%-9s %-5s SRAM clock pins %.1f to %.1f ps from the register mean" $clock $corner \
                              [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
                puts $out $line
                puts "clock: $line"
                lappend sinks {*}$srams
            }
            # The slew is the worst over both corners, which is the slow one's.
            if {$corner eq "slow"} {
                set slews [lmap figures $sinks { lindex $figures 1 }]
                set line [format "%-9s largest clock pin slew %.1f ps" $clock [tcl::mathfunc::max {*}$slews]]
                puts $out $line
                puts "clock: $line"
            }
        }
    }
    close $out
}

# Cells without fillers, and the share of each threshold flavour among them
proc report_cells {file} {
    set cells 0
    set area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach flavour {R L SL} {
        set count($flavour) 0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            incr count($flavour)
        }
    }
    set line [format "%d cells, %.1f um2; R %d L %d SL %d, SLVT %.1f%%" $cells $area $count(R) $count(L) $count(SL) \
                  [expr {100.0 * $count(SL) / $cells}]]
    set out [open $file w]
    puts $out $line
    close $out
    puts "cells: $line"
}

# The scan_en tree in shift: the pins that it drives, its buffers, its worst
# setup and hold slack and its insertion delay from the port, at both
# corners. The tree is walked in the database through buffers and inverters.
proc report_scan_enable {file} {
    set block [ord::get_db_block]
    set kinds {}
    set buffers 0
    set fanouts {}
    set waiting [list [[$block findBTerm scan_en] getNet]]
    while {[llength $waiting]} {
        set next {}
        foreach net $waiting {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                    continue
                }
                set kind [expr {[string match SDFH* $master] ? "scan flops" : [string match ICG* $master] ? "clock gates" : "other cells"}]
                dict incr kinds "$kind/[[$iterm getMTerm] getName]"
            }
            lappend fanouts $loads
        }
        set waiting $next
    }
    set pins [tcl::mathop::+ {*}[dict values $kinds]]
    set loads [join [lmap {kind count} $kinds { set kind "$count $kind" }] ", "]
    set lines [list [format "scan_en drives %d pins (%s) through %d buffers, at most %d loads a net" \
                         $pins $loads $buffers [tcl::mathfunc::max {*}$fanouts]]]

    set port [get_ports scan_en]
    foreach {corner scene} {slow shift_slow fast shift_fast} {
        set figures {}
        set latest ""
        set earliest ""
        foreach delay {max min} {
            set worst ""
            set ends 0
            foreach path_end [find_timing_paths -from $port -scenes $scene -path_delay $delay \
                                  -group_path_count 1000000 -endpoint_path_count 1] {
                set slack [get_property $path_end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_end [get_full_name [get_property $path_end endpoint]]
                }
                set points [get_property $path_end points]
                set insertion [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                if {$delay eq "max" && ($latest eq "" || $insertion > $latest)} {
                    set latest $insertion
                }
                if {$delay eq "min" && ($earliest eq "" || $insertion < $earliest)} {
                    set earliest $insertion
                }
                incr ends
            }
            if {$worst eq ""} {
                error "scan_en reaches no timed end in $scene"
            }
            dict set figures $delay [list $worst $worst_end $ends]
        }
        lassign [dict get $figures max] setup setup_end setup_ends
        lassign [dict get $figures min] hold hold_end hold_ends
        lappend lines [format "scan_en shift %s: setup %.1f ps at %s, hold %.1f ps at %s, insertion %.1f to %.1f ps over %d ends" \
                           $corner $setup $setup_end $hold $hold_end $earliest $latest $setup_ends]
    }
    set out [open $file w]
    foreach line $lines {
        puts $out $line
        puts "scan: $line"
    }
    close $out
}

# All figures of a stage, into its reports folder. Each mode is timed at
# both corners, since the scan inputs' hold binds at the slow one.
proc report_stage {reports} {
    file mkdir $reports
    foreach {name delay} {setup max hold min} {
        set out [open $reports/$name.rpt w]
        foreach {mode corner scene} {func slow slow func fast fast shift slow shift_slow shift fast shift_fast} {
            lassign [scene_slack $scene $delay] worst total failing
            set line [format "%s %s, worst %.1f ps, total %.1f ps over %d ends" $mode $corner $worst $total $failing]
            puts $out $line
            puts "$name: $line"
        }
        close $out
    }
    report_checks -path_delay max -scenes {slow shift_slow} -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} > $reports/setup_paths.rpt
    report_checks -path_delay min -scenes {fast slow shift_fast shift_slow} -group_path_count 5 -sort_by_slack > $reports/hold_paths.rpt
    report_checks -path_delay max -scenes slow -group_path_count 100 -sort_by_slack -format end > $reports/setup_ends.rpt
    report_clock_skew -scenes slow > $reports/clock_skew.rpt
    report_clock_skew -hold -scenes fast >> $reports/clock_skew.rpt
    report_clocks $reports/clocks.rpt
    report_sram_latency $reports/sram_latency.rpt
    report_scan_enable $reports/scan_enable.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
    with_output_to_variable text { report_design_area }
    puts "area: [string trim $text]"
    report_cells $reports/cells.rpt
}
