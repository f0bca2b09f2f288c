// ============================================================================
// sram_2p.sv   Two-port SRAM macro wrapper
// ============================================================================

module sram_2p #(
  parameter int WORDS = 1024,
  parameter int BITS  = 32
) (
  input  logic                     clk,

  input  logic                     a_en,
  input  logic                     a_we,
  input  logic [$clog2(WORDS)-1:0] a_addr,
  input  logic [BITS-1:0]          a_wdata,
  input  logic [BITS-1:0]          a_wmask,
  output logic [BITS-1:0]          a_rdata,

  input  logic                     b_en,
  input  logic                     b_we,
  input  logic [$clog2(WORDS)-1:0] b_addr,
  input  logic [BITS-1:0]          b_wdata,
  input  logic [BITS-1:0]          b_wmask,
  output logic [BITS-1:0]          b_rdata
);

  localparam int ADDR_W = $clog2(WORDS);

  // Macro controls
  logic a_write_enable;
  logic a_read_enable;
  logic b_write_enable;
  logic b_read_enable;

  assign a_write_enable = a_en & a_we;
  assign a_read_enable  = a_en & ~a_we;
  assign b_write_enable = b_en & b_we;
  assign b_read_enable  = b_en & ~b_we;

  // BIST ports held inactive
  logic [ADDR_W-1:0] bist_addr;
  logic [BITS-1:0]   bist_data;

  assign bist_addr = '0;
  assign bist_data = '0;

  // Macro by size
  generate
    if (WORDS == 1024 && BITS == 32) begin : g_1024x32
      RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (a_en),
        .A_WEN       (a_write_enable),
        .A_REN       (a_read_enable),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (a_wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_data),
        .B_CLK       (clk),
        .B_MEN       (b_en),
        .B_WEN       (b_write_enable),
        .B_REN       (b_read_enable),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_rdata),
        .B_BM        (b_wmask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_addr),
        .B_BIST_DIN  (bist_data),
        .B_BIST_BM   (bist_data)
      );
    end
  endgenerate

endmodule
