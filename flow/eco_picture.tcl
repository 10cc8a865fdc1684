# Picture of the spares that the ECO took and of its new wiring, over the
# cells around them. Every other wire is dropped from this session's copy.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lines_of {file} {
    set lines {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[string trim $line] ne "" && [string index $line 0] ne "#"} {
            lappend lines $line
        }
    }
    close $in
    return $lines
}
set taken [lmap line [lines_of $::env(PICTURE_TAKEN)] { lindex $line 0 }]
set routed [lmap line [lines_of $::env(PICTURE_NETS)] { lindex $line 0 }]
set framed [lmap line [lines_of $::env(PICTURE_NETS)] { expr {[lindex $line 1] eq "branch" ? [continue] : [lindex $line 0]} }]

# Only the routed nets keep their wiring
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    } elseif {[$net getName] ni $routed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Area round the pins of the new nets and of those routed whole, the
# taken spares among them
set left ""
foreach net $framed {
    set net [$block findNet $net]
    if {$net eq "NULL"} {
        error "no net of the ECO's list in $::env(PICTURE_DEF)"
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        }
        set left [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
}

set margin 3.0
set x0 [expr {double($left) / $dbu - $margin}]
set y0 [expr {double($bottom) / $dbu - $margin}]
set x1 [expr {double($right) / $dbu + $margin}]
set y1 [expr {double($top) / $dbu + $margin}]
set microns_per_pixel [expr {max($x1 - $x0, $y1 - $y0) / 800}]
# The layers above M5, which the ECO leaves as they are, are hidden
set hidden [list -display_option {Blockages/Routing false} -display_option {Blockages/Placement false}]
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $x0 $y0 $x1 $y1] -resolution $microns_per_pixel {*}$hidden $::env(PICTURE_FILE)

# Taken spares outlined, by ImageMagick
set draw {}
foreach name $taken {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no taken spare $name in $::env(PICTURE_DEF)"
    }
    set box [$inst getBBox]
    set px0 [expr {round(([$box xMin] / double($dbu) - $x0) / $microns_per_pixel) - 2}]
    set px1 [expr {round(([$box xMax] / double($dbu) - $x0) / $microns_per_pixel) + 2}]
    set py0 [expr {round(($y1 - [$box yMax] / double($dbu)) / $microns_per_pixel) - 2}]
    set py1 [expr {round(($y1 - [$box yMin] / double($dbu)) / $microns_per_pixel) + 2}]
    lappend draw -draw "rectangle $px0,$py0 $px1,$py1"
}
exec convert $::env(PICTURE_FILE) -fill none -stroke yellow -strokewidth 2 {*}$draw $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
