// ============================================================================
// packet_bank.sv   One packet-buffer bank with its output register
// ============================================================================

module packet_bank
  import sangay_pkg::*;
(
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [ROW_W-1:0] row,
  input  logic [63:0]      write_data,
  output logic [63:0]      read_data
);

  logic [63:0] sram_data;

  // Bank memory
  sram_1p #(
    .WORDS (1024),
    .BITS  (64)
  ) u_sram (
    .clk   (clk),
    .en    (enable),
    .we    (write),
    .addr  (row),
    .wdata (write_data),
    .wmask ({64{1'b1}}),
    .rdata (sram_data)
  );

  // The access leaves 1.5 ns of the period, so the output register loads every cycle with no
  // enable or reset in front of it. The crossbar uses it only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_data <= sram_data;
  end

endmodule
