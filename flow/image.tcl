# ============================================================================
# image.tcl   Picture of a stage's DEF
# ============================================================================

# OpenROAD cannot read the router's database, so the picture comes from DEF
set views $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
read_lef $views/sg13g2_io.lef
read_lef $views/bondpad_70x70.lef
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
               RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
               RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    if {[file exists $views/$macro.lef]} {
        read_lef $views/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(IMAGE_DEF)
# Microns a pixel: the committed pictures keep to about 800 pixels a side
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(IMAGE_PNG)
