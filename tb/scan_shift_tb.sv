// ============================================================================
// scan_shift_tb.sv   Pattern flush through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int         CHAINS  = 8;
  localparam realtime    PERIOD  = 40.0;
  localparam logic [7:0] HEADER  = 8'b0011_0101;
  localparam int         TAIL    = 24;
  localparam int         PATTERN = 8 + TAIL;

  // Each chain gets its own tail, so that a chain which takes another
  // chain's data fails on its contents even where the length happens to match
  localparam logic [CHAINS-1:0][TAIL-1:0] TAILS = {
    24'h8F9126, 24'h576E93, 24'hC60B7B, 24'h1DF4C8,
    24'h6BA314, 24'hE258AF, 24'h39C752, 24'hB41E6D
  };

  // Pins
  logic                   clk_core;
  logic                   rst_n;
  logic                   scan_en;
  logic                   test_mode;
  logic [CHAINS-1:0]      scan_in;
  wire  [CHAINS-1:0][1:0] txd;
  wire  [CHAINS-1:0]      tx_en;
  wire                    spi_miso;
  wire                    pps_out;
  wire                    mdc;
  wire                    mdio;
  wire                    irq;

  pullup (mdio);

  sangay_chip dut (
    .clk_core     (clk_core),
    .ref_clk      (1'b0),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .rmii0_rxd    ({1'b0, scan_in[0]}),
    .rmii0_crs_dv (1'b0),
    .rmii0_rx_er  (1'b0),
    .rmii0_txd    (txd[0]),
    .rmii0_tx_en  (tx_en[0]),
    .rmii1_rxd    ({1'b0, scan_in[1]}),
    .rmii1_crs_dv (1'b0),
    .rmii1_rx_er  (1'b0),
    .rmii1_txd    (txd[1]),
    .rmii1_tx_en  (tx_en[1]),
    .rmii2_rxd    ({1'b0, scan_in[2]}),
    .rmii2_crs_dv (1'b0),
    .rmii2_rx_er  (1'b0),
    .rmii2_txd    (txd[2]),
    .rmii2_tx_en  (tx_en[2]),
    .rmii3_rxd    ({1'b0, scan_in[3]}),
    .rmii3_crs_dv (1'b0),
    .rmii3_rx_er  (1'b0),
    .rmii3_txd    (txd[3]),
    .rmii3_tx_en  (tx_en[3]),
    .rmii4_rxd    ({1'b0, scan_in[4]}),
    .rmii4_crs_dv (1'b0),
    .rmii4_rx_er  (1'b0),
    .rmii4_txd    (txd[4]),
    .rmii4_tx_en  (tx_en[4]),
    .rmii5_rxd    ({1'b0, scan_in[5]}),
    .rmii5_crs_dv (1'b0),
    .rmii5_rx_er  (1'b0),
    .rmii5_txd    (txd[5]),
    .rmii5_tx_en  (tx_en[5]),
    .rmii6_rxd    ({1'b0, scan_in[6]}),
    .rmii6_crs_dv (1'b0),
    .rmii6_rx_er  (1'b0),
    .rmii6_txd    (txd[6]),
    .rmii6_tx_en  (tx_en[6]),
    .rmii7_rxd    ({1'b0, scan_in[7]}),
    .rmii7_crs_dv (1'b0),
    .rmii7_rx_er  (1'b0),
    .rmii7_txd    (txd[7]),
    .rmii7_tx_en  (tx_en[7]),
    .spi_sck      (1'b0),
    .spi_cs_n     (1'b1),
    .spi_mosi     (1'b0),
    .spi_miso     (spi_miso),
    .pps_in       (1'b0),
    .pps_out      (pps_out),
    .mdc          (mdc),
    .mdio         (mdio),
    .irq          (irq)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  function automatic logic pattern_bit(int chain, int index);
    if (index < 8) begin
      return HEADER[7 - index];
    end
    if (index < PATTERN) begin
      return TAILS[chain][TAIL - 1 - (index - 8)];
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Expected shift from the netlist
  // ==========================================================================

  int   chains;
  int   shift  [CHAINS];
  logic invert [CHAINS];
  int   cycles;

  initial begin
    int value;

    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "BENCH expected %0d chains from the netlist trace, got %0d", CHAINS, chains);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("scan_shift_%0d=%%d", chain), shift[chain]) ||
          !$value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value)) begin
        $fatal(1, "BENCH no expected shift for chain %0d", chain);
      end
      invert[chain] = value[0];
      if (shift[chain] < 1) begin
        $fatal(1, "BENCH chain %0d has a shift of %0d", chain, shift[chain]);
      end
      if (shift[chain] + PATTERN > cycles) begin
        cycles = shift[chain] + PATTERN;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // A bit driven a quarter period after a rising edge is taken by the next
  // one, and the outputs are sampled late in the cycle, after the falling
  // edge, because a few flops in the chains shift on it.
  logic samples [CHAINS][$];

  initial begin
    clk_core  = 1'b0;
    rst_n     = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    // Reset in shift mode
    #1;
    repeat (4) begin
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end
    #(PERIOD / 4) rst_n = 1'b1;
    #(PERIOD * 3 / 4);

    // Pattern, then zeros until every chain has shown its pattern
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clk_core = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(PERIOD / 4) clk_core = 1'b0;
      #(PERIOD * 2 / 5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        samples[chain].push_back(txd[chain][0]);
      end
      #(PERIOD / 10);
    end

    check_chains();
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  function automatic void check_chains();
    int failed;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   measured;
      int   wrong;
      int   unknown;
      logic expected;

      // First place where the header leaves the chain
      measured = -1;
      for (int cycle = 0; cycle + 8 <= samples[chain].size() && measured < 0; cycle++) begin
        measured = cycle;
        for (int index = 0; index < 8; index++) begin
          if (samples[chain][cycle + index] !== (pattern_bit(chain, index) ^ invert[chain])) begin
            measured = -1;
          end
        end
      end

      // Every bit of the pattern at the expected shift
      wrong   = 0;
      unknown = 0;
      for (int index = 0; index < PATTERN; index++) begin
        expected = pattern_bit(chain, index) ^ invert[chain];
        if ($isunknown(samples[chain][shift[chain] + index])) begin
          unknown++;
        end else if (samples[chain][shift[chain] + index] !== expected) begin
          wrong++;
        end
      end

      if (measured == shift[chain] && wrong == 0 && unknown == 0) begin
        $display("BENCH chain %0d shift %0d measured %0d, %0d bits as sent: PASS",
                 chain, shift[chain], measured, PATTERN);
      end else begin
        failed++;
        $error("BENCH chain %0d shift %0d measured %0d, %0d bits wrong and %0d unknown of %0d: FAIL",
               chain, shift[chain], measured, wrong, unknown, PATTERN);
      end
    end

    if (failed == 0) begin
      $display("BENCH SCAN PASS %0d chains", CHAINS);
    end else begin
      $error("BENCH SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end
  endfunction

endmodule
