// ============================================================================
// spi_target.sv   SPI mode 0 target for register access
// ============================================================================

module spi_target (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        spi_miso,

  output logic        req_toggle,
  output logic [7:0]  req_cmd,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  input  logic        ack_toggle,
  input  logic [31:0] rdata,
  input  logic        core_ready
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;
  localparam logic [5:0] LAST_BIT  = 6'd55;
  localparam logic [5:0] FINISHED  = 6'd56;

  // Chip select clears the rising-edge counter and shift register only, and
  // the chip reset alone clears them in test mode
  logic select_rst_n;

  assign select_rst_n = rst_n & (test_mode | ~spi_cs_n);

  // ==========================================================================
  // MOSI on rising edges
  // ==========================================================================

  logic [5:0]  bit_count;
  logic [54:0] shift_in;
  logic [7:0]  command;
  logic        request;

  assign command = shift_in[54:47];
  assign request = (bit_count == LAST_BIT) && ((command == CMD_WRITE) || (command == CMD_READ));

  // The shift stops after the last bit
  logic shift_clock;

  clock_gate u_shift_gate (
    .clk         (spi_sck),
    .enable      (bit_count != FINISHED),
    .test_enable (scan_en),
    .gclk        (shift_clock)
  );

  always_ff @(posedge shift_clock or negedge select_rst_n) begin
    if (!select_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= '0;
    end else begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[53:0], spi_mosi};
    end
  end

  // Held request, cleared by the chip reset only, so that chip select rising
  // just after the last edge keeps it and no SCK edge is needed after reset.
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (spi_sck),
    .enable      (request),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_cmd    <= 8'h00;
      req_addr   <= 16'h0000;
      req_wdata  <= 32'h0000_0000;
    end else begin
      req_toggle <= ~req_toggle;
      req_cmd    <= command;
      req_addr   <= shift_in[46:31];
      req_wdata  <= {shift_in[30:0], spi_mosi};
    end
  end

  // ==========================================================================
  // Status in the SCK domain
  // ==========================================================================

  // Sampled on every rising edge and taken over on the falling one. Busy is
  // therefore seen fresh at the first edge of a transfer, while ready, which
  // leaves before any edge, is the value seen during the previous transfer.
  logic busy_now;
  logic ready_held;
  logic busy_held;

  assign busy_now = req_toggle ^ ack_toggle;

  sync_cell #(.WIDTH(2), .SECOND_ON_FALLING(1'b1)) u_status_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     ({core_ready, busy_now}),
    .q     ({ready_held, busy_held})
  );

  // ==========================================================================
  // MISO on falling edges
  // ==========================================================================

  // The falling-edge flops are cleared by the chip reset only. The first
  // edge of every transfer toggles first_toggle, and first_echo follows on
  // the falling edge, so the two differ only between the first rising edge
  // and the first falling edge. SCK idles low, so they are equal whenever
  // chip select falls.
  logic       first_toggle;
  logic       first_echo;
  logic       opening;
  logic       status_phase;
  logic [4:0] read_index;
  logic       next_bit;
  logic       miso_bit;

  assign read_index = 5'(LAST_BIT - bit_count);
  assign next_bit   = (bit_count >= 6'd24) && (bit_count <= LAST_BIT) && rdata[read_index];

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      first_toggle <= 1'b0;
    end else if (bit_count == 6'd0) begin
      first_toggle <= ~first_toggle;
    end
  end

  always_ff @(negedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      first_echo   <= 1'b0;
      status_phase <= 1'b0;
      miso_bit     <= 1'b0;
    end else begin
      first_echo   <= first_toggle;
      status_phase <= (bit_count == 6'd1);
      miso_bit     <= next_bit;
    end
  end

  // Ready from chip select to the first falling edge, then busy, then data
  assign opening = (bit_count == 6'd0) | (first_toggle ^ first_echo);

  always_comb begin
    if (opening) begin
      spi_miso = ready_held;
    end else if (status_phase) begin
      spi_miso = busy_held;
    end else begin
      spi_miso = miso_bit;
    end
  end

endmodule
