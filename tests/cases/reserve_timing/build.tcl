# Database of the cut path, for the reserve timing check
source [file join [file dirname [info script]] .. .. .. flow common.tcl]

read_physical_views
read_verilog $::env(CASE_NETLIST)
link_design reserve_case
write_db $stage_dir/case.odb
puts "database: $stage_dir/case.odb"
