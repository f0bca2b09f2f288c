# ============================================================================
# setup.tcl   Libraries, corners and design of the chip
# ============================================================================

source flow/settings.tcl

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
              RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
              RM_IHPSG13_2P_1024x32_c2_bm_bist}

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

# The sign-off reads the flow platform's copies of the kit's views, whose via
# rules are named otherwise, so the layout is made from the same files.
set views $platform/lef
read_lef $views/sg13g2_tech.lef
read_lef $views/sg13g2_stdcell.lef
read_lef $views/sg13g2_io.lef
foreach macro $macros {
    if {[file exists $views/$macro.lef]} {
        read_lef $views/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}

# The kit's pads have no bond pad of their own
read_lef $views/bondpad_70x70.lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM's fast view is characterised at -55 C, the pads' at 3.6 V
define_corners slow fast

read_liberty -corner slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_stage {} {
    if {[info exists ::env(FLOW_INPUT_DB)]} {
        read_db $::env(FLOW_INPUT_DB)
    } else {
        read_verilog $::env(FLOW_NETLIST)
        link_design $::env(FLOW_TOP)
    }
    read_sdc constraints/flow.sdc
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db  $::env(FLOW_RESULTS)/$name.odb
    write_def $::env(FLOW_RESULTS)/$name.def
}
