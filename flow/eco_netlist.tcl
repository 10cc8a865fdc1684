# An ECO's synthesised netlist: the release's synthesised netlist with the
# gate change of ECO_CHANGE applied, as the ECO stage applies it to the
# routed database. The sign-off holds the ECO's routed netlist to it.
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/eco_change.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design dsfec

set block [ord::get_db_block]
set before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
apply_change $::env(ECO_CHANGE)
set after [llength [$block getInsts]]

# Only the described gates and nets are new, and no cell has a place
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        error "eco netlist: [$inst getName] has a place in a synthesised netlist"
    }
}
if {$after - $before != [llength $added]} {
    error "eco netlist: [expr {$after - $before}] cells more, [llength $added] described"
}
if {[llength [$block getNets]] - $nets_before != [llength $new_nets]} {
    error "eco netlist: [expr {[llength [$block getNets]] - $nets_before}] nets more, [llength $new_nets] described"
}

set out [open $stage_dir/added.txt w]
foreach inst $added {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $out "[$inst getName] [[$inst getMaster] getName] [join $pins { }]"
}
close $out

write_verilog $stage_dir/dsfec.v
puts "cells: $before in the release's synthesised netlist, [llength $added] added by the change, $after in all"
puts "netlist: $stage_dir/dsfec.v"
