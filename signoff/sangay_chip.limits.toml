kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0

[[timing.clock]]
name = "mdc"
modes = ["func"]
period_ns = 400.0
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = "rmii*_rxd*"
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = "rmii*_crs_dv"
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = "rmii*_rx_er"
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = "rmii*_txd*"
modes = ["func"]
output_ns = [-2.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "rmii*_tx_en"
modes = ["func"]
output_ns = [-2.0, 8.0]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [5.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [5.0, 40.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 5.0]
against = "pin"

[[goal]]
figure = "bench_elim_cycles_per_frame"
max = 2.0

[[goal]]
figure = "bench_elig_cycles_per_check"
max = 1.0

[[goal]]
figure = "bench_buffer_read_max_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 9865881
