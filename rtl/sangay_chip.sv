// ============================================================================
// sangay_chip.sv   Sangay-TSN chip with its pad ring
// ============================================================================

module sangay_chip #(
  parameter int NUM_TC = 4
) (
  input  wire       clk_core,
  input  wire       ref_clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       test_mode,

  input  wire [1:0] rmii0_rxd,
  input  wire       rmii0_crs_dv,
  input  wire       rmii0_rx_er,
  output wire [1:0] rmii0_txd,
  output wire       rmii0_tx_en,

  input  wire [1:0] rmii1_rxd,
  input  wire       rmii1_crs_dv,
  input  wire       rmii1_rx_er,
  output wire [1:0] rmii1_txd,
  output wire       rmii1_tx_en,

  input  wire [1:0] rmii2_rxd,
  input  wire       rmii2_crs_dv,
  input  wire       rmii2_rx_er,
  output wire [1:0] rmii2_txd,
  output wire       rmii2_tx_en,

  input  wire [1:0] rmii3_rxd,
  input  wire       rmii3_crs_dv,
  input  wire       rmii3_rx_er,
  output wire [1:0] rmii3_txd,
  output wire       rmii3_tx_en,

  input  wire [1:0] rmii4_rxd,
  input  wire       rmii4_crs_dv,
  input  wire       rmii4_rx_er,
  output wire [1:0] rmii4_txd,
  output wire       rmii4_tx_en,

  input  wire [1:0] rmii5_rxd,
  input  wire       rmii5_crs_dv,
  input  wire       rmii5_rx_er,
  output wire [1:0] rmii5_txd,
  output wire       rmii5_tx_en,

  input  wire [1:0] rmii6_rxd,
  input  wire       rmii6_crs_dv,
  input  wire       rmii6_rx_er,
  output wire [1:0] rmii6_txd,
  output wire       rmii6_tx_en,

  input  wire [1:0] rmii7_rxd,
  input  wire       rmii7_crs_dv,
  input  wire       rmii7_rx_er,
  output wire [1:0] rmii7_txd,
  output wire       rmii7_tx_en,

  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,

  input  wire       pps_in,
  output wire       pps_out,
  output wire       mdc,
  inout  wire       mdio,
  output wire       irq
);

  // ==========================================================================
  // Core side of the pads
  // ==========================================================================

  logic       core_clk_core;
  logic       core_ref_clk;
  logic       core_rst_n;
  logic       core_scan_en;
  logic       core_test_mode;
  logic [1:0] core_rmii0_rxd;
  logic       core_rmii0_crs_dv;
  logic       core_rmii0_rx_er;
  logic [1:0] core_rmii0_txd;
  logic       core_rmii0_tx_en;
  logic [1:0] core_rmii1_rxd;
  logic       core_rmii1_crs_dv;
  logic       core_rmii1_rx_er;
  logic [1:0] core_rmii1_txd;
  logic       core_rmii1_tx_en;
  logic [1:0] core_rmii2_rxd;
  logic       core_rmii2_crs_dv;
  logic       core_rmii2_rx_er;
  logic [1:0] core_rmii2_txd;
  logic       core_rmii2_tx_en;
  logic [1:0] core_rmii3_rxd;
  logic       core_rmii3_crs_dv;
  logic       core_rmii3_rx_er;
  logic [1:0] core_rmii3_txd;
  logic       core_rmii3_tx_en;
  logic [1:0] core_rmii4_rxd;
  logic       core_rmii4_crs_dv;
  logic       core_rmii4_rx_er;
  logic [1:0] core_rmii4_txd;
  logic       core_rmii4_tx_en;
  logic [1:0] core_rmii5_rxd;
  logic       core_rmii5_crs_dv;
  logic       core_rmii5_rx_er;
  logic [1:0] core_rmii5_txd;
  logic       core_rmii5_tx_en;
  logic [1:0] core_rmii6_rxd;
  logic       core_rmii6_crs_dv;
  logic       core_rmii6_rx_er;
  logic [1:0] core_rmii6_txd;
  logic       core_rmii6_tx_en;
  logic [1:0] core_rmii7_rxd;
  logic       core_rmii7_crs_dv;
  logic       core_rmii7_rx_er;
  logic [1:0] core_rmii7_txd;
  logic       core_rmii7_tx_en;
  logic       core_spi_sck;
  logic       core_spi_cs_n;
  logic       core_spi_mosi;
  logic       core_spi_miso;
  logic       core_pps_in;
  logic       core_pps_out;
  logic       core_mdc;
  logic       core_irq;
  logic       core_mdio_in;
  logic       core_mdio_out;
  logic       core_mdio_oe;

  // The pad models declare the pad pin inout, and a simulator refuses to let
  // an input port reach it directly, so each input pin passes through a net of
  // its own. Synthesis merges the two.
  wire pad_rmii0_rxd0;
  wire pad_rmii0_rxd1;
  wire pad_rmii0_crs_dv;
  wire pad_rmii0_rx_er;
  wire pad_spi_sck;
  wire pad_spi_cs_n;
  wire pad_spi_mosi;
  wire pad_rmii1_rxd0;
  wire pad_rmii1_rxd1;
  wire pad_rmii1_crs_dv;
  wire pad_rmii1_rx_er;
  wire pad_rmii2_rxd0;
  wire pad_rmii2_rxd1;
  wire pad_rmii2_crs_dv;
  wire pad_rmii2_rx_er;
  wire pad_pps_in;
  wire pad_rmii3_rxd0;
  wire pad_rmii3_rxd1;
  wire pad_rmii3_crs_dv;
  wire pad_rmii3_rx_er;
  wire pad_rmii4_rxd0;
  wire pad_rmii4_rxd1;
  wire pad_rmii4_crs_dv;
  wire pad_rmii4_rx_er;
  wire pad_clk_core;
  wire pad_ref_clk;
  wire pad_rst_n;
  wire pad_scan_en;
  wire pad_test_mode;
  wire pad_rmii5_rxd0;
  wire pad_rmii5_rxd1;
  wire pad_rmii5_crs_dv;
  wire pad_rmii5_rx_er;
  wire pad_rmii6_rxd0;
  wire pad_rmii6_rxd1;
  wire pad_rmii6_crs_dv;
  wire pad_rmii6_rx_er;
  wire pad_rmii7_rxd0;
  wire pad_rmii7_rxd1;
  wire pad_rmii7_crs_dv;
  wire pad_rmii7_rx_er;

  assign pad_rmii0_rxd0   = rmii0_rxd[0];
  assign pad_rmii0_rxd1   = rmii0_rxd[1];
  assign pad_rmii0_crs_dv = rmii0_crs_dv;
  assign pad_rmii0_rx_er  = rmii0_rx_er;
  assign pad_spi_sck      = spi_sck;
  assign pad_spi_cs_n     = spi_cs_n;
  assign pad_spi_mosi     = spi_mosi;
  assign pad_rmii1_rxd0   = rmii1_rxd[0];
  assign pad_rmii1_rxd1   = rmii1_rxd[1];
  assign pad_rmii1_crs_dv = rmii1_crs_dv;
  assign pad_rmii1_rx_er  = rmii1_rx_er;
  assign pad_rmii2_rxd0   = rmii2_rxd[0];
  assign pad_rmii2_rxd1   = rmii2_rxd[1];
  assign pad_rmii2_crs_dv = rmii2_crs_dv;
  assign pad_rmii2_rx_er  = rmii2_rx_er;
  assign pad_pps_in       = pps_in;
  assign pad_rmii3_rxd0   = rmii3_rxd[0];
  assign pad_rmii3_rxd1   = rmii3_rxd[1];
  assign pad_rmii3_crs_dv = rmii3_crs_dv;
  assign pad_rmii3_rx_er  = rmii3_rx_er;
  assign pad_rmii4_rxd0   = rmii4_rxd[0];
  assign pad_rmii4_rxd1   = rmii4_rxd[1];
  assign pad_rmii4_crs_dv = rmii4_crs_dv;
  assign pad_rmii4_rx_er  = rmii4_rx_er;
  assign pad_clk_core     = clk_core;
  assign pad_ref_clk      = ref_clk;
  assign pad_rst_n        = rst_n;
  assign pad_scan_en      = scan_en;
  assign pad_test_mode    = test_mode;
  assign pad_rmii5_rxd0   = rmii5_rxd[0];
  assign pad_rmii5_rxd1   = rmii5_rxd[1];
  assign pad_rmii5_crs_dv = rmii5_crs_dv;
  assign pad_rmii5_rx_er  = rmii5_rx_er;
  assign pad_rmii6_rxd0   = rmii6_rxd[0];
  assign pad_rmii6_rxd1   = rmii6_rxd[1];
  assign pad_rmii6_crs_dv = rmii6_crs_dv;
  assign pad_rmii6_rx_er  = rmii6_rx_er;
  assign pad_rmii7_rxd0   = rmii7_rxd[0];
  assign pad_rmii7_rxd1   = rmii7_rxd[1];
  assign pad_rmii7_crs_dv = rmii7_crs_dv;
  assign pad_rmii7_rx_er  = rmii7_rx_er;

  // Pad supply pins are left open here and joined to the core and IO rings by
  // the layout. Every pad is kept, because the supply pads have no signal and
  // the scan enable pad drives only the scan flops inserted after synthesis.

  // ==========================================================================
  // North side
  // ==========================================================================

  // Port 0
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii0_rxd0 (
    .pad (pad_rmii0_rxd0),
    .p2c (core_rmii0_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii0_rxd1 (
    .pad (pad_rmii0_rxd1),
    .p2c (core_rmii0_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii0_crs_dv (
    .pad (pad_rmii0_crs_dv),
    .p2c (core_rmii0_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii0_rx_er (
    .pad (pad_rmii0_rx_er),
    .p2c (core_rmii0_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii0_txd0 (
    .pad (rmii0_txd[0]),
    .c2p (core_rmii0_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii0_txd1 (
    .pad (rmii0_txd[1]),
    .c2p (core_rmii0_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii0_tx_en (
    .pad (rmii0_tx_en),
    .c2p (core_rmii0_tx_en)
  );

  // SPI
  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (pad_spi_sck),
    .p2c (core_spi_sck)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (pad_spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (pad_spi_mosi),
    .p2c (core_spi_mosi)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  // Supplies
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  // Port 1
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii1_rxd0 (
    .pad (pad_rmii1_rxd0),
    .p2c (core_rmii1_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii1_rxd1 (
    .pad (pad_rmii1_rxd1),
    .p2c (core_rmii1_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii1_crs_dv (
    .pad (pad_rmii1_crs_dv),
    .p2c (core_rmii1_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii1_rx_er (
    .pad (pad_rmii1_rx_er),
    .p2c (core_rmii1_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii1_txd0 (
    .pad (rmii1_txd[0]),
    .c2p (core_rmii1_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii1_txd1 (
    .pad (rmii1_txd[1]),
    .c2p (core_rmii1_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii1_tx_en (
    .pad (rmii1_tx_en),
    .c2p (core_rmii1_tx_en)
  );

  // ==========================================================================
  // East side
  // ==========================================================================

  // Port 2
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii2_rxd0 (
    .pad (pad_rmii2_rxd0),
    .p2c (core_rmii2_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii2_rxd1 (
    .pad (pad_rmii2_rxd1),
    .p2c (core_rmii2_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii2_crs_dv (
    .pad (pad_rmii2_crs_dv),
    .p2c (core_rmii2_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii2_rx_er (
    .pad (pad_rmii2_rx_er),
    .p2c (core_rmii2_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii2_txd0 (
    .pad (rmii2_txd[0]),
    .c2p (core_rmii2_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii2_txd1 (
    .pad (rmii2_txd[1]),
    .c2p (core_rmii2_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii2_tx_en (
    .pad (rmii2_tx_en),
    .c2p (core_rmii2_tx_en)
  );

  // Pulse per second
  (* keep *)
  sg13g2_IOPadIn u_pad_pps_in (
    .pad (pad_pps_in),
    .p2c (core_pps_in)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_pps_out (
    .pad (pps_out),
    .c2p (core_pps_out)
  );

  // Supplies
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  // Port 3
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii3_rxd0 (
    .pad (pad_rmii3_rxd0),
    .p2c (core_rmii3_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii3_rxd1 (
    .pad (pad_rmii3_rxd1),
    .p2c (core_rmii3_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii3_crs_dv (
    .pad (pad_rmii3_crs_dv),
    .p2c (core_rmii3_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii3_rx_er (
    .pad (pad_rmii3_rx_er),
    .p2c (core_rmii3_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii3_txd0 (
    .pad (rmii3_txd[0]),
    .c2p (core_rmii3_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii3_txd1 (
    .pad (rmii3_txd[1]),
    .c2p (core_rmii3_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii3_tx_en (
    .pad (rmii3_tx_en),
    .c2p (core_rmii3_tx_en)
  );

  // ==========================================================================
  // South side
  // ==========================================================================

  // Port 4
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii4_rxd0 (
    .pad (pad_rmii4_rxd0),
    .p2c (core_rmii4_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii4_rxd1 (
    .pad (pad_rmii4_rxd1),
    .p2c (core_rmii4_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii4_crs_dv (
    .pad (pad_rmii4_crs_dv),
    .p2c (core_rmii4_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii4_rx_er (
    .pad (pad_rmii4_rx_er),
    .p2c (core_rmii4_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii4_txd0 (
    .pad (rmii4_txd[0]),
    .c2p (core_rmii4_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii4_txd1 (
    .pad (rmii4_txd[1]),
    .c2p (core_rmii4_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii4_tx_en (
    .pad (rmii4_tx_en),
    .c2p (core_rmii4_tx_en)
  );

  // Clocks, reset and test
  (* keep *)
  sg13g2_IOPadIn u_pad_clk_core (
    .pad (pad_clk_core),
    .p2c (core_clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_ref_clk (
    .pad (pad_ref_clk),
    .p2c (core_ref_clk)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (pad_rst_n),
    .p2c (core_rst_n)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (pad_scan_en),
    .p2c (core_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (pad_test_mode),
    .p2c (core_test_mode)
  );

  // Supplies
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();

  // Port 5
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii5_rxd0 (
    .pad (pad_rmii5_rxd0),
    .p2c (core_rmii5_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii5_rxd1 (
    .pad (pad_rmii5_rxd1),
    .p2c (core_rmii5_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii5_crs_dv (
    .pad (pad_rmii5_crs_dv),
    .p2c (core_rmii5_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii5_rx_er (
    .pad (pad_rmii5_rx_er),
    .p2c (core_rmii5_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii5_txd0 (
    .pad (rmii5_txd[0]),
    .c2p (core_rmii5_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii5_txd1 (
    .pad (rmii5_txd[1]),
    .c2p (core_rmii5_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii5_tx_en (
    .pad (rmii5_tx_en),
    .c2p (core_rmii5_tx_en)
  );

  // ==========================================================================
  // West side
  // ==========================================================================

  // Port 6
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii6_rxd0 (
    .pad (pad_rmii6_rxd0),
    .p2c (core_rmii6_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii6_rxd1 (
    .pad (pad_rmii6_rxd1),
    .p2c (core_rmii6_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii6_crs_dv (
    .pad (pad_rmii6_crs_dv),
    .p2c (core_rmii6_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii6_rx_er (
    .pad (pad_rmii6_rx_er),
    .p2c (core_rmii6_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii6_txd0 (
    .pad (rmii6_txd[0]),
    .c2p (core_rmii6_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii6_txd1 (
    .pad (rmii6_txd[1]),
    .c2p (core_rmii6_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii6_tx_en (
    .pad (rmii6_tx_en),
    .c2p (core_rmii6_tx_en)
  );

  // Management
  (* keep *)
  sg13g2_IOPadOut4mA u_pad_mdc (
    .pad (mdc),
    .c2p (core_mdc)
  );

  (* keep *)
  sg13g2_IOPadInOut16mA u_pad_mdio (
    .pad    (mdio),
    .c2p    (core_mdio_out),
    .c2p_en (core_mdio_oe),
    .p2c    (core_mdio_in)
  );

  (* keep *)
  sg13g2_IOPadOut4mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
  );

  // Supplies
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();

  // Port 7
  (* keep *)
  sg13g2_IOPadIn u_pad_rmii7_rxd0 (
    .pad (pad_rmii7_rxd0),
    .p2c (core_rmii7_rxd[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii7_rxd1 (
    .pad (pad_rmii7_rxd1),
    .p2c (core_rmii7_rxd[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii7_crs_dv (
    .pad (pad_rmii7_crs_dv),
    .p2c (core_rmii7_crs_dv)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rmii7_rx_er (
    .pad (pad_rmii7_rx_er),
    .p2c (core_rmii7_rx_er)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii7_txd0 (
    .pad (rmii7_txd[0]),
    .c2p (core_rmii7_txd[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii7_txd1 (
    .pad (rmii7_txd[1]),
    .c2p (core_rmii7_txd[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_rmii7_tx_en (
    .pad (rmii7_tx_en),
    .c2p (core_rmii7_tx_en)
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  sangay_core #(
    .NUM_TC (NUM_TC)
  ) u_core (
    .clk_core     (core_clk_core),
    .ref_clk      (core_ref_clk),
    .rst_n        (core_rst_n),
    .scan_en      (core_scan_en),
    .test_mode    (core_test_mode),
    .rmii0_rxd    (core_rmii0_rxd),
    .rmii0_crs_dv (core_rmii0_crs_dv),
    .rmii0_rx_er  (core_rmii0_rx_er),
    .rmii0_txd    (core_rmii0_txd),
    .rmii0_tx_en  (core_rmii0_tx_en),
    .rmii1_rxd    (core_rmii1_rxd),
    .rmii1_crs_dv (core_rmii1_crs_dv),
    .rmii1_rx_er  (core_rmii1_rx_er),
    .rmii1_txd    (core_rmii1_txd),
    .rmii1_tx_en  (core_rmii1_tx_en),
    .rmii2_rxd    (core_rmii2_rxd),
    .rmii2_crs_dv (core_rmii2_crs_dv),
    .rmii2_rx_er  (core_rmii2_rx_er),
    .rmii2_txd    (core_rmii2_txd),
    .rmii2_tx_en  (core_rmii2_tx_en),
    .rmii3_rxd    (core_rmii3_rxd),
    .rmii3_crs_dv (core_rmii3_crs_dv),
    .rmii3_rx_er  (core_rmii3_rx_er),
    .rmii3_txd    (core_rmii3_txd),
    .rmii3_tx_en  (core_rmii3_tx_en),
    .rmii4_rxd    (core_rmii4_rxd),
    .rmii4_crs_dv (core_rmii4_crs_dv),
    .rmii4_rx_er  (core_rmii4_rx_er),
    .rmii4_txd    (core_rmii4_txd),
    .rmii4_tx_en  (core_rmii4_tx_en),
    .rmii5_rxd    (core_rmii5_rxd),
    .rmii5_crs_dv (core_rmii5_crs_dv),
    .rmii5_rx_er  (core_rmii5_rx_er),
    .rmii5_txd    (core_rmii5_txd),
    .rmii5_tx_en  (core_rmii5_tx_en),
    .rmii6_rxd    (core_rmii6_rxd),
    .rmii6_crs_dv (core_rmii6_crs_dv),
    .rmii6_rx_er  (core_rmii6_rx_er),
    .rmii6_txd    (core_rmii6_txd),
    .rmii6_tx_en  (core_rmii6_tx_en),
    .rmii7_rxd    (core_rmii7_rxd),
    .rmii7_crs_dv (core_rmii7_crs_dv),
    .rmii7_rx_er  (core_rmii7_rx_er),
    .rmii7_txd    (core_rmii7_txd),
    .rmii7_tx_en  (core_rmii7_tx_en),
    .spi_sck      (core_spi_sck),
    .spi_cs_n     (core_spi_cs_n),
    .spi_mosi     (core_spi_mosi),
    .spi_miso     (core_spi_miso),
    .pps_in       (core_pps_in),
    .pps_out      (core_pps_out),
    .mdc          (core_mdc),
    .mdio_out     (core_mdio_out),
    .mdio_oe      (core_mdio_oe),
    .mdio_in      (core_mdio_in),
    .irq          (core_irq)
  );

endmodule
