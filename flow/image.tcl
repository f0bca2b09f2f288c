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
source flow/settings.tcl
source flow/macros.tcl

# Each macro is shown under the name of its wrapper, which the full
# instance name would hide
foreach {name facing} $macro_facing {
    [find_macro $name] rename $name
}

# Microns a pixel: the committed pictures keep to about 800 pixels a side.
# The supply mesh is hidden, so that the cells, the macros, the MAC regions
# and the keep-out read.
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.0}]
set wires [expr {[info exists ::env(IMAGE_WIRES)] ? $::env(IMAGE_WIRES) : "false"}]
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option [list {Nets/Signal} $wires] \
    -display_option [list {Nets/Clock} $wires] \
    -display_option {{Instances/Physical/*} false} \
    -display_option {{Misc/Regions} true} \
    -display_option {{Misc/Instances/Names} true} \
    -display_option {{Blockages/Placement} true} \
    $::env(IMAGE_PNG)
