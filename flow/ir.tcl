# Static IR drop of the routed block on VDD and VSS
source [file join [file dirname [info script]] config.tcl]

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Corners
# The slow corner is the one the specification closes timing at. The
# typical one repeats the main case at 0.7 V.
set corners {slow typical}
set corner_tags {slow SS typical TT}
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get $corner_tags $corner]
    foreach flavour $flavours {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            # Where the kit has a library under two dates, the older name is
            # a link to the newer file, so the first name alone is read.
            set library [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_2*.lib*]] 0]
            read_liberty -corner $corner $library
        }
    }
    read_liberty -corner $corner $::env(SRAM_LIBERTY)

    # Supply of the corner, from the last cell library read
    set text [exec zcat -f $library]
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
        error "no nom_voltage in $library"
    }
    dict set voltages $corner $supply
    puts "ir: corner $corner ($tag) at $supply V"
}

# Routed block
read_db $::env(FINAL_DB)
source [file join [file dirname [info script]] checks.tcl]
check_supplies
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# Grid resistance
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Activity of the sustained workload on the routed netlist
read_vcd -nets -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
report_activity_annotation > $stage_dir/annotation.txt

# Power of the cells
foreach corner $corners {
    report_power -corner $corner -digits 4 > $stage_dir/power_$corner.txt
}

# Power of the macros
# Each SRAM is set to the specification's figure at one access per cycle, in
# place of what its typical-only Liberty gives for the workload.
set block [ord::get_db_block]
set macro_power [expr {$::env(MACRO_POWER_MW) * 1e-3}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
        foreach corner $corners {
            set_pdnsim_inst_power -inst [$inst getName] -power $macro_power -corner $corner
        }
    }
}
puts "ir: [llength $macros] $sram_master macros at $::env(MACRO_POWER_MW) mW"

# Outline, macros and supply pins for the pictures
set dbu [$block getDbUnitsPerMicron]
proc box_microns {box} {
    global dbu
    return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc supply_pins {net} {
    global block
    set boxes {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    lappend boxes $box
                }
            }
        }
    }
    return $boxes
}

set geometry [open $stage_dir/geometry.json w]
puts $geometry "\{\"die\": [box_microns [$block getDieArea]], \"core\": [box_microns [$block getCoreArea]],"
# Instance names lose the escapes of their brackets, which JSON does not allow.
puts $geometry " \"macros\": \{[join [lmap inst $macros { format {"%s": %s} [string map {\\ {}} [$inst getName]] [box_microns [$inst getBBox]] }] {, }]\},"
puts $geometry " \"pins\": \{[join [lmap net {VDD VSS} { format {"%s": [%s]} $net [join [lmap box [supply_pins $net] { box_microns $box }] {, }] }] {, }]\}\}"
close $geometry

# Sources
# The parent feeds the block through its M9 pins. A case places a source
# at this pitch along every pin, or at the two ends of each pin alone.
proc write_sources {net voltage pitch file} {
    global dbu
    set out [open $file w]
    set count 0
    foreach box [supply_pins $net] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        set bottom [expr {[$box yMin] / double($dbu) + $width / 2}]
        set top [expr {[$box yMax] / double($dbu) - $width / 2}]
        set steps [expr {$pitch eq "ends" ? 1 : max(1, int(ceil(($top - $bottom) / $pitch)))}]
        for {set i 0} {$i <= $steps} {incr i} {
            set y [expr {$bottom + ($top - $bottom) * $i / $steps}]
            puts $out [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $voltage]
            incr count
        }
    }
    close $out
    return $count
}

# Analyses
# The first pitch is the main case, run at both corners. The others show how
# the drop grows as the feed points thin out, at the slow corner alone.
set pitches $::env(SOURCE_PITCHES)
set pin_counts {}
foreach net {VDD VSS} {
    dict set pin_counts $net [llength [[$block findNet $net] getITerms]]
}
foreach corner $corners {
    set supply [dict get $voltages $corner]
    set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
    set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
    foreach pitch [expr {$corner eq "slow" ? $pitches : [lindex $pitches 0]}] {
        foreach net {VDD VSS} {
            set case ${net}_${corner}_$pitch
            set count [write_sources $net [expr {$net eq "VDD" ? $supply : 0.0}] $pitch $stage_dir/$case.vsrc]
            puts "ir: case $case, $count sources, [dict get $pin_counts $net] pins"
            analyze_power_grid -net $net -corner $corner -vsrc $stage_dir/$case.vsrc \
                -voltage_file $stage_dir/$case.voltage.csv
        }
    }
}
puts "ir: done"
