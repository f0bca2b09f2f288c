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

  // Times inside the engine are nanoseconds modulo 2^26. Every time it keeps
  // lies within 2^25 ns of tod_time (an entry is below 2^24 ns and the
  // lookahead stops 2^18 ns ahead), so modulo differences are exact.
  localparam int                     NS_W          = 26;
  localparam logic signed [NS_W-1:0] HORIZON       = NS_W'(262_144);
  localparam logic signed [NS_W-1:0] LATE          = NS_W'(10);
  localparam logic signed [31:0]     STALE_CHANGE  = -32'sd262_144;
  localparam logic [2:0]             PORT_ID       = 3'(PORT);
  localparam int                     TC_IDX_W      = $clog2(NUM_TC);

  // A class held open only up to a saved bound reports TIME_MAX while the
  // bound lies at least 63 x 4,096 ns ahead, which covers two maximum frames
  // and the start allowance.
  localparam logic signed [13:0]     BOUND_PAGES   = 14'sd63;

  typedef logic [NS_W-1:0]   ns_t;
  typedef logic [NUM_TC-1:0] tc_mask_t;

  ns_t                    now;
  ns_t                    change_ns;

  // Change time
  logic signed [31:0]     change_delta;
  logic                   change_passed;
  logic                   change_near;
  logic                   change_late;
  logic                   change_stale;
  ns_t                    change_base;

  // Operational entry
  logic                   started;
  logic                   armed;
  logic [5:0]             current_index;
  logic [5:0]             current_length;
  tc_mask_t               current_gates;
  ns_t                    current_end;
  logic signed [NS_W-1:0] current_remain;
  logic                   current_due;
  logic                   current_late;
  logic                   current_stale;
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
  logic                   step;

  // Lookahead walk
  logic                   walk_valid;
  logic                   walk_pending;
  logic [5:0]             walk_index;
  ns_t                    walk_start;
  ns_t                    bound;
  logic signed [NS_W-1:0] walk_remain;
  logic                   walk_far;
  logic [5:0]             walk_length;
  tc_mask_t               walk_gates;
  logic                   walk_cut;
  logic                   walk_pending_step;
  logic                   merge;
  logic signed [13:0]     bound_pages;
  logic                   bound_ok;

  // Class sets: found holds an exact close time, run is open up to the walk
  // position, beyond is open up to the saved bound
  tc_mask_t               found;
  tc_mask_t               run;
  tc_mask_t               beyond;
  tc_mask_t               found_n;
  tc_mask_t               run_n;
  tc_mask_t               beyond_n;
  tc_mask_t               newly_found;
  tc_mask_t               newly_open;
  logic                   restart_req;
  logic                   restart_clear;
  logic                   restart_fire;
  logic                   restart_keep;
  logic                   restart_set;
  logic                   clear_set;

  // End of an entry just read, and whether the change time comes first.
  // A walk return never meets a prefetch issue, a prefetch return or a
  // restart, so the two walkers share the adder and the compare.
  logic                   walk_return;
  ns_t                    end_base;
  ns_t                    entry_end;
  ns_t                    compare_end;
  logic signed [NS_W-1:0] change_to_compare;
  logic                   change_first;

  // Close times in cycles
  logic [15:0]            now_cycle;
  logic [14:0]            walk_left;
  logic [14:0]            walk_left_next;
  logic [19:0]            times_3;
  logic [23:0]            times_51;
  logic [31:0]            times_13107;
  logic [15:0]            close_cycle [NUM_TC];
  logic [15:0]            close_base;

  // Report
  logic [TC_IDX_W-1:0]    report_tc;
  logic                   report_tc_ok;
  logic [15:0]            close_left;
  logic                   boundary;

  assign now       = tod_time[NS_W-1:0];
  assign change_ns = change_time[NS_W-1:0];

  // Change time against time of day
  assign change_delta  = signed'(change_time - tod_time);
  assign change_passed = (change_delta <= 0);
  assign change_near   = (change_delta[31:NS_W-1] == '0);
  assign change_late   = (change_delta <= -32'sd10);
  assign change_stale  = (change_delta < STALE_CHANGE);
  assign change_base   = change_stale ? now : change_ns;

  // Operational entry timing
  assign current_remain = signed'(current_end - now);
  assign current_due    = (current_remain <= 0);
  assign current_late   = (current_remain <= -LATE);
  assign current_stale  = (current_remain < -HORIZON);
  assign swap_next      = armed && change_first;
  assign next_index     = (current_index == current_length) ? 6'd0 : current_index + 6'd1;

  // Advance to the prefetched entry. An entry shorter than the time to fetch
  // its successor (about 20 cycles with all eight engines reading) is shown
  // late and ends late by up to that time. End times still add up from the
  // programmed intervals, so the list keeps its phase, and a late advance
  // clears the lookahead, so every class reports closed until it is walked
  // again. An entry more than the horizon late restarts timing from now.
  assign advance_start  = gate_enable && !started && next_valid;
  assign advance_swap   = gate_enable && started && next_valid && next_swap && (change_passed || current_due);
  assign advance_normal = gate_enable && started && next_valid && !next_swap && current_due;
  assign advance        = advance_start || advance_swap || advance_normal;
  assign advance_late   = (advance_normal && current_late) || (advance_swap && change_late);
  assign idle_swap      = !gate_enable && armed && change_passed;
  assign swap_now       = advance_swap || idle_swap;
  assign arm_accept     = swap_arm && !swap_now;

  // Shared entry-end adder and change compare
  assign walk_return = gl_rvalid && read_busy && read_walk;

  always_comb begin
    end_base = now;
    if (walk_return) begin
      end_base = walk_start;
    end else if (started && read_swap) begin
      end_base = change_base;
    end else if (started && !current_stale) begin
      end_base = current_end;
    end
  end

  assign entry_end         = end_base + NS_W'(gl_rdata[23:0]);
  assign compare_end       = walk_return ? entry_end : current_end;
  assign change_to_compare = signed'(change_ns - compare_end);
  assign change_first      = change_passed || (change_near && (change_to_compare <= 0));

  // Read requests, prefetch first
  assign need_prefetch  = gate_enable && !next_valid;
  assign walk_want      = started && walk_valid && ((run | beyond) != '0) && !walk_far && !restart_req;
  assign issue_prefetch = !read_busy && need_prefetch;
  assign issue_walk     = !read_busy && !need_prefetch && walk_want;

  always_comb begin
    prefetch_addr = {PORT_ID, list_sel, 6'd0};
    if (started) begin
      if (swap_next) begin
        prefetch_addr = {PORT_ID, ~list_sel, 6'd0};
      end else begin
        prefetch_addr = {PORT_ID, list_sel, next_index};
      end
    end
  end

  assign walk_addr = {PORT_ID, walk_pending ? ~list_sel : list_sel, walk_index};

  // A result is dropped when its request was overtaken by an arm, a
  // restart of the walk or a disable
  assign read_return   = gl_rvalid && read_busy;
  assign kill_prefetch = arm_accept || !gate_enable;
  assign kill_walk     = restart_fire || !gate_enable;
  assign prefetch_take = read_return && !read_walk && !read_stale && !kill_prefetch;
  assign step          = read_return && read_walk && !read_stale && !kill_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gl_req     <= 1'b0;
      gl_addr    <= '0;
      read_busy  <= 1'b0;
      read_walk  <= 1'b0;
      read_swap  <= 1'b0;
      read_stale <= 1'b0;
    end else begin
      if (issue_prefetch || issue_walk) begin
        gl_req     <= 1'b1;
        gl_addr    <= issue_walk ? walk_addr : prefetch_addr;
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

  // Operational entry and swap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      armed          <= 1'b0;
      list_sel       <= 1'b0;
      swap_done      <= 1'b0;
      current_index  <= '0;
      current_length <= '0;
      current_gates  <= '0;
      current_end    <= '0;
      next_valid     <= 1'b0;
      next_swap      <= 1'b0;
      next_gates     <= '0;
      next_end       <= '0;
    end else begin
      swap_done <= swap_now;

      if (prefetch_take) begin
        next_valid <= 1'b1;
        next_swap  <= read_swap;
        next_gates <= gl_rdata[24 +: NUM_TC];
        next_end   <= entry_end;
      end

      if (advance) begin
        started       <= 1'b1;
        current_gates <= next_gates;
        current_end   <= next_end;
        current_index <= advance_normal ? next_index : 6'd0;
        next_valid    <= 1'b0;
        if (advance_start) begin
          current_length <= op_length;
        end
      end

      if (swap_now) begin
        list_sel       <= ~list_sel;
        armed          <= 1'b0;
        current_length <= pending_length;
      end

      if (arm_accept) begin
        armed      <= 1'b1;
        next_valid <= 1'b0;
      end

      if (!gate_enable) begin
        started    <= 1'b0;
        next_valid <= 1'b0;
      end
    end
  end

  // Lookahead position
  assign walk_remain       = signed'(walk_start - now);
  assign walk_far          = (walk_remain >= HORIZON);
  assign walk_length       = walk_pending ? pending_length : current_length;
  assign walk_gates        = gl_rdata[24 +: NUM_TC];
  assign walk_cut          = !walk_pending && armed && change_first;
  assign walk_pending_step = walk_pending || (step && walk_cut);
  assign merge             = (beyond != '0) && (walk_start == bound);
  assign bound_pages       = signed'(bound[NS_W-1:12] - now[NS_W-1:12]);
  assign bound_ok          = (bound_pages >= BOUND_PAGES);

  // A restart moves the walk back to the entry after the current one. It
  // waits for a cycle without an advance so that it sees the new entry.
  assign restart_fire = restart_req && started && gate_enable && !advance && !walk_return;
  assign restart_keep = !restart_clear && (beyond == '0) && walk_far && walk_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_valid   <= 1'b0;
      walk_pending <= 1'b0;
      walk_index   <= '0;
      walk_start   <= '0;
      bound        <= '0;
    end else begin
      if (restart_fire) begin
        walk_valid   <= 1'b1;
        walk_pending <= swap_next;
        walk_index   <= swap_next ? 6'd0 : next_index;
        walk_start   <= swap_next ? change_base : current_end;
        if (restart_keep) begin
          bound <= walk_start;
        end
      end else if (step) begin
        if (walk_cut) begin
          walk_start   <= change_base;
          walk_pending <= 1'b1;
          walk_index   <= '0;
        end else begin
          walk_start <= entry_end;
          walk_index <= (walk_index == walk_length) ? 6'd0 : walk_index + 6'd1;
        end
      end
      if (advance_swap) begin
        walk_pending <= 1'b0;
      end
      if (!gate_enable) begin
        walk_valid <= 1'b0;
      end
    end
  end

  // Class sets
  always_comb begin
    found_n     = found;
    run_n       = run;
    beyond_n    = beyond;
    newly_found = '0;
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
        beyond_n = run;
        run_n    = current_gates & ~found & ~run;
      end else begin
        run_n = run | (current_gates & ~found & ~beyond);
      end
    end
    if (!gate_enable) begin
      found_n  = '0;
      run_n    = '0;
      beyond_n = '0;
    end
  end

  assign newly_open  = next_gates & ~(found_n | run_n | beyond_n);
  assign restart_set = (advance && (advance_start || advance_late || (newly_open != '0)))
                    || (arm_accept && started)
                    || (advance_swap && !walk_pending_step);
  assign clear_set   = advance_start || advance_late || (arm_accept && started) || (advance_swap && !walk_pending_step);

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
      if (!gate_enable) begin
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

  // Walk distance in cycles, floor(x / 10) as x * 0x3333 / 2^17, which never
  // rounds up and is at most one cycle low below the horizon
  assign times_3     = {2'b00, walk_remain[17:0]} + {1'b0, walk_remain[17:0], 1'b0};
  assign times_51    = {4'h0, times_3} + {times_3, 4'h0};
  assign times_13107 = {8'h00, times_51} + {times_51, 8'h00};

  always_comb begin
    if (walk_remain < 0) begin
      walk_left_next = '0;
    end else if (walk_far) begin
      walk_left_next = 15'h7FFF;
    end else begin
      walk_left_next = times_13107[31:17];
    end
  end

  // Close times are kept as cycle counts. The walk distance was measured a
  // cycle ago, hence the one cycle taken off.
  assign close_base = now_cycle + 16'(walk_left) - 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_cycle <= '0;
      walk_left <= '0;
      for (int t = 0; t < NUM_TC; t++) begin
        close_cycle[t] <= '0;
      end
    end else begin
      now_cycle <= now_cycle + 16'd1;
      walk_left <= walk_left_next;
      for (int t = 0; t < NUM_TC; t++) begin
        if (newly_found[t]) begin
          close_cycle[t] <= close_base;
        end
      end
    end
  end

  // Answer to the announced class, one cycle later
  assign report_tc_ok = (32'(ann_tc) < NUM_TC);
  assign report_tc    = report_tc_ok ? TC_IDX_W'(ann_tc) : '0;
  assign close_left   = close_cycle[report_tc] - now_cycle - 16'd1;
  assign boundary     = current_due || (armed && change_passed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ge_open      <= 1'b0;
      ge_time_left <= '0;
    end else if (!gate_enable) begin
      ge_open      <= 1'b1;
      ge_time_left <= TIME_MAX;
    end else begin
      ge_open      <= 1'b0;
      ge_time_left <= '0;
      if (ann_valid && started && report_tc_ok && current_gates[report_tc] && !boundary) begin
        if (found[report_tc]) begin
          if (!close_left[15]) begin
            ge_open      <= 1'b1;
            ge_time_left <= close_left;
          end
        end else if ((run[report_tc] && walk_far) || (beyond[report_tc] && bound_ok)) begin
          ge_open      <= 1'b1;
          ge_time_left <= TIME_MAX;
        end
      end
    end
  end

  // Current gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_states <= '0;
    end else if (!gate_enable) begin
      gate_states <= 8'(tc_mask_t'('1));
    end else if (started) begin
      gate_states <= 8'(current_gates);
    end else begin
      gate_states <= '0;
    end
  end

endmodule
