# ============================================================================
# layout_image.tcl : picture of a placed layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_def $::env(FLOW_DEF)


# The grid hides the cells, so only the rails stay visible.
set options {}
foreach layer {Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
}
# Microns per pixel: 2 for the stage pictures (the README picture is drawn
# by readme_picture.py).
set resolution 2.0
if {[info exists ::env(FLOW_RESOLUTION)]} {
    set resolution $::env(FLOW_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(FLOW_PNG)
