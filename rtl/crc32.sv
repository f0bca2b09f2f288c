// ============================================================================
// crc32.sv   Ethernet CRC-32, two bits per clock
// ============================================================================

module crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [1:0]  dibit,
  output logic [31:0] crc
);

  // Reflected IEEE 802.3 polynomial, first bit in the least significant position
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  logic [31:0] after_bit0;
  logic [31:0] after_bit1;

  // Bit 0 first
  assign after_bit0 = (crc >> 1) ^ ((crc[0] ^ dibit[0]) ? POLYNOMIAL : 32'h0);
  assign after_bit1 = (after_bit0 >> 1) ^ ((after_bit0[0] ^ dibit[1]) ? POLYNOMIAL : 32'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (clear) begin
      crc <= '1;
    end else if (enable) begin
      crc <= after_bit1;
    end
  end

endmodule
