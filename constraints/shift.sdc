# ============================================================================
# shift.sdc   Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 40.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode: the clock muxes put clk_core on every domain and the
# reset synchronisers are bypassed
set_case_analysis 1 [get_ports test_mode]

# Shift mode: every scan flop takes its chain input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 10.0 [get_ports {rmii*_txd* rmii*_tx_en}]
set_load  0.5 [get_ports {spi_miso pps_out mdc mdio irq}]

# ----------------------------------------------------------------------------
# Tester interface, against clk_core at the pins
# ----------------------------------------------------------------------------

# Chains enter on rmiiN_rxd[0] and leave on rmiiN_txd[0]. The tester drives
# every other input, rst_n included, on clk_core and holds it while shifting.
# ref_clk and spi_sck reach only the unselected side of the clock muxes.
set tester_inputs [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er spi_mosi spi_cs_n pps_in mdio rst_n}]

set_input_delay  -clock clk_core -max 10.0 $tester_inputs
set_input_delay  -clock clk_core -min  2.0 $tester_inputs
set_output_delay -clock clk_core -max 10.0 [all_outputs]
set_output_delay -clock clk_core -min -2.0 [all_outputs]
