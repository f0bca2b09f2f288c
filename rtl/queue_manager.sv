// ============================================================================
// queue_manager.sv   Egress queues, copy descriptors and drain
// ============================================================================

module queue_manager
  import sangay_pkg::*;
#(
  parameter int NUM_TC = 8
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  input  logic                                         reserve_valid,
  input  logic [3:0]                                   reserve_count,
  output logic [9:0]                                   desc_free,

  input  logic [NUM_PORTS-1:0]                         link_req,
  input  logic [NUM_PORTS-1:0]                         link_drop,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]          link_mask,
  input  logic [NUM_PORTS-1:0][TC_W-1:0]               link_tc,
  input  logic [NUM_PORTS-1:0][CELL_W-1:0]             link_first,
  input  logic [NUM_PORTS-1:0][LEN_W-1:0]              link_length,
  output logic [NUM_PORTS-1:0]                         link_ack,

  output logic [NUM_PORTS-1:0][TC_MAX-1:0]             head_valid,
  output logic [NUM_PORTS-1:0][TC_MAX-1:0]             second_valid,
  output logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0]  head_length,
  output logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0]  second_length,

  input  logic                                         release_valid,
  input  logic [2:0]                                   release_port,
  input  logic [TC_W-1:0]                              release_tc,

  output logic [NUM_PORTS-1:0]                         copy_valid,
  output logic [NUM_PORTS-1:0]                         copy_drain,
  output logic [NUM_PORTS-1:0][CELL_W-1:0]             copy_first,
  output logic [NUM_PORTS-1:0][LEN_W-1:0]              copy_length,
  input  logic [NUM_PORTS-1:0]                         copy_ready,
  input  logic [NUM_PORTS-1:0]                         pe_idle,

  input  logic [NUM_PORTS-1:0]                         port_reset,
  output logic [NUM_PORTS-1:0]                         drain_busy,

  input  logic [NUM_PORTS-1:0][TC_MAX-1:0][LEN_W-1:0]  max_sdu,
  output logic [NUM_PORTS-1:0]                         ev_oversize
);

  // A queue keeps its head copy {first cell, length} and its second copy
  // {descriptor, first cell, length} in registers. The head holds no
  // descriptor. The word at the second's descriptor, and at each one after
  // it, holds the next copy, so the tail's word is the one a link writes.
  // A descriptor is freed once its word has been read into the registers.
  typedef enum logic [2:0] {
    SECOND_NONE,
    SECOND_VALID,
    SECOND_FETCH,
    SECOND_WAIT,
    HEAD_FETCH,
    HEAD_WAIT
  } second_state_t;

  typedef enum logic [1:0] {
    LINK_HEAD,
    LINK_SECOND,
    LINK_MEMORY
  } link_mode_t;

  typedef enum logic [1:0] {
    POP_NONE,
    POP_FIFO,
    POP_FRESH,
    POP_LIST
  } pop_source_t;

  typedef enum logic [1:0] {
    OVERSIZE_IDLE,
    OVERSIZE_HOLD,
    OVERSIZE_READY,
    OVERSIZE_SENT
  } oversize_state_t;

  localparam int          FREE_DEPTH   = 16;
  localparam logic [4:0]  FREE_PUSH_AT = 5'd8;
  localparam logic [4:0]  FREE_ROOM    = 5'd12;
  localparam logic [9:0]  DESC_COUNT   = 10'd512;
  localparam logic [2:0]  TC_LAST      = 3'(NUM_TC - 1);

  // Port egress shows a taken copy in its idle output up to two cycles
  // after the handoff, so idle is trusted only three cycles after it
  localparam logic [1:0]  SETTLE_CYCLES = 2'd3;

  // State of a second copy after the head is popped
  function automatic second_state_t after_pop(second_state_t state, logic more_copies);
    case (state)
      SECOND_VALID: return more_copies ? SECOND_FETCH : SECOND_NONE;
      SECOND_FETCH: return HEAD_FETCH;
      SECOND_WAIT:  return HEAD_WAIT;
      default:      return state;
    endcase
  endfunction

  // Queue registers
  logic [NUM_PORTS-1:0][TC_MAX-1:0] head_held;
  logic [CELL_W-1:0]                head_first [NUM_PORTS][TC_MAX];
  logic [LEN_W-1:0]                 head_size   [NUM_PORTS][TC_MAX];
  second_state_t                    second_state [NUM_PORTS][TC_MAX];
  logic [DESC_W-1:0]                second_desc  [NUM_PORTS][TC_MAX];
  logic [CELL_W-1:0]                second_first [NUM_PORTS][TC_MAX];
  logic [LEN_W-1:0]                 second_size   [NUM_PORTS][TC_MAX];
  logic [DESC_W-1:0]                tail    [NUM_PORTS][TC_MAX];
  logic [NUM_PORTS-1:0][TC_MAX-1:0] more;

  // Port state
  logic [NUM_PORTS-1:0]             handoff_free;
  logic [NUM_PORTS-1:0][1:0]        reset_age;
  logic [NUM_PORTS-1:0]             drain_mode;
  logic [NUM_PORTS-1:0]             hide;
  logic [NUM_PORTS-1:0]             queue_busy;
  oversize_state_t                  oversize_state [NUM_PORTS];
  logic [NUM_PORTS-1:0][1:0]        oversize_timer;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] oversize;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] second_oversize;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] head_over;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] second_over;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] drain_ask;
  logic [NUM_PORTS-1:0][TC_MAX-1:0] oversize_ask;
  logic [NUM_PORTS-1:0][1:0]        settle;

  // Drain and oversize pop, chosen a cycle ahead
  logic                             pick_any;
  logic [2:0]                       pick_port;
  logic [2:0]                       pick_tc;
  logic                             pick_oversize;
  logic                             maint_valid;
  logic [2:0]                       maint_port;
  logic [2:0]                       maint_tc;
  logic                             maint_oversize;
  logic                             maint_go;

  // Pop of a head copy
  logic                             pop_valid;
  logic [2:0]                       pop_port;
  logic [2:0]                       pop_tc;
  logic                             pop_drain;
  logic                             pop_oversize;
  logic                             oversize_pop;
  second_state_t                    pop_state;
  logic                             pop_more;
  logic [CELL_W-1:0]                pop_first;
  logic [LEN_W-1:0]                 pop_size;
  logic                             fifo_room;

  // Descriptor free list
  logic [DESC_W-1:0]                free_fifo [FREE_DEPTH];
  logic [3:0]                       free_read;
  logic [4:0]                       free_count;
  logic [4:0]                       free_count_n;
  logic [9:0]                       fresh_count;
  logic [DESC_W-1:0]                list_head;
  logic [DESC_W-1:0]                list_next;
  logic                             list_next_valid;
  logic [9:0]                       list_count;
  logic                             next_busy;
  logic                             next_stale;
  logic                             next_need;
  pop_source_t                      pop_source;
  logic [DESC_W-1:0]                new_desc;
  logic                             take_desc;

  // Frees this cycle
  logic [2:0]                       free_write;
  logic [DESC_W-1:0]                free_desc [3];
  logic [1:0]                       free_writes;
  logic [3:0]                       free_slot;
  logic [1:0]                       free_first_source;
  logic [1:0]                       free_second_source;

  // Link engine
  logic                             link_busy;
  logic [2:0]                       link_source;
  logic [NUM_PORTS-1:0]             link_left;
  logic [NUM_PORTS-1:0]             link_left_next;
  logic [2:0]                       link_first_pick;
  logic [NUM_PORTS-1:0]             link_offer;
  logic                             link_pick_any;
  logic [2:0]                       link_pick;
  logic [NUM_PORTS-1:0]             link_upper;
  logic [NUM_PORTS-1:0]             link_from;
  logic [NUM_PORTS-1:0]             link_at_below;
  logic [NUM_PORTS-1:0]             link_grant;
  logic                             link_start;
  logic                             link_clock;
  logic [2:0]                       target_port;
  logic [2:0]                       target_tc;
  logic [CELL_W-1:0]                target_first;
  logic [LEN_W-1:0]                 target_size;
  second_state_t                    target_state;
  logic                             target_popped;
  logic                             target_head;
  link_mode_t                       link_mode;
  logic                             need_desc;
  logic                             link_to_queue;
  logic                             link_step;
  logic                             link_quick_ack;
  logic [3:0]                       drop_return;
  logic [NUM_PORTS-1:0][3:0]        drop_count;
  logic [3:0]                       free_return;
  logic [NUM_PORTS-1:0]             reset_held;

  // Memory port
  logic [NUM_PORTS-1:0][TC_MAX-1:0] fetch_req;
  logic                             fetch_any;
  logic [2:0]                       fetch_port;
  logic [2:0]                       fetch_tc;
  logic                             op_fetch_first;
  logic                             op_link;
  logic                             op_push;
  logic                             op_fetch_late;
  logic                             op_next;
  logic                             issue_fire;
  logic                             pop_from_fifo;
  logic                             mem_en;
  logic                             mem_we;
  logic [DESC_W-1:0]                mem_addr;
  logic [31:0]                      mem_wdata;
  logic [31:0]                      mem_wmask;
  logic [31:0]                      mem_rdata;
  logic [31:0]                      read_word;
  logic                             read_clock;

  // Read returns, aligned with the registered read word
  logic                             tag1_valid;
  logic                             tag1_fetch;
  logic [2:0]                       tag1_port;
  logic [2:0]                       tag1_tc;
  logic                             tag2_valid;
  logic                             tag2_fetch;
  logic [2:0]                       tag2_port;
  logic [2:0]                       tag2_tc;
  logic                             return_fire;
  logic                             next_return;
  second_state_t                    return_state;
  logic [DESC_W-1:0]                return_tail;
  logic                             return_more;

  // Write bus into the queue registers: a returned word, else the link
  logic [DESC_W-1:0]                bus_desc;
  logic [CELL_W-1:0]                bus_first;
  logic [LEN_W-1:0]                 bus_len;

  // ==========================================================================
  // Port reset and oversize control
  // ==========================================================================

  // Heads are hidden from a registered port reset, a cycle late, since
  // eligibility also sees the reset a cycle late for its choice and takes
  // it at once for the release. Drain starts two cycles into a port reset,
  // after the last release that eligibility can have issued for the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= '1;
    end else begin
      reset_held <= port_reset;
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      handoff_free[p] = !copy_valid[p] || copy_ready[p];
      drain_mode[p]   = port_reset[p] && reset_age[p][1];
      hide[p]         = reset_held[p] || (oversize_state[p] != OVERSIZE_IDLE);
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < TC_MAX; t++) begin
        oversize[p][t]        = head_held[p][t] && head_over[p][t];
        second_oversize[p][t] = second_over[p][t];
      end
      for (int t = 0; t < TC_MAX; t++) begin
        drain_ask[p][t]    = drain_mode[p] && head_held[p][t] && handoff_free[p];
        oversize_ask[p][t] = (oversize_state[p] == OVERSIZE_READY)
                          && oversize[p][t]
                          && pe_idle[p]
                          && !copy_valid[p]
                          && !port_reset[p];
      end
    end
  end

  // ==========================================================================
  // Pop of a head: release, drain or oversize
  // ==========================================================================

  assign fifo_room = (free_count <= FREE_ROOM);

  // The drain or oversize pop is chosen a cycle ahead, so the oversize
  // compares and most of the flags from port egress end at the choice
  // register instead of running on into the handoff and queue registers.
  // The queue popped in a cycle is not chosen again in it, so a chosen
  // queue still holds the head it was chosen for; only the handoff and the
  // port state are checked again.
  always_comb begin
    pick_any      = 1'b0;
    pick_port     = '0;
    pick_tc       = '0;
    pick_oversize = 1'b0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < NUM_TC; t++) begin
        if (!pick_any && drain_ask[p][t] && !(maint_go && (maint_port == 3'(p)) && (maint_tc == 3'(t)))) begin
          pick_any  = 1'b1;
          pick_port = 3'(p);
          pick_tc   = 3'(t);
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < NUM_TC; t++) begin
        if (!pick_any && oversize_ask[p][t] && !(maint_go && (maint_port == 3'(p)) && (maint_tc == 3'(t)))) begin
          pick_any      = 1'b1;
          pick_port     = 3'(p);
          pick_tc       = 3'(t);
          pick_oversize = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maint_valid    <= 1'b0;
      maint_port     <= '0;
      maint_tc       <= '0;
      maint_oversize <= 1'b0;
    end else begin
      maint_valid    <= pick_any;
      maint_port     <= pick_port;
      maint_tc       <= pick_tc;
      maint_oversize <= pick_oversize;
    end
  end

  assign maint_go = maint_valid
                 && !release_valid
                 && fifo_room
                 && (maint_oversize ? ((oversize_state[maint_port] == OVERSIZE_READY)
                                       && pe_idle[maint_port]
                                       && !copy_valid[maint_port]
                                       && !port_reset[maint_port])
                                    : (drain_mode[maint_port] && handoff_free[maint_port]));

  assign pop_valid    = release_valid || maint_go;
  assign pop_port     = release_valid ? release_port : maint_port;
  assign pop_tc       = release_valid ? release_tc : maint_tc;
  assign pop_drain    = !release_valid || port_reset[release_port];
  assign oversize_pop = maint_go && maint_oversize;

  // Oversize heads and seconds are hidden from eligibility, so a release
  // meets an oversize head only when the maximum changes in the cycle
  // between check and release. The copy is drained then, and eligibility
  // keeps counting it as released until the port is reset, because port
  // egress reports no drained copy as done.
  assign pop_oversize = pop_valid && oversize[pop_port][pop_tc] && !port_reset[pop_port];
  assign pop_state    = second_state[pop_port][pop_tc];
  assign pop_more     = more[pop_port][pop_tc];
  assign pop_first    = head_first[pop_port][pop_tc];
  assign pop_size     = head_size[pop_port][pop_tc];

  // ==========================================================================
  // Link engine, one copy per cycle
  // ==========================================================================

  assign link_offer = link_req & ~link_ack;

  // Round robin from link_first_pick up, else from the lowest port, as a
  // one-hot pick
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      link_upper[k] = link_offer[k] && (3'(k) >= link_first_pick);
    end
    link_from     = (link_upper != '0) ? link_upper : link_offer;
    link_at_below = link_from;
    for (int span = 1; span < NUM_PORTS; span = span * 2) begin
      link_at_below = link_at_below | (link_at_below << span);
    end
    link_grant    = link_from & ~(link_at_below << 1);
    link_pick_any = (link_offer != '0);
    link_pick     = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      if (link_grant[k]) begin
        link_pick = link_pick | 3'(k);
      end
    end
  end

  // A drop, or a frame left with no egress port, is acknowledged at once
  assign link_quick_ack = !link_busy && link_pick_any && (link_drop[link_pick] || (link_mask[link_pick] == '0));

  // Reservations returned by a drop, counted for every port and selected by
  // the pick
  always_comb begin
    drop_return = '0;
    for (int e = 0; e < NUM_PORTS; e++) begin
      drop_count[e] = '0;
      for (int k = 0; k < NUM_PORTS; k++) begin
        drop_count[e] = drop_count[e] + 4'(link_mask[e][k]);
      end
      if (!link_busy && link_grant[e] && link_drop[e]) begin
        drop_return = drop_return | drop_count[e];
      end
    end
  end

  // Copy in hand
  always_comb begin
    target_port = '0;
    for (int e = NUM_PORTS - 1; e >= 0; e--) begin
      if (link_left[e]) begin
        target_port = 3'(e);
      end
    end
  end

  // The frame's class, first cell and length are held from the pick, since
  // the request holds them until its acknowledge
  assign link_start = !link_busy && link_pick_any && !link_quick_ack;

  clock_gate u_link_gate (
    .clk         (clk),
    .enable      (link_start),
    .test_enable (scan_en),
    .gclk        (link_clock)
  );

  always_ff @(posedge link_clock or negedge rst_n) begin
    if (!rst_n) begin
      target_tc    <= '0;
      target_first <= '0;
      target_size  <= '0;
    end else begin
      target_tc    <= (32'(link_tc[link_pick]) >= NUM_TC) ? TC_LAST : link_tc[link_pick];
      target_first <= link_first[link_pick];
      target_size  <= link_length[link_pick];
    end
  end

  // A link waits while its queue is released from or chosen for a drain or
  // oversize pop, so that its mode comes from the queue registers alone and
  // not through this cycle's pop. It goes in a cycle later, which is as if
  // it had come after the release. A link into a draining port is queued
  // like any other and the drain takes it from there. Waiting for the
  // drain's handoff would stall every port's links behind it.
  assign target_popped = (release_valid && (release_port == target_port) && (release_tc == target_tc))
                      || (maint_valid && (maint_port == target_port) && (maint_tc == target_tc));

  always_comb begin
    target_state = second_state[target_port][target_tc];
    target_head  = head_held[target_port][target_tc];
    if (target_state != SECOND_NONE) begin
      link_mode = LINK_MEMORY;
    end else if (target_head) begin
      link_mode = LINK_SECOND;
    end else begin
      link_mode = LINK_HEAD;
    end
  end

  // A link into the registers waits for a cycle without a fetch return,
  // which owns the write bus
  assign need_desc     = (link_mode != LINK_HEAD);
  assign link_to_queue = link_busy
                      && !target_popped
                      && (!need_desc || (pop_source != POP_NONE))
                      && ((link_mode != LINK_MEMORY) || !op_fetch_first)
                      && ((link_mode == LINK_MEMORY) || !return_fire);
  assign link_step     = link_to_queue;
  assign link_left_next = link_left & ~(NUM_PORTS'(1) << target_port);
  assign take_desc      = link_to_queue && need_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_busy       <= 1'b0;
      link_source     <= '0;
      link_left       <= '0;
      link_first_pick <= '0;
      link_ack        <= '0;
    end else begin
      link_ack <= '0;
      if (!link_busy) begin
        if (link_pick_any) begin
          link_first_pick <= link_pick + 3'd1;
          link_source     <= link_pick;
          if (link_quick_ack) begin
            link_ack[link_pick] <= 1'b1;
          end else begin
            link_busy <= 1'b1;
            link_left <= link_mask[link_pick];
          end
        end
      end else if (link_step) begin
        link_left <= link_left_next;
        if (link_left_next == '0) begin
          link_busy             <= 1'b0;
          link_ack[link_source] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Descriptor supply
  // ==========================================================================

  // Descriptors never used yet come from a counter, so the free list needs
  // no initialisation pass after reset. Freed descriptors wait in a small
  // FIFO, which also serves pops, until a spare memory cycle pushes them.
  always_comb begin
    pop_source = POP_NONE;
    new_desc   = '0;
    if (free_count != '0) begin
      pop_source = POP_FIFO;
      new_desc   = free_fifo[free_read];
    end else if (fresh_count != DESC_COUNT) begin
      pop_source = POP_FRESH;
      new_desc   = fresh_count[DESC_W-1:0];
    end else if ((list_count != '0) && (list_next_valid || (list_count == 10'd1))) begin
      pop_source = POP_LIST;
      new_desc   = list_head;
    end
  end

  assign next_need = (list_count >= 10'd2) && !list_next_valid && !next_busy;

  // ==========================================================================
  // Memory port: fetch reads, link writes, free-list pushes, list reads
  // ==========================================================================

  always_comb begin
    fetch_any  = 1'b0;
    fetch_port = '0;
    fetch_tc   = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int t = 0; t < TC_MAX; t++) begin
        fetch_req[p][t] = (t < NUM_TC) && ((second_state[p][t] == SECOND_FETCH) || (second_state[p][t] == HEAD_FETCH));
        if (!fetch_any && fetch_req[p][t]) begin
          fetch_any  = 1'b1;
          fetch_port = 3'(p);
          fetch_tc   = 3'(t);
        end
      end
    end
  end

  // Fetches go first while the free FIFO is short; a longer FIFO puts the
  // pushes ahead of them so that it always has room for a cycle's frees
  assign op_fetch_first = fetch_any && (free_count < FREE_PUSH_AT);
  assign op_link        = link_to_queue && (link_mode == LINK_MEMORY);
  assign pop_from_fifo  = take_desc && (pop_source == POP_FIFO);
  assign op_push        = !op_fetch_first && !op_link && (free_count != '0) && !pop_from_fifo;
  assign op_fetch_late  = !op_fetch_first && !op_link && !op_push && fetch_any && fifo_room;
  assign op_next        = !op_fetch_first && !op_link && !op_push && !op_fetch_late && next_need;
  assign issue_fire     = op_fetch_first || op_fetch_late;

  always_comb begin
    mem_en    = 1'b0;
    mem_we    = 1'b0;
    mem_addr  = '0;
    mem_wdata = '0;
    mem_wmask = '0;
    if (issue_fire) begin
      mem_en   = 1'b1;
      mem_addr = second_desc[fetch_port][fetch_tc];
    end else if (op_link) begin
      mem_en    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = tail[target_port][target_tc];
      mem_wdata = {3'b000, target_size, target_first, new_desc};
      mem_wmask = 32'h1FFF_FFFF;
    end else if (op_push) begin
      mem_en    = 1'b1;
      mem_we    = 1'b1;
      mem_addr  = free_fifo[free_read];
      mem_wdata = {23'd0, list_head};
      mem_wmask = 32'h0000_01FF;
    end else if (op_next) begin
      mem_en   = 1'b1;
      mem_addr = list_head;
    end
  end

  sram_1p #(
    .WORDS (512),
    .BITS  (32)
  ) u_copy_desc (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask (mem_wmask),
    .rdata (mem_rdata)
  );

  // Read word registered at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag1_fetch <= 1'b0;
      tag1_port  <= '0;
      tag1_tc    <= '0;
      tag2_valid <= 1'b0;
      tag2_fetch <= 1'b0;
      tag2_port  <= '0;
      tag2_tc    <= '0;
    end else begin
      tag1_valid <= issue_fire || op_next;
      tag1_fetch <= issue_fire;
      tag1_port  <= fetch_port;
      tag1_tc    <= fetch_tc;
      tag2_valid <= tag1_valid;
      tag2_fetch <= tag1_fetch;
      tag2_port  <= tag1_port;
      tag2_tc    <= tag1_tc;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (tag1_valid),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else begin
      read_word <= mem_rdata;
    end
  end

  assign return_fire = tag2_valid && tag2_fetch;
  assign next_return = tag2_valid && !tag2_fetch;

  // Returning queue after this cycle's pop and link
  always_comb begin
    return_state = second_state[tag2_port][tag2_tc];
    if (pop_valid && (pop_port == tag2_port) && (pop_tc == tag2_tc)) begin
      return_state = after_pop(return_state, more[tag2_port][tag2_tc]);
    end
    return_tail = tail[tag2_port][tag2_tc];
    if (link_to_queue && (link_mode == LINK_MEMORY) && (target_port == tag2_port) && (target_tc == tag2_tc)) begin
      return_tail = new_desc;
    end
  end

  assign return_more = (read_word[8:0] != return_tail);

  assign bus_desc  = return_fire ? read_word[8:0]   : new_desc;
  assign bus_first = return_fire ? read_word[17:9]  : target_first;
  assign bus_len   = return_fire ? read_word[28:18] : target_size;

  // ==========================================================================
  // Queue registers
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    for (genvar t = 0; t < TC_MAX; t++) begin : g_tc
      if (t < NUM_TC) begin : g_queue
        logic          pop_hit;
        logic          link_hit;
        logic          issue_hit;
        logic          return_hit;
        second_state_t state_popped;
        logic          head_from_second;
        logic          head_from_bus;
        logic          second_from_bus;
        logic          desc_from_bus;
        logic          tail_load;
        logic          head_clock;
        logic          second_clock;
        logic          tail_clock;
        logic [CELL_W-1:0] head_cell;
        logic [LEN_W-1:0]  head_len;
        logic [DESC_W-1:0] second_link;
        logic [CELL_W-1:0] second_cell;
        logic [LEN_W-1:0]  second_len;
        logic [DESC_W-1:0] tail_link;
        logic              head_over_now;
        logic              bus_over;
        logic              second_over_now;
        logic              head_loaded;
        logic              second_loaded;
        logic              head_over_load;
        logic              second_over_load;
        logic              head_over_held;
        logic              second_over_held;

        assign pop_hit          = pop_valid && (pop_port == 3'(p)) && (pop_tc == 3'(t));
        assign link_hit         = link_to_queue && (target_port == 3'(p)) && (target_tc == 3'(t));
        assign issue_hit        = issue_fire && (fetch_port == 3'(p)) && (fetch_tc == 3'(t));
        assign return_hit       = return_fire && (tag2_port == 3'(p)) && (tag2_tc == 3'(t));
        assign state_popped     = pop_hit ? after_pop(second_state[p][t], more[p][t]) : second_state[p][t];
        assign head_from_second = pop_hit && (second_state[p][t] == SECOND_VALID);
        assign head_from_bus    = (link_hit && (link_mode == LINK_HEAD)) || (return_hit && (state_popped == HEAD_WAIT));
        assign second_from_bus  = (link_hit && (link_mode == LINK_SECOND)) || (return_hit && (state_popped == SECOND_WAIT));
        assign desc_from_bus    = return_hit && (state_popped == HEAD_WAIT);
        assign tail_load        = link_hit && (link_mode != LINK_HEAD);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            head_held[p][t]    <= 1'b0;
            second_state[p][t] <= SECOND_NONE;
            more[p][t]         <= 1'b0;
          end else begin
            if (pop_hit) begin
              head_held[p][t] <= head_from_second;
            end
            if (head_from_bus) begin
              head_held[p][t] <= 1'b1;
            end

            if (second_from_bus) begin
              second_state[p][t] <= SECOND_VALID;
            end else if (issue_hit) begin
              second_state[p][t] <= (state_popped == HEAD_FETCH) ? HEAD_WAIT : SECOND_WAIT;
            end else if (desc_from_bus) begin
              second_state[p][t] <= return_more ? SECOND_FETCH : SECOND_NONE;
            end else begin
              second_state[p][t] <= state_popped;
            end

            if (link_hit && (link_mode == LINK_SECOND)) begin
              more[p][t] <= 1'b0;
            end else if (link_hit && (state_popped == SECOND_VALID)) begin
              more[p][t] <= 1'b1;
            end else if (return_hit && (state_popped == SECOND_WAIT)) begin
              more[p][t] <= return_more;
            end
          end
        end

        // A descriptor-only load also takes the returned first cell and
        // length, which are not used while the second is not valid
        clock_gate u_head_gate (
          .clk         (clk),
          .enable      (head_from_second || head_from_bus),
          .test_enable (scan_en),
          .gclk        (head_clock)
        );

        clock_gate u_second_gate (
          .clk         (clk),
          .enable      (second_from_bus || desc_from_bus),
          .test_enable (scan_en),
          .gclk        (second_clock)
        );

        clock_gate u_tail_gate (
          .clk         (clk),
          .enable      (tail_load),
          .test_enable (scan_en),
          .gclk        (tail_clock)
        );

        always_ff @(posedge head_clock or negedge rst_n) begin
          if (!rst_n) begin
            head_cell      <= '0;
            head_len       <= '0;
            head_over_load <= 1'b0;
          end else if (head_from_second) begin
            head_cell      <= second_first[p][t];
            head_len       <= second_size[p][t];
            head_over_load <= second_over_now;
          end else begin
            head_cell      <= bus_first;
            head_len       <= bus_len;
            head_over_load <= bus_over;
          end
        end

        always_ff @(posedge second_clock or negedge rst_n) begin
          if (!rst_n) begin
            second_link      <= '0;
            second_cell      <= '0;
            second_len       <= '0;
            second_over_load <= 1'b0;
          end else begin
            second_link      <= bus_desc;
            second_cell      <= bus_first;
            second_len       <= bus_len;
            second_over_load <= bus_over;
          end
        end

        always_ff @(posedge tail_clock or negedge rst_n) begin
          if (!rst_n) begin
            tail_link <= '0;
          end else begin
            tail_link <= new_desc;
          end
        end

        // Oversize flags, so that the compares with the maximum SDU end at
        // registers. A load registers the flag of the length it loads, with
        // the same select as the length, and the flag of a held length is
        // registered every cycle. A bit that follows the load enable picks
        // one. A new maximum therefore takes effect one cycle after its
        // register is written.
        assign head_over_now   = (head_len > max_sdu[p][t]);
        assign second_over_now = (second_len > max_sdu[p][t]);
        assign bus_over        = (bus_len > max_sdu[p][t]);

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            head_loaded      <= 1'b0;
            second_loaded    <= 1'b0;
            head_over_held   <= 1'b0;
            second_over_held <= 1'b0;
          end else begin
            head_loaded      <= head_from_second || head_from_bus;
            second_loaded    <= second_from_bus || desc_from_bus;
            head_over_held   <= head_over_now;
            second_over_held <= second_over_now;
          end
        end

        assign head_first[p][t]   = head_cell;
        assign head_size[p][t]    = head_len;
        assign second_desc[p][t]  = second_link;
        assign second_first[p][t] = second_cell;
        assign second_size[p][t]  = second_len;
        assign tail[p][t]         = tail_link;
        assign head_over[p][t]    = head_loaded ? head_over_load : head_over_held;
        assign second_over[p][t]  = second_loaded ? second_over_load : second_over_held;
      end else begin : g_none
        assign head_held[p][t]    = 1'b0;
        assign second_state[p][t] = SECOND_NONE;
        assign more[p][t]         = 1'b0;
        assign head_first[p][t]   = '0;
        assign head_size[p][t]    = '0;
        assign second_desc[p][t]  = '0;
        assign second_first[p][t] = '0;
        assign second_size[p][t]  = '0;
        assign tail[p][t]         = '0;
        assign head_over[p][t]    = 1'b0;
        assign second_over[p][t]  = 1'b0;
      end
    end
  end

  // Queue view for eligibility
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      queue_busy[p] = 1'b0;
      for (int t = 0; t < TC_MAX; t++) begin
        head_valid[p][t]    = head_held[p][t] && !hide[p] && !oversize[p][t];
        second_valid[p][t]  = (second_state[p][t] == SECOND_VALID) && !hide[p] && !second_oversize[p][t];
        head_length[p][t]   = head_size[p][t];
        second_length[p][t] = second_size[p][t];
        queue_busy[p]       = queue_busy[p] || head_held[p][t] || (second_state[p][t] != SECOND_NONE);
      end
    end
  end

  // ==========================================================================
  // Free FIFO and free list
  // ==========================================================================

  // Frees of this cycle: the second of a popped two-copy queue, the
  // descriptor just read by a fetch, and a fetched head that is also the tail
  always_comb begin
    free_write    = '0;
    free_desc[0]  = second_desc[pop_port][pop_tc];
    free_desc[1]  = second_desc[fetch_port][fetch_tc];
    free_desc[2]  = read_word[8:0];
    free_write[0] = pop_valid && (pop_state == SECOND_VALID) && !pop_more;
    free_write[1] = issue_fire;
    free_write[2] = return_fire && (return_state == HEAD_WAIT) && !return_more;
    free_writes   = 2'(free_write[0]) + 2'(free_write[1]) + 2'(free_write[2]);
    free_count_n  = free_count + 5'(free_writes) - 5'(pop_from_fifo || op_push);
    free_slot     = free_read + free_count[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_read  <= '0;
      free_count <= '0;
    end else begin
      free_count <= free_count_n;
      if (pop_from_fifo || op_push) begin
        free_read <= free_read + 4'd1;
      end
    end
  end

  // The frees of a cycle go to consecutive entries in the order 0, 1, 2
  always_comb begin
    free_first_source  = free_write[0] ? 2'd0 : free_write[1] ? 2'd1 : 2'd2;
    free_second_source = (free_write[1:0] == 2'b11) ? 2'd1 : 2'd2;
  end

  for (genvar k = 0; k < FREE_DEPTH; k++) begin : g_free
    logic              entry_first;
    logic              entry_second;
    logic              entry_third;
    logic              entry_clock;
    logic [DESC_W-1:0] entry;

    assign entry_first  = (free_writes != 2'd0) && (free_slot == 4'(k));
    assign entry_second = (free_writes >= 2'd2) && ((free_slot + 4'd1) == 4'(k));
    assign entry_third  = (free_writes == 2'd3) && ((free_slot + 4'd2) == 4'(k));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_first || entry_second || entry_third),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (entry_first) begin
        entry <= free_desc[free_first_source];
      end else if (entry_second) begin
        entry <= free_desc[free_second_source];
      end else begin
        entry <= free_desc[2];
      end
    end

    assign free_fifo[k] = entry;
  end

  // A list read that meets a push or pop in flight is dropped and repeated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_count     <= '0;
      list_head       <= '0;
      list_next       <= '0;
      list_next_valid <= 1'b0;
      list_count      <= '0;
      next_busy       <= 1'b0;
      next_stale      <= 1'b0;
    end else begin
      if (op_next) begin
        next_busy  <= 1'b1;
        next_stale <= 1'b0;
      end else if (next_return) begin
        next_busy <= 1'b0;
        if (!next_stale) begin
          list_next       <= read_word[8:0];
          list_next_valid <= 1'b1;
        end
      end

      if (take_desc && (pop_source == POP_FRESH)) begin
        fresh_count <= fresh_count + 10'd1;
      end

      if (op_push) begin
        list_head       <= free_fifo[free_read];
        list_next       <= list_head;
        list_next_valid <= (list_count != '0);
        list_count      <= list_count + 10'd1;
        if (next_busy && !next_return) begin
          next_stale <= 1'b1;
        end
      end else if (take_desc && (pop_source == POP_LIST)) begin
        list_head       <= list_next;
        list_next_valid <= 1'b0;
        list_count      <= list_count - 10'd1;
        if (next_busy && !next_return) begin
          next_stale <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Handoff to port egress
  // ==========================================================================

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_handoff
    logic              pop_here;
    logic              handoff_clock;
    logic              drain_flag;
    logic [CELL_W-1:0] first_cell;
    logic [LEN_W-1:0]  length;

    assign pop_here = pop_valid && (pop_port == 3'(p));

    clock_gate u_handoff_gate (
      .clk         (clk),
      .enable      (pop_here),
      .test_enable (scan_en),
      .gclk        (handoff_clock)
    );

    always_ff @(posedge handoff_clock or negedge rst_n) begin
      if (!rst_n) begin
        drain_flag <= 1'b0;
        first_cell <= '0;
        length     <= '0;
      end else begin
        drain_flag <= pop_drain || pop_oversize;
        first_cell <= pop_first;
        length     <= pop_size;
      end
    end

    assign copy_drain[p]  = drain_flag;
    assign copy_first[p]  = first_cell;
    assign copy_length[p] = length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (pop_valid && (pop_port == 3'(p))) begin
          copy_valid[p] <= 1'b1;
        end else if (copy_ready[p]) begin
          copy_valid[p] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Counts, drain status and oversize sequence
  // ==========================================================================

  // Returned descriptors are counted a cycle late to keep the link
  // arbitration off the count, so the count is never above the free list.
  // A reservation still shows at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_return <= '0;
      desc_free   <= DESC_COUNT;
    end else begin
      free_return <= 4'(drop_return) + 4'(pop_valid);
      desc_free   <= desc_free
                   - (reserve_valid ? 10'(reserve_count) : 10'd0)
                   + 10'(free_return);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age  <= '0;
      drain_busy <= '0;
      settle     <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (copy_valid[p]) begin
          settle[p] <= SETTLE_CYCLES;
        end else if (settle[p] != 2'd0) begin
          settle[p] <= settle[p] - 2'd1;
        end
        if (!port_reset[p]) begin
          reset_age[p] <= '0;
        end else if (!reset_age[p][1]) begin
          reset_age[p] <= reset_age[p] + 2'd1;
        end
        drain_busy[p] <= port_reset[p]
                      && (queue_busy[p]
                       || copy_valid[p]
                       || (settle[p] != 2'd0)
                       || !pe_idle[p]
                       || (link_busy && link_left[p])
                       || !drain_mode[p]
                       || (release_valid && (release_port == 3'(p))));
      end
    end
  end

  // An oversize head is handed over only on an idle port whose heads have
  // been hidden from eligibility for three cycles, and the heads stay hidden
  // until the port is idle again. No release can then overlap the drained
  // copy, whether or not the port reports it done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_oversize    <= '0;
      oversize_timer <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        oversize_state[p] <= OVERSIZE_IDLE;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        ev_oversize[p] <= (oversize_pop || (release_valid && pop_oversize)) && (pop_port == 3'(p));
        if (port_reset[p]) begin
          oversize_state[p] <= OVERSIZE_IDLE;
        end else begin
          case (oversize_state[p])
            OVERSIZE_IDLE: begin
              if (oversize[p] != '0) begin
                oversize_state[p] <= OVERSIZE_HOLD;
                oversize_timer[p] <= 2'd3;
              end
            end
            OVERSIZE_HOLD: begin
              if (oversize_timer[p] == 2'd0) begin
                oversize_state[p] <= OVERSIZE_READY;
              end else begin
                oversize_timer[p] <= oversize_timer[p] - 2'd1;
              end
            end
            OVERSIZE_READY: begin
              if (oversize_pop && (pop_port == 3'(p))) begin
                oversize_state[p] <= OVERSIZE_SENT;
                oversize_timer[p] <= SETTLE_CYCLES;
              end else if (oversize[p] == '0) begin
                oversize_state[p] <= OVERSIZE_IDLE;
              end
            end
            default: begin
              if (copy_valid[p]) begin
                oversize_timer[p] <= SETTLE_CYCLES;
              end else if (oversize_timer[p] != 2'd0) begin
                oversize_timer[p] <= oversize_timer[p] - 2'd1;
              end else if (pe_idle[p]) begin
                oversize_state[p] <= OVERSIZE_IDLE;
              end
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  a_release_head : assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> head_held[release_port][release_tc]);

  a_release_handoff : assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> handoff_free[release_port]);

  a_free_room : assert property (@(posedge clk) disable iff (!rst_n)
    free_count_n <= 5'(FREE_DEPTH));

  a_reserve : assert property (@(posedge clk) disable iff (!rst_n)
    reserve_valid |-> (10'(reserve_count) <= desc_free));

endmodule
