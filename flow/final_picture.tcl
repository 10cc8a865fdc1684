# Picture of the routed layout, with the macros, the M7 stripes and the spare
# cells drawn over it
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# The rails, the M8 and M9 straps and the M7 blockages would cover the
# signal routes, so they stay out of the rendered layers and are drawn as
# outlines afterwards.
set hidden {}
foreach layer {M1 M2 V1 V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Blockages/Routing false}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin 2.0
set left [expr {double([$die xMin]) / $dbu - $margin}]
set bottom [expr {double([$die yMin]) / $dbu - $margin}]
set right [expr {double([$die xMax]) / $dbu + $margin}]
set top [expr {double([$die yMax]) / $dbu + $margin}]
set microns_per_pixel [expr {($right - $left) / 800}]
save_image -area [list $left $bottom $right $top] -resolution $microns_per_pixel {*}$hidden $::env(PICTURE_FILE)

# Outlines, drawn by ImageMagick
proc pixel_box {box} {
    global dbu left top microns_per_pixel
    set x0 [expr {round(([$box xMin] / double($dbu) - $left) / $microns_per_pixel)}]
    set x1 [expr {round(([$box xMax] / double($dbu) - $left) / $microns_per_pixel)}]
    set y0 [expr {round(($top - [$box yMax] / double($dbu)) / $microns_per_pixel)}]
    set y1 [expr {round(($top - [$box yMin] / double($dbu)) / $microns_per_pixel)}]
    return "rectangle $x0,$y0 $x1,$y1"
}

set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend stripes -draw [pixel_box $box]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros -draw [pixel_box [$inst getBBox]]
    }
}
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spares -draw [pixel_box [$inst getBBox]]
    }
}
if {[llength $macros] != 16 || [llength $stripes] == 0 || [llength $spares] == 0} {
    error "picture: found [expr {[llength $macros] / 2}] macros, [expr {[llength $stripes] / 2}] M7 stripes and [expr {[llength $spares] / 2}] spare cells"
}
exec convert $::env(PICTURE_FILE) -stroke none -fill {rgba(255,255,255,0.2)} {*}$stripes \
    -fill none -stroke white -strokewidth 2 {*}$macros -stroke none -fill yellow {*}$spares $::env(PICTURE_FILE)
puts "picture: [expr {[llength $macros] / 2}] macros and [expr {[llength $stripes] / 2}] M7 stripes outlined, [expr {[llength $spares] / 2}] spare cells in yellow"
