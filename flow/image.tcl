# ----------------------------------------------------------------------------
# image.tcl
# Picture of a placed DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Rails and dense straps hide the cells, so they are left out of the picture
set options {}
foreach layer $::env(IMAGE_HIDE) {
    lappend options -display_option [list Layers/$layer false]
}
save_image {*}$options -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
