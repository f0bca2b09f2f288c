// ============================================================================
// bank_arbiter.sv   Priority then round-robin arbiter for one bank
// ============================================================================

module bank_arbiter #(
  parameter int REQUESTERS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0] prio,
  output logic [REQUESTERS-1:0] grant
);

  // Bits below each bit, ORed as a parallel prefix of log2(REQUESTERS)
  // levels. Synthesis turns the subtract form of the same function into a
  // ripple chain that ran 16 gates deep.
  function automatic logic [REQUESTERS-1:0] any_below(input logic [REQUESTERS-1:0] vector);
    logic [REQUESTERS-1:0] prefix;
    prefix = vector;
    for (int span = 1; span < REQUESTERS; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix << 1;
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [REQUESTERS-1:0] first_set(input logic [REQUESTERS-1:0] vector);
    return vector & ~any_below(vector);
  endfunction

  // Bits above the lowest set bit
  function automatic logic [REQUESTERS-1:0] above_first(input logic [REQUESTERS-1:0] vector);
    return any_below(vector);
  endfunction

  // Each priority level keeps its own round-robin mask, so a grant at the high level never moves
  // the turn of a waiting low-priority requester. Bit i set means requester i is at or after the
  // pointer.
  logic [REQUESTERS-1:0] mask_high;
  logic [REQUESTERS-1:0] mask_low;

  logic [REQUESTERS-1:0] high_request;
  logic [REQUESTERS-1:0] high_masked;
  logic [REQUESTERS-1:0] low_masked;
  logic [REQUESTERS-1:0] high_grant;
  logic [REQUESTERS-1:0] low_grant;
  logic [REQUESTERS-1:0] high_next;
  logic [REQUESTERS-1:0] low_next;
  logic                  use_high;

  // Both levels in parallel
  always_comb begin
    high_request = request & prio;
    high_masked  = high_request & mask_high;
    low_masked   = request & mask_low;
    use_high     = |high_request;

    if (|high_masked) begin
      high_grant = first_set(high_masked);
      high_next  = above_first(high_masked);
    end else begin
      high_grant = first_set(high_request);
      high_next  = above_first(high_request);
    end

    if (|low_masked) begin
      low_grant = first_set(low_masked);
      low_next  = above_first(low_masked);
    end else begin
      low_grant = first_set(request);
      low_next  = above_first(request);
    end

    if (use_high) begin
      grant = high_grant;
    end else begin
      grant = low_grant;
    end
  end

  // Pointer update on grant
  logic high_clock;
  logic low_clock;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (use_high),
    .test_enable (scan_en),
    .gclk        (high_clock)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (!use_high && (|request)),
    .test_enable (scan_en),
    .gclk        (low_clock)
  );

  always_ff @(posedge high_clock or negedge rst_n) begin
    if (!rst_n) begin
      mask_high <= '1;
    end else begin
      mask_high <= high_next;
    end
  end

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      mask_low <= '1;
    end else begin
      mask_low <= low_next;
    end
  end

  // Properties
  a_grant_onehot : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(grant));

  a_grant_requested : assert property (@(posedge clk) disable iff (!rst_n)
    (grant & ~request) == '0);

  a_work_conserving : assert property (@(posedge clk) disable iff (!rst_n)
    (|request) |-> (|grant));

  a_high_first : assert property (@(posedge clk) disable iff (!rst_n)
    (|(request & prio)) |-> (|(grant & prio)));

endmodule
