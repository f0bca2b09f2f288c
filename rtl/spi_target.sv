// ============================================================================
// spi_target.sv   SPI mode 0 target for register access
// ============================================================================

module spi_target (
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n,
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

  // Chip select reset, the chip reset alone in test mode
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

  always_ff @(posedge spi_sck or negedge select_rst_n) begin
    if (!select_rst_n) begin
      bit_count <= 6'd0;
      shift_in  <= '0;
    end else if (bit_count != FINISHED) begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[53:0], spi_mosi};
    end
  end

  // Held request, cleared by the chip reset only, so that chip select rising
  // just after the last edge keeps it and no SCK edge is needed after reset.
  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_cmd    <= 8'h00;
      req_addr   <= 16'h0000;
      req_wdata  <= 32'h0000_0000;
    end else if (request) begin
      req_toggle <= ~req_toggle;
      req_cmd    <= command;
      req_addr   <= shift_in[46:31];
      req_wdata  <= {shift_in[30:0], spi_mosi};
    end
  end

  // ==========================================================================
  // MISO on falling edges
  // ==========================================================================

  // Status and read data come from core registers that are stable during a
  // transaction when the software keeps its spacing between requests.
  logic       busy;
  logic [4:0] read_index;
  logic       next_bit;
  logic       started;
  logic       miso_bit;

  assign busy       = req_toggle ^ ack_toggle;
  assign read_index = 5'(LAST_BIT - bit_count);

  always_comb begin
    next_bit = 1'b0;
    if (bit_count == 6'd1) begin
      next_bit = busy;
    end else if (bit_count >= 6'd24 && bit_count <= LAST_BIT) begin
      next_bit = rdata[read_index];
    end
  end

  always_ff @(negedge spi_sck or negedge select_rst_n) begin
    if (!select_rst_n) begin
      started  <= 1'b0;
      miso_bit <= 1'b0;
    end else begin
      started  <= 1'b1;
      miso_bit <= next_bit;
    end
  end

  // The ready bit leaves as soon as chip select falls
  assign spi_miso = started ? miso_bit : core_ready;

endmodule
