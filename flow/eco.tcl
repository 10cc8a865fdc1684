# Metal-only ECO on the routed block: the change of ECO_CHANGE made on the
# spare cells that SPARE_MAP assigns, with every cell left in place
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

read_db $::env(START_DB)
puts "threads: [thread_count]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $stage_dir/reports
file mkdir $reports

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Reconnect the spares
source $flow_dir/eco_change.tcl
load_spare_map $::env(SPARE_MAP)
apply_change $::env(ECO_CHANGE)
puts "cells: [llength $added] spares taken by the change"

# Scan chain
# A new register joins the core chain that keeps the chains within one flop
# of each other, between the two flops whose link it lengthens least. Its
# successor's scan input leaves the old link net, which is then routed again
# from its driver to the new flop.
proc read_chains {file} {
    set chains {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        # Names stay as written, with the DEF's escapes
        if {![regexp {^(\d+) (\S+) (\S+)$} $line -> index clock name]} {
            error "scan chain: cannot read '$line' in $file"
        }
        dict lappend chains $index [list $clock $name]
    }
    close $in
    return $chains
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
    if {$inst eq "NULL"} {
        error "scan chain: no cell $name in the layout"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chains [read_chains $::env(START_CHAINS)]
set lengths {}
dict for {index flops} $chains {
    if {[lindex $flops 0 0] eq "clk_core"} {
        dict set lengths $index [llength $flops]
    }
}
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]

dict for {name inst} $new_registers {
    set best ""
    dict for {index flops} $chains {
        if {![dict exists $lengths $index] || [dict get $lengths $index] != $shortest} {
            continue
        }
        for {set i 1} {$i < [llength $flops]} {incr i} {
            set before [inst_of [lindex $flops [expr {$i - 1}] 1]]
            set after [inst_of [lindex $flops $i 1]]
            set link [[$after findITerm SI] getNet]
            if {[llength [$link getITerms]] != 2} {
                continue
            }
            set detour [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
            if {$best eq "" || $detour < $best_detour} {
                set best [list $index $i]
                set best_detour $detour
            }
        }
    }
    if {$best eq ""} {
        error "scan chain: no link of a core chain of $shortest flops for $name"
    }
    lassign $best index position
    set flops [dict get $chains $index]
    set after [inst_of [lindex $flops $position 1]]
    set link [[$after findITerm SI] getNet]
    set enable [[$after findITerm SE] getNet]
    reconnect [$inst findITerm SI] $link
    reconnect [$inst findITerm SE] $enable
    reconnect [$after findITerm SI] [[$inst findITerm QN] getNet]
    dict set chains $index [linsert $flops $position [list clk_core [$inst getName]]]
    puts [format "scan: %s on chain %d between %s and %s, %.1f um longer" [$inst getName] $index \
              [lindex $flops [expr {$position - 1}] 1] [lindex $flops $position 1] [expr {double($best_detour) / $dbu}]]
}

set out [open $stage_dir/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
    foreach entry [dict get $chains $index] {
        puts $out "$index [lindex $entry 0] [lindex $entry 1]"
    }
}
close $out

foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Taken spares
set out [open $stage_dir/spares_taken.txt w]
puts $out "# spares taken by the change and the names of the change that they carry"
foreach entry $taken {
    lassign $entry spare name
    puts $out "$spare $name"
}
close $out

# Every cell stands where it stood, with its master
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "eco: cell $name is new"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "eco: cell $name changed master or place"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "eco: [expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells removed"
}

# Nets to route
# A net that lost a pin loses its wire, which still reaches that pin. A net
# that only gained pins keeps its wire and is given branches. A net routed
# again must lie below M6 already, since the layers above stay as they are.
proc highest_layer {wire} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set highest 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
    return $highest
}

set out [open $stage_dir/route_nets.txt w]
set counts {new 0 whole 0 branch 0}
foreach net $touched {
    if {$net in $new_nets} {
        set kind new
    } elseif {$net in $lost} {
        set kind whole
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            if {[highest_layer $wire] > 5} {
                error "eco: net [$net getName] lost a pin, and its wire reaches above M5"
            }
            odb::dbWire_destroy $wire
        }
    } else {
        set kind branch
    }
    dict incr counts $kind
    puts $out "[$net getName] $kind"
}
close $out
puts "route: [llength $touched] nets to route, [dict get $counts new] new, [dict get $counts whole] whole,\
      [dict get $counts branch] with branches"

write_def $stage_dir/patched.def
puts "layout: $stage_dir/patched.def"
