# ============================================================================
# flow.sdc   Constraints for synthesis, placement and repair
# ============================================================================

source constraints/func_timing.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# test_mode and scan_en stay free here, so the clock muxes carry clk_core
# into every domain and repair sees the shift paths for hold. Both come
# from the tester on clk_core.
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay -clock clk_core -max 2.0 $test_inputs
set_input_delay -clock clk_core -min 0.0 $test_inputs

# test_mode is set with the clocks stopped and held through a whole test,
# and both sign-off modes hold it constant. Its paths through the scan output
# multiplexers to the RMII outputs would otherwise take the crossing bound.
set_false_path -from [get_ports test_mode] -to [all_outputs]

# clk_core reaches the RMII outputs only in test mode, through the scan
# output multiplexers and the clock muxes. The shift mode times those paths
# against the tester, with 30 ns to spare; here they would take the bound
# of a crossing from clk_core to ref_clk.
set_false_path -from [get_clocks clk_core] -to $rmii_outputs

# ----------------------------------------------------------------------------
# Tester hold window
# ----------------------------------------------------------------------------

# In scan shift the tester drives and samples pps_in, mdio and the slow
# outputs on clk_core. Their hold is repaired against its 2 ns window here,
# since the functional mode leaves it unchecked.
set_output_delay -clock clk_core -min -2.0 $slow_outputs

# The tester also drives rst_n, which in test mode reaches every flop past
# the bypassed synchronisers, so removal is repaired against its window
set_input_delay -clock clk_core -min 2.0 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# With test_mode free the muxes carry clk_core into the MAC and SPI domains
# as well, where it stands for scan shift only. The three clocks are kept
# apart here, so the board's inputs are not timed against clk_core and
# shift paths keep their own clk_core timing; the crossing bounds stay in the
# sign-off modes.
set_clock_groups -asynchronous -group clk_core -group ref_clk -group spi_sck
