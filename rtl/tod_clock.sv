// ============================================================================
// tod_clock.sv   Time of day with PPS discipline
// ============================================================================

module tod_clock (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pps_in,

  input  logic        ns_we,
  input  logic [29:0] ns_wdata,
  input  logic        sec_we,
  input  logic [31:0] sec_wdata,
  input  logic        adjust_we,
  input  logic [15:0] adjust,
  input  logic        discipline_enable,
  input  logic        pps_out_enable,
  input  logic [23:0] pps_out_width,

  output logic [29:0] tod_ns,
  output logic [31:0] tod_sec,
  output logic [31:0] tod_time,
  output logic [29:0] pps_offset,
  output logic        pps_event,
  output logic        pps_out
);

  localparam logic signed [31:0] NS_STEP       = 32'sd10;
  localparam logic signed [31:0] NS_PER_SECOND = 32'sd1_000_000_000;
  localparam logic signed [31:0] HALF_SECOND   = 32'sd500_000_000;

  // The synchronised edge is seen 10 to 20 ns after the pin edge. The step
  // sets the count of that cycle to 20 ns, so the second starts at most
  // 10 ns before the pin edge.
  localparam logic signed [31:0] PPS_LATENCY   = 32'sd20;

  logic               pps_sync;
  logic               pps_last;
  logic               pps_rise;

  logic               adjust_pending;
  logic [15:0]        adjust_value;

  logic               measure_valid;
  logic               measure_adjust;
  logic signed [31:0] offset_signed;
  logic signed [31:0] step;
  logic signed [31:0] step_total;

  logic               correct_valid;
  logic signed [31:0] correction;
  logic signed [31:0] increment;
  logic signed [31:0] ns_sum;
  logic               fold_down;
  logic               fold_up;
  logic signed [31:0] ns_folded;
  logic [31:0]        sec_step;

  logic [29:0]        ns_next;
  logic [31:0]        sec_next;
  logic               second_start;
  logic [23:0]        out_remaining;

  // PPS input
  sync_cell #(
    .WIDTH (1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps_in),
    .q     (pps_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_last <= 1'b0;
    end else begin
      pps_last <= pps_sync;
    end
  end

  assign pps_rise = pps_sync && !pps_last;

  // Offset capture and software adjust
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_offset     <= '0;
      pps_event      <= 1'b0;
      measure_valid  <= 1'b0;
      measure_adjust <= 1'b0;
      adjust_pending <= 1'b0;
      adjust_value   <= '0;
    end else begin
      pps_event     <= pps_rise;
      measure_valid <= pps_rise;
      if (pps_rise) begin
        pps_offset     <= tod_ns;
        measure_adjust <= adjust_pending;
      end
      if (adjust_we) begin
        adjust_pending <= 1'b1;
        adjust_value   <= adjust;
      end else if (pps_rise) begin
        adjust_pending <= 1'b0;
      end
    end
  end

  // Step that puts the edge on the second, nearest way round
  assign offset_signed = signed'({2'b00, pps_offset});

  always_comb begin
    step = '0;
    if (discipline_enable) begin
      if (offset_signed >= HALF_SECOND) begin
        step = NS_PER_SECOND + PPS_LATENCY - offset_signed;
      end else begin
        step = PPS_LATENCY - offset_signed;
      end
    end
    step_total = step;
    if (measure_adjust) begin
      step_total = step + 32'(signed'(adjust_value));
    end
  end

  // The adjust value is applied at the next PPS edge whether or not the
  // discipline is enabled, so software can steer the count by itself. The
  // correction is stored with the cycle's 10 ns already added.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correct_valid <= 1'b0;
      correction    <= '0;
    end else begin
      correct_valid <= measure_valid && (discipline_enable || measure_adjust);
      correction    <= step_total + NS_STEP;
    end
  end

  // Next count, folded back into the second
  assign increment = correct_valid ? correction : NS_STEP;
  assign ns_sum    = signed'({2'b00, tod_ns}) + increment;
  assign fold_down = ns_sum < 0;
  assign fold_up   = ns_sum >= NS_PER_SECOND;
  assign ns_folded = ns_sum + (fold_down ? NS_PER_SECOND : fold_up ? -NS_PER_SECOND : 32'sd0);
  assign sec_step  = fold_down ? 32'hFFFF_FFFF : 32'(fold_up);

  always_comb begin
    ns_next      = 30'(ns_folded);
    sec_next     = tod_sec + sec_step;
    second_start = fold_up;
    if (ns_we) begin
      ns_next = ns_wdata;
    end
    if (sec_we) begin
      sec_next = sec_wdata;
    end
  end

  // tod_time is never written or stepped, so the gate engines see a time
  // base that advances by exactly 10 ns every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_ns   <= '0;
      tod_sec  <= '0;
      tod_time <= '0;
    end else begin
      tod_ns   <= ns_next;
      tod_sec  <= sec_next;
      tod_time <= tod_time + 32'd10;
    end
  end

  // PPS output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_remaining <= '0;
      pps_out       <= 1'b0;
    end else if (second_start && !sec_we) begin
      out_remaining <= pps_out_width;
      pps_out       <= pps_out_enable && (pps_out_width != '0);
    end else begin
      if (out_remaining != '0) begin
        out_remaining <= out_remaining - 24'd1;
      end
      pps_out <= pps_out_enable && (out_remaining > 24'd1);
    end
  end

endmodule
