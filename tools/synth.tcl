# Synthesis of dsfec at the slow corner, run by gatesyn from the project root
#   gatesyn tools/synth.tcl OUT_DIR PSYNC_LANES VT_FLAVOURS SRAM_LIBERTY SDC DEFINES
lassign $argv out_dir lanes flavours sram_liberty sdc defines
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# Slow corner libraries, flavours in order of preference, the SRAM from the
# memory list last
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
read_liberty $sram_liberty

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_32x46.lef

# DFFHQx4 has no scan twin, the scan step swaps DFFHQN for SDFH, and the
# smallest fractional drives crowd the M1 pins, so all of these stay out.
set_dont_use {DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *xp*_ASAP7* *x1p*_ASAP7*}

# Registers keep the names and polarity of the text for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources [lmap line [split [read [open rtl/files.f]] "\n"] { string trim $line }]
set macros [concat {*}[lmap name $defines { list -define $name }]]
read_rtl -top dsfec -parameter PSYNC_LANES=$lanes {*}$macros [lsearch -all -inline -not $sources {}]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/dsfec.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_register_record $out_dir/registers.tsv
