// ============================================================================
// spi_master.sv   SPI mode 0 master for the register port
// ============================================================================

`timescale 1ns/1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  localparam realtime HALF_PERIOD = 25.0;
  localparam realtime CS_LAG_MIN  = 5.0;
  // Transfers follow each other after a short gap, and each one ends at its
  // busy bit, without a request, when busy reads 1, as the interface allows
  // in place of a 2 us spacing. The longest request takes under 50 cycles,
  // so busy reads 0 after this gap unless the chip is late.
  localparam realtime GAP         = 700.0;
  localparam int      BITS        = 56;

  // Raised at the last rising edge of each transfer
  event    last_edge;
  int      transfers;
  realtime last_edge_time;

  initial begin
    spi_sck   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_mosi  = 1'b0;
    transfers = 0;
  end

  // Time from a call of transfer to its last rising edge
  function automatic realtime last_edge_lag(input realtime lead);
    realtime phase;
    phase = (transfers * 1.37) - $floor(transfers * 1.37 / 10.0) * 10.0;
    return phase + lead + real'(BITS - 1) * 2.0 * HALF_PERIOD;
  endfunction

  // One transfer of 56 bits. The start moves by 1.37 ns from one transfer
  // to the next so that SCK takes every phase against the core clock. With
  // fast_cs, spi_cs_n rises 5 ns after the last rising edge, while SCK is
  // still high; otherwise 5 ns after SCK has returned low.
  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] wdata, input bit fast_cs, input realtime lead,
                          output logic [7:0] status, output logic [31:0] rdata);
    logic [55:0] shift_out;
    logic [55:0] shift_in;
    realtime     phase;
    phase = (transfers * 1.37) - $floor(transfers * 1.37 / 10.0) * 10.0;
    transfers++;
    #(phase);
    shift_out = {command, address, wdata};

    // Chip select and first bit
    spi_cs_n = 1'b0;
    spi_mosi = shift_out[55];
    #(lead);

    // Sample on rising edges, change on falling edges
    shift_in = '0;
    for (int index = 0; index < BITS; index++) begin
      spi_sck = 1'b1;
      shift_in[55 - index] = spi_miso;
      if (index == 1 && spi_miso === 1'b1) begin
        #(HALF_PERIOD);
        spi_sck = 1'b0;
        #(CS_LAG_MIN);
        spi_cs_n = 1'b1;
        break;
      end
      if (index == BITS - 1) begin
        last_edge_time = $realtime;
        -> last_edge;
      end
      if (index == BITS - 1 && fast_cs) begin
        #(CS_LAG_MIN);
        spi_cs_n = 1'b1;
        #(HALF_PERIOD - CS_LAG_MIN);
        spi_sck = 1'b0;
      end else if (index == BITS - 1) begin
        #(HALF_PERIOD);
        spi_sck = 1'b0;
        #(CS_LAG_MIN);
        spi_cs_n = 1'b1;
      end else begin
        #(HALF_PERIOD);
        spi_sck  = 1'b0;
        spi_mosi = shift_out[54 - index];
        #(HALF_PERIOD);
      end
    end
    spi_mosi = 1'b0;
    status = shift_in[55:48];
    rdata  = shift_in[31:0];
    #(GAP);
  endtask

  // A transfer that chip select ends after the given number of rising
  // edges, which must make no request
  task automatic cut(input logic [7:0] command, input logic [15:0] address,
                     input logic [31:0] wdata, input int edges);
    logic [55:0] shift_out;
    shift_out = {command, address, wdata};
    spi_cs_n = 1'b0;
    spi_mosi = shift_out[55];
    #(HALF_PERIOD);
    for (int index = 0; index < edges; index++) begin
      spi_sck = 1'b1;
      #(HALF_PERIOD);
      spi_sck  = 1'b0;
      spi_mosi = shift_out[54 - index];
      #(HALF_PERIOD);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(GAP);
  endtask

endmodule
