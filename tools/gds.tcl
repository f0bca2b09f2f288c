# ============================================================================
# gds.tcl   Stream the final layout with its seal ring
# ============================================================================

# Run by laypnr from the project's root. The layout comes from the final
# stage; each cell's layout is copied from the kit unchanged.
source flow/setup.tcl
read_db $::env(GDS_INPUT_DB)

set kit_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [list \
    $kit_views/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $kit_views/sg13g2_io/gds/sg13g2_io.gds \
    $platform/gds/bondpad_70x70.gds]
# The SRAMs come from run-time copies whose sub-cells carry their macro's
# name, since the kit's layouts share sub-cell names with other contents
foreach macro $macros {
    lappend cells $::env(GDS_MACRO_VIEWS)/$macro.gds
}

# The SRAM layouts name some frame cells of their bit-cell arrays that hold
# no shapes. Density fill is added to this stream afterwards.
set empty_cells {.*RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
write_gds -tech $platform/sg13g2.lyt -cells $cells -seal $::env(GDS_SEAL) \
    -allow_empty $empty_cells $::env(GDS_OUTPUT)
