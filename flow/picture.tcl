# Picture of the placed layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)
# The rails and the cells' own metal would hide the placement, so the lower
# layers stay out of the picture.
set hidden {}
foreach layer {M1 M2 M3 V1 V2} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $::env(PICTURE_FILE)
