# ============================================================================
# sangay_chip.toml   Sign-off configuration of the flat chip
# ============================================================================

include = "signoff/sangay_chip.limits.toml"
design  = "design.json"

# Give the layout as DEF: the router's own database format is not OpenROAD's
[files]
synth = "build/chip/synth/sangay_chip.v"
def   = "build/chip/layout/final.def"
gds   = "build/chip/layout/final.gds"

# The pads' and bond pads' views are the flow platform's, as the layout's are
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The pad views carry the IO supply in their names, and the SRAMs' fast view
# is characterised at -55 C, so each corner names them.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib",
             "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Stream table and copy descriptors
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# History
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Packet banks 0 to 3
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Cell links
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Gate control lists
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's density rules are judged after fill. The extra rules are left
# out as at a release, which a die of this size takes without them.
[decks]
density     = true
extra_rules = false

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Synchronisers

[[crossing]]
scheme = "synchroniser"
from   = ["pps_in", "mdio"]
reason = "outside pins, each synchronised into clk_core by a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port*.u_mac.u_rx_fifo.wr_gray", "u_core.u_port*.u_mac.u_rx_fifo.rd_gray",
          "u_core.u_port*.u_mac.u_tx_fifo.wr_gray", "u_core.u_port*.u_mac.u_tx_fifo.rd_gray"]
reason = "Gray pointers of the MAC FIFOs, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi_target.req_toggle", "u_core.u_csr.ack_toggle", "u_core.u_csr.core_ready"]
reason = "SPI request toggle into the core; acknowledge toggle, as busy, and the ready flag into the SCK domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_port*.u_mac.mac_alive"]
reason = "MAC out of reset, a ref_clk flop that the MAC's reset releases, seen from the core"

# Resets. The SCK domain's entry stands first, so that the chip reset entry
# takes every other register.

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi_target.*"]
modes  = ["func"]
reason = "the SCK domain takes the chip reset without a synchroniser, so that no SCK edge is needed to leave reset; SCK is low and idle while rst_n rises"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset, asserted at once and released through a synchroniser in the core and in each MAC"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_csr.port_reset"]
modes  = ["func"]
reason = "per-port reset from the core into the MAC's reset synchroniser"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan shift the reset synchronisers are bypassed and the tester holds rst_n"

# Held data

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi_target.req_cmd", "u_core.u_spi_target.req_addr", "u_core.u_spi_target.req_wdata"]
reason = "held SPI command, address and data, copied on a clock gate enabled by the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_port*.u_mac.u_rx_fifo.g_word*.word", "u_core.u_port*.u_mac.u_tx_fifo.g_word*.word"]
reason = "FIFO words, read behind the synchronised Gray pointer"

[[crossing]]
scheme = "other"
from   = ["u_core.u_csr.rdata"]
to     = ["u_core.u_spi_target.miso_bit"]
reason = "SPI read data, loaded before the acknowledge toggle and shifted out without a select from a synchroniser; it is valid only in a transfer whose synchronised busy bit reads 0"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["rmii*_rxd[0]"]
stage  = "layout"
reason = "mux-D scan flops and the scan output multiplexers are added by the layout flow"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# Board and tester figures that the specification leaves open: every pin is
# driven like a strong buffer, the slow outputs see 0.5 pF (within the pads'
# own limits, mdio on a 16 mA pad), and the tester shifts with 10 ns of each period at the pins.
[[timing.port]]
name    = "rmii*_tx*"
modes   = ["shift"]
load_ff = 10000

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 500

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [2.0, 10.0]
output_ns = [-2.0, 10.0]

[[timing.macro_pin]]
name   = ["u_pad_rmii*_txd*/pad", "u_pad_rmii*_tx_en/pad"]
reason = "the 16 mA output pad's own limit lies below the 10 pF board load, within its tables"

[[timing.macro_pin]]
name   = ["u_pad_mdio/pad"]
reason = "the shared MDIO line's edge at the pad is set by the PHY's driver and the board, within the pad's tables"

# Each core pad feeds the core ring over its nearest pad connection. The
# points follow the outline, which the floorplan derives from the netlist:
# the power stage writes them again to power_sources.txt.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 2861.00, 2596.99], ["TopMetal2", 2861.00, 2760.99], ["TopMetal2", 280.00, 361.74], ["TopMetal2", 280.00, 1632.99]]
sources.VSS = [["TopMetal2", 2841.00, 2623.66], ["TopMetal2", 2841.00, 2787.66], ["TopMetal2", 300.00, 380.11], ["TopMetal2", 300.00, 1659.65]]
