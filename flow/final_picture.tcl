# Picture of the routed layout, about 800 pixels wide
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# The rails, the M8 and M9 straps and the M7 stripes kept for the top level
# would cover the signal routes, so they stay out of the picture.
set hidden {}
foreach layer {M1 M2 V1 V7 M8 V8 M9} {
    lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Blockages/Routing false}
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron] / 800}]
save_image -resolution $microns_per_pixel {*}$hidden $::env(PICTURE_FILE)
