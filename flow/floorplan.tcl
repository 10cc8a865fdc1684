# Floorplan of dsfec: outline from the measured area, SRAM bank, taps, power
# grid, pins, the M7 reservation and the scan flops
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

read_physical_views
read_verilog $::env(NETLIST)
link_design dsfec
set_wire_values

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Cells by unit
# Registers and macros carry their unit in their names. A gate counts for
# the unit of the first named cell that it feeds, found walking back.
set waiting {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_\w+)\.} [$inst getName] -> unit]} {
        set unit_of($inst) $unit
        lappend waiting $inst
    }
}
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set source [$driver getInst]
                if {[$driver isOutputSignal] && ![info exists unit_of($source)]} {
                    set unit_of($source) $unit_of($inst)
                    lappend next $source
                }
            }
        }
    }
    set waiting $next
}
foreach inst [$block getInsts] {
    set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "(ports)"}]
    set master [$inst getMaster]
    incr unit_cells($unit)
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
}
set report [open $stage_dir/units.txt w]
puts $report [format "%-16s %7s %9s" unit cells um2]
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-16s %7d %9.1f" $unit $unit_cells($unit) $unit_area($unit)]
}
close $report
puts "floorplan: cells by unit in $stage_dir/units.txt"

# Outline
# The core holds the synthesized cells, what the scan swap adds to them and
# the SRAMs at the starting utilization, as a 1.6:1 rectangle.
set cell_area 0.0
set scan_cost 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin [$db findMaster $twin]
        set scan_cost [expr {$scan_cost + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
set needed [expr {$cell_area + $scan_cost + $macro_area}]
set core_area [expr {$needed / $target_utilization}]
foreach library [$db getLibs] {
    if {[set row_site [$library findSite $site]] ne "NULL"} {
        break
    }
}
# The outline was frozen with the RTL, so later netlists keep it and only
# the utilization moves.
set sized_width [snap [expr {sqrt($core_area * $aspect_width_over_height)}] [microns [$row_site getWidth]]]
set sized_height [snap [expr {$sized_width / $aspect_width_over_height}] [microns [$row_site getHeight]]]
puts "floorplan: this netlist alone would give a core of $sized_width by $sized_height um"
set core_width $frozen_core_width
set core_height $frozen_core_height
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {$needed / ($core_width * $core_height)}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set record [open $stage_dir/floorplan.txt w]
foreach {key value} [list cell_area $cell_area scan_cost $scan_cost macro_area $macro_area \
                         core_width $core_width core_height $core_height die_width $die_width die_height $die_height \
                         utilization $utilization target_utilization $target_utilization aspect $aspect_width_over_height] {
    puts $record "$key $value"
    puts "floorplan: $key $value"
}

# SRAM bank
# Two columns of four, pin edges facing the channel: the left column is
# mirrored so that its pins face east. Slot s sits in row s, lo on the left.
set srams [sram_instances]
if {[llength $srams] != 8} {
    error "expected 8 $sram_master instances, found [llength $srams]"
}
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
# Rows of the bank are a whole number of M4 pitches apart, so every macro
# keeps its pins on tracks. The macros' M4 obstructions cover them whole, so
# the rows also leave the spacing of wide M4 between them (72 nm against the
# plain 24), which the router otherwise marks once between each pair.
set m4 [$tech findLayer M4]
set m4_pitch [microns [$m4 getPitch]]
set tech_dbu [$tech getDbUnitsPerMicron]
set sram_spacing [expr {double([$m4 getSpacing [expr {round($sram_width * $tech_dbu)}] \
                                    [expr {round($sram_height * $tech_dbu)}]]) / $tech_dbu}]
set bank_row [expr {ceil(($sram_height + $sram_spacing) / $m4_pitch) * $m4_pitch}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set bank_centre [expr {$core_margin + $bank_x_share * $core_width}]
set left_x [expr {$core_margin + [snap [expr {$bank_centre - $bank_channel / 2 - $sram_width - $core_margin}] $site_width]}]
set right_x [expr {$left_x + $sram_width + $bank_channel}]
set bottom_y [snap [expr {$core_margin + $core_height / 2 - 2 * $bank_row}] $macro_grid]

foreach inst $srams {
    set name [$inst getName]
    # Netlist names keep the escaped brackets of the generate block.
    if {![regexp {u_dl\\?\[([0-3])\\?\]\.(lo|hi)\.} $name -> slot half]} {
        error "$name is not a delay-line macro"
    }
    set y [expr {$bottom_y + $slot * $bank_row}]
    if {$half eq "lo"} {
        place_macro -macro_name $name -location [list $left_x $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list $right_x $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    lassign [[[$inst findITerm clk] getBBox] xMin] pin_x
    set box [$inst getBBox]
    set facing [expr {$half eq "lo" ? [$box xMax] : [$box xMin]}]
    if {abs($pin_x - $facing) > $dbu} {
        error "$name has its pins away from the channel"
    }
}
set channel_left [expr {$left_x + $sram_width}]
set channel_right $right_x
set bank_bottom $bottom_y
set bank_top [expr {$bottom_y + 3 * $bank_row + $sram_height}]
puts $record "bank $left_x $bank_bottom [expr {$right_x + $sram_width}] $bank_top"
puts $record "channel $channel_left $channel_right"

# Keep-outs: a halo round each macro, where the taps step below cuts the rows
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $srams {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Taps, also at the ends of every row piece, which keeps the short rows in
# the channel tied.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid and the M7 stripes
source $flow_dir/power_grid.tcl
puts $record "m7_reserved_width $m7_reserved_width"
puts $record "m7_reserved_tracks $m7_reserved_tracks of $m7_track_count"
puts "floorplan: M7 stripes reserve $m7_reserved_tracks of $m7_track_count tracks"
puts "floorplan: M7 stripes cover [format %.1f [expr {100 * $m7_reserved_width / $die_width}]]% of the width"

# Pins from release 1.3's pin list
# Each pin takes the layer, size and centre that the list gives. A pin on the
# east or north edge lands there only on release 1.3's outline, so the check
# below also holds the outline to the list. PIN_LIST names another list for
# the check's failing case.
set pin_list [file join $flow_dir $pin_list]
if {[info exists ::env(PIN_LIST)]} {
    set pin_list $::env(PIN_LIST)
}
set pin_file [open $pin_list]
set columns {}
set listed {}
while {[gets $pin_file line] >= 0} {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set fields [split $line ,]
    if {![llength $columns]} {
        set columns $fields
        continue
    }
    if {[llength $fields] != [llength $columns]} {
        error "$pin_list: cannot read '$line'"
    }
    set pin [dict create]
    foreach column $columns field $fields {
        dict set pin $column $field
    }
    lappend listed $pin
}
close $pin_file
if {![llength $listed]} {
    error "$pin_list lists no pin"
}

foreach pin $listed {
    dict with pin {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "$pin_list lists $port, which is no port of the netlist"
        }
        if {[$bterm getIoType] ne $direction} {
            error "$port is [$bterm getIoType] in the netlist and $direction in $pin_list"
        }
        place_pin -pin_name $port -layer $layer -location [list $x_um $y_um] -pin_size [list $width_um $height_um] \
            -force_to_die_boundary
    }
}

# Pins exactly as listed
foreach pin $listed {
    dict with pin {
        set wanted [list $layer [expr {round(($x_um - $width_um / 2) * $dbu)}] [expr {round(($y_um - $height_um / 2) * $dbu)}] \
                        [expr {round(($x_um + $width_um / 2) * $dbu)}] [expr {round(($y_um + $height_um / 2) * $dbu)}]]
        set placed {}
        foreach bpin [[$block findBTerm $port] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {$placed ne [list $wanted]} {
            error "$port is placed as {$placed}, listed as {$wanted} in database units"
        }
    }
}
set listed_ports [lmap pin $listed { dict get $pin port }]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed_ports} {
        error "port [$bterm getName] is not in $pin_list"
    }
}
puts "floorplan: [llength $listed] pins placed as listed in $pin_list"

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
puts $record "scan_flops [swap_scan_flops]"
global_connect
close $record

# The constraints are read only now, on the scan flops that layout keeps.
read_constraints $::env(SDC)

check_macros
check_supplies
write_stage floorplan
