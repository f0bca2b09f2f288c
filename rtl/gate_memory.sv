// ============================================================================
// gate_memory.sv   Gate control list memory shared by eight engines
// ============================================================================

module gate_memory
  import sangay_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic [NUM_PORTS-1:0]      gl_req,
  input  logic [NUM_PORTS-1:0][9:0] gl_addr,
  output logic [NUM_PORTS-1:0]      gl_grant,
  output logic [NUM_PORTS-1:0]      gl_rvalid,
  output logic [31:0]               gl_rdata,

  input  logic [NUM_PORTS-1:0]      list_sel,

  input  logic                      gs_req,
  input  logic [2:0]                gs_port,
  input  logic [5:0]                gs_entry,
  input  logic [31:0]               gs_wdata,
  output logic                      gs_ack
);

  logic [2:0]                 first_port;
  logic                       grant_any;
  logic [2:0]                 grant_port;
  logic [2:0]                 scan_port;
  logic [NUM_PORTS-1:0]       grant_delay;
  logic [NUM_PORTS-1:0]       rvalid;
  logic [31:0]                read_word;
  logic [31:0]                read_capture;
  logic [31:0]                write_word_unused;
  logic                       write_go;
  logic [9:0]                 write_addr;
  logic                       capture_clock;

  // Round-robin grant, one read per cycle
  always_comb begin
    grant_any  = 1'b0;
    grant_port = '0;
    gl_grant   = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      scan_port = first_port + 3'(k);
      if (!grant_any && gl_req[scan_port]) begin
        grant_any           = 1'b1;
        grant_port          = scan_port;
        gl_grant[scan_port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_port <= '0;
    end else if (grant_any) begin
      first_port <= grant_port + 3'd1;
    end
  end

  // Pending-list write from the SPI
  assign write_go   = gs_req && !gs_ack;
  assign write_addr = {gs_port, ~list_sel[gs_port], gs_entry};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gs_ack <= 1'b0;
    end else begin
      gs_ack <= write_go;
    end
  end

  // List memory
  sram_2p #(
    .WORDS (1024),
    .BITS  (32)
  ) u_gate_list (
    .clk     (clk),
    .a_en    (write_go),
    .a_we    (1'b1),
    .a_addr  (write_addr),
    .a_wdata (gs_wdata),
    .a_wmask ('1),
    .a_rdata (write_word_unused),
    .b_en    (grant_any),
    .b_we    (1'b0),
    .b_addr  (gl_addr[grant_port]),
    .b_wdata ('0),
    .b_wmask ('0),
    .b_rdata (read_word)
  );

  // Read data registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_delay <= '0;
      rvalid      <= '0;
    end else begin
      grant_delay <= gl_grant;
      rvalid      <= grant_delay;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (grant_delay != '0),
    .test_enable (scan_en),
    .gclk        (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= '0;
    end else begin
      read_capture <= read_word;
    end
  end

  assign gl_rvalid = rvalid;
  assign gl_rdata  = read_capture;

endmodule
