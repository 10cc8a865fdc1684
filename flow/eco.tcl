# Functional ECO on the routed block: the gate change that ECO_CHANGE
# describes
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/modes.tcl
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)

read_db $::env(START_DB)
set ::clock_tree_built 1
read_modes
set_wire_values
puts "threads: [thread_count]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports

foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $::env(START_SPEF)
}
report_stage $reports/start
set start_setup {}
foreach scene {slow shift_slow} {
    dict set start_setup $scene [lindex [scene_slack $scene max] 0]
}

# Start cells
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# The change, from its description, which the netlist stage applies to the
# synthesised netlist too. Each new gate takes the copy of a signal whose
# driver stands closest to the register that it drives.
source $flow_dir/eco_change.tcl
apply_change $::env(ECO_CHANGE)
puts "cells: [llength $added] added by the change"

# Placement of the new cells
# Each goes to the middle of the cells that it connects to, taken in the
# order of creation, and only the new cells move in legalisation.
set located {}
foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ni $added || $owner in $located} {
                lassign [$owner getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend located $inst
}

# Fillers taken out of the rows, all of them or those around each of CELLS,
# as a record to put them back from
proc take_out_fillers {cells} {
    global dbu
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set boxes {}
    foreach inst [expr {$cells eq "all" ? {} : $cells}] {
        lassign [$inst getLocation] x y
        set reach [expr {max(1.0 * $dbu, 3 * [[$inst getMaster] getWidth])}]
        lappend boxes [list [expr {$x - $reach}] [expr {$y - $row_height}] [expr {$x + $reach}] [expr {$y + 2 * $row_height}]]
    }
    set freed {}
    foreach other [$block getInsts] {
        if {![string match FILLER* [[$other getMaster] getName]]} {
            continue
        }
        set box [$other getBBox]
        set near [expr {$cells eq "all"}]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                set near 1
                break
            }
        }
        if {$near} {
            dict set freed [$other getName] [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]]
            odb::dbInst_destroy $other
        }
    }
    return $freed
}

# Legalisation of new cells with every other cell locked. The fillers in
# FREED go back wherever no new cell landed and no resized cell grew, and
# those that stay out are returned.
proc legalise {new_cells freed {resized {}}} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set removed {}
    dict for {name record} $freed {
        lassign $record master location orient
        lassign $location x y
        set cell [[ord::get_db] findMaster $master]
        set x1 [expr {$x + [$cell getWidth]}]
        set y1 [expr {$y + [$cell getHeight]}]
        set covered 0
        foreach inst [concat $new_cells $resized] {
            set box [$inst getBBox]
            if {[$box xMax] > $x && [$box xMin] < $x1 && [$box yMax] > $y && [$box yMin] < $y1} {
                set covered 1
                break
            }
        }
        if {$covered} {
            lappend removed $name
            continue
        }
        set filler [odb::dbInst_create $block $cell $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
    }
    return $removed
}

# Every start cell must stand where it stood
proc check_start_places {} {
    global locations
    set moved {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        error "start cells moved: $moved"
    }
}

# Detailed routing of NETS from scratch, since the detailed router keeps
# every wire that it finds
proc route_again {nets} {
    global reports bottom_layer top_layer stage_dir
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "route: [llength $nets] nets to route again"

    detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    set violations [detailed_route_num_drvs]
    set faults [count_wiring_faults]
    puts "route: $violations violations after detailed routing, $faults opens or dead ends"
    if {$violations || $faults} {
        write_db $stage_dir/unclean.odb
        error "routing left $violations violations and $faults opens or dead ends, database in $stage_dir/unclean.odb"
    }
    check_constrained
    check_macros
    check_supplies
}

# Databases, netlist and extraction under NAME, and the timing on it. The
# databases are written before the extraction, which drops the router's
# patches.
proc extract {name} {
    global stage_dir platform reports
    write_stage $name
    write_verilog $stage_dir/$name.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $stage_dir/$name.spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $stage_dir/$name.spef
    }
    report_stage $reports/$name
}

# Misses against the release's aims: hold at every corner and mode, and
# setup at SS no worse than at the start or than the margin
proc timing_misses {step} {
    global hold_aim setup_margin start_setup
    set worst_hold ""
    foreach scene [get_scenes] {
        set slack [lindex [scene_slack [get_name $scene] min] 0]
        if {$worst_hold eq "" || $slack < $worst_hold} {
            set worst_hold $slack
        }
    }
    puts [format "hold: worst %.1f ps after the %s, aim %.1f ps" $worst_hold $step $hold_aim]
    set misses {}
    if {$worst_hold < $hold_aim} {
        lappend misses hold
    }
    foreach scene {slow shift_slow} {
        set before [dict get $start_setup $scene]
        set after [lindex [scene_slack $scene max] 0]
        puts [format "setup: %s %.1f ps at the start, %.1f ps after the %s" $scene $before $after $step]
        if {$after < min($before, $setup_margin) && "setup" ni $misses} {
            lappend misses setup
        }
    }
    return $misses
}

# Placement and routing of the change
# The rows are filled, so the fillers around each new cell's spot are taken
# out first.
set removed [legalise $added [take_out_fillers $added]]
filler_placement $filler_cells
global_connect
check_placement -verbose
check_start_places
puts "cells: [llength $removed] fillers removed under the new cells"
set out [open $reports/removed.txt w]
foreach name [lsort $removed] {
    puts $out $name
}
close $out
set out [open $reports/added.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
                   [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out
set out [open $reports/nets.txt w]
foreach net [lsort [lmap net $touched { $net getName }]] {
    puts $out $net
}
close $out
route_again $touched
extract eco
set final eco

# Repair round
# The aim is the release's hold aim unless ECO_HOLD_AIM raises it, which
# serves to try this round on a change that needs none.
set hold_aim [expr {[info exists ::env(ECO_HOLD_AIM)] ? $::env(ECO_HOLD_AIM) : $routed_hold_margin}]
set misses [timing_misses change]
if {[llength $misses]} {
    set eco_masters {}
    foreach inst [$block getInsts] {
        dict set eco_masters [$inst getName] [[$inst getMaster] getName]
    }
    # The resizer moves a cell that it resizes, so every cell is locked
    # during the repair, which then only adds buffers.
    set freed [take_out_fillers all]
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    if {"setup" in $misses} {
        repair_setup_in_place $setup_margin
    }
    if {"hold" in $misses} {
        repair_hold_in_place $hold_aim $setup_margin
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set repair_added {}
    set repair_resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $eco_masters $name]} {
            lappend repair_added $inst
        } elseif {[dict get $eco_masters $name] ne [[$inst getMaster] getName]} {
            lappend repair_resized $inst
        }
    }
    set removed_by_repair [legalise $repair_added $freed $repair_resized]
    filler_placement $filler_cells
    global_connect
    check_placement -verbose
    check_start_places
    puts "cells: [llength $repair_added] added and [llength $repair_resized] resized by the repair,\
          [llength $removed_by_repair] fillers removed under them"

    set repair_touched {}
    foreach inst [concat $repair_added $repair_resized] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $repair_touched} {
                lappend repair_touched $net
            }
        }
    }
    route_again $repair_touched
    extract repair
    set final repair
    set misses [timing_misses repair]
    if {[llength $misses]} {
        error "the repair left $misses under the release's aims"
    }
}

write_stage final
file copy -force $stage_dir/$final.v $stage_dir/final.v
file copy -force $stage_dir/$final.spef $stage_dir/final.spef
puts "netlist: $stage_dir/final.v"
