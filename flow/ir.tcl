# Static IR drop of the routed block on VDD and VSS
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] ir_feed.tcl]

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Corners
# The slow corner is the one the specification closes timing at. The
# typical one repeats the ideal feed at 0.7 V.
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
# A layout without signal nets, such as the hand case, comes without
# constraints and parasitics.
if {[info exists ::env(SDC)]} {
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)
    }
}

# Grid resistance
source $platform/setRC.tcl
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
# Layer resistances of a trial, in place of those above
if {[info exists ::env(RC_SETTINGS)]} {
    source $::env(RC_SETTINGS)
    puts "ir: layer resistances from $::env(RC_SETTINGS)"
}

# Activity of the sustained workload on the routed netlist, or else a fixed
# power for the cells
if {[info exists ::env(ACTIVITY)] == [info exists ::env(CELL_POWER_MW)]} {
    error "give either a workload (ACTIVITY) or a fixed cell power (CELL_POWER_MW)"
}
if {[info exists ::env(ACTIVITY)]} {
    read_vcd -nets -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
    report_activity_annotation > $stage_dir/annotation.txt
}

# Power of the cells
foreach corner $corners {
    report_power -corner $corner -digits 4 > $stage_dir/power_$corner.txt
}

# Power of the macros
# Each SRAM is set to the specification's figure at one access per cycle, in
# place of what its typical-only Liberty gives for the workload.
set block [ord::get_db_block]
set macro_mw $::env(MACRO_POWER_MW)
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros $inst
        foreach corner $corners {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw * 1e-3}] -corner $corner
        }
    }
}
puts "ir: [llength $macros] $sram_master macros at $macro_mw mW"

# Fixed power of the cells, shared evenly, where no workload is given
if {[info exists ::env(CELL_POWER_MW)]} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "no cells to carry the fixed power"
    }
    set cell_mw $::env(CELL_POWER_MW)
    foreach inst $cells {
        foreach corner $corners {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_mw * 1e-3 / [llength $cells]}] -corner $corner
        }
    }
    puts "ir: [llength $cells] cells at $cell_mw mW in all"
}

# Outline, macros and supply pins for the pictures
set dbu [$block getDbUnitsPerMicron]
proc box_microns {box} {
    global dbu
    return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set geometry [open $stage_dir/geometry.json w]
puts $geometry "\{\"die\": [box_microns [$block getDieArea]], \"core\": [box_microns [$block getCoreArea]],"
# Instance names lose the escapes of their brackets, which JSON does not allow.
puts $geometry " \"macros\": \{[join [lmap inst $macros { format {"%s": %s} [string map {\\ {}} [$inst getName]] [box_microns [$inst getBBox]] }] {, }]\},"
puts $geometry " \"pins\": \{[join [lmap net {VDD VSS} { format {"%s": [%s]} $net [join [lmap box [supply_pins $net] { box_microns $box }] {, }] }] {, }]\}\}"
close $geometry

# Cases
# A case names its rail, corner, feed pitch, feed phase and macro load. The
# load "spec" is the specification's macro power, "library" adds it to the
# macro's own Liberty power.
set pin_counts {}
foreach net {VDD VSS} {
    dict set pin_counts $net [llength [[$block findNet $net] getITerms]]
}
foreach corner $corners {
    set_pdnsim_net_voltage -net VDD -voltage [dict get $voltages $corner] -corner $corner
    set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
}

proc run_case {corner pitch phase load macros_mw} {
    global stage_dir voltages pin_counts
    foreach net {VDD VSS} {
        set name ${net}_${corner}_${pitch}_$phase
        if {$load ne "spec"} {
            append name _$load
        }
        set rail_voltage [expr {$net eq "VDD" ? [dict get $voltages $corner] : 0.0}]
        set count [write_feed_sources $net $rail_voltage $pitch $phase $stage_dir/$name.vsrc]
        puts [format "ir: case %s net %s corner %s pitch %s phase %s load %s macros %.4f mW sources %d pins %d" \
                  $name $net $corner $pitch $phase $load $macros_mw $count [dict get $pin_counts $net]]
        analyze_power_grid -net $net -corner $corner -vsrc $stage_dir/$name.vsrc \
            -voltage_file $stage_dir/$name.voltage.csv
    }
}

# Slow corner: even feeds from the ideal one down to the top level's pitch,
# the top level's feed at each phase, and the pin ends alone
set spec_mw [expr {[llength $macros] * $macro_mw}]
set even_pitches $::env(EVEN_PITCHES)
set feed_pitch $::env(FEED_PITCH)
set phase_step $::env(PHASE_STEP)
foreach pitch $even_pitches {
    run_case slow $pitch even spec $spec_mw
}
for {set i 0} {$i * $phase_step < $feed_pitch - 1e-6} {incr i} {
    run_case slow $feed_pitch [format %g [expr {$i * $phase_step}]] spec $spec_mw
}
run_case slow ends even spec $spec_mw

# Typical corner, ideal feed
set ideal [lindex $even_pitches 0]
run_case typical $ideal even spec $spec_mw

# Typical corner, ideal feed, with each macro at its Liberty power for the
# workload plus the specification's figure
set library_total_mw 0.0
foreach inst $macros {
    set library_mw [expr {[lindex [sta::instance_power [get_cells [$inst getName]] [sta::find_corner typical]] 3] * 1e3}]
    set load_mw [expr {$library_mw + $macro_mw}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$load_mw * 1e-3}] -corner typical
    set library_total_mw [expr {$library_total_mw + $load_mw}]
    puts [format "ir: macro %s typical library %.4f mW load %.4f mW" [string map {\\ {}} [$inst getName]] $library_mw $load_mw]
}
run_case typical $ideal even library $library_total_mw
puts "ir: done"
