# Both modes in one session: func on the corners slow and fast, and shift on
# scenes of its own, so that repair also sees the hold of the scan inputs,
# which func holds still by case analysis.
proc read_modes {} {
    global flavours nldm
    set_mode func
    read_constraints $::env(SDC)
    set_mode shift
    read_constraints $::env(SHIFT_SDC)
    if {"shift_slow" ni [lmap scene [get_scenes] { get_name $scene }]} {
        foreach corner {slow fast} tag {SS FF} {
            set libraries {}
            foreach flavour $flavours {
                foreach group {INVBUF SIMPLE AO OA SEQ} {
                    lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]
                }
            }
            lappend libraries $::env(SRAM_LIBERTY)
            define_scene shift_$corner -mode shift -liberty $libraries
        }
    }
    set_mode func
}
