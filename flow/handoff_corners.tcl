# ============================================================================
# handoff_corners.tcl   Libraries and extraction of each hand-off corner
# ============================================================================

# Capacitance of each corner against the platform's nominal extraction
# rules. The slow and fast corners take 12% more and less, as the sign-off's
# timing does, and resistance stays nominal.
set handoff_corners {
    slow_1p08V_125C  {capacitance 1.12  stdcell slow_1p08V_125C  io slow_1p08V_3p0V_125C  sram slow_1p08V_125C}
    typ_1p20V_25C    {capacitance 1.00  stdcell typ_1p20V_25C    io typ_1p2V_3p3V_25C     sram typ_1p20V_25C}
    fast_1p32V_m40C  {capacitance 0.88  stdcell fast_1p32V_m40C  io fast_1p32V_3p6V_m40C  sram fast_1p32V_m55C}
}

# The SRAMs' fast view is characterised at -55 C, the pads' at their IO
# supply, so each corner names its own views
proc corner_libraries {corner macros} {
    set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set view [dict get $::handoff_corners $corner]
    set libraries [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $view stdcell].lib \
        $kit/sg13g2_io/lib/sg13g2_io_[dict get $view io].lib]
    foreach macro $macros {
        lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $view sram].lib
    }
    return $libraries
}
