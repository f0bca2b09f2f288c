// ============================================================================
// sangay_tb.sv   Self-checking testbench of the Sangay-TSN chip
// ============================================================================

`timescale 1ns/1ps

module sangay_tb;

  localparam int NUM_PORTS   = 8;
  localparam int FRAME_BYTES = 1 << 20;
  localparam int MAX_FRAMES  = 8192;
  localparam int MAX_EXPECT  = 16384;
  localparam int MAX_BYTES   = 2048;
  localparam int RX_ARMED_NS = 1000;

  // Expected-entry flags
  localparam int FLAG_OPTIONAL  = 1;
  localparam int FLAG_TRUNCATED = 2;

  // Status byte of a transfer with the core ready and idle
  localparam logic [7:0] STATUS_READY = 8'h80;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic       clk_core;
  logic       ref_clk;
  logic       rst_n;
  logic       scan_en;
  logic       test_mode;
  logic [1:0] rmii_rxd    [NUM_PORTS];
  logic       rmii_crs_dv [NUM_PORTS];
  logic       rmii_rx_er  [NUM_PORTS];
  wire  [15:0] rmii_txd;
  wire  [7:0]  rmii_tx_en;
  logic       spi_sck;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       pps_in;
  logic       pps_out;
  logic       mdc;
  wire        mdio;
  logic       irq;

  pullup (mdio);

  // ==========================================================================
  // Design under test
  // ==========================================================================

  sangay_chip dut (
    .clk_core     (clk_core),
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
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
    .pps_in       (pps_in),
    .pps_out      (pps_out),
    .mdc          (mdc),
    .mdio         (mdio),
    .irq          (irq)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // REF_CLK runs 100 ppm slow with a 3.3 ns offset, so its edges walk across
  // every phase of the core clock during a run.
  localparam longint REF_OFFSET_PS = 3300;
  localparam longint REF_HALF_PS   = 10001;

  realtime core_half;
  real     period_arg;

  initial begin
    core_half = 5.0;
    if ($value$plusargs("period_ns=%f", period_arg)) begin
      core_half = period_arg / 2.0;
    end
    clk_core = 1'b0;
    forever begin
      #(core_half);
      clk_core = ~clk_core;
    end
  end

  initial begin
    ref_clk = 1'b0;
    #(real'(REF_OFFSET_PS) / 1000.0);
    forever begin
      ref_clk = ~ref_clk;
      #(real'(REF_HALF_PS) / 1000.0);
    end
  end

  // With test_mode at 1 the MACs run on clk_core, and so do the PHY models
  logic phy_clock;

  assign phy_clock = (test_mode === 1'b1) ? clk_core : ref_clk;

  // ==========================================================================
  // Models at the pins
  // ==========================================================================

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  mdio_phy #(.ADDRESS(5'd1)) u_mdio (
    .mdc  (mdc),
    .mdio (mdio)
  );

  // ==========================================================================
  // Case data
  // ==========================================================================

  string        test_name;
  string        case_dir;
  byte unsigned frame_mem [FRAME_BYTES];
  int           frame_count;
  longint       frame_start    [MAX_FRAMES];
  int           frame_offset   [MAX_FRAMES];
  int           frame_length   [MAX_FRAMES];
  bit           frame_fcs_bad  [MAX_FRAMES];
  int           frame_error_at [MAX_FRAMES];
  int           frame_extra    [MAX_FRAMES];
  int           frame_limit = 0;
  int           byte_limit = 0;
  int           schedule       [NUM_PORTS][$];
  int           dynamic        [NUM_PORTS][$];
  bit           loaded = 1'b0;

  // Expected frames, in order within each group
  int           expect_count;
  int           expect_port    [MAX_EXPECT];
  int           expect_frame   [MAX_EXPECT];
  int           expect_group   [MAX_EXPECT];
  int           expect_flags   [MAX_EXPECT];
  longint       expect_low     [MAX_EXPECT];
  longint       expect_high    [MAX_EXPECT];
  longint       expect_due     [MAX_EXPECT];
  int           group_count;
  int           group_first    [MAX_EXPECT];
  int           group_size     [MAX_EXPECT];
  int           group_next     [MAX_EXPECT];
  int           port_groups    [NUM_PORTS][$];

  // Open periods that bound every frame of a port, where the script gives them
  longint       gate_open      [NUM_PORTS][$];
  longint       gate_close     [NUM_PORTS][$];

  // Received frames
  byte unsigned rx_buffer      [NUM_PORTS][MAX_BYTES];
  int           rx_matched     [NUM_PORTS] = '{default: 0};
  int           rx_frames      [NUM_PORTS] = '{default: 0};
  realtime      rx_log_time    [NUM_PORTS][$];
  int           rx_log_bytes   [NUM_PORTS][$];

  int           errors = 0;
  longint       watchdog_ns;
  bit           verbose;
  bit           finished = 1'b0;

  // ==========================================================================
  // Failure and pass
  // ==========================================================================

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %0d ns %s: %s", $time, test_name, message);
    $error("%s", message);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    watchdog_ns = 64'd20_000_000;
    forever begin
      #(1000.0);
      if ($time > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0d ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Loading
  // ==========================================================================

  task automatic load_case();
    int     fd;
    string  line;
    string  op;
    int     ident;
    int     port;
    longint start;
    int     offset;
    int     length;
    int     fcs_bad;
    int     error_at;
    int     extra;
    int     group;
    int     flags;
    longint low;
    longint high;
    longint due;

    // Frame bytes
    $readmemh({case_dir, "frames.hex"}, frame_mem);

    // Frame index
    frame_count = 0;
    fd = $fopen({case_dir, "frames.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "frames.txt"});
      finish_run();
      return;
    end
    while ($fgets(line, fd)) begin
      op = "";
      void'($sscanf(line, "%s", op));
      if (op != "F") begin
        continue;
      end
      void'($sscanf(line, "%s %d %d %d %d %d %d %d %d", op, ident, port, start,
                    offset, length, fcs_bad, error_at, extra));
      frame_limit           = (ident >= frame_limit) ? ident + 1 : frame_limit;
      byte_limit            = (offset + length + extra > byte_limit) ? offset + length + extra
                                                                     : byte_limit;
      frame_start[ident]    = start;
      frame_offset[ident]   = offset;
      frame_length[ident]   = length;
      frame_fcs_bad[ident]  = fcs_bad[0];
      frame_error_at[ident] = error_at;
      frame_extra[ident]    = extra;
      if (start >= 0) begin
        schedule[port].push_back(ident);
      end
      frame_count++;
    end
    $fclose(fd);

    // Expected frames, grouped and in order
    expect_count = 0;
    group_count  = 0;
    fd = $fopen({case_dir, "expect.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "expect.txt"});
      finish_run();
      return;
    end
    while ($fgets(line, fd)) begin
      op = "";
      void'($sscanf(line, "%s", op));
      if (op != "E") begin
        continue;
      end
      void'($sscanf(line, "%s %d %d %d %d %d %d %d", op, port, ident, group, flags, low, high,
                    due));
      expect_port[expect_count]  = port;
      expect_frame[expect_count] = ident;
      expect_group[expect_count] = group;
      expect_flags[expect_count] = flags;
      expect_low[expect_count]   = low;
      expect_high[expect_count]  = high;
      expect_due[expect_count]   = due;
      if (group >= group_count) begin
        group_count        = group + 1;
        group_first[group] = expect_count;
        group_size[group]  = 0;
        group_next[group]  = 0;
        port_groups[port].push_back(group);
      end
      group_size[group]++;
      expect_count++;
    end
    $fclose(fd);
    loaded = 1'b1;
    $display("case %s: %0d frames, %0d expected copies in %0d groups",
             test_name, frame_count, expect_count, group_count);
  endtask

  // ==========================================================================
  // Receive checking
  // ==========================================================================

  function automatic string frame_label(input int port, input int length);
    string text;
    text = "";
    for (int index = 0; index < 24 && index < length; index++) begin
      text = {text, $sformatf("%02x", rx_buffer[port][index])};
    end
    return text;
  endfunction

  function automatic bit frame_equal(input int port, input int ident, input int length,
                                     input bit prefix_only);
    if (!prefix_only && length != frame_length[ident]) begin
      return 1'b0;
    end
    if (prefix_only && length > frame_length[ident] + 4) begin
      return 1'b0;
    end
    for (int index = 0; index < length && index < frame_length[ident]; index++) begin
      if (rx_buffer[port][index] != frame_mem[frame_offset[ident] + index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_frame(input int port, input int length, input bit fcs_ok,
                             input bit framing_ok, input bit whole_bytes, input realtime start,
                             input realtime stop, input int gap, input string problem);
    int entry;
    int group;
    int found;
    bit truncated;
    bit in_period;

    // Outputs mean nothing before the first reset has acted
    if (start < real'(RX_ARMED_NS)) begin
      return;
    end
    rx_frames[port]++;
    if (verbose) begin
      $display("%0d ns port %0d received %0d bytes from %0.1f, FCS %s, starts %s", $time, port,
               length, start, fcs_ok ? "good" : "bad", frame_label(port, length));
    end
    rx_log_time[port].push_back(start);
    rx_log_bytes[port].push_back(length + 8);

    // Preamble and gap
    if (!framing_ok) begin
      fail($sformatf("port %0d frame at %0.1f: %s", port, start, problem));
    end
    if (gap < 48 && rx_frames[port] > 1) begin
      fail($sformatf("port %0d frame at %0.1f after an idle gap of %0d REF_CLK cycles",
                     port, start, gap));
    end

    // Whole frame inside one open period of its gate
    if (gate_open[port].size() != 0) begin
      in_period = 1'b0;
      for (int index = 0; index < gate_open[port].size(); index++) begin
        if (start >= real'(gate_open[port][index]) && stop <= real'(gate_close[port][index])) begin
          in_period = 1'b1;
        end
      end
      if (!in_period) begin
        fail($sformatf("port %0d frame from %0.1f to %0.1f lies outside every open period of its gate",
                       port, start, stop));
      end
    end

    // Match against the next entry of each group of the port
    found = -1;
    truncated = 1'b0;
    for (int index = 0; index < port_groups[port].size(); index++) begin
      group = port_groups[port][index];
      if (group_next[group] < group_size[group] && found < 0) begin
        entry = group_first[group] + group_next[group];
        if (fcs_ok && frame_equal(port, expect_frame[entry], length - 4, 1'b0)) begin
          found = entry;
        end else if (!fcs_ok && (expect_flags[entry] & FLAG_TRUNCATED) != 0
                     && frame_equal(port, expect_frame[entry], length, 1'b1)) begin
          found = entry;
          truncated = 1'b1;
        end
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d: unexpected frame at %0.1f, %0d bytes, FCS %s, starts %s",
                     port, start, length, fcs_ok ? "good" : "bad", frame_label(port, length)));
      return;
    end
    group = expect_group[found];
    group_next[group]++;
    rx_matched[port]++;

    // A copy cut by a reset may end inside a byte; every other frame may not
    if (!whole_bytes && !truncated) begin
      fail($sformatf("port %0d frame at %0.1f does not end on a byte", port, start));
    end

    // Transmit window of gated copies
    if (!truncated && expect_low[found] >= 0
        && (start < real'(expect_low[found]) || start > real'(expect_high[found]))) begin
      fail($sformatf("port %0d: frame %0d started at %0.1f, outside %0d to %0d ns",
                     port, expect_frame[found], start, expect_low[found], expect_high[found]));
    end
  endtask

  // Required copies not yet received among those due by the cutoff
  function automatic int missing_count(input longint cutoff, output string text);
    int missing;
    int entry;
    missing = 0;
    text = "";
    for (int group = 0; group < group_count; group++) begin
      for (int index = group_next[group]; index < group_size[group]; index++) begin
        entry = group_first[group] + index;
        if ((expect_flags[entry] & FLAG_OPTIONAL) == 0 && expect_due[entry] <= cutoff) begin
          if (missing < 8) begin
            text = {text, $sformatf(" port %0d frame %0d (group %0d item %0d);",
                                    expect_port[entry], expect_frame[entry], group, index)};
          end
          missing++;
        end
      end
    end
    return missing;
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port

    rmii_phy u_phy (
      .ref_clk (phy_clock),
      .rxd     (rmii_rxd[p]),
      .crs_dv  (rmii_crs_dv[p]),
      .rx_er   (rmii_rx_er[p]),
      .txd     (rmii_txd[2*p +: 2]),
      .tx_en   (rmii_tx_en[p])
    );

    // Transmit the port's scheduled frames, and those the script adds
    initial begin : transmit
      int ident;
      int next;
      next = 0;
      wait (loaded);
      forever begin
        while (dynamic[p].size() == 0
               && !(next < schedule[p].size() && $time >= frame_start[schedule[p][next]])) begin
          @(posedge phy_clock);
        end
        if (dynamic[p].size() != 0) begin
          ident = dynamic[p].pop_front();
        end else begin
          ident = schedule[p][next];
          next++;
          if ($time > frame_start[ident] + 1000) begin
            fail($sformatf("port %0d: frame %0d starts %0d ns late", p, ident,
                           $time - frame_start[ident]));
          end
        end
        for (int index = 0; index < frame_length[ident] + frame_extra[ident]; index++) begin
          u_phy.tx_data[index] = frame_mem[frame_offset[ident] + index];
        end
        if (verbose) begin
          $display("%0d ns port %0d sends frame %0d, %0d bytes", $time, p, ident,
                   frame_length[ident]);
        end
        u_phy.send(frame_length[ident], frame_fcs_bad[ident], frame_error_at[ident],
                   frame_extra[ident]);
      end
    end

    // Check every frame the chip sends
    always @(u_phy.rx_done) begin
      if (test_mode === 1'b1) begin
        check_test_frame(p, u_phy.rx_dibits);
      end else begin
        for (int index = 0; index < u_phy.rx_length && index < MAX_BYTES; index++) begin
          rx_buffer[p][index] = u_phy.rx_data[index];
        end
        check_frame(p, u_phy.rx_length, u_phy.rx_fcs_ok, u_phy.rx_framing_ok,
                    u_phy.rx_whole_bytes, u_phy.rx_start, u_phy.rx_end, u_phy.rx_gap_cycles,
                    u_phy.rx_problem);
      end
    end

  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // A read request leaves its data in the chip's read data register, and the
  // next transfer of any kind returns it. A read that nothing waits on is
  // therefore checked when the following transfer fetches it.
  bit          fetch_pending = 1'b0;
  string       fetch_kind;
  logic [15:0] fetch_address;
  logic [31:0] fetch_value;
  logic [31:0] fetch_mask;
  longint      fetch_low;
  longint      fetch_high;
  int          fetch_shift;
  longint      accumulator;

  task automatic settle_fetch(input logic [7:0] status, input logic [31:0] data);
    longint field;
    check_status(status, $sformatf("fetch %04x", fetch_address));
    if (verbose) begin
      $display("%0d ns register %04x reads %08x", $time, fetch_address, data);
    end
    if (fetch_kind == "R") begin
      if ((data & fetch_mask) !== fetch_value) begin
        fail($sformatf("register %04x reads %08x, expected %08x under mask %08x",
                       fetch_address, data, fetch_value, fetch_mask));
      end
    end else if (fetch_kind == "RR") begin
      field = longint'((data >> fetch_shift) & fetch_mask);
      if (field < fetch_low || field > fetch_high) begin
        fail($sformatf("register %04x field reads %0d, expected %0d to %0d",
                       fetch_address, field, fetch_low, fetch_high));
      end
    end else if (fetch_kind == "RACC") begin
      accumulator += longint'(data & fetch_mask);
    end
  endtask

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] wdata, input bit fast_cs,
                              output logic [7:0] status, output logic [31:0] rdata);
    u_spi.transfer(command, address, wdata, fast_cs, 25.0, status, rdata);
    if (fetch_pending) begin
      fetch_pending = 1'b0;
      settle_fetch(status, rdata);
    end
  endtask

  task automatic check_status(input logic [7:0] status, input string what);
    if (status !== STATUS_READY) begin
      fail($sformatf("%s: status byte %02x, expected %02x", what, status, STATUS_READY));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input bit fast_cs);
    logic [7:0]  status;
    logic [31:0] rdata;
    spi_transfer(8'h02, address, data, fast_cs, status, rdata);
    check_status(status, $sformatf("write %04x", address));
  endtask

  // Read request whose data the next transfer checks
  task automatic reg_request(input string kind, input logic [15:0] address,
                             input logic [31:0] value, input logic [31:0] mask,
                             input longint low, input longint high, input int shift);
    logic [7:0]  status;
    logic [31:0] rdata;
    spi_transfer(8'h03, address, 32'h0, 1'b0, status, rdata);
    check_status(status, $sformatf("read %04x", address));
    fetch_pending = 1'b1;
    fetch_kind    = kind;
    fetch_address = address;
    fetch_value   = value;
    fetch_mask    = mask;
    fetch_low     = low;
    fetch_high    = high;
    fetch_shift   = shift;
  endtask

  task automatic fetch();
    logic [7:0]  status;
    logic [31:0] rdata;
    if (fetch_pending) begin
      spi_transfer(8'h00, 16'h0, 32'h0, 1'b0, status, rdata);
    end
  endtask

  // Read whose value is needed at once
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] rdata;
    spi_transfer(8'h03, address, 32'h0, 1'b0, status, rdata);
    check_status(status, $sformatf("read %04x", address));
    spi_transfer(8'h00, 16'h0, 32'h0, 1'b0, status, data);
    check_status(status, $sformatf("fetch %04x", address));
    if (verbose) begin
      $display("%0d ns register %04x reads %08x", $time, address, data);
    end
  endtask

  // ==========================================================================
  // Resets and other pins
  // ==========================================================================

  task automatic pulse_reset(input realtime low);
    rst_n = 1'b0;
    #(low);
    rst_n = 1'b1;
  endtask

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    pps_in    = 1'b0;
  end

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    int          fd;
    string       line;
    string       op;
    longint      number [6];
    logic [31:0] word   [4];
    logic [31:0] data;
    logic [7:0]  status;
    string       text;
    realtime     stamp;

    fd = $fopen({case_dir, "script.txt"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", case_dir, "script.txt"});
      finish_run();
      return;
    end
    while ($fgets(line, fd)) begin
      op = "";
      void'($sscanf(line, "%s", op));

      // A chip reset clears the read data register, so the script fetches
      // every read before one. RSTAT's own transfer ends before its reset.
      if (fetch_pending && (op == "RST" || op == "RSTSW" || op == "RSTPS" || op == "WCUT"
                            || op == "END")) begin
        fail($sformatf("read of %04x not fetched before %s", fetch_address, op));
        fetch_pending = 1'b0;
      end

      // Time
      if (op == "" || op == "#") begin
        continue;
      end else if (op == "TIMEOUT") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        watchdog_ns = number[0];
      end else if (op == "AT") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        if ($time > number[0] + 100 && errors == 0) begin
          fail($sformatf("script reached AT %0d late", number[0]));
        end
        while ($time < number[0]) begin
          #(real'(number[0] - $time));
        end
      end else if (op == "GATEWIN") begin
        void'($sscanf(line, "%s %d %d %d", op, number[0], number[1], number[2]));
        gate_open[number[0]].push_back(number[1]);
        gate_close[number[0]].push_back(number[2]);
      end else if (op == "LOG") begin
        $display("%0d ns %s", $time, line.substr(4, line.len() - 2));

      // Registers
      end else if (op == "W" || op == "WF") begin
        void'($sscanf(line, "%s %h %h", op, word[0], word[1]));
        reg_write(word[0][15:0], word[1], op == "WF");
      end else if (op == "R") begin
        void'($sscanf(line, "%s %h %h %h", op, word[0], word[1], word[2]));
        reg_request("R", word[0][15:0], word[1], word[2], 0, 0, 0);
      end else if (op == "WCUT") begin
        void'($sscanf(line, "%s %h %h %d", op, word[0], word[1], number[0]));
        u_spi.cut(8'h02, word[0][15:0], word[1], int'(number[0]));
      end else if (op == "WTX") begin
        void'($sscanf(line, "%s %h %h %d %d", op, word[0], word[1], number[0], number[1]));
        fork
          reg_write(word[0][15:0], word[1], 1'b0);
          begin
            @(u_spi.last_edge);
            dynamic[number[0]].push_back(int'(number[1]));
          end
        join
      end else if (op == "CLR") begin
        void'($sscanf(line, "%s %h", op, word[0]));
        reg_request("CLR", word[0][15:0], 0, 0, 0, 0, 0);
      end else if (op == "RR") begin
        void'($sscanf(line, "%s %h %d %d %h %d", op, word[0], number[0], number[1],
                      word[2], number[2]));
        reg_request("RR", word[0][15:0], 0, word[2], number[0], number[1], int'(number[2]));
      end else if (op == "FETCH") begin
        fetch();
      end else if (op == "ST") begin
        void'($sscanf(line, "%s %h %h", op, word[0], word[1]));
        spi_transfer(8'h00, 16'h0, 32'h0, 1'b0, status, data);
        if ((status & word[1][7:0]) !== word[0][7:0]) begin
          fail($sformatf("status byte %02x, expected %02x under mask %02x",
                         status, word[0][7:0], word[1][7:0]));
        end
      end else if (op == "READY") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        stamp = $realtime;
        forever begin
          spi_transfer(8'h00, 16'h0, 32'h0, 1'b0, status, data);
          if (status === STATUS_READY) begin
            break;
          end
          if ($realtime - stamp > real'(number[0])) begin
            fail($sformatf("status byte still %02x after %0d ns", status, number[0]));
            break;
          end
        end
      end else if (op == "POLL") begin
        void'($sscanf(line, "%s %h %h %h %d", op, word[0], word[1], word[2], number[0]));
        stamp = $realtime;
        forever begin
          reg_read(word[0][15:0], data);
          if ((data & word[1]) === word[2]) begin
            break;
          end
          if ($realtime - stamp > real'(number[0])) begin
            fail($sformatf("register %04x still %08x after %0d ns, waiting for %08x under %08x",
                           word[0][15:0], data, number[0], word[2], word[1]));
            break;
          end
        end

      // Traffic
      end else if (op == "RXWAIT") begin
        void'($sscanf(line, "%s %d %d", op, number[0], number[2]));
        stamp = $realtime;
        while (missing_count(number[2], text) != 0 && $realtime - stamp < real'(number[0])) begin
          #(1000.0);
        end
        number[1] = missing_count(number[2], text);
        if (number[1] != 0) begin
          fail($sformatf("%0d expected frames not received:%s", number[1], text));
        end

      // Resets
      end else if (op == "RST") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        pulse_reset(real'(number[0]));
      end else if (op == "RSTSW") begin
        void'($sscanf(line, "%s %d %h %h %h %h", op, number[0], word[0], word[1], word[2],
                      word[3]));
        rst_n = 1'b0;
        fork
          begin
            #(real'(number[0]));
            rst_n = 1'b1;
          end
          begin
            #(real'(number[0]) - 20.0);
            u_spi.transfer(8'h02, word[0][15:0], word[1], 1'b0, 25.0, status, data);
          end
        join
        if ((status & word[3][7:0]) !== word[2][7:0]) begin
          fail($sformatf("write %04x at reset end: status byte %02x, expected %02x under %02x",
                         word[0][15:0], status, word[2][7:0], word[3][7:0]));
        end
      end else if (op == "RSTAT") begin
        void'($sscanf(line, "%s %d %d %h %h", op, number[0], number[1], word[0], word[1]));
        fork
          spi_transfer(8'h02, word[0][15:0], word[1], 1'b0, status, data);
          begin
            @(u_spi.last_edge);
            #(real'(number[0]) / 1000.0);
            pulse_reset(real'(number[1]));
          end
        join
      end else if (op == "RSTPS") begin
        void'($sscanf(line, "%s %d %d", op, number[0], number[1]));
        stamp = real'(number[0]) / 1000.0;
        number[2] = number[1];
        fork
          begin
            #(stamp - $realtime);
            pulse_reset(real'(number[2]));
          end
        join_none

      // Other pins
      end else if (op == "PPS") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        pps_in = 1'b1;
        #(real'(number[0]));
        pps_in = 1'b0;
      end else if (op == "PPSOUT") begin
        void'($sscanf(line, "%s %d %d %d %d", op, number[0], number[1], number[2], number[3]));
        while (pps_out !== 1'b1 && $time <= number[1]) begin
          #(1.0);
        end
        stamp = $realtime;
        while (pps_out === 1'b1 && $realtime - stamp <= real'(number[3])) begin
          #(1.0);
        end
        if (stamp < real'(number[0]) || stamp > real'(number[1])) begin
          fail($sformatf("pps_out rose at %0.1f, expected %0d to %0d ns", stamp, number[0],
                         number[1]));
        end else if ($realtime - stamp < real'(number[2]) || $realtime - stamp > real'(number[3])) begin
          fail($sformatf("pps_out high for %0.1f ns, expected %0d to %0d", $realtime - stamp,
                         number[2], number[3]));
        end
      end else if (op == "IRQ") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        if (irq !== number[0][0]) begin
          fail($sformatf("irq pin is %b, expected %0d", irq, number[0]));
        end
      end else if (op == "MDREG") begin
        void'($sscanf(line, "%s %d %h", op, number[0], word[0]));
        if (u_mdio.registers[number[0]] !== word[0][15:0]) begin
          fail($sformatf("PHY register %0d holds %04x, expected %04x", number[0],
                         u_mdio.registers[number[0]], word[0][15:0]));
        end
      end else if (op == "MDCNT") begin
        void'($sscanf(line, "%s %d %d", op, number[0], number[1]));
        if (u_mdio.writes != number[0] || u_mdio.reads != number[1] || u_mdio.foreign != 0) begin
          fail($sformatf("PHY saw %0d writes, %0d reads, %0d to other addresses; expected %0d, %0d, 0",
                         u_mdio.writes, u_mdio.reads, u_mdio.foreign, number[0], number[1]));
        end

      // Counter sums where the port that counts is free
      end else if (op == "ACC0") begin
        accumulator = 0;
      end else if (op == "RACC") begin
        void'($sscanf(line, "%s %h %h", op, word[0], word[1]));
        reg_request("RACC", word[0][15:0], 0, word[1], 0, 0, 0);
      end else if (op == "ACHK") begin
        void'($sscanf(line, "%s %d", op, number[0]));
        if (fetch_pending) begin
          fail("sum checked before its last read was fetched");
        end
        if (accumulator != number[0]) begin
          fail($sformatf("sum is %0d, expected %0d", accumulator, number[0]));
        end

      // Figures
      end else if (op == "FIG") begin
        void'($sscanf(line, "%s %s %d %d %d", op, text, number[0], number[1], number[2]));
        figure(text, number[0], number[1], number[2]);

      end else if (op == "END") begin
        number[1] = missing_count(64'h7FFF_FFFF_FFFF_FFFF, text);
        if (number[1] != 0) begin
          fail($sformatf("%0d expected frames never received:%s", number[1], text));
        end
        if (test_name == "resets") begin
          directed_reset();
          forward_to(7, 3);
          forward_to(3, 7);
          forward_to(2, 5);
          forward_to(5, 2);
          release_steps(7, 3);
          test_mode_steps(2, 5);
        end else if (test_name == "multicast") begin
          read_latency_check();
        end
        finish_run();
        return;
      end else begin
        fail({"unknown script line: ", line});
      end
    end
    fail("script ended without END");
    finish_run();
  endtask

  // ==========================================================================
  // Directed steps
  // ==========================================================================

  localparam logic [15:0] REG_PORT_CTRL    = 16'h0100;
  localparam logic [15:0] REG_PORT_DEFAULT = 16'h0101;
  localparam logic [15:0] REG_CNT_RX_GOOD  = 16'h0104;
  localparam logic [15:0] REG_CNT_RX_BAD   = 16'h0105;
  localparam logic [31:0] ENTRY_VALID      = 32'h0020_0000;

  // Release of a port reset, from the interface's section on resets: the port
  // reset falls at the sixth clk_core edge after the last SCK edge of the
  // write, and the MAC samples its pins from the third REF_CLK edge after that
  localparam int WRITE_TO_RESET_EDGES = 6;
  localparam int FIRST_SAMPLE_EDGE    = 2;

  // A frame's SFD ends on the 32nd dibit. A port's transmit loop takes a
  // frame at the REF_CLK edge after it is queued and drives its first dibit
  // after the next edge, so that dibit is sampled two edges after the take.
  localparam int SFD_DIBITS = 32;

  // Frames expected while test_mode is 1, and those seen
  int test_expect [NUM_PORTS][$];
  int test_frames [NUM_PORTS] = '{default: 0};

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint edge_after(input longint moment, input longint offset,
                                        input longint period);
    if (moment < offset) begin
      return offset;
    end
    return offset + ((moment - offset) / period + 1) * period;
  endfunction

  task automatic wait_until_ps(input longint moment);
    if (moment > now_ps()) begin
      #(real'(moment - now_ps()) / 1000.0);
    end
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  function automatic logic [31:0] frame_fcs(input int ident);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < frame_length[ident]; index++) begin
      crc = crc_byte(crc, frame_mem[frame_offset[ident] + index]);
    end
    return ~crc;
  endfunction

  // A dibit 01 followed by 11 in the last data byte or the FCS
  function automatic bit false_start(input int ident);
    logic [39:0] tail;
    logic [1:0]  previous;
    logic [1:0]  current;
    tail = {frame_fcs(ident), frame_mem[frame_offset[ident] + frame_length[ident] - 1]};
    for (int dibit = 1; dibit < 20; dibit++) begin
      previous = tail[2*dibit-2 +: 2];
      current  = tail[2*dibit +: 2];
      if (previous == 2'b01 && current == 2'b11) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Byte whose dibits are 00 or 10
  function automatic byte unsigned without_01(input logic [3:0] choice);
    return {choice[3], 1'b0, choice[2], 1'b0, choice[1], 1'b0, choice[0], 1'b0};
  endfunction

  // Untagged frame, so PORT_DEFAULT classifies it. No byte holds the dibit
  // 01, and the last two bytes are chosen so that the FCS holds no 01 followed
  // by 11, because a receiver that missed the SFD starts on that pair.
  function automatic int new_frame(input int length, input int seed);
    int ident;
    int offset;
    ident  = frame_limit;
    offset = byte_limit;
    frame_limit++;
    byte_limit += length;
    frame_start[ident]    = -1;
    frame_offset[ident]   = offset;
    frame_length[ident]   = length;
    frame_fcs_bad[ident]  = 1'b0;
    frame_error_at[ident] = -1;
    frame_extra[ident]    = 0;
    for (int index = 0; index < length; index++) begin
      frame_mem[offset + index] = 8'((seed * 37 + index * 11) & 8'hAA);
    end
    frame_mem[offset]      = 8'h02;
    frame_mem[offset + 12] = 8'h08;
    frame_mem[offset + 13] = 8'h00;
    for (int choice = 0; choice < 256; choice++) begin
      frame_mem[offset + length - 2] = without_01(4'(choice >> 4));
      frame_mem[offset + length - 1] = without_01(4'(choice));
      if (!false_start(ident)) begin
        break;
      end
    end
    return ident;
  endfunction

  // One expected copy in a group of its own
  function automatic int expect_copy(input int port, input int ident);
    int group;
    group = group_count;
    group_count++;
    expect_port[expect_count]  = port;
    expect_frame[expect_count] = ident;
    expect_group[expect_count] = group;
    expect_flags[expect_count] = 0;
    expect_low[expect_count]   = -1;
    expect_high[expect_count]  = -1;
    expect_due[expect_count]   = $time;
    group_first[group] = expect_count;
    group_size[group]  = 1;
    group_next[group]  = 0;
    port_groups[port].push_back(group);
    expect_count++;
    return group;
  endfunction

  task automatic wait_group(input int group, input realtime limit);
    realtime stamp;
    stamp = $realtime;
    while (group_next[group] < group_size[group] && $realtime - stamp < limit) begin
      #(100.0);
    end
    if (group_next[group] < group_size[group]) begin
      fail($sformatf("port %0d: frame %0d not sent within %0.0f ns",
                     expect_port[group_first[group]], expect_frame[group_first[group]], limit));
    end
  endtask

  // Only rmiiN_tx_en and rmiiN_txd[1] are compared in test mode, because the
  // layout puts the scan outputs on rmiiN_txd[0]
  task automatic check_test_frame(input int port, input logic [1:0] dibits [$]);
    int          ident;
    int          count;
    logic [31:0] fcs;
    logic        expected;
    byte unsigned value;
    if (test_expect[port].size() == 0) begin
      fail($sformatf("port %0d: unexpected frame of %0d dibits in test mode", port, dibits.size()));
      return;
    end
    ident = test_expect[port].pop_front();
    fcs   = frame_fcs(ident);
    count = SFD_DIBITS + 4 * (frame_length[ident] + 4);
    if (dibits.size() != count) begin
      fail($sformatf("port %0d: frame %0d in test mode has %0d dibits, expected %0d", port, ident,
                     dibits.size(), count));
      return;
    end
    for (int index = 0; index < count; index++) begin
      if (index < SFD_DIBITS) begin
        expected = (index == SFD_DIBITS - 1);
      end else begin
        value = ((index - SFD_DIBITS) / 4 < frame_length[ident])
              ? frame_mem[frame_offset[ident] + (index - SFD_DIBITS) / 4]
              : fcs[8 * ((index - SFD_DIBITS) / 4 - frame_length[ident]) +: 8];
        expected = value[2 * ((index - SFD_DIBITS) % 4) + 1];
      end
      if (dibits[index][1] !== expected) begin
        fail($sformatf("port %0d: frame %0d in test mode differs in txd[1] at dibit %0d", port,
                       ident, index));
        return;
      end
    end
    test_frames[port]++;
  endtask

  // Chip reset once every pin is idle, so that no frame is cut
  task automatic directed_reset();
    int          quiet;
    logic [7:0]  status;
    logic [31:0] data;
    realtime     stamp;
    quiet = 0;
    while (quiet < 100) begin
      @(posedge ref_clk);
      quiet++;
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (rmii_tx_en[port] !== 1'b0 || rmii_crs_dv[port] !== 1'b0 || dynamic[port].size() != 0) begin
          quiet = 0;
        end
      end
    end
    pulse_reset(100.0);
    stamp = $realtime;
    forever begin
      spi_transfer(8'h00, 16'h0, 32'h0, 1'b0, status, data);
      if (status === STATUS_READY) begin
        break;
      end
      if ($realtime - stamp > 10000.0) begin
        fail($sformatf("status byte still %02x 10 us after a chip reset", status));
        break;
      end
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      gate_open[port].delete();
      gate_close[port].delete();
    end
  endtask

  // Clear the reset of a port with a frame whose SFD ends on the REF_CLK edge
  // sfd_edge, counted from 0 at the first edge after the port reset falls.
  // The write starts where its last SCK edge lies 3 ns after a clk_core edge
  // and the reset's fall at least 4 ns from a REF_CLK edge, so that no two
  // edges meet.
  task automatic release_with_frame(input int port, input int ident, input int sfd_edge);
    longint core_ps;
    longint ref_ps;
    longint lag_ps;
    longint start_ps;
    longint last_ps;
    longint fall_ps;
    longint sfd_ps;
    longint distance;

    core_ps = longint'(2000.0 * core_half);
    ref_ps  = 2 * REF_HALF_PS;
    @(posedge clk_core);
    lag_ps   = longint'(1000.0 * u_spi.last_edge_lag(25.0));
    start_ps = now_ps() + ((3000 - lag_ps) % core_ps + core_ps) % core_ps;
    for (int attempt = 0; attempt < 2; attempt++) begin
      last_ps  = start_ps + lag_ps;
      fall_ps  = edge_after(last_ps, core_ps / 2, core_ps)
               + (WRITE_TO_RESET_EDGES - 1) * core_ps;
      distance = (fall_ps - REF_OFFSET_PS) % ref_ps;
      if (distance >= 4000 && ref_ps - distance >= 4000) begin
        break;
      end
      start_ps += core_ps;
    end
    sfd_ps = edge_after(fall_ps, REF_OFFSET_PS, ref_ps) + sfd_edge * ref_ps;

    wait_until_ps(start_ps);
    fork
      reg_write(REG_PORT_CTRL + 16'(16 * port), 32'h1, 1'b0);
      begin
        wait_until_ps(sfd_ps - (SFD_DIBITS + 1) * ref_ps - ref_ps / 2);
        dynamic[port].push_back(ident);
      end
    join
    if (verbose) begin
      $display("%0d ns port %0d reset falls at %0.3f, SFD ends at %0.3f", $time, port,
               real'(fall_ps) / 1000.0, real'(sfd_ps) / 1000.0);
    end
  endtask

  // Each port forwards its frames to one peer
  task automatic forward_to(input int port, input int peer);
    reg_write(REG_PORT_DEFAULT + 16'(16 * port), ENTRY_VALID | (32'h1 << peer), 1'b0);
    reg_write(REG_PORT_CTRL + 16'(16 * port), 32'h1, 1'b0);
  endtask

  // A frame whose SFD ends on the first edge that the MAC samples is not
  // received, and one whose SFD ends an edge later is. The early frame must
  // end before the port is reset again, or a frame taken by mistake is cut.
  task automatic release_steps(input int port, input int peer);
    int early;
    int late;
    int group;

    early = new_frame(60, 1);
    late  = new_frame(60, 2);
    reg_write(REG_PORT_CTRL + 16'(16 * port), 32'h3, 1'b0);
    release_with_frame(port, early, FIRST_SAMPLE_EDGE);
    #(6000.0);

    reg_write(REG_PORT_CTRL + 16'(16 * port), 32'h3, 1'b0);
    group = expect_copy(peer, late);
    release_with_frame(port, late, FIRST_SAMPLE_EDGE + 1);
    wait_group(group, 20000.0);

    reg_request("R", REG_CNT_RX_GOOD + 16'(16 * port), 32'h1, 32'hFFFF, 0, 0, 0);
    reg_request("R", REG_CNT_RX_BAD + 16'(16 * port), 32'h0, 32'hFFFF, 0, 0, 0);
    fetch();
  endtask

  // Test mode with clk_core on the MACs: a frame each way between two ports
  task automatic test_mode_steps(input int port, input int peer);
    int      outward;
    int      inward;
    realtime stamp;

    outward = new_frame(60, 3);
    inward  = new_frame(60, 4);

    // The SPI runs on clk_core too in test mode, so it is idle meanwhile
    test_mode = 1'b1;
    #(200.0);
    test_expect[peer].push_back(outward);
    test_expect[port].push_back(inward);
    dynamic[port].push_back(outward);
    dynamic[peer].push_back(inward);
    stamp = $realtime;
    while ((test_frames[port] == 0 || test_frames[peer] == 0) && $realtime - stamp < 20000.0) begin
      #(100.0);
    end
    if (test_frames[port] == 0 || test_frames[peer] == 0) begin
      fail($sformatf("test mode: %0d frames out of port %0d and %0d out of port %0d, expected 1 each",
                     test_frames[port], port, test_frames[peer], peer));
    end
    #(200.0);
    test_mode = 1'b0;
    #(200.0);
  endtask

  // Largest buffer read latency of the run. Reads are always at the high
  // priority level, and a port has two at most outstanding, so the second
  // waits out the first's wait and its own, each 15 grants at most.
  localparam int READ_LATENCY_BOUND = 5 + 2 * 15;

  task automatic read_latency_check();
    logic [31:0] data;
    reg_read(16'h000F, data);
    $display("PERF_READ_MAX %0d cycles, bound %0d", data[7:0], READ_LATENCY_BOUND);
    if (data[7:0] < 8'd5 || data[7:0] > 8'(READ_LATENCY_BOUND)) begin
      fail($sformatf("PERF_READ_MAX reads %0d, expected 5 to %0d", data[7:0], READ_LATENCY_BOUND));
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  task automatic figure(input string kind, input longint first, input longint last,
                        input longint span);
    logic [31:0] data;
    logic [31:0] checks;
    logic [31:0] cycles;
    real         bytes;
    real         capacity;

    // The interface's throughput figures: one recovery decision every two
    // cycles, one release check every cycle, and a buffer read of five
    // cycles without contention, seven at most
    if (kind == "elim") begin
      reg_read(16'h000C, data);
      if (data[15:0] != 16'd2) begin
        fail($sformatf("PERF_ELIM holds %08x, the smallest gap is not 2 cycles", data));
      end
      $display("FIGURE elim_cycles_per_frame %0d", data[15:0]);
    end else if (kind == "elig") begin
      reg_read(16'h000D, checks);
      reg_read(16'h000E, cycles);
      if (checks == 0) begin
        fail("PERF_ELIG_CHECKS counted no check");
      end else begin
        if (cycles > checks + checks / 20 + 1 || cycles + 1 < checks) begin
          fail($sformatf("%0d cycles with a candidate pending for %0d checks", cycles, checks));
        end
        $display("FIGURE elig_cycles_per_check %0.3f", real'(cycles) / real'(checks));
      end
    end else if (kind == "readmax") begin
      reg_read(16'h000F, data);
      if (data[7:0] < 8'd5 || data[7:0] > 8'd7) begin
        fail($sformatf("PERF_READ_MAX reads %0d, expected 5 to 7 without contention", data[7:0]));
      end
      $display("FIGURE buffer_read_max_cycles %0d", data[7:0]);
    end else if (kind == "throughput") begin

      // Wire bytes with preamble and gap of the frames sent from first to
      // last, against line rate over the span the inputs were loaded
      bytes = 0.0;
      for (int port = 0; port < NUM_PORTS; port++) begin
        for (int index = 0; index < rx_log_time[port].size(); index++) begin
          if (rx_log_time[port][index] >= real'(first) && rx_log_time[port][index] < real'(last)) begin
            bytes += real'(rx_log_bytes[port][index] + 12);
          end
        end
      end
      capacity = real'(NUM_PORTS) * real'(span) / 80.0;
      if (bytes < 0.97 * capacity) begin
        fail($sformatf("output %0.0f wire bytes, below 97%% of the %0.0f the inputs carried",
                       bytes, capacity));
      end
      $display("FIGURE workload_line_rate_pct %0.1f", 100.0 * bytes / capacity);
    end else begin
      fail({"unknown figure ", kind});
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_dir = {"tests/cases/", test_name, "/"};
    verbose = $test$plusargs("verbose");
    load_case();
    if (!finished) begin
      #(100.0);
      rst_n = 1'b1;
      run_script();
    end
  end

endmodule
