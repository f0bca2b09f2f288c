// ============================================================================
// eligibility.sv   One release check per cycle over eight ports
// ============================================================================

module eligibility
  import sangay_pkg::*;
#(
  parameter int NUM_TC = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic [NUM_PORTS-1:0][TC_MAX-1:0]             head_valid,
  input  logic [NUM_PORTS-1:0][TC_MAX-1:0]             second_valid,
  input  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0]  head_length,
  input  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0]  second_length,

  input  logic [NUM_PORTS-1:0][TC_MAX-1:0]             gate_states,
  output logic [NUM_PORTS-1:0]                         ann_valid,
  output logic [NUM_PORTS-1:0][TC_W-1:0]               ann_tc,
  input  logic [NUM_PORTS-1:0]                         ge_open,
  input  logic [NUM_PORTS-1:0][TIME_W-1:0]             ge_time_left,

  output logic                                         release_valid,
  output logic [2:0]                                   release_port,
  output logic [TC_W-1:0]                              release_tc,

  input  logic [NUM_PORTS-1:0]                         copy_done,
  input  logic [NUM_PORTS-1:0]                         port_reset,
  input  logic [NUM_PORTS-1:0]                         port_enable,

  output logic                                         check,
  output logic                                         pending
);

  // A copy reported done can still have 25 byte times (200 cycles) on the
  // wire: transmit FIFO, the byte being sent, FCS and gap
  localparam logic [TIME_W-1:0] START_ALLOWANCE = TIME_W'(256);
  localparam logic [LEN_W:0]    WIRE_OVERHEAD   = (LEN_W+1)'(24);

  // Candidate under check
  logic                                  candidate_valid;
  logic [2:0]                            candidate_port;
  logic [TC_W-1:0]                       candidate_tc;

  // Inputs from far units, registered
  logic [NUM_PORTS-1:0]                  reset_held;
  logic [NUM_PORTS-1:0]                  enable_held;
  logic [NUM_PORTS-1:0]                  done_held;
  logic [NUM_PORTS-1:0][TC_MAX-1:0]      gates_held;

  // Per-port release state
  logic [NUM_PORTS-1:0][TIME_W-1:0]      committed;
  logic [NUM_PORTS-1:0][1:0]             released;
  logic [NUM_PORTS-1:0][TIME_W-1:0]      younger_reload;
  logic [NUM_PORTS-1:0]                  done;
  logic [NUM_PORTS-1:0][TIME_W-1:0]      reload;
  logic [NUM_PORTS-1:0][TIME_W-1:0]      committed_now;
  logic [NUM_PORTS-1:0][1:0]             released_now;

  // Check
  logic                                  use_second;
  logic                                  candidate_present;
  logic [LEN_W-1:0]                      candidate_length;
  logic [TIME_W-1:0]                     candidate_tx;
  logic [TIME_W:0]                       committed_wide;
  logic                                  fits;
  logic                                  release_now;
  logic [TIME_W-1:0]                     committed_sum;

  // Class skip after a failed check, and the class held back by a check
  // that neither released nor failed
  logic                                  failed;
  logic                                  held_valid;
  logic [2:0]                            held_port;
  logic [TC_W-1:0]                       held_tc;
  logic                                  held_back;
  logic [NUM_PORTS-1:0]                  skip_valid;
  logic [NUM_PORTS-1:0][TC_W-1:0]        skip_tc;

  // Selection
  logic [NUM_PORTS-1:0][TC_MAX-1:0]      ready;
  logic [NUM_PORTS-1:0][TC_W-1:0]        top_tc;
  logic [NUM_PORTS-1:0][TC_W-1:0]        lower_tc;
  logic [NUM_PORTS-1:0]                  lower_any;
  logic [NUM_PORTS-1:0]                  port_ok;
  logic [NUM_PORTS-1:0][TC_W-1:0]        best_tc;
  logic [2:0]                            first_port;
  logic [NUM_PORTS-1:0]                  upper_ok;
  logic [NUM_PORTS-1:0]                  pick_from;
  logic [NUM_PORTS-1:0]                  at_or_below;
  logic [NUM_PORTS-1:0]                  grant;
  logic                                  select_any;
  logic [2:0]                            select_port;
  logic                                  stale;
  logic                                  checking;

  // Input registers. The candidate choice sees port state and gates a
  // cycle late, and a finished copy is counted a cycle late. The check
  // itself takes the port reset and enable as they arrive, so no copy is
  // released on a port in reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held  <= '1;
      enable_held <= '0;
      done_held   <= '0;
      gates_held  <= '0;
    end else begin
      reset_held  <= port_reset;
      enable_held <= port_enable;
      done_held   <= copy_done;
      gates_held  <= gate_states;
    end
  end

  // Copies finished and the committed time they leave: the other released
  // copy's transmission time plus the start allowance
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      done[p]          = done_held[p] && (released[p] != 2'd0);
      reload[p]        = (released[p] == 2'd2) ? younger_reload[p] : START_ALLOWANCE;
      committed_now[p] = done[p] ? reload[p] : committed[p];
      released_now[p]  = released[p] - 2'(done[p]);
    end
  end

  // The head shown for the queue released last cycle has already gone, so
  // its second copy is the one to check
  assign use_second        = release_valid && (release_port == candidate_port) && (release_tc == candidate_tc);
  assign candidate_present = use_second ? second_valid[candidate_port][candidate_tc] : head_valid[candidate_port][candidate_tc];
  assign candidate_length  = use_second ? second_length[candidate_port][candidate_tc] : head_length[candidate_port][candidate_tc];
  assign candidate_tx      = TIME_W'({({1'b0, candidate_length} + WIRE_OVERHEAD), 3'b000});

  // Fit test on the committed time after the release, which is the sum
  // that the release stores, so one adder stands before the compare
  assign committed_wide = {1'b0, committed_now[candidate_port]} + {1'b0, candidate_tx};
  assign fits           = (committed_wide <= {1'b0, ge_time_left[candidate_port]});

  // The candidate chosen while a higher class of its port was under check
  // assumed that check would release. When it neither released nor failed
  // (its class reported closed, as while its lookahead is not done), the
  // lower class waits, so priority holds at a gate opening.
  assign held_back = held_valid && (held_port == candidate_port) && (candidate_tc < held_tc);

  assign release_now = candidate_valid
                    && !held_back
                    && candidate_present
                    && ge_open[candidate_port]
                    && port_enable[candidate_port]
                    && !port_reset[candidate_port]
                    && (released_now[candidate_port] < 2'd2)
                    && fits;

  // A check fails when the gate is open and only the fit held the copy back
  assign failed = candidate_valid
               && !held_back
               && candidate_present
               && port_enable[candidate_port]
               && !port_reset[candidate_port]
               && (released_now[candidate_port] < 2'd2)
               && ge_open[candidate_port]
               && !fits;

  assign committed_sum = committed_wide[TIME_W-1:0];

  // Committed time and released copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      released  <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (port_reset[p]) begin
          committed[p] <= '0;
          released[p]  <= '0;
        end else if (release_now && (candidate_port == 3'(p))) begin
          committed[p] <= committed_sum;
          released[p]  <= released_now[p] + 2'd1;
        end else begin
          released[p] <= released_now[p];
          if (done[p]) begin
            committed[p] <= reload[p];
          end else if (committed[p] != '0) begin
            committed[p] <= committed[p] - TIME_W'(1);
          end
        end
      end
    end
  end

  // Transmission time of a port's second released copy, and the class to
  // skip after a failed check
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic              younger_load;
    logic              skip_load;
    logic              younger_clock;
    logic              skip_clock;
    logic [TIME_W-1:0] younger_time;
    logic              skip_set;
    logic [TC_W-1:0]   skip_class;

    assign younger_load = release_now && (candidate_port == 3'(p)) && (released_now[p] == 2'd1);
    assign skip_load    = port_reset[p] || (candidate_valid && (candidate_port == 3'(p)) && (release_now || failed));

    clock_gate u_younger_gate (
      .clk         (clk),
      .enable      (younger_load),
      .test_enable (scan_en),
      .gclk        (younger_clock)
    );

    clock_gate u_skip_gate (
      .clk         (clk),
      .enable      (skip_load),
      .test_enable (scan_en),
      .gclk        (skip_clock)
    );

    always_ff @(posedge younger_clock or negedge rst_n) begin
      if (!rst_n) begin
        younger_time <= '0;
      end else begin
        younger_time <= candidate_tx + START_ALLOWANCE;
      end
    end

    always_ff @(posedge skip_clock or negedge rst_n) begin
      if (!rst_n) begin
        skip_set   <= 1'b0;
        skip_class <= '0;
      end else begin
        skip_set   <= !port_reset[p] && !release_now;
        skip_class <= candidate_tc;
      end
    end

    assign younger_reload[p] = younger_time;
    assign skip_valid[p]     = skip_set;
    assign skip_tc[p]        = skip_class;
  end

  // Release to the queue manager
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_port  <= '0;
      release_tc    <= '0;
      held_valid    <= 1'b0;
      held_port     <= '0;
      held_tc       <= '0;
    end else begin
      release_valid <= release_now;
      release_port  <= candidate_port;
      release_tc    <= candidate_tc;
      held_valid    <= candidate_valid && candidate_present && !release_now && !failed && !held_back;
      held_port     <= candidate_port;
      held_tc       <= candidate_tc;
    end
  end

  // Next candidate. The check running now is assumed to release, so its
  // queue offers its second copy and its port one slot fewer. A queue with a
  // release still unseen by the queue manager and one under check offers
  // nothing, because its third copy is not in registers. After a failed
  // check the port offers its highest class below the failed one, or its
  // highest class when none below is ready. A candidate chosen in the cycle
  // of the failed check does not see it yet.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ready[p]     = '0;
      top_tc[p]    = '0;
      lower_tc[p]  = '0;
      lower_any[p] = 1'b0;
      for (int t = 0; t < TC_MAX; t++) begin
        stale    = release_valid && (release_port == 3'(p)) && (release_tc == TC_W'(t));
        checking = candidate_valid && (candidate_port == 3'(p)) && (candidate_tc == TC_W'(t));
        if (t < NUM_TC) begin
          if (stale && checking) begin
            ready[p][t] = 1'b0;
          end else if (stale || checking) begin
            ready[p][t] = gates_held[p][t] && second_valid[p][t];
          end else begin
            ready[p][t] = gates_held[p][t] && head_valid[p][t];
          end
        end
        if (ready[p][t]) begin
          top_tc[p] = TC_W'(t);
        end
        if (ready[p][t] && (TC_W'(t) < skip_tc[p])) begin
          lower_tc[p]  = TC_W'(t);
          lower_any[p] = 1'b1;
        end
      end
      best_tc[p] = (skip_valid[p] && lower_any[p]) ? lower_tc[p] : top_tc[p];
      port_ok[p] = enable_held[p]
                && !reset_held[p]
                && ((3'(released[p]) + 3'(candidate_valid && (candidate_port == 3'(p)))) < 3'd2)
                && (ready[p] != '0);
    end
  end

  // Round robin over ports
  // Lowest ready port from first_port up, else the lowest ready port. The
  // lowest bit is found with a prefix OR, since synthesis builds the
  // subtract form as a ripple chain.
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      upper_ok[k] = port_ok[k] && (3'(k) >= first_port);
    end
    pick_from   = (upper_ok != '0) ? upper_ok : port_ok;
    at_or_below = pick_from;
    for (int span = 1; span < NUM_PORTS; span = span * 2) begin
      at_or_below = at_or_below | (at_or_below << span);
    end
    grant       = pick_from & ~(at_or_below << 1);
    select_any  = (port_ok != '0);
    select_port = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (grant[k]) begin
        select_port = 3'(k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_port  <= '0;
      candidate_tc    <= '0;
      first_port      <= '0;
    end else begin
      candidate_valid <= select_any;
      candidate_port  <= select_port;
      candidate_tc    <= best_tc[select_port];
      if (select_any) begin
        first_port <= select_port + 3'd1;
      end
    end
  end

  // Announcement to the gate engines. Every port that can offer a candidate
  // announces its class, so that the round robin stays off the path into
  // the engines. Only the answer of the port chosen is used.
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ann_valid[p] = port_ok[p];
      ann_tc[p]    = best_tc[p];
    end
  end

  assign check   = candidate_valid;
  assign pending = select_any;

endmodule
