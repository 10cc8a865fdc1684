# Repair and detailed placement of dsfec, slow and fast corners
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/checks.tcl

read_db $::env(GLOBAL_DB)
read_constraints $::env(SDC)
set_wire_values

estimate_parasitics -placement
# Repair passes over ports under case analysis in this mode (the scan
# inputs) unless told. The scan_en tree is built at global placement and
# kept as it is.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

check_constrained
check_macros
check_supplies

# Reports
# Setup is worst at the slow corner and hold at the fast one, so the
# summaries over both corners are those of the slow and fast corner.
set reports $stage_dir/reports
file mkdir $reports
report_worst_slack -max > $reports/setup_wns.rpt
report_tns -max > $reports/setup_tns.rpt
report_worst_slack -min > $reports/hold_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $reports/hold_paths.rpt
report_design_area > $reports/area.rpt

# Threshold flavours, held to at most 35% SLVT
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        incr flavour_cells($flavour)
    }
}
set file [open $reports/flavours.rpt w]
set total 0
foreach flavour {R L SL} {
    set count [expr {[info exists flavour_cells($flavour)] ? $flavour_cells($flavour) : 0}]
    incr total $count
    puts -nonewline $file "$flavour $count "
}
puts $file [format "SLVT %.1f%%" [expr {100.0 * ([info exists flavour_cells(SL)] ? $flavour_cells(SL) : 0) / $total}]]
close $file

foreach name {setup_wns setup_tns hold_wns area flavours} {
    set file [open $reports/$name.rpt]
    puts "$name: [string trim [read $file]]"
    close $file
}

write_stage placed
write_verilog $stage_dir/placed.v
puts "netlist: $stage_dir/placed.v"
