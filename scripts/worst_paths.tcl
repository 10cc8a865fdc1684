# Worst setup or hold paths of the routed block at one corner and mode, for
# the run records. One corner is loaded a session, as in sign-off.
source [file join [file dirname [info script]] .. flow config.tcl]

set corner $::env(CORNER)
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
read_liberty $::env(SRAM_LIBERTY)
read_verilog $::env(NETLIST)
link_design dsfec
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set delay [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 -format end
report_checks -path_delay $delay -group_path_count $::env(COUNT) -endpoint_path_count 1 -fields {fanout slew cap} -digits 1
