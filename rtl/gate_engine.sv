// ============================================================================
// gate_engine.sv   Gate list walker with close-time lookahead
// ============================================================================

module gate_engine
  import sangay_pkg::*;
#(
  parameter int PORT   = 0,
  parameter int NUM_TC = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [31:0]       tod_time,

  input  logic              gate_enable,
  input  logic              swap_arm,
  input  logic [5:0]        op_length,
  input  logic [5:0]        pending_length,
  input  logic [31:0]       change_time,
  output logic              swap_done,
  output logic              list_sel,

  output logic              gl_req,
  output logic [9:0]        gl_addr,
  input  logic              gl_grant,
  input  logic              gl_rvalid,
  input  logic [31:0]       gl_rdata,

  output logic [7:0]        gate_states,
  input  logic              ann_valid,
  input  logic [2:0]        ann_tc,
  output logic              ge_open,
  output logic [TIME_W-1:0] ge_time_left
);

  // Times inside the engine are TOD_NS values, below one second. Every time
  // it keeps lies within 2^25 ns of TOD_NS (an entry is below 2^24 ns and
  // the lookahead stops 2^18 ns ahead), so a difference taken the short way
  // round the second is exact.
  localparam logic [30:0] SECOND      = 31'd1_000_000_000;
  localparam logic [12:0] FAR_WRAP    = 13'd4_379;
  localparam logic [4:0]  STALE_WRAP  = 5'd28;
  localparam logic [2:0]  PORT_ID     = 3'(PORT);
  localparam int          TC_IDX_W    = (NUM_TC > 1) ? $clog2(NUM_TC) : 1;

  // A walk at or beyond the horizon counts as 26,214 cycles ahead, which
  // is never more than it is, so a bound saved from it is never late
  localparam logic [14:0] HORIZON_CYCLES = 15'd26_214;

  // A walk position taken from the distance in cycles can be up to two
  // cycles off, so a saved bound is reached three cycles early. Taking the
  // walk on from there is safe, because the classes it holds are open up to
  // the bound.
  localparam logic [15:0] MERGE_EARLY = 16'd3;

  typedef logic [29:0]       ns_t;
  typedef logic [NUM_TC-1:0] tc_mask_t;

  // ==========================================================================
  // Time arithmetic
  // ==========================================================================

  // Plain difference, whose bit 29 is the sign of the difference taken the
  // short way round the second
  function automatic logic [30:0] ns_raw(ns_t a, ns_t b);
    return {1'b0, a} - {1'b0, b};
  endfunction

  // Low 18 bits of the difference taken the short way
  function automatic logic [17:0] ns_low(logic [30:0] raw);
    case (raw[30:29])
      2'b01:   return raw[17:0] - SECOND[17:0];
      2'b10:   return raw[17:0] + SECOND[17:0];
      default: return raw[17:0];
    endcase
  endfunction

  // Difference at or above 2^18 ns. Across the end of the second it is
  // compared in steps of 2^18 ns, rounded so that it is never found far early.
  function automatic logic ns_far(logic [30:0] raw);
    case (raw[30:29])
      2'b00:   return raw[28:18] != '0;
      2'b10:   return raw[30:18] >= FAR_WRAP;
      default: return 1'b0;
    endcase
  endfunction

  // Difference below -2^25 ns. Across the end of the second it is compared
  // in steps of 2^25 ns and found only below about -60 ms, which leaves a
  // longer catch-up instead of a new start.
  function automatic logic ns_stale(logic [30:0] raw);
    case (raw[30:29])
      2'b11:   return raw[28:25] != '1;
      2'b01:   return raw[29:25] < STALE_WRAP;
      default: return 1'b0;
    endcase
  endfunction

  // Entry end, folded into the second
  // The wrapped sum is formed beside the plain one, and its sign picks
  // between them, so that no compare and second carry follow the first add.
  function automatic ns_t ns_add(ns_t base, logic [23:0] interval);
    logic [30:0] sum;
    logic [31:0] wrapped;
    sum     = {1'b0, base} + {7'd0, interval};
    wrapped = {2'b0, base} + {8'd0, interval} - 32'(SECOND);
    return wrapped[31] ? sum[29:0] : wrapped[29:0];
  endfunction

  // Time and configuration, registered at the input
  ns_t                    now;
  logic                   stepped;
  ns_t                    change_ns;
  logic                   gates_enabled;
  logic                   arm_request;
  logic [5:0]             op_last;
  logic [5:0]             pending_last;

  // Time compared with TOD_NS: the entry end or the change time
  logic                   use_change;
  logic [30:0]            change_raw;
  logic [30:0]            kept_raw;
  logic [30:0]            next_raw;
  logic [30:0]            idle_raw;
  logic                   change_reached;
  logic                   kept_reached;
  logic                   next_reached;
  logic                   idle_reached;
  logic                   kept_stale;
  logic                   next_stale;
  logic                   idle_stale;
  logic                   took_next;
  logic                   took_idle;
  logic                   end_reached;
  logic                   end_stale;
  logic                   due_reached;

  // Change time
  logic                   change_seen;
  logic                   change_passed;
  logic                   change_passed_last;

  // Operational entry
  logic                   listed;
  logic                   resume;
  logic                   started;
  logic                   armed;
  logic [5:0]             current_index;
  logic [5:0]             current_length;
  tc_mask_t               current_gates;
  ns_t                    current_end;
  logic                   current_due;
  logic                   current_due_last;
  logic                   current_stale;
  logic                   idle_bit;
  logic [3:0]             idle_age;
  logic                   idle_long;
  logic                   swap_next;
  logic [5:0]             next_index;

  // Prefetched successor
  logic                   next_valid;
  logic                   next_swap;
  tc_mask_t               next_gates;
  ns_t                    next_end;

  // Advance
  logic                   advance_start;
  logic                   advance_swap;
  logic                   advance_normal;
  logic                   advance;
  logic                   advance_late;
  logic                   idle_swap;
  logic                   swap_now;
  logic                   arm_accept;

  // Read port
  logic                   read_busy;
  logic                   read_walk;
  logic                   read_swap;
  logic                   read_stale;
  logic                   need_prefetch;
  logic                   walk_want;
  logic                   issue_prefetch;
  logic                   issue_walk;
  logic [9:0]             prefetch_addr;
  logic [9:0]             walk_addr;
  logic                   read_return;
  logic                   kill_prefetch;
  logic                   kill_walk;
  logic                   prefetch_take;
  logic                   walk_take;
  logic                   step;

  // Lookahead walk
  logic                   walk_valid;
  logic                   walk_pending;
  logic [5:0]             walk_index;
  ns_t                    walk_start;
  logic [30:0]            walk_raw;
  logic                   walk_behind;
  logic                   walk_far;
  logic [30:0]            walk_next_raw;
  logic                   walk_far_seen;
  logic                   walk_moved;
  logic [17:0]            walk_ahead;
  logic [5:0]             walk_length;
  logic                   walk_ready;
  ns_t                    walk_end;
  tc_mask_t               walk_gates;
  logic [30:0]            walk_change_raw;
  logic                   walk_cut;
  logic                   walk_pending_step;
  logic                   merge;
  logic [15:0]            bound_left;
  logic [15:0]            bound_gap;

  // Class sets: found holds an exact close time, run is open up to the walk
  // position, beyond is open up to the saved bound
  tc_mask_t               found;
  tc_mask_t               run;
  tc_mask_t               beyond;
  tc_mask_t               found_n;
  tc_mask_t               run_n;
  tc_mask_t               beyond_n;
  tc_mask_t               newly_found;
  tc_mask_t               newly_bound;
  tc_mask_t               newly_open;
  logic                   restart_req;
  logic                   restart_clear;
  logic                   restart_fire;
  logic                   restart_keep;
  logic                   restart_set;
  logic                   clear_set;

  // End of an entry just read. A walk return never meets a prefetch
  // return, so the two walkers share the adder.
  logic                   walk_return;
  logic                   base_stale;
  ns_t                    end_base;
  ns_t                    entry_end;
  logic [30:0]            next_change_raw;
  logic [30:0]            kept_change_raw;
  logic                   end_behind;
  logic                   change_first;

  // Close times in cycles
  logic [17:0]            distance_ahead;
  logic                   distance_behind;
  logic                   distance_far;
  logic [14:0]            walk_left;
  logic [14:0]            walk_left_next;
  logic [19:0]            times_3;
  logic [19:0]            triple;
  logic                   triple_behind;
  logic                   triple_far;
  logic [31:0]            times_13107;
  logic [NUM_TC-1:0][15:0] close_left;
  logic [15:0]            left_load;

  // Report
  logic [TC_IDX_W-1:0]    report_tc;
  logic                   report_tc_ok;
  logic                   report_ok;
  logic                   report_open;
  logic                   boundary;
  tc_mask_t               class_open;
  logic [NUM_TC-1:0][15:0] class_left;

  // Register loads
  logic                   current_load;
  logic                   walk_load;
  logic                   walk_end_clock;
  logic                   current_clock;
  logic                   next_clock;
  logic                   walk_clock;
  logic                   address_clock;

  // The time of day arrives as the count of the next cycle, so the
  // registered value is TOD_NS. A step is seen one cycle late. The
  // configuration is taken one cycle late with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now           <= '0;
      stepped       <= 1'b0;
      change_ns     <= '0;
      gates_enabled <= 1'b0;
      arm_request   <= 1'b0;
      op_last       <= '0;
      pending_last  <= '0;
    end else begin
      now           <= tod_time[29:0];
      stepped       <= tod_time[31];
      change_ns     <= change_time[29:0];
      gates_enabled <= gate_enable;
      arm_request   <= swap_arm;
      op_last       <= op_length;
      pending_last  <= pending_length;
    end
  end

  // ==========================================================================
  // Entry end and change time against TOD_NS
  // ==========================================================================

  // Both times are compared a cycle ahead with the registered time of the
  // next cycle, which is the time input now. The entry end is compared in
  // each value it can take at the next edge, and the one it took is picked
  // after the edge, which keeps the advance off the compares.
  assign change_raw = ns_raw(change_time[29:0], tod_time[29:0]);
  assign kept_raw   = ns_raw(current_end, tod_time[29:0]);
  assign next_raw   = ns_raw(next_end, tod_time[29:0]);
  assign idle_raw   = ns_raw(change_ns, tod_time[29:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_reached <= 1'b1;
      kept_reached   <= 1'b1;
      next_reached   <= 1'b1;
      idle_reached   <= 1'b1;
      kept_stale     <= 1'b0;
      next_stale     <= 1'b0;
      idle_stale     <= 1'b0;
      took_next      <= 1'b0;
      took_idle      <= 1'b0;
    end else begin
      change_reached <= change_raw[29] || (change_raw == '0);
      kept_reached   <= kept_raw[29] || (kept_raw == '0);
      next_reached   <= next_raw[29] || (next_raw == '0);
      idle_reached   <= idle_raw[29] || (idle_raw == '0);
      kept_stale     <= ns_stale(kept_raw);
      next_stale     <= ns_stale(next_raw);
      idle_stale     <= ns_stale(idle_raw);
      took_next      <= advance;
      took_idle      <= idle_swap;
    end
  end

  assign end_reached = took_next ? next_reached : (took_idle ? idle_reached : kept_reached);
  assign end_stale   = took_next ? next_stale : (took_idle ? idle_stale : kept_stale);

  // One compare result serves both times. It takes the change time while
  // the prefetched entry starts the pending list, while no list runs, and
  // in the cycle of an arm. An entry end that falls in an arm cycle is
  // taken one cycle later.
  assign use_change  = !gates_enabled || (!started && armed) || (next_valid && next_swap) || arm_request;
  assign due_reached = use_change ? change_reached : end_reached;

  // The swap takes place when TOD_NS reaches the change time after the arm,
  // so a change time that is not ahead at the arm waits until the count has
  // gone far enough round the second to see it ahead again.
  assign change_passed = armed && change_seen && use_change && due_reached;
  assign change_first  = armed && change_seen && !end_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_seen        <= 1'b0;
      change_passed_last <= 1'b0;
      current_due_last   <= 1'b0;
    end else begin
      if (arm_accept) begin
        change_seen <= !due_reached;
      end else if ((use_change && !due_reached) || (started && (end_behind || (walk_ready && walk_change_raw[29])))) begin
        change_seen <= 1'b1;
      end
      change_passed_last <= change_passed;
      current_due_last   <= current_due && !advance;
    end
  end

  // ==========================================================================
  // Operational entry
  // ==========================================================================

  assign current_due   = !use_change && due_reached;
  assign current_stale = (!use_change && end_stale) || idle_long;

  // An entry end kept through a long stop of the list may lie more than
  // half a second away, where its distance is no longer known, so a list
  // stopped for twelve turns of TOD_NS bit 25 (at least 0.37 s) since its
  // swap or its last run restarts its timing from now.
  assign idle_long = (idle_age >= 4'd12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_bit <= 1'b0;
      idle_age <= '0;
    end else begin
      idle_bit <= now[25];
      if (started || swap_now) begin
        idle_age <= '0;
      end else if ((now[25] != idle_bit) && !idle_long) begin
        idle_age <= idle_age + 4'd1;
      end
    end
  end
  assign swap_next     = armed && change_first;
  assign next_index    = (current_index == current_length) ? 6'd0 : current_index + 6'd1;

  // Advance to the prefetched entry. An entry shorter than the time to fetch
  // its successor (about 20 cycles with all eight engines reading) is shown
  // late and ends late by up to that time. End times still add up from the
  // programmed intervals, so the list keeps its phase, and a late advance
  // clears the lookahead, so every class reports closed until it is walked
  // again. Gates enabled in the middle of an entry take it up where it is.
  assign resume         = gates_enabled && listed && !started && !use_change && !current_due && !current_stale;
  assign advance_start  = gates_enabled && !started && next_valid && (use_change || current_due || current_stale);
  assign advance_swap   = gates_enabled && started && next_valid && next_swap && change_passed;
  assign advance_normal = gates_enabled && started && next_valid && !next_swap && current_due;
  assign advance        = advance_start || advance_swap || advance_normal;
  assign advance_late   = (advance_normal && current_due_last) || (advance_swap && change_passed_last);
  assign idle_swap      = !gates_enabled && armed && change_passed;
  assign swap_now       = advance_swap || idle_swap;
  assign arm_accept     = arm_request && !swap_now;

  // Shared entry-end adder
  assign walk_return = gl_rvalid && read_busy && read_walk;

  // A list keeps its phase from its swap, also when the gates are enabled
  // after it, and catches up entry by entry. An entry end more than 2^25 ns
  // behind restarts timing from now. The base follows the kind of read in
  // flight. A prefetch result is taken only with the gates enabled, no arm
  // and no entry prefetched, where the stale test of the current entry
  // reduces to registers.
  assign base_stale = ((started || !armed) && end_stale) || idle_long;

  always_comb begin
    end_base = now;
    if (read_walk) begin
      end_base = walk_start;
    end else if (started && read_swap) begin
      end_base = change_ns;
    end else if (!base_stale) begin
      end_base = current_end;
    end
  end

  assign entry_end = ns_add(end_base, gl_rdata[23:0]);

  // Whether the current entry ends before the change time, registered from
  // the entry end and change time of the next cycle. A swap with the gates
  // disabled leaves the end at the change time itself.
  assign next_change_raw = ns_raw(next_end, change_time[29:0]);
  assign kept_change_raw = ns_raw(current_end, change_time[29:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_behind <= 1'b0;
    end else if (advance) begin
      end_behind <= next_change_raw[29];
    end else if (idle_swap) begin
      end_behind <= 1'b0;
    end else begin
      end_behind <= kept_change_raw[29];
    end
  end

  // ==========================================================================
  // List reads, prefetch first
  // ==========================================================================

  assign need_prefetch  = gates_enabled && listed && !next_valid;
  assign walk_want      = started && walk_valid && !walk_ready && !walk_moved && ((run | beyond) != '0) && !walk_far_seen && !restart_req;
  assign issue_prefetch = !read_busy && need_prefetch;
  assign issue_walk     = !read_busy && !need_prefetch && walk_want;

  always_comb begin
    if (started && swap_next) begin
      prefetch_addr = {PORT_ID, ~list_sel, 6'd0};
    end else begin
      prefetch_addr = {PORT_ID, list_sel, next_index};
    end
  end

  assign walk_addr = {PORT_ID, walk_pending ? ~list_sel : list_sel, walk_index};

  // A result is dropped when its request was overtaken by an arm, a
  // restart of the walk or a disable. A restart never falls in the cycle of
  // a walk return, so only a disable drops a walk result as it returns.
  assign read_return   = gl_rvalid && read_busy;
  assign kill_prefetch = arm_accept || !gates_enabled;
  assign kill_walk     = restart_fire || !gates_enabled;
  assign prefetch_take = read_return && !read_walk && !read_stale && !kill_prefetch;
  assign walk_take     = read_return && read_walk && !read_stale && gates_enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gl_req     <= 1'b0;
      read_busy  <= 1'b0;
      read_walk  <= 1'b0;
      read_swap  <= 1'b0;
      read_stale <= 1'b0;
    end else begin
      if (issue_prefetch || issue_walk) begin
        gl_req     <= 1'b1;
        read_busy  <= 1'b1;
        read_walk  <= issue_walk;
        read_swap  <= started && swap_next;
        read_stale <= 1'b0;
      end else begin
        if (gl_req && gl_grant) begin
          gl_req <= 1'b0;
        end
        if (read_return) begin
          read_busy  <= 1'b0;
          read_stale <= 1'b0;
        end else if (read_busy && (read_walk ? kill_walk : kill_prefetch)) begin
          read_stale <= 1'b1;
        end
      end
    end
  end

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_prefetch || issue_walk),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      gl_addr <= '0;
    end else begin
      gl_addr <= issue_walk ? walk_addr : prefetch_addr;
    end
  end

  // ==========================================================================
  // Entry registers and swap
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listed     <= 1'b0;
      started    <= 1'b0;
      armed      <= 1'b0;
      list_sel   <= 1'b0;
      swap_done  <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      swap_done <= swap_now;
      if (prefetch_take) begin
        next_valid <= 1'b1;
      end
      if (advance) begin
        started    <= 1'b1;
        next_valid <= 1'b0;
      end
      if (resume) begin
        started <= 1'b1;
      end
      if (swap_now) begin
        listed   <= 1'b1;
        list_sel <= ~list_sel;
        armed    <= 1'b0;
      end
      if (arm_accept) begin
        armed      <= 1'b1;
        next_valid <= 1'b0;
      end
      if (!gates_enabled) begin
        started    <= 1'b0;
        next_valid <= 1'b0;
      end
    end
  end

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (prefetch_take),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_swap  <= 1'b0;
      next_gates <= '0;
      next_end   <= '0;
    end else begin
      next_swap  <= read_swap;
      next_gates <= gl_rdata[24 +: NUM_TC];
      next_end   <= entry_end;
    end
  end

  assign current_load = advance || swap_now;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gclk        (current_clock)
  );

  always_ff @(posedge current_clock or negedge rst_n) begin
    if (!rst_n) begin
      current_index  <= '0;
      current_length <= '0;
      current_gates  <= '0;
      current_end    <= '0;
    end else begin
      // A swap with the gates disabled leaves the new list at its change
      // time, just before its entry 0
      if (advance) begin
        current_gates <= next_gates;
        current_end   <= next_end;
        current_index <= advance_swap ? 6'd0 : next_index;
      end else if (idle_swap) begin
        current_end   <= change_ns;
        current_index <= pending_last;
      end
      if (swap_now) begin
        current_length <= pending_last;
      end else if (advance_start) begin
        current_length <= op_last;
      end
    end
  end

  // ==========================================================================
  // Lookahead walk
  // ==========================================================================

  assign walk_raw          = ns_raw(walk_start, now);
  assign walk_behind       = walk_raw[29];
  assign walk_far          = ns_far(walk_raw);
  assign walk_ahead        = ns_low(walk_raw);
  assign walk_length       = walk_pending ? pending_last : current_length;

  // The walk steps a cycle after its read returns, from the entry end and
  // gates registered at the return, so the entry-end adder and the compare
  // with the change time fall in separate cycles. No read is issued and no
  // restart taken while the step waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_ready <= 1'b0;
    end else begin
      walk_ready <= walk_take;
    end
  end

  clock_gate u_walk_end_gate (
    .clk         (clk),
    .enable      (walk_take),
    .test_enable (scan_en),
    .gclk        (walk_end_clock)
  );

  always_ff @(posedge walk_end_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_end   <= '0;
      walk_gates <= '0;
    end else begin
      walk_end   <= entry_end;
      walk_gates <= gl_rdata[24 +: NUM_TC];
    end
  end

  // Walk beyond the horizon, registered from the time of the next cycle
  // and the walk position of this one, so it holds whenever the walk did
  // not move at the edge. The report counts the walk as near for the cycle
  // after a move, and no read or restart is taken in that cycle.
  assign walk_next_raw = ns_raw(walk_start, tod_time[29:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_far_seen <= 1'b0;
      walk_moved    <= 1'b0;
    end else begin
      walk_far_seen <= ns_far(walk_next_raw);
      walk_moved    <= restart_fire || step;
    end
  end

  assign step              = walk_ready && gates_enabled;
  assign walk_change_raw   = ns_raw(walk_end, change_ns);
  assign walk_cut          = !walk_pending && armed && change_seen && !walk_change_raw[29];
  assign walk_pending_step = walk_pending || (step && walk_cut);

  // The count of a saved bound lies four cycles below the walk distance
  // of the same position, so the bound is reached when the distance comes
  // within MERGE_EARLY of the count plus four
  assign bound_gap = 16'(walk_left) + MERGE_EARLY - 16'd4 - bound_left;
  assign merge     = (beyond != '0) && !bound_gap[15];

  // A restart moves the walk back to the entry after the current one. It
  // waits for a cycle without an advance so that it sees the new entry.
  assign restart_fire = restart_req && started && gates_enabled && !advance && !walk_return && !walk_ready && !walk_moved;
  assign restart_keep = !restart_clear && (beyond == '0) && walk_far_seen && walk_valid;
  assign walk_load    = restart_fire || step || advance_swap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (!gates_enabled) begin
      walk_valid <= 1'b0;
    end else if (restart_fire) begin
      walk_valid <= 1'b1;
    end
  end

  clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_load),
    .test_enable (scan_en),
    .gclk        (walk_clock)
  );

  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_pending <= 1'b0;
      walk_index   <= '0;
      walk_start   <= '0;
    end else begin
      if (restart_fire) begin
        walk_pending <= swap_next;
        walk_index   <= swap_next ? 6'd0 : next_index;
        walk_start   <= swap_next ? change_ns : current_end;
      end else if (step) begin
        if (walk_cut) begin
          walk_start   <= change_ns;
          walk_pending <= 1'b1;
          walk_index   <= '0;
        end else begin
          walk_start <= walk_end;
          walk_index <= (walk_index == walk_length) ? 6'd0 : walk_index + 6'd1;
        end
      end
      if (advance_swap) begin
        walk_pending <= 1'b0;
      end
    end
  end

  // The saved bound counts down as the class times do
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_left <= '1;
    end else if (restart_fire && restart_keep) begin
      bound_left <= left_load;
    end else begin
      bound_left <= bound_left - 16'd1;
    end
  end

  // ==========================================================================
  // Class sets
  // ==========================================================================

  always_comb begin
    found_n     = found;
    run_n       = run;
    beyond_n    = beyond;
    newly_found = '0;
    newly_bound = '0;
    if (step) begin
      if (merge) begin
        run_n    = run | beyond;
        beyond_n = '0;
      end
      newly_found = run_n & ~walk_gates;
      found_n     = found | newly_found;
      run_n       = run_n & walk_gates;
    end
    if (advance) begin
      found_n  = found_n & next_gates;
      run_n    = run_n & next_gates;
      beyond_n = beyond_n & next_gates;
    end
    if (restart_fire) begin
      if (restart_clear) begin
        found_n  = '0;
        beyond_n = '0;
        run_n    = current_gates;
      end else if (restart_keep) begin
        newly_bound = run;
        beyond_n    = run;
        run_n       = current_gates & ~found & ~run;
      end else begin
        run_n = run | (current_gates & ~found & ~beyond);
      end
    end
    if (!gates_enabled) begin
      found_n  = '0;
      run_n    = '0;
      beyond_n = '0;
    end
  end

  // A step of TOD_NS moves every gate boundary against the close times,
  // which count cycles, so the lookahead starts again
  assign newly_open  = next_gates & ~(found_n | run_n | beyond_n);
  assign restart_set = (advance && (advance_start || advance_late || (newly_open != '0)))
                    || resume
                    || (arm_accept && started)
                    || (advance_swap && !walk_pending_step)
                    || (stepped && started);
  assign clear_set   = advance_start
                    || resume
                    || advance_late
                    || (arm_accept && started)
                    || (advance_swap && !walk_pending_step)
                    || (stepped && started);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found         <= '0;
      run           <= '0;
      beyond        <= '0;
      restart_req   <= 1'b0;
      restart_clear <= 1'b0;
    end else begin
      found  <= found_n;
      run    <= run_n;
      beyond <= beyond_n;
      if (!gates_enabled) begin
        restart_req   <= 1'b0;
        restart_clear <= 1'b0;
      end else if (restart_set) begin
        restart_req   <= 1'b1;
        restart_clear <= clear_set || (restart_clear && !restart_fire);
      end else if (restart_fire) begin
        restart_req   <= 1'b0;
        restart_clear <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Close times
  // ==========================================================================

  // Walk distance in cycles, floor(x / 10) as x * 0x3333 / 2^17, which never
  // rounds up and is at most one cycle low below the horizon of 2^18 ns.
  // The product is taken over two cycles, first 3x and then 3x * 0x1111.
  assign times_3     = {2'b00, distance_ahead} + {1'b0, distance_ahead, 1'b0};
  assign times_13107 = {12'h000, triple} + {8'h00, triple, 4'h0} + {4'h0, triple, 8'h00} + {triple, 12'h000};

  always_comb begin
    if (triple_behind) begin
      walk_left_next = '0;
    end else if (triple_far) begin
      walk_left_next = HORIZON_CYCLES;
    end else begin
      walk_left_next = times_13107[31:17];
    end
  end

  // Close times are kept as cycles left, counted down every cycle. A load
  // takes the walk distance less five: the three cycles of its measure, one
  // for the load and one because the answer is given a cycle later. A walk
  // step comes at least four cycles after the walk position it reads was
  // loaded, so the distance it uses is that of its own position. A restart
  // can use the position of one or two steps before, which is nearer, so a
  // bound saved from it is early and never late.
  assign left_load = 16'(walk_left) - 16'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_ahead  <= '0;
      distance_behind <= 1'b0;
      distance_far    <= 1'b0;
      triple          <= '0;
      triple_behind   <= 1'b0;
      triple_far      <= 1'b0;
      walk_left       <= '0;
    end else begin
      distance_ahead  <= walk_ahead;
      distance_behind <= walk_behind;
      distance_far    <= walk_far;
      triple          <= times_3;
      triple_behind   <= distance_behind;
      triple_far      <= distance_far;
      walk_left       <= walk_left_next;
    end
  end

  // A class moved beyond the walk takes the saved bound as its close time.
  // The report then selects a register and not a difference.
  for (genvar t = 0; t < NUM_TC; t++) begin : g_class
    logic [15:0] left;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left <= '1;
      end else if (newly_found[t] || newly_bound[t]) begin
        left <= left_load;
      end else begin
        left <= left - 16'd1;
      end
    end

    assign close_left[t] = left;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  // Answer of every class, formed before the announcement arrives, so the
  // announced class only drives the final select
  assign boundary = use_change ? change_passed : current_due;
  assign report_ok = started && !boundary;

  for (genvar t = 0; t < NUM_TC; t++) begin : g_answer
    logic bounded;

    assign bounded       = found[t] || beyond[t];
    assign class_open[t] = report_ok && current_gates[t] && (bounded ? !close_left[t][15] : (run[t] && walk_far_seen && !walk_moved));
    assign class_left[t] = bounded ? close_left[t] : TIME_MAX;
  end

  assign report_tc_ok = (32'(ann_tc) < NUM_TC);
  assign report_tc    = report_tc_ok ? TC_IDX_W'(ann_tc) : '0;
  assign report_open  = ann_valid && report_tc_ok && class_open[report_tc];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ge_open      <= 1'b0;
      ge_time_left <= '0;
    end else if (!gates_enabled) begin
      ge_open      <= 1'b1;
      ge_time_left <= TIME_MAX;
    end else begin
      ge_open      <= report_open;
      ge_time_left <= report_open ? class_left[report_tc] : '0;
    end
  end

  // Current gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_states <= '0;
    end else if (!gates_enabled) begin
      gate_states <= 8'(tc_mask_t'('1));
    end else if (started) begin
      gate_states <= 8'(current_gates);
    end else begin
      gate_states <= '0;
    end
  end

endmodule
