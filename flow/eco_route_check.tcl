# Opens and design rules of a spliced ECO layout
source [file join [file dirname [info script]] common.tcl]
source $::env(LAYOUT_HOOKS)

read_physical_views
read_def $::env(SPLICED_DEF)
puts "threads: [thread_count]"

set faults [count_wiring_faults]

# The router's own rule check, fixed shapes included
set report $stage_dir/drc.rpt
file delete -force $report
drt::check_drc -output_file $report
if {![file exists $report]} {
    error "the rule check wrote no report"
}
set violations 0
set file [open $report]
foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $file

puts "check: $faults opens or dead ends, $violations rule violations in $::env(SPLICED_DEF)"
if {$faults || $violations} {
    error "the spliced layout has $faults opens or dead ends and $violations rule violations, report in $report"
}
