# Libraries, corners and helpers shared by the layout stages
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Two corners: slow for setup, fast for hold. The SRAM has one typical view,
# which serves both; its views come from the memory list.
define_corners slow fast
foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner slow [glob $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
        read_liberty -corner fast [glob $nldm/asap7sc7p5t_${group}_${flavour}_FF_nldm_2*.lib*]
    }
}
read_liberty -corner slow $::env(SRAM_LIBERTY)
read_liberty -corner fast $::env(SRAM_LIBERTY)
set_dont_use $dont_use

proc read_physical_views {} {
    global platform flavours
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        set tag [dict get {RVT R LVT L SLVT SL} $flavour]
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $::env(SRAM_LEF)
}

proc set_wire_values {} {
    global platform m8_resistance m9_resistance
    source $platform/setRC.tcl
    # The kit gives M8 and M9 no resistance, which stops the grid analysis.
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
}

# The constraints are read with queries that fail when they match nothing,
# because a constraint on an empty list silently does nothing. The queries
# live in the sta namespace and are imported into the global one, so both
# are swapped for the read and put back after it.
proc read_constraints {file} {
    set queries {get_cells get_pins get_ports get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::sta::$query ::sta::loose_$query
        proc ::sta::$query {args} [string map [list QUERY $query] {
            set found [loose_QUERY {*}$args]
            if {![llength $found]} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
        namespace eval ::sta [list namespace export $query]
        namespace eval :: [list namespace import -force ::sta::$query]
    }
    set failed [catch {uplevel #0 [list read_sdc $file]} message]
    foreach query $queries {
        rename ::sta::$query {}
        rename ::sta::loose_$query ::sta::$query
        namespace eval :: [list namespace import -force ::sta::$query]
    }
    if {$failed} {
        error "reading $file: $message"
    }
}

proc write_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
    puts "database: $stage_dir/$name.odb"
    puts "layout: $stage_dir/$name.def"
}

proc sram_instances {} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}
