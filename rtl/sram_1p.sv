// ============================================================================
// sram_1p.sv   Single-port SRAM macro wrapper
// ============================================================================

module sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     en,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  input  logic [BITS-1:0]          wmask,
  output logic [BITS-1:0]          rdata
);

  localparam int ADDR_W = $clog2(WORDS);

  // Macro controls
  logic write_enable;
  logic read_enable;

  assign write_enable = en & we;
  assign read_enable  = en & ~we;

  // BIST port held inactive
  logic [ADDR_W-1:0] bist_addr;
  logic [BITS-1:0]   bist_data;

  assign bist_addr = '0;
  assign bist_data = '0;

  // Macro by size
  generate
    if (WORDS == 512 && BITS == 16) begin : g_512x16
      RM_IHPSG13_1P_512x16_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_data)
      );
    end else if (WORDS == 512 && BITS == 32) begin : g_512x32
      RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_data)
      );
    end else if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_data)
      );
    end else if (WORDS == 1024 && BITS == 64) begin : g_1024x64
      RM_IHPSG13_1P_1024x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_data)
      );
    end
  endgenerate

endmodule
