# ============================================================================
# func.sdc   Functional mode constraints
# ============================================================================

source constraints/func_timing.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode: clock muxes on their functional clocks, synchronisers in use
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
