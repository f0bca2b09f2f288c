# ============================================================================
# func_timing.sdc   Functional clocks, interfaces and crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 10.0 [get_ports clk_core]
create_clock -name ref_clk  -period 20.0 [get_ports ref_clk]
create_clock -name spi_sck  -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.30 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 10.0 [get_ports {rmii*_txd* rmii*_tx_en}]
set_load  0.5 [get_ports {spi_miso pps_out mdc mdio irq}]

# ----------------------------------------------------------------------------
# RMII, against ref_clk at the pins
# ----------------------------------------------------------------------------

set rmii_inputs  [get_ports {rmii*_rxd* rmii*_crs_dv rmii*_rx_er}]
set rmii_outputs [get_ports {rmii*_txd* rmii*_tx_en}]

set_input_delay  -clock ref_clk -max 16.0 $rmii_inputs
set_input_delay  -clock ref_clk -min  2.0 $rmii_inputs
set_output_delay -clock ref_clk -max  8.0 $rmii_outputs
set_output_delay -clock ref_clk -min -2.0 $rmii_outputs

# ----------------------------------------------------------------------------
# SPI, against spi_sck at the pins
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_mosi spi_cs_n}]

set_input_delay  -clock spi_sck -max 40.0 $spi_inputs
set_input_delay  -clock spi_sck -min  5.0 $spi_inputs

# MISO leaves on the falling edge and is sampled on the next rising one.
set_output_delay -clock spi_sck -max  5.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous inputs and outputs
# ----------------------------------------------------------------------------

# pps_in and the mdio input are synchronised in the core. A zero delay on
# clk_core gives their paths a start, and the bound holds each wire to one
# core period.
set async_inputs [get_ports {pps_in mdio}]
set_input_delay 0.0 -clock clk_core $async_inputs

# pps_in and mdio are asynchronous, so each is bounded to one core period
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs

# rst_n asserts at once and is released through a synchroniser in each domain
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]

# rst_n also reaches data pins through the clear arcs of the synchronisers,
# as each domain's reset asserts. Those registers take the reset over many
# cycles, and its release is timed from the synchronisers' clocks.
set_false_path -from [get_ports rst_n] -to [all_registers -data_pins]

# Slow registered outputs that no board clock samples, each bounded to one
# core period
set slow_outputs [get_ports {pps_out mdc mdio irq}]
set_max_delay 10.0 -ignore_clock_latency -to $slow_outputs

# ----------------------------------------------------------------------------
# Crossings between ref_clk and clk_core
# ----------------------------------------------------------------------------

# Receive FIFO write pointers (Gray) and words, and transmit FIFO read
# pointers, into the core. Each word is read behind a synchronised pointer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks clk_core]

# Transmit FIFO write pointers (Gray) and words, receive FIFO read pointers
# and the per-port reset into the MAC's reset synchroniser
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ref_clk]

# ----------------------------------------------------------------------------
# Crossings between spi_sck and clk_core
# ----------------------------------------------------------------------------

# Request toggle with the command, address and data that it holds
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]

# Acknowledge toggle, held read data and the ready flag
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
