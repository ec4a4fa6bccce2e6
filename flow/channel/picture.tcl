# LAYOUT PICTURE
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(DEF)

# Cells, macros and the M5 straps; the rails and lower layers would hide the cells.
set hidden {}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4} {
    lappend hidden -display_option [list Layers/$layer false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
