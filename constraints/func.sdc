# ============================================================================
# func.sdc   Functional mode constraints
# ============================================================================

source constraints/func_timing.sdc

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# pps_in and mdio come from no clock of the chip, and no board clock samples
# the slow outputs, so neither has a hold check in this mode. The layout
# holds them to the tester's hold window of the shift mode instead.
set_false_path -hold -from $async_inputs
set_false_path -hold -to $slow_outputs

# rst_n is asynchronous too: it asserts at once and each domain releases it
# through its synchroniser, so it has no removal check in this mode
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode: clock muxes on their functional clocks, synchronisers in use
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
