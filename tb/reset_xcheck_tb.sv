// ============================================================================
// reset_xcheck_tb.sv   Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // Pins
  logic        clk_core;
  logic        ref_clk;
  logic        rst_n;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        pps_in;
  wire  [15:0] txd;
  wire  [7:0]  tx_en;
  wire         spi_miso;
  wire         pps_out;
  wire         mdc;
  wire         mdio;
  wire         irq;

  pullup (mdio);

  sangay_chip dut (
    .clk_core     (clk_core),
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .rmii0_rxd    (2'b00),
    .rmii0_crs_dv (1'b0),
    .rmii0_rx_er  (1'b0),
    .rmii0_txd    (txd[1:0]),
    .rmii0_tx_en  (tx_en[0]),
    .rmii1_rxd    (2'b00),
    .rmii1_crs_dv (1'b0),
    .rmii1_rx_er  (1'b0),
    .rmii1_txd    (txd[3:2]),
    .rmii1_tx_en  (tx_en[1]),
    .rmii2_rxd    (2'b00),
    .rmii2_crs_dv (1'b0),
    .rmii2_rx_er  (1'b0),
    .rmii2_txd    (txd[5:4]),
    .rmii2_tx_en  (tx_en[2]),
    .rmii3_rxd    (2'b00),
    .rmii3_crs_dv (1'b0),
    .rmii3_rx_er  (1'b0),
    .rmii3_txd    (txd[7:6]),
    .rmii3_tx_en  (tx_en[3]),
    .rmii4_rxd    (2'b00),
    .rmii4_crs_dv (1'b0),
    .rmii4_rx_er  (1'b0),
    .rmii4_txd    (txd[9:8]),
    .rmii4_tx_en  (tx_en[4]),
    .rmii5_rxd    (2'b00),
    .rmii5_crs_dv (1'b0),
    .rmii5_rx_er  (1'b0),
    .rmii5_txd    (txd[11:10]),
    .rmii5_tx_en  (tx_en[5]),
    .rmii6_rxd    (2'b00),
    .rmii6_crs_dv (1'b0),
    .rmii6_rx_er  (1'b0),
    .rmii6_txd    (txd[13:12]),
    .rmii6_tx_en  (tx_en[6]),
    .rmii7_rxd    (2'b00),
    .rmii7_crs_dv (1'b0),
    .rmii7_rx_er  (1'b0),
    .rmii7_txd    (txd[15:14]),
    .rmii7_tx_en  (tx_en[7]),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .pps_in       (pps_in),
    .pps_out      (pps_out),
    .mdc          (mdc),
    .mdio         (mdio),
    .irq          (irq)
  );

  // Clocks
  initial clk_core = 1'b0;
  always #5 clk_core = !clk_core;

  initial ref_clk = 1'b0;
  always #10.1 ref_clk = !ref_clk;

  // Control outputs that must never be unknown once reset has acted; mdio is
  // the level on the management line, with the pull-up above, so that an
  // unknown output enable or output bit of its pad shows
  logic [27:0] outputs;
  assign outputs = {txd, tx_en, pps_out, mdc, mdio, irq};

  int errors;
  bit checking;

  always @(negedge clk_core) begin
    if (checking && $isunknown(outputs)) begin
      errors++;
      if (errors <= 10) begin
        $display("unknown control output at %0t: txd %b tx_en %b pps_out %b mdc %b mdio %b irq %b",
                 $time, txd, tx_en, pps_out, mdc, mdio, irq);
      end
    end
    if (checking && !spi_cs_n && $isunknown(spi_miso)) begin
      errors++;
      if (errors <= 10) begin
        $display("unknown spi_miso at %0t", $time);
      end
    end
  end

  // One SPI read of CHIP_ID, so that MISO is driven from the core
  task automatic spi_transfer(input logic [55:0] word);
    spi_cs_n = 1'b0;
    #25;
    for (int bit_index = 55; bit_index >= 0; bit_index--) begin
      spi_mosi = word[bit_index];
      #25 spi_sck = 1'b1;
      #25 spi_sck = 1'b0;
    end
    #5 spi_cs_n = 1'b1;
    #2000;
  endtask

  // Sequence
  initial begin
    // Times in messages in ns, not in the simulation's 1 ps steps
    $timeformat(-9, 0, " ns", 0);
    errors   = 0;
    checking = 1'b0;

    // The self-test leaves the chip without a reset, which the check must catch
    rst_n    = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    pps_in   = 1'b0;

    // Outputs must be known while reset is held, after every clock has ticked
    #200;
    checking = 1'b1;
    #300;
    rst_n = 1'b1;

    // Through the buffer initialisation and an SPI access
    #8000;
    spi_transfer({8'h03, 16'h0000, 32'h0});
    spi_transfer({8'h00, 16'h0000, 32'h0});
    pps_in = 1'b1;
    #1000;
    pps_in = 1'b0;
    #20000;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d unknown samples", errors);
      $error("unknown control outputs after reset");
    end
    $finish;
  end

endmodule
