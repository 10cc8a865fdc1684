# Picture of the ECO's new cells, highlighted over the routed layout around them
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left ""
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {$left eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
}
if {$left eq ""} {
    error "no ECO cell in $::env(PICTURE_DEF)"
}

# Cells only, with the new ones outlined afterwards
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Blockages/Routing false}

set margin 4.0
set x0 [expr {double($left) / $dbu - $margin}]
set y0 [expr {double($bottom) / $dbu - $margin}]
set x1 [expr {double($right) / $dbu + $margin}]
set y1 [expr {double($top) / $dbu + $margin}]
set microns_per_pixel [expr {($x1 - $x0) / 400}]
save_image -area [list $x0 $y0 $x1 $y1] -resolution $microns_per_pixel {*}$hidden $::env(PICTURE_FILE)

# Outlines, drawn by ImageMagick
set draw {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set px0 [expr {round(([$box xMin] / double($dbu) - $x0) / $microns_per_pixel) - 2}]
    set px1 [expr {round(([$box xMax] / double($dbu) - $x0) / $microns_per_pixel) + 2}]
    set py0 [expr {round(($y1 - [$box yMax] / double($dbu)) / $microns_per_pixel) - 2}]
    set py1 [expr {round(($y1 - [$box yMin] / double($dbu)) / $microns_per_pixel) + 2}]
    lappend draw -draw "rectangle $px0,$py0 $px1,$py1"
}
exec convert $::env(PICTURE_FILE) -fill none -stroke yellow -strokewidth 2 {*}$draw $::env(PICTURE_FILE)
