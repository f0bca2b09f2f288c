// ============================================================================
// tod_clock.sv   Time of day with PPS discipline
// ============================================================================

module tod_clock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  localparam logic        [29:0] AHEAD_WRAP    = 30'd999_999_990;
  localparam logic        [29:0] HALF_SECOND   = 30'd500_000_000;

  // The synchronised edge is seen 10 to 20 ns after the pin edge. The step
  // sets the count of that cycle to 20 ns, so the second starts at most
  // 10 ns before the pin edge. The cycle's own 10 ns is added as well.
  localparam logic signed [31:0] LATE_BASE     = 32'sd30;
  localparam logic signed [31:0] EARLY_BASE    = 32'sd1_000_000_030;

  logic               pps_sync;
  logic               pps_last;
  logic               pps_rise;

  logic               adjust_pending;
  logic [15:0]        adjust_value;

  logic               measure_valid;
  logic               measure_adjust;
  logic signed [31:0] step_base;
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
  logic               stepped;
  logic [29:0]        ahead_next;
  logic [29:0]        ns_ahead;
  logic [23:0]        out_remaining;

  logic               sec_load;
  logic               out_load;
  logic               sec_clock;
  logic               offset_clock;
  logic               adjust_clock;
  logic               correction_clock;
  logic               out_clock;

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
      pps_last       <= 1'b0;
      pps_event      <= 1'b0;
      measure_valid  <= 1'b0;
      measure_adjust <= 1'b0;
      adjust_pending <= 1'b0;
      correct_valid  <= 1'b0;
    end else begin
      pps_last      <= pps_sync;
      pps_event     <= pps_rise;
      measure_valid <= pps_rise;
      if (pps_rise) begin
        measure_adjust <= adjust_pending;
      end
      if (adjust_we) begin
        adjust_pending <= 1'b1;
      end else if (pps_rise) begin
        adjust_pending <= 1'b0;
      end
      correct_valid <= measure_valid && (discipline_enable || measure_adjust);
    end
  end

  assign pps_rise = pps_sync && !pps_last;

  // Offset stamp
  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (pps_rise),
    .test_enable (scan_en),
    .gclk        (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      pps_offset <= '0;
    end else begin
      pps_offset <= tod_ns;
    end
  end

  // Software adjust
  clock_gate u_adjust_gate (
    .clk         (clk),
    .enable      (adjust_we),
    .test_enable (scan_en),
    .gclk        (adjust_clock)
  );

  always_ff @(posedge adjust_clock or negedge rst_n) begin
    if (!rst_n) begin
      adjust_value <= '0;
    end else begin
      adjust_value <= adjust;
    end
  end

  // Step that puts the edge on the second, nearest way round. The adjust
  // value is applied at the next PPS edge whether or not the discipline is
  // enabled, so software can steer the count by itself.
  always_comb begin
    step_base = NS_STEP;
    if (discipline_enable) begin
      step_base = (pps_offset >= HALF_SECOND) ? EARLY_BASE : LATE_BASE;
    end
    step       = step_base - signed'(discipline_enable ? {2'b00, pps_offset} : 32'd0);
    step_total = step;
    if (measure_adjust) begin
      step_total = step + 32'(signed'(adjust_value));
    end
  end

  clock_gate u_correction_gate (
    .clk         (clk),
    .enable      (measure_valid),
    .test_enable (scan_en),
    .gclk        (correction_clock)
  );

  always_ff @(posedge correction_clock or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else begin
      correction <= step_total;
    end
  end

  // Next count, folded back into the second
  assign increment = correct_valid ? correction : NS_STEP;
  assign ns_sum    = signed'({2'b00, tod_ns}) + increment;
  assign fold_down = ns_sum < 0;
  assign fold_up   = ns_sum >= NS_PER_SECOND;
  assign ns_folded = ns_sum + (fold_down ? NS_PER_SECOND : fold_up ? -NS_PER_SECOND : 32'sd0);
  assign sec_step  = fold_down ? 32'hFFFF_FFFF : 32'd1;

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

  // Count of the next cycle for the gate engines
  assign ahead_next = (ns_next >= AHEAD_WRAP) ? (ns_next - AHEAD_WRAP) : (ns_next + 30'(NS_STEP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tod_ns   <= '0;
      ns_ahead <= 30'(NS_STEP);
      stepped  <= 1'b0;
    end else begin
      tod_ns   <= ns_next;
      ns_ahead <= ahead_next;
      stepped  <= correct_valid || ns_we;
    end
  end

  // Seconds
  assign sec_load = fold_up || fold_down || sec_we;

  clock_gate u_sec_gate (
    .clk         (clk),
    .enable      (sec_load),
    .test_enable (scan_en),
    .gclk        (sec_clock)
  );

  always_ff @(posedge sec_clock or negedge rst_n) begin
    if (!rst_n) begin
      tod_sec <= '0;
    end else begin
      tod_sec <= sec_next;
    end
  end

  // The gate engines register their time, so they take the count of the
  // next cycle as it is without a step, in [29:0]. Bit 31 is set for one
  // cycle when TOD_NS took a step other than its 10 ns, and an engine sees
  // that step a cycle late.
  assign tod_time = {stepped, 1'b0, ns_ahead};

  // PPS output
  assign out_load = (second_start && !sec_we) || (out_remaining != '0);

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gclk        (out_clock)
  );

  always_ff @(posedge out_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_remaining <= '0;
    end else if (second_start && !sec_we) begin
      out_remaining <= pps_out_width;
    end else begin
      out_remaining <= out_remaining - 24'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_out <= 1'b0;
    end else if (second_start && !sec_we) begin
      pps_out <= pps_out_enable && (pps_out_width != '0);
    end else begin
      pps_out <= pps_out_enable && (out_remaining > 24'd1);
    end
  end

endmodule
