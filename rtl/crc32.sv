// ============================================================================
// crc32.sv   Ethernet CRC-32, two bits per clock
// ============================================================================

module crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  // The register is clocked only when it changes, and while the reset is
  // low so that a reset without a falling edge still reaches it
  logic crc_clock;

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (clear || enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (crc_clock)
  );

  always_ff @(posedge crc_clock or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '1;
    end else if (clear) begin
      crc <= '1;
    end else begin
      crc <= after_bit1;
    end
  end

endmodule
