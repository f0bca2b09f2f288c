# ============================================================================
# fill_timing_tight_clock.sdc   Functional mode with 9 ns of setup uncertainty
# ============================================================================

# Leaves 1 ns of each core period, which the paths into and out of the
# SRAMs cannot meet: the fill timing check must fail on it.
source constraints/func.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk_core]
