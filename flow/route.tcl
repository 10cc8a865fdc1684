# Global and detailed routing of dsfec on M2 to M7, with repair on the global
# routes, to the final database
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl
source $flow_dir/report.tcl
source $flow_dir/modes.tcl
source $flow_dir/reserve_load.tcl
source $::env(LAYOUT_HOOKS)

read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
set_wire_values
puts "threads: [thread_count]"

set block [ord::get_db_block]
set reports $stage_dir/reports
file mkdir $reports

# Layers
# Signals stay on M2 to M7, and on M1 only within the cells' pins. M7 keeps
# the top level's stripes as obstructions, which both routers honour.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set m7_obstructions 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
        incr m7_obstructions
    }
}
puts "route: $m7_obstructions M7 stripes kept for the top level"

# Global route
# The router writes its congestion report only when some edge is over
# capacity, so a report left from an earlier run goes first.
file delete -force $reports/congestion.rpt
global_route -guide_file $stage_dir/route.guide -congestion_report_file $reports/congestion.rpt -verbose
set congested 0
if {[file exists $reports/congestion.rpt]} {
    set file [open $reports/congestion.rpt]
    foreach line [split [read $file] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr congested
        }
    }
    close $file
}
puts "route: $congested gcell edges over the global router's adjusted capacity on the first global route"
estimate_parasitics -global_routing
report_stage $reports/global

# Repair on the global routes
# Setup is repaired and power recovered with the reserve load of a later
# metal-only ECO on every register output and D net, on the late side
# alone. The load replaces those nets' estimated wires for the rest of the
# session, so the reports after the detailed route read it too.
global_route -start_incremental
repair_design
report_stage $reports/unreserved
add_reserve_load
repair_timing -setup -setup_margin $reserve_setup_margin
repair_timing -recover_power $recover_power -setup_margin $reserve_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage $reports/reserved
write_db $stage_dir/global_route.odb

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is placed. It runs all the same, to show that.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations on the global routes"

# Fillers go in ahead of the detailed route, which then routes around them
filler_placement $filler_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
set violations [detailed_route_num_drvs]
set faults [count_wiring_faults]
puts "route: $violations violations after detailed routing, $faults opens or dead ends"
if {$violations || $faults} {
    write_db $stage_dir/unclean.odb
    error "routing left $violations violations and $faults opens or dead ends, database in $stage_dir/unclean.odb"
}
report_wire_length -summary -detailed_route > $reports/wire_length.rpt

check_constrained
check_macros
check_supplies

# Databases before extraction, which drops the router's patches
write_stage final
write_verilog -remove_cells $filler_cells $stage_dir/final.v
puts "netlist: $stage_dir/final.v"

# Timing on the extracted wires. The kit has one set of extraction rules,
# so one file serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
report_stage $reports
