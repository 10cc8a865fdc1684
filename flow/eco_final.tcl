# The ECO's routed block from the spliced DEF: checks, extraction and timing
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/modes.tcl
source $::env(LAYOUT_HOOKS)

read_physical_views
read_def $::env(ROUTED_DEF)
set ::clock_tree_built 1
read_modes
set_wire_values
puts "threads: [thread_count]"

set reports $stage_dir/reports
file mkdir $reports

set faults [count_wiring_faults]
puts "route: $faults opens or dead ends"
if {$faults} {
    error "the spliced layout has $faults opens or dead ends"
}
check_constrained
check_macros
check_supplies

write_stage final
write_verilog -remove_cells $filler_cells $stage_dir/final.v
puts "netlist: $stage_dir/final.v"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $stage_dir/final.spef
}
report_stage $reports/final

# Aims of the base: setup at SS above the flow's margin, hold at every
# corner and mode above the floor, +10 ps at FF
set hold_floor 10.0
set misses {}
foreach scene {slow shift_slow} {
    set slack [lindex [scene_slack $scene max] 0]
    puts [format "setup: %s %.1f ps" $scene $slack]
    if {$slack < $setup_margin} {
        lappend misses "setup $scene [format %.1f $slack] ps"
    }
}
foreach scene [get_scenes] {
    set slack [lindex [scene_slack [get_name $scene] min] 0]
    set floor [expr {[string match *fast [get_name $scene]] ? $hold_floor : 0.0}]
    puts [format "hold: %s %.1f ps" [get_name $scene] $slack]
    if {$slack < $floor} {
        lappend misses "hold [get_name $scene] [format %.1f $slack] ps"
    }
}
if {[llength $misses]} {
    error "the ECO misses the base's aims: [join $misses {, }]"
}
