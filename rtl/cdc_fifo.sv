// ============================================================================
// cdc_fifo.sv   Eight-entry clock-crossing FIFO with Gray pointers
// ============================================================================

module cdc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;

  // Storage
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Write side pointers
  logic [PTR_W-1:0] wr_binary;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_binary_next;
  logic [PTR_W-1:0] rd_gray_synced;
  logic             wr_push;

  // Read side pointers
  logic [PTR_W-1:0] rd_binary;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_binary_next;
  logic [PTR_W-1:0] wr_gray_synced;
  logic             rd_pop;

  // Write side
  assign wr_full        = (wr_gray == {~rd_gray_synced[PTR_W-1:PTR_W-2], rd_gray_synced[PTR_W-3:0]});
  assign wr_push        = wr_valid & ~wr_full;
  assign wr_binary_next = wr_binary + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Each word behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_word_gate (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_binary[PTR_W-2:0] == 3'(i))),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  sync_cell #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // Read side
  assign rd_valid       = (rd_gray != wr_gray_synced);
  assign rd_data        = storage[rd_binary[PTR_W-2:0]];
  assign rd_pop         = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  sync_cell #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

endmodule
