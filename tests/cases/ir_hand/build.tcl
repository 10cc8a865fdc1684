# Database of the IR hand case from the kit's LEFs and the case's DEF
source [file join [file dirname [info script]] .. .. .. flow config.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    set tag [dict get {RVT R LVT L SLVT SL} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_def $::env(CASE_DEF)

set block [ord::get_db_block]
foreach net {VDD VSS} {
    set cuts 0
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                incr cuts
            }
        }
    }
    puts "case: $net has [llength [[$block findNet $net] getBTerms]] pin, [llength [[$block findNet $net] getITerms]] cell pin and $cuts vias"
}
write_db $::env(STAGE_DIR)/ir_hand.odb
