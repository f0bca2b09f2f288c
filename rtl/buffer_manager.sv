// ============================================================================
// buffer_manager.sv   Cell free list, links and reference counts
// ============================================================================

module buffer_manager
  import sangay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [NUM_PORTS-1:0]               alloc_req,
  input  logic [NUM_PORTS-1:0]               alloc_link,
  input  logic [NUM_PORTS-1:0][REF_W-1:0]    alloc_refs,
  input  logic [NUM_PORTS-1:0][CELL_W-1:0]   alloc_prev,
  output logic [NUM_PORTS-1:0]               alloc_grant,
  output logic [NUM_PORTS-1:0]               alloc_fail,
  output logic [CELL_W-1:0]                  alloc_cell,

  input  logic [NUM_PORTS-1:0]               free_req,
  input  logic [NUM_PORTS-1:0][CELL_W-1:0]   free_first,
  input  logic [NUM_PORTS-1:0][CELL_W-1:0]   free_last,
  output logic [NUM_PORTS-1:0]               free_ack,

  input  logic [NUM_PORTS-1:0]               bm_req,
  input  logic [NUM_PORTS-1:0]               bm_op,
  input  logic [NUM_PORTS-1:0][CELL_W-1:0]   bm_cell,
  output logic [NUM_PORTS-1:0]               bm_ack,
  output logic [CELL_W-1:0]                  bm_next,

  output logic                               init_done,
  output logic [CELL_W:0]                    free_cells
);

  localparam int PORT_W       = $clog2(NUM_PORTS);
  localparam int REQUESTERS   = 3 * NUM_PORTS;
  localparam int LINK_W       = 16;
  localparam int USED_W       = CELL_W + REF_W;
  localparam int COUNT_W      = CELL_W + 1;

  // Link word fields
  localparam int NEXT_LSB     = 0;
  localparam int REFS_LSB     = CELL_W;
  localparam logic [USED_W-1:0] NEXT_MASK = USED_W'((1 << CELL_W) - 1);
  localparam logic [USED_W-1:0] REFS_MASK = USED_W'(((1 << REF_W) - 1) << CELL_W);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_ALLOC,
    OP_FAIL,
    OP_LINK,
    OP_REFILL,
    OP_FREE,
    OP_READ_NEXT,
    OP_DECREMENT
  } op_t;

  typedef struct packed {
    op_t               op;
    logic [PORT_W-1:0] port;
    logic [CELL_W-1:0] address;
    logic [CELL_W-1:0] operand;
    logic [REF_W-1:0]  refs;
    logic              link;
  } slot_t;

  // ==========================================================================
  // Initialisation
  // ==========================================================================

  // Every cell is written once with next = cell + 1, so the free list starts as 0, 1, ... 511
  logic [COUNT_W-1:0] init_count;
  logic               init_clock;

  clock_gate u_init_gate (
    .clk         (clk),
    .enable      (!init_done),
    .test_enable (scan_en),
    .gclk        (init_clock)
  );

  always_ff @(posedge init_clock or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_done  <= 1'b0;
    end else begin
      init_count <= init_count + 1'b1;
      init_done  <= (init_count == COUNT_W'(NUM_CELLS - 1));
    end
  end

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // The memory alternates a read cycle and a write cycle. An operation is issued at the end of a
  // write cycle, reads in the next cycle, is modified in the read cycle after, and writes in the
  // write cycle that follows, so back-to-back operations overlap by one slot.
  logic write_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
    end else if (init_done) begin
      write_phase <= !write_phase;
    end
  end

  // ==========================================================================
  // Free list state
  // ==========================================================================

  logic [CELL_W-1:0]  head;
  logic [COUNT_W-1:0] list_count;
  logic               spare_valid;
  logic [CELL_W-1:0]  spare_cell;
  logic               refill_busy;

  // ==========================================================================
  // Request arbitration (write cycles)
  // ==========================================================================

  logic [NUM_PORTS-1:0]  alloc_busy;
  logic [NUM_PORTS-1:0]  free_busy;
  logic [NUM_PORTS-1:0]  bm_busy;
  logic [REQUESTERS-1:0] pending;
  logic [REQUESTERS-1:0] turn_mask;
  logic [REQUESTERS-1:0] turn_masked;
  logic [REQUESTERS-1:0] winner;
  logic [REQUESTERS-1:0] turn_next;
  logic                  alloc_ready;
  logic                  empty;
  logic                  refill_wanted;
  logic                  issue_slot;
  logic                  issue_request;
  logic                  link_pending;

  slot_t issue;
  slot_t op_read;
  slot_t op_modify;

  // Lowest set bit, one-hot. It is written as a sum so that synthesis builds the carry as a
  // fast prefix rather than a ripple chain.
  function automatic logic [REQUESTERS-1:0] first_set(input logic [REQUESTERS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  // Bits above the lowest set bit
  function automatic logic [REQUESTERS-1:0] above_first(input logic [REQUESTERS-1:0] vector);
    return ~(vector ^ (vector - 1'b1));
  endfunction

  // Operations that move the head
  function automatic logic head_changer(input op_t op);
    return (op == OP_FREE) || (op == OP_DECREMENT) || (op == OP_REFILL);
  endfunction

  // An allocation waits while the spare cell is being refilled, and fails only when no cell is
  // free anywhere
  assign empty         = !spare_valid && (list_count == '0) && !refill_busy;
  assign alloc_ready   = spare_valid || empty;
  assign refill_wanted = !spare_valid && !refill_busy && (list_count != '0);

  // The requests cross the chip from the ports, so they are registered before the round robin.
  // A port drops its request, or raises its next one, in the cycle that shows the answer, so the
  // registered request is masked by that answer. The fields are taken from the ports directly,
  // since they stay stable while a request is raised.
  logic [NUM_PORTS-1:0] alloc_waiting;
  logic [NUM_PORTS-1:0] free_waiting;
  logic [NUM_PORTS-1:0] bm_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_waiting <= '0;
      free_waiting  <= '0;
      bm_waiting    <= '0;
    end else begin
      alloc_waiting <= alloc_req & ~alloc_grant & ~alloc_fail;
      free_waiting  <= free_req & ~free_ack;
      bm_waiting    <= bm_req & ~bm_ack;
    end
  end

  // Round robin over allocations, frees and port requests
  assign pending     = {bm_waiting & ~bm_busy, free_waiting & ~free_busy, alloc_waiting & ~alloc_busy};
  assign turn_masked = pending & turn_mask;
  assign winner      = (|turn_masked) ? first_set(turn_masked) : first_set(pending);
  assign turn_next   = (|turn_masked) ? above_first(turn_masked) : above_first(pending);

  // The round robin runs in the read cycle and its choice is issued in the write cycle after,
  // so neither the round robin nor the issue fills a cycle. A request is answered only in a write
  // cycle and no requester is issued in a read cycle, so the choice still waits at its issue.
  logic [REQUESTERS-1:0] chosen;
  logic [REQUESTERS-1:0] chosen_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen      <= '0;
      chosen_turn <= '1;
    end else if (!write_phase) begin
      chosen      <= winner;
      chosen_turn <= turn_next;
    end
  end

  // A winning allocation that finds the spare cell in refill holds the slot rather than let the
  // round robin pass it, which keeps every wait bounded
  assign issue_slot    = init_done && write_phase;
  assign issue_request = issue_slot && !link_pending && !refill_wanted && (|chosen) &&
                         !((|chosen[NUM_PORTS-1:0]) && !alloc_ready);

  // The link write of an allocation follows it in the next slot and takes its cells from it
  assign link_pending = (op_read.op == OP_ALLOC) && op_read.link;

  // The winner is one-hot, so the fields of the port requests are gathered by AND-OR trees
  logic [NUM_PORTS-1:0] alloc_winner;
  logic [NUM_PORTS-1:0] free_winner;
  logic [NUM_PORTS-1:0] bm_winner;
  slot_t                request_slot;

  assign alloc_winner = chosen[NUM_PORTS-1:0];
  assign free_winner  = chosen[2*NUM_PORTS-1:NUM_PORTS];
  assign bm_winner    = chosen[REQUESTERS-1:2*NUM_PORTS];

  always_comb begin
    request_slot = '0;
    if (|alloc_winner) begin
      request_slot.op      = spare_valid ? OP_ALLOC : OP_FAIL;
      request_slot.address = spare_cell;
    end else if (|free_winner) begin
      request_slot.op      = OP_FREE;
    end else if (|(bm_winner & bm_op)) begin
      request_slot.op      = OP_DECREMENT;
    end else begin
      request_slot.op      = OP_READ_NEXT;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      request_slot.port    = request_slot.port | ({PORT_W{alloc_winner[p] | free_winner[p] | bm_winner[p]}} &
                                                  PORT_W'(p));
      request_slot.address = request_slot.address | ({CELL_W{free_winner[p]}} & free_last[p]) |
                                                    ({CELL_W{bm_winner[p]}} & bm_cell[p]);
      request_slot.operand = request_slot.operand | ({CELL_W{alloc_winner[p]}} & alloc_prev[p]) |
                                                    ({CELL_W{free_winner[p]}} & free_first[p]);
      request_slot.refs    = request_slot.refs | ({REF_W{alloc_winner[p]}} & alloc_refs[p]);
      request_slot.link    = request_slot.link | (alloc_winner[p] & alloc_link[p]);
    end
  end

  // The refill reads the head as it stands at issue. An operation one slot ahead that may move the
  // head has not reached its modify stage yet, so the refill waits one slot behind it.
  always_comb begin
    issue = '0;
    if (issue_slot && link_pending) begin
      issue.op      = OP_LINK;
      issue.address = op_read.operand;
      issue.operand = op_read.address;
    end else if (issue_slot && refill_wanted) begin
      if (!head_changer(op_read.op)) begin
        issue.op      = OP_REFILL;
        issue.address = head;
      end
    end else if (issue_request) begin
      issue = request_slot;
    end
  end

  // ==========================================================================
  // Pipeline registers
  // ==========================================================================

  logic [USED_W-1:0] link_data;
  logic [LINK_W-1:0] sram_data;

  logic slot_clock;
  logic turn_clock;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (issue_slot),
    .test_enable (scan_en),
    .gclk        (slot_clock)
  );

  clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (issue_request),
    .test_enable (scan_en),
    .gclk        (turn_clock)
  );

  always_ff @(posedge slot_clock or negedge rst_n) begin
    if (!rst_n) begin
      op_read   <= '0;
      op_modify <= '0;
    end else begin
      op_read   <= issue;
      op_modify <= op_read;
    end
  end

  always_ff @(posedge turn_clock or negedge rst_n) begin
    if (!rst_n) begin
      turn_mask <= '1;
    end else begin
      turn_mask <= chosen_turn;
    end
  end

  // Link memory output, captured bare. The zero bits above the count are not kept.
  always_ff @(posedge clk) begin
    link_data <= sram_data[USED_W-1:0];
  end

  // ==========================================================================
  // Modify stage (read cycles)
  // ==========================================================================

  logic                   write_valid;
  logic [CELL_W-1:0]      write_cell;
  logic [USED_W-1:0]      write_data;
  logic [USED_W-1:0]      write_mask;

  logic                   modify;
  logic [USED_W-1:0]      merged;
  logic [CELL_W-1:0]      merged_next;
  logic [REF_W-1:0]       merged_refs;
  logic [REF_W-1:0]       decremented;
  logic                   released;

  logic [NUM_PORTS-1:0][COUNT_W-1:0] chain_count;

  assign modify = init_done && !write_phase;

  // The previous operation writes one cycle after this one read, so its write register stands
  // in for the stale bits of the same cell
  always_comb begin
    merged = link_data;
    if (write_valid && (write_cell == op_modify.address)) begin
      merged = (write_data & write_mask) | (link_data & ~write_mask);
    end
    merged_next = merged[NEXT_LSB +: CELL_W];
    merged_refs = merged[REFS_LSB +: REF_W];
    decremented = merged_refs - 1'b1;
    released    = (op_modify.op == OP_DECREMENT) && (decremented == '0);
  end

  // Operations that move the head, and the free-list state they load
  logic head_load;
  logic count_load;
  logic spare_load;
  logic write_clock;
  logic head_clock;
  logic count_clock;
  logic spare_clock;

  assign head_load  = modify && ((op_modify.op == OP_REFILL) || (op_modify.op == OP_FREE) ||
                                 ((op_modify.op == OP_DECREMENT) && released));
  assign count_load = !init_done || head_load;
  assign spare_load = modify && (op_modify.op == OP_REFILL);

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (modify),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clock)
  );

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  // Write register of the link memory
  always_ff @(posedge write_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_cell  <= '0;
      write_data  <= '0;
      write_mask  <= '0;
    end else begin
      write_valid <= 1'b0;
      write_cell  <= op_modify.address;
      write_data  <= '0;
      write_mask  <= '0;

      case (op_modify.op)
        OP_ALLOC: begin
          write_valid <= 1'b1;
          write_data  <= USED_W'(op_modify.refs) << REFS_LSB;
          write_mask  <= REFS_MASK;
        end

        OP_LINK: begin
          write_valid <= 1'b1;
          write_data  <= USED_W'(op_modify.operand) << NEXT_LSB;
          write_mask  <= NEXT_MASK;
        end

        // Splice: last.next = head, head = first
        OP_FREE: begin
          write_valid <= 1'b1;
          write_data  <= USED_W'(head) << NEXT_LSB;
          write_mask  <= NEXT_MASK;
        end

        // Push at zero writes the whole word
        OP_DECREMENT: begin
          write_valid <= 1'b1;
          if (released) begin
            write_data <= USED_W'(head) << NEXT_LSB;
            write_mask <= NEXT_MASK | REFS_MASK;
          end else begin
            write_data <= USED_W'(decremented) << REFS_LSB;
            write_mask <= REFS_MASK;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // Head of the free list
  always_ff @(posedge head_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      case (op_modify.op)
        OP_REFILL: head <= merged_next;
        OP_FREE:   head <= op_modify.operand;
        default:   head <= op_modify.address;
      endcase
    end
  end

  // Cells on the list, set to all cells during the initialisation
  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
    end else if (!init_done) begin
      list_count <= COUNT_W'(NUM_CELLS);
    end else begin
      case (op_modify.op)
        OP_REFILL: list_count <= list_count - 1'b1;
        OP_FREE:   list_count <= list_count + chain_count[op_modify.port];
        default:   list_count <= list_count + 1'b1;
      endcase
    end
  end

  always_ff @(posedge spare_clock or negedge rst_n) begin
    if (!rst_n) begin
      spare_cell <= '0;
    end else begin
      spare_cell <= op_modify.address;
    end
  end

  // Spare cell and refill state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      refill_busy <= 1'b0;
    end else if (modify) begin
      if (op_modify.op == OP_REFILL) begin
        spare_valid <= 1'b1;
        refill_busy <= 1'b0;
      end
    end else if (issue_slot) begin
      if (issue.op == OP_ALLOC) begin
        spare_valid <= 1'b0;
      end
      if (issue.op == OP_REFILL) begin
        refill_busy <= 1'b1;
      end
    end
  end

  // Cells allocated to each port's frame so far
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_chain
    logic               chain_clock;
    logic [COUNT_W-1:0] count;

    clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (modify && (op_modify.port == PORT_W'(p)) &&
                    ((op_modify.op == OP_ALLOC) || (op_modify.op == OP_FREE))),
      .test_enable (scan_en),
      .gclk        (chain_clock)
    );

    always_ff @(posedge chain_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (op_modify.op == OP_FREE) begin
        count <= '0;
      end else if (op_modify.link) begin
        count <= count + 1'b1;
      end else begin
        count <= COUNT_W'(1);
      end
    end

    assign chain_count[p] = count;
  end

  // ==========================================================================
  // Answers
  // ==========================================================================

  logic [NUM_PORTS-1:0] modify_port;

  always_comb begin
    modify_port = '0;
    modify_port[op_modify.port] = modify;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_grant <= '0;
      alloc_fail  <= '0;
      free_ack    <= '0;
      bm_ack      <= '0;
    end else begin
      alloc_grant <= (op_modify.op == OP_ALLOC) ? modify_port : '0;
      alloc_fail  <= (op_modify.op == OP_FAIL) ? modify_port : '0;
      free_ack    <= (op_modify.op == OP_FREE) ? modify_port : '0;
      bm_ack      <= ((op_modify.op == OP_READ_NEXT) || (op_modify.op == OP_DECREMENT)) ?
                     modify_port : '0;
    end
  end

  // Answer fields
  logic cell_clock;
  logic next_clock;

  clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (modify && (op_modify.op == OP_ALLOC)),
    .test_enable (scan_en),
    .gclk        (cell_clock)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (modify && (op_modify.op == OP_READ_NEXT)),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  always_ff @(posedge cell_clock or negedge rst_n) begin
    if (!rst_n) begin
      alloc_cell <= '0;
    end else begin
      alloc_cell <= op_modify.address;
    end
  end

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      bm_next <= '0;
    end else begin
      bm_next <= merged_next;
    end
  end

  // A requester stays masked from its issue until the cycle in which its answer is seen, because
  // its request is still raised in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_busy <= '0;
      free_busy  <= '0;
      bm_busy    <= '0;
    end else begin
      alloc_busy <= (alloc_busy & ~alloc_grant & ~alloc_fail) |
                    (issue_request ? chosen[NUM_PORTS-1:0] : '0);
      free_busy  <= (free_busy & ~free_ack) |
                    (issue_request ? chosen[2*NUM_PORTS-1:NUM_PORTS] : '0);
      bm_busy    <= (bm_busy & ~bm_ack) |
                    (issue_request ? chosen[REQUESTERS-1:2*NUM_PORTS] : '0);
    end
  end

  // Free cells
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_cells <= '0;
    end else begin
      free_cells <= list_count + COUNT_W'(spare_valid);
    end
  end

  // ==========================================================================
  // Link memory pins
  // ==========================================================================

  logic              sram_enable;
  logic              sram_write;
  logic [CELL_W-1:0] sram_addr;
  logic [LINK_W-1:0] sram_write_data;
  logic [LINK_W-1:0] sram_mask;

  function automatic logic reads_memory(input op_t op);
    return (op == OP_REFILL) || (op == OP_READ_NEXT) || (op == OP_DECREMENT);
  endfunction

  always_comb begin
    if (!init_done) begin
      sram_enable     = 1'b1;
      sram_write      = 1'b1;
      sram_addr       = init_count[CELL_W-1:0];
      sram_write_data = LINK_W'(init_count[CELL_W-1:0] + 1'b1);
      sram_mask       = '1;
    end else if (write_phase) begin
      sram_enable     = write_valid;
      sram_write      = 1'b1;
      sram_addr       = write_cell;
      sram_write_data = LINK_W'(write_data);
      sram_mask       = LINK_W'(write_mask);
    end else begin
      sram_enable     = reads_memory(op_read.op);
      sram_write      = 1'b0;
      sram_addr       = op_read.address;
      sram_write_data = LINK_W'(write_data);
      sram_mask       = LINK_W'(write_mask);
    end
  end

  sram_1p #(
    .WORDS (NUM_CELLS),
    .BITS  (LINK_W)
  ) u_cell_link (
    .clk   (clk),
    .en    (sram_enable),
    .we    (sram_write),
    .addr  (sram_addr),
    .wdata (sram_write_data),
    .wmask (sram_mask),
    .rdata (sram_data)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  // Refcount underflow
  a_no_underflow : assert property (@(posedge clk) disable iff (!rst_n)
    (modify && (op_modify.op == OP_DECREMENT)) |-> (merged_refs != '0));

  // The refill pops the head it read
  a_refill_head : assert property (@(posedge clk) disable iff (!rst_n)
    (modify && (op_modify.op == OP_REFILL)) |-> (op_modify.address == head));

  a_count_range : assert property (@(posedge clk) disable iff (!rst_n)
    (list_count + COUNT_W'(spare_valid)) <= COUNT_W'(NUM_CELLS));

  // A splice frees the chain that its port allocated last
  logic [NUM_PORTS-1:0][CELL_W-1:0] chain_first;
  logic [NUM_PORTS-1:0][CELL_W-1:0] chain_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_first <= '0;
      chain_last  <= '0;
    end else if (modify && (op_modify.op == OP_ALLOC)) begin
      chain_last[op_modify.port] <= op_modify.address;
      if (!op_modify.link) begin
        chain_first[op_modify.port] <= op_modify.address;
      end
    end
  end

  a_splice_chain : assert property (@(posedge clk) disable iff (!rst_n)
    (modify && (op_modify.op == OP_FREE)) |->
      (chain_count[op_modify.port] != '0) &&
      (op_modify.operand == chain_first[op_modify.port]) &&
      (op_modify.address == chain_last[op_modify.port]));

  // A request waits for at most 23 other grants, and a grant with its link write, refill and
  // held slot takes at most four slots of two cycles
  localparam int WAIT_LIMIT = 2 * 4 * REQUESTERS + 8;

  logic [REQUESTERS-1:0][7:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if (!pending[i] || !init_done || (issue_request && chosen[i])) begin
          wait_count[i] <= '0;
        end else begin
          wait_count[i] <= wait_count[i] + 8'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_wait_property
    a_wait_bound : assert property (@(posedge clk) disable iff (!rst_n)
      wait_count[i] < 8'(WAIT_LIMIT));
  end

endmodule
