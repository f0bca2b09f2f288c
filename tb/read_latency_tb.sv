// ============================================================================
// read_latency_tb.sv   Buffer read latency on the routed netlist
// ============================================================================

`timescale 1ns/1ps

module read_latency_tb;

  localparam int      NUM_PORTS    = 8;
  localparam int      FRAME_LENGTH = 240;
  localparam int      FRAME_WORDS  = (FRAME_LENGTH + 7) / 8;
  localparam realtime PERIOD       = 10.0;

  // Status byte of a transfer with the core ready and idle
  localparam logic [7:0] STATUS_READY = 8'h80;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic        clk_core;
  logic        ref_clk;
  logic        rst_n;
  logic [1:0]  rmii_rxd    [NUM_PORTS];
  logic        rmii_crs_dv [NUM_PORTS];
  logic        rmii_rx_er  [NUM_PORTS];
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        pps_out;
  logic        mdc;
  wire         mdio;
  logic        irq;

  pullup (mdio);

  // ==========================================================================
  // Netlist
  // ==========================================================================

  sangay_chip dut (
    .clk_core     (clk_core),
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .rmii0_rxd    (rmii_rxd[0]),
    .rmii0_crs_dv (rmii_crs_dv[0]),
    .rmii0_rx_er  (rmii_rx_er[0]),
    .rmii0_txd    (rmii_txd[1:0]),
    .rmii0_tx_en  (rmii_tx_en[0]),
    .rmii1_rxd    (rmii_rxd[1]),
    .rmii1_crs_dv (rmii_crs_dv[1]),
    .rmii1_rx_er  (rmii_rx_er[1]),
    .rmii1_txd    (rmii_txd[3:2]),
    .rmii1_tx_en  (rmii_tx_en[1]),
    .rmii2_rxd    (rmii_rxd[2]),
    .rmii2_crs_dv (rmii_crs_dv[2]),
    .rmii2_rx_er  (rmii_rx_er[2]),
    .rmii2_txd    (rmii_txd[5:4]),
    .rmii2_tx_en  (rmii_tx_en[2]),
    .rmii3_rxd    (rmii_rxd[3]),
    .rmii3_crs_dv (rmii_crs_dv[3]),
    .rmii3_rx_er  (rmii_rx_er[3]),
    .rmii3_txd    (rmii_txd[7:6]),
    .rmii3_tx_en  (rmii_tx_en[3]),
    .rmii4_rxd    (rmii_rxd[4]),
    .rmii4_crs_dv (rmii_crs_dv[4]),
    .rmii4_rx_er  (rmii_rx_er[4]),
    .rmii4_txd    (rmii_txd[9:8]),
    .rmii4_tx_en  (rmii_tx_en[4]),
    .rmii5_rxd    (rmii_rxd[5]),
    .rmii5_crs_dv (rmii_crs_dv[5]),
    .rmii5_rx_er  (rmii_rx_er[5]),
    .rmii5_txd    (rmii_txd[11:10]),
    .rmii5_tx_en  (rmii_tx_en[5]),
    .rmii6_rxd    (rmii_rxd[6]),
    .rmii6_crs_dv (rmii_crs_dv[6]),
    .rmii6_rx_er  (rmii_rx_er[6]),
    .rmii6_txd    (rmii_txd[13:12]),
    .rmii6_tx_en  (rmii_tx_en[6]),
    .rmii7_rxd    (rmii_rxd[7]),
    .rmii7_crs_dv (rmii_crs_dv[7]),
    .rmii7_rx_er  (rmii_rx_er[7]),
    .rmii7_txd    (rmii_txd[15:14]),
    .rmii7_tx_en  (rmii_tx_en[7]),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .pps_in       (1'b0),
    .pps_out      (pps_out),
    .mdc          (mdc),
    .mdio         (mdio),
    .irq          (irq)
  );

  // ==========================================================================
  // Clocks and pin models
  // ==========================================================================

  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk_core = ~clk_core;
    end
  end

  // REF_CLK runs 100 ppm slow with an offset, asynchronous to the core
  initial begin
    ref_clk = 1'b0;
    #(3.3);
    forever begin
      ref_clk = ~ref_clk;
      #(10.001);
    end
  end

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  int ingress;
  int egress;
  int bank;
  int limit;
  int errors = 0;

  initial begin
    if (!$value$plusargs("egress=%d", egress) || !$value$plusargs("bank=%d", bank)
        || !$value$plusargs("limit=%d", limit)) begin
      $fatal(1, "BENCH FAIL +egress, +bank and +limit are needed");
    end
    if (!$value$plusargs("ingress=%d", ingress)) begin
      ingress = (egress + 4) % NUM_PORTS;
    end
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0.1f ns %s", $realtime, message);
    $error("%s", message);
  endtask

  // ==========================================================================
  // Probes
  // ==========================================================================

  // The probes name the flops of the egress unit and the bank's arbiter in
  // the netlist, so they are written from it for each run.
  wire                  core_clock;
  wire                  request_clock;
  wire [1:0]            request_bank;
  wire [9:0]            request_row;
  wire [1:0]            stage_clock;
  wire [1:0][63:0]      stage_data;
  wire [15:0]           bank_requests;

  `include "read_latency_probes.svh"

  // ==========================================================================
  // Frame
  // ==========================================================================

  // Untagged, so the ingress port's default entry classifies it. The
  // frame spans four cells, which the free list after reset puts in the
  // four banks in turn.
  byte unsigned frame [FRAME_LENGTH];

  initial begin
    for (int index = 0; index < FRAME_LENGTH; index++) begin
      frame[index] = 8'(index * 37 + 11);
    end
    for (int index = 0; index < 6; index++) begin
      frame[index]     = 8'h02;
      frame[6 + index] = 8'h04 + 8'(index);
    end
    frame[12] = 8'h88;
    frame[13] = 8'hB5;
  end

  function automatic logic [63:0] frame_word(input int word);
    logic [63:0] value;
    value = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (8 * word + lane < FRAME_LENGTH) begin
        value[8*lane +: 8] = frame[8 * word + lane];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  // Edge 0 is the rising edge of the request register's gated clock, edge 5
  // that of the staging register's. Each is numbered by the ungated edge of
  // the same cycle at the request flag, which clock skew keeps within half
  // a period of it.
  longint  core_edges = 0;
  realtime core_last  = 0.0;
  bit      measuring  = 1'b0;

  always @(posedge core_clock) begin
    core_edges++;
    core_last = $realtime;
  end

  function automatic longint cycle_of_edge();
    if ($realtime - core_last < PERIOD / 2.0) begin
      return core_edges;
    end
    return core_edges + 1;
  endfunction

  typedef struct {
    longint     cycle;
    logic [1:0] bank;
    logic [9:0] row;
  } request_t;

  request_t requests [$];
  int       captured         = 0;
  int       bank_reads [4]   = '{default: 0};
  int       bank_most  [4]   = '{default: 0};
  int       bank_least [4]   = '{default: 1000};
  int       contention       = 0;

  // Each register is read 0.6 periods after its edge, when its outputs have
  // settled and before its next load can change them
  localparam realtime SETTLE = 0.6 * PERIOD;

  always @(posedge request_clock) begin
    if (measuring) begin
      fork
        begin
          request_t request;
          request.cycle = cycle_of_edge();
          #(SETTLE);
          request.bank = request_bank;
          request.row  = request_row;
          requests.push_back(request);
        end
      join_none
    end
  end

  task automatic capture(input int stage, input longint cycle);
    longint      cycles;
    request_t    request;
    logic [63:0] data;
    #(SETTLE);
    data = stage_data[stage];
    if (requests.size() == 0) begin
      fail($sformatf("staging register %0d loaded with no read outstanding", stage));
    end else begin
      request = requests.pop_front();
      cycles  = cycle - request.cycle;
      $display("READ word %2d bank %0d row %4d: %0d cycles, data %016x", captured,
               request.bank, request.row, cycles, data);
      bank_reads[request.bank]++;
      if (cycles > bank_most[request.bank]) begin
        bank_most[request.bank] = int'(cycles);
      end
      if (cycles < bank_least[request.bank]) begin
        bank_least[request.bank] = int'(cycles);
      end
      if (cycles > limit) begin
        fail($sformatf("read of bank %0d row %0d took %0d cycles, over the limit of %0d",
                       request.bank, request.row, cycles, limit));
      end
      if (captured < FRAME_WORDS && data !== frame_word(captured)) begin
        fail($sformatf("word %0d reads %016x, expected %016x", captured, data,
                       frame_word(captured)));
      end
    end
    captured++;
  endtask

  for (genvar stage = 0; stage < 2; stage++) begin : g_capture
    always @(posedge stage_clock[stage]) begin
      if (measuring) begin
        fork
          capture(stage, cycle_of_edge());
        join_none
      end
    end
  end

  // Contention: a second requester waiting on the bank
  always @(posedge core_clock) begin
    if (measuring && $countones(bank_requests) > 1) begin
      contention++;
      fail($sformatf("bank %0d had requests %016b at once", bank, bank_requests));
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  event send_frame;
  bit   frame_received = 1'b0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    rmii_phy u_phy (
      .ref_clk (ref_clk),
      .rxd     (rmii_rxd[p]),
      .crs_dv  (rmii_crs_dv[p]),
      .rx_er   (rmii_rx_er[p]),
      .txd     (rmii_txd[2*p +: 2]),
      .tx_en   (rmii_tx_en[p])
    );

    initial begin : transmit
      @(send_frame);
      if (p == ingress) begin
        for (int index = 0; index < FRAME_LENGTH; index++) begin
          u_phy.tx_data[index] = frame[index];
        end
        u_phy.send(FRAME_LENGTH, 1'b0, -1, 0);
      end
    end

    // The copy leaves on the egress port alone, whole and with a good FCS
    always @(u_phy.rx_done) begin
      if (p != egress) begin
        fail($sformatf("port %0d sent a frame", p));
      end else begin
        if (!u_phy.rx_fcs_ok || u_phy.rx_length != FRAME_LENGTH + 4) begin
          fail($sformatf("port %0d sent %0d bytes, FCS %s", p, u_phy.rx_length,
                         u_phy.rx_fcs_ok ? "good" : "bad"));
        end
        for (int index = 0; index < FRAME_LENGTH && index < u_phy.rx_length; index++) begin
          if (u_phy.rx_data[index] !== frame[index]) begin
            fail($sformatf("port %0d sent byte %0d as %02x, expected %02x", p, index,
                           u_phy.rx_data[index], frame[index]));
            break;
          end
        end
        frame_received = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] data, output logic [7:0] status,
                          output logic [31:0] read_data);
    u_spi.transfer(command, address, data, 1'b0, 25.0, status, read_data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] read_data;
    transfer(8'h02, address, data, status, read_data);
    if (status !== STATUS_READY) begin
      fail($sformatf("write %04x: status byte %02x", address, status));
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    transfer(8'h03, address, 32'h0, status, data);
    transfer(8'h00, 16'h0, 32'h0, status, data);
    if (status !== STATUS_READY) begin
      fail($sformatf("read %04x: status byte %02x", address, status));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    #(200_000.0);
    fail("watchdog expired at 200 us");
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : main
    logic [7:0]  status;
    logic [31:0] data;
    realtime     stamp;
    int          most;

    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    $display("BENCH reset released at %0d ns", int'($realtime));

    // Ready once the free lists are built
    #(6000.0);
    stamp = $realtime;
    do begin
      transfer(8'h00, 16'h0, 32'h0, status, data);
    end while (status !== STATUS_READY && $realtime - stamp < 20_000.0);
    if (status !== STATUS_READY) begin
      fail($sformatf("status byte still %02x", status));
    end

    // Default entry of the ingress port: valid, class 0, no recovery, one
    // egress port. Both ports enabled, gates left open.
    write_register(16'h0101 + 16'(16 * ingress), 32'h0020_0000 | (32'h1 << egress));
    write_register(16'h0100 + 16'(16 * ingress), 32'h1);
    write_register(16'h0100 + 16'(16 * egress), 32'h1);
    $display("BENCH frame of %0d bytes from port %0d to port %0d, bank %0d watched, limit %0d cycles",
             FRAME_LENGTH, ingress, egress, bank, limit);

    measuring = 1'b1;
    -> send_frame;
    stamp = $realtime;
    wait (frame_received || $realtime - stamp > 60_000.0);
    #(100.0);
    measuring = 1'b0;
    if (!frame_received) begin
      fail("the frame did not leave the egress port within 60 us");
    end

    // The chip's own monitor of the same latency
    read_register(16'h000F, data);

    // Results
    most = 0;
    for (int index = 0; index < 4; index++) begin
      if (bank_reads[index] != 0) begin
        $display("BENCH bank %0d: %0d reads, %0d to %0d cycles", index, bank_reads[index],
                 bank_least[index], bank_most[index]);
        most = (bank_most[index] > most) ? bank_most[index] : most;
      end
    end
    if (captured != FRAME_WORDS) begin
      fail($sformatf("%0d words reached the staging register, expected %0d", captured, FRAME_WORDS));
    end
    if (bank_reads[bank] == 0) begin
      fail($sformatf("no read of bank %0d", bank));
    end
    if (data[7:0] != 8'(most)) begin
      fail($sformatf("PERF_READ_MAX reads %0d, the bench counted at most %0d", data[7:0], most));
    end
    $display("FIGURE read_latency_cycles %0d port %0d bank %0d", bank_most[bank], egress, bank);
    $display("FIGURE read_latency_cycles_any_bank %0d", most);
    $display("FIGURE perf_read_max %0d", data[7:0]);
    $display("FIGURE contention_cycles %0d", contention);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
