// ============================================================================
// sync_cell.sv   Two-flop synchronizer
// ============================================================================

module sync_cell #(
  parameter int WIDTH             = 1,
  parameter bit SECOND_ON_FALLING = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // First stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  // Second stage. A clock that runs only in bursts, such as SCK, takes it on
  // the falling edge, so that a value sampled on the first rising edge of a
  // burst is usable half a period later.
  if (SECOND_ON_FALLING) begin : g_falling
    always_ff @(negedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2 <= '0;
      end else begin
        stage2 <= stage1;
      end
    end
  end else begin : g_rising
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage2 <= '0;
      end else begin
        stage2 <= stage1;
      end
    end
  end

  assign q = stage2;

endmodule
