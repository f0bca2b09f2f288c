// ============================================================================
// port_egress.sv   Egress copy walker, staging and MAC feed
// ============================================================================

module port_egress
  import sangay_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_reset,

  input  logic              copy_valid,
  input  logic [CELL_W-1:0] copy_first,
  input  logic [LEN_W-1:0]  copy_length,
  input  logic              copy_drain,
  output logic              copy_ready,
  output logic              copy_done,
  output logic              idle,

  output logic              bm_req,
  output logic              bm_op,
  output logic [CELL_W-1:0] bm_cell,
  input  logic              bm_ack,
  input  logic [CELL_W-1:0] bm_next,

  output logic              rd_req,
  output logic [1:0]        rd_bank,
  output logic [ROW_W-1:0]  rd_row,
  output logic              rd_prio,
  input  logic              rd_ready,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data,

  output logic              tx_valid,
  output logic [7:0]        tx_data,
  output logic              tx_last,
  input  logic              tx_ready,

  output logic              lat_valid,
  output logic [7:0]        lat_cycles,
  output logic              ev_tx
);

  // Staging words, counted from the read request to the last byte sent
  localparam int DEPTH      = 2;
  localparam int POINTER_W  = $clog2(DEPTH);
  localparam int COUNT_W    = $clog2(DEPTH + 1);
  localparam int CELLS_W    = LEN_W - 6;
  localparam logic BM_READ_NEXT = 1'b0;
  localparam logic BM_DECREMENT = 1'b1;

  // ==========================================================================
  // Port reset
  // ==========================================================================

  // The port reset comes from one register across the chip, so it is taken
  // into a local register first and acts here one cycle later. The MAC
  // already refuses bytes in that cycle, and no copy is released to the
  // port within two cycles of the reset's end.
  logic reset_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held <= 1'b0;
    end else begin
      reset_held <= port_reset;
    end
  end

  // ==========================================================================
  // Copy slots
  // ==========================================================================

  logic [1:0][CELL_W-1:0] slot_first;
  logic [1:0][LEN_W-1:0]  slot_length;
  logic [1:0]             slot_drain;
  logic [1:0]             copy_count;
  logic [1:0]             count_next;
  logic                   copy_write;
  logic                   copy_read;
  logic                   oldest_walked;
  logic                   accept;
  logic                   release_copy;

  assign accept     = copy_valid && copy_ready;
  assign count_next = copy_count + {1'b0, accept} - {1'b0, release_copy};

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic              load_clock;
    logic [CELL_W-1:0] first;
    logic [LEN_W-1:0]  length;
    logic              drain;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (accept && (copy_write == 1'(i))),
      .test_enable (scan_en),
      .gclk        (load_clock)
    );

    always_ff @(posedge load_clock) begin
      first  <= copy_first;
      length <= copy_length;
      drain  <= copy_drain;
    end

    assign slot_first[i]  = first;
    assign slot_length[i] = length;
    assign slot_drain[i]  = drain;
  end

  // A copy is held from its acceptance to the decrement of its last cell. copy_ready is loaded
  // from the next count, so other units see a register and the same cycle timing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_count <= '0;
      copy_ready <= 1'b1;
      copy_write <= 1'b0;
      copy_read  <= 1'b0;
    end else begin
      copy_count <= count_next;
      copy_ready <= (count_next != 2'd2);
      if (accept) begin
        copy_write <= !copy_write;
      end
      if (release_copy) begin
        copy_read <= !copy_read;
      end
    end
  end

  // ==========================================================================
  // Cell walker
  // ==========================================================================

  logic               walk_active;
  logic [CELL_W-1:0]  walk_cell;
  logic [CELLS_W-1:0] walk_cells_left;
  logic [2:0]         walk_last_words;
  logic [2:0]         walk_last_bytes;
  logic               walk_drain;
  logic [3:0]         walk_word;
  logic [CELL_W-1:0]  next_cell;
  logic               next_valid;

  logic               decrement_pending;
  logic [CELL_W-1:0]  decrement_cell;
  logic               decrement_final;
  logic [COUNT_W-1:0] decrement_wait;

  logic               load_copy;
  logic               load_slot;
  logic [LEN_W-1:0]   load_offset;
  logic               last_cell;
  logic [3:0]         cell_words;
  logic               cell_issued;
  logic               drain_mode;
  logic               advance;
  logic               walk_step;
  logic               next_load;

  logic [COUNT_W-1:0] inflight;
  logic [COUNT_W-1:0] inflight_next;
  logic [COUNT_W-1:0] staged;
  logic [COUNT_W-1:0] staged_next;
  logic               load_read;
  logic               capture;

  // Offset of the last byte gives the cell count and the size of the last cell and word
  assign load_copy   = !walk_active && (copy_count > {1'b0, oldest_walked});
  assign load_slot   = copy_read ^ oldest_walked;
  assign load_offset = slot_length[load_slot] - 1'b1;

  assign last_cell   = (walk_cells_left == '0);
  assign cell_words  = last_cell ? ({1'b0, walk_last_words} + 4'd1) : 4'd8;
  assign cell_issued = (walk_word == cell_words);
  assign drain_mode  = walk_drain || reset_held;

  // Only one cell waits for its decrement, so the walker is at most one cell ahead
  assign advance = walk_active && !decrement_pending && (drain_mode || cell_issued) &&
                   (last_cell || next_valid);

  assign walk_step = load_copy || (advance && !last_cell);
  assign next_load = bm_req && bm_ack && (bm_op == BM_READ_NEXT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active   <= 1'b0;
      walk_word     <= '0;
      next_valid    <= 1'b0;
      oldest_walked <= 1'b0;
    end else begin
      if (load_copy) begin
        walk_active <= 1'b1;
        walk_word   <= '0;
        next_valid  <= 1'b0;
      end else if (advance && last_cell) begin
        walk_active <= 1'b0;
      end else if (advance) begin
        walk_word   <= '0;
        next_valid  <= 1'b0;
      end else if (load_read) begin
        walk_word   <= walk_word + 4'd1;
      end

      if (next_load) begin
        next_valid <= 1'b1;
      end

      if (advance && last_cell) begin
        oldest_walked <= 1'b1;
      end else if (release_copy) begin
        oldest_walked <= 1'b0;
      end
    end
  end

  // Copy fields
  logic copy_clock;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load_copy),
    .test_enable (scan_en),
    .gclk        (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_last_words <= '0;
      walk_last_bytes <= '0;
      walk_drain      <= 1'b0;
    end else begin
      walk_last_words <= load_offset[5:3];
      walk_last_bytes <= load_offset[2:0];
      walk_drain      <= slot_drain[load_slot];
    end
  end

  // Current cell
  logic step_clock;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (walk_step),
    .test_enable (scan_en),
    .gclk        (step_clock)
  );

  always_ff @(posedge step_clock or negedge rst_n) begin
    if (!rst_n) begin
      walk_cell       <= '0;
      walk_cells_left <= '0;
    end else if (load_copy) begin
      walk_cell       <= slot_first[load_slot];
      walk_cells_left <= load_offset[LEN_W-1:6];
    end else begin
      walk_cell       <= next_cell;
      walk_cells_left <= walk_cells_left - 1'b1;
    end
  end

  // Next cell of the chain
  logic next_clock;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gclk        (next_clock)
  );

  always_ff @(posedge next_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_cell <= '0;
    end else begin
      next_cell <= bm_next;
    end
  end

  // A cell is decremented only after its last read has come back, because a freed cell may be
  // written again at once. A drain uses none of the data, so its decrement goes at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement_pending <= 1'b0;
      decrement_wait    <= '0;
    end else begin
      if (advance) begin
        decrement_pending <= 1'b1;
        decrement_wait    <= drain_mode ? '0 : (inflight - COUNT_W'(capture));
      end else begin
        if (bm_req && bm_ack && (bm_op == BM_DECREMENT)) begin
          decrement_pending <= 1'b0;
        end
        if (capture && (decrement_wait != '0)) begin
          decrement_wait <= decrement_wait - 1'b1;
        end
      end
    end
  end

  // Cell to decrement
  logic decrement_clock;

  clock_gate u_decrement_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (decrement_clock)
  );

  always_ff @(posedge decrement_clock or negedge rst_n) begin
    if (!rst_n) begin
      decrement_cell  <= '0;
      decrement_final <= 1'b0;
    end else begin
      decrement_cell  <= walk_cell;
      decrement_final <= last_cell;
    end
  end

  assign release_copy = bm_req && bm_ack && (bm_op == BM_DECREMENT) && decrement_final;

  // ==========================================================================
  // Buffer manager requests
  // ==========================================================================

  logic bm_answered;
  logic start_decrement;
  logic start_read_next;
  logic request_load;
  logic bm_req_next;

  // The next request is raised in the cycle of the answer, without the
  // operation just answered. The buffer manager registers the request and
  // masks it in the cycle after the answer.
  assign bm_answered     = bm_req && bm_ack;
  assign start_decrement = decrement_pending && ((decrement_wait == '0) || reset_held) &&
                           !(bm_answered && (bm_op == BM_DECREMENT));
  assign start_read_next = walk_active && !last_cell && !next_valid &&
                           !(bm_answered && (bm_op == BM_READ_NEXT));
  assign request_load    = (!bm_req || bm_ack) && (start_decrement || start_read_next);
  assign bm_req_next     = (bm_req && !bm_ack) || request_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_req <= 1'b0;
    end else begin
      bm_req <= bm_req_next;
    end
  end

  // Request fields
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      bm_op   <= BM_READ_NEXT;
      bm_cell <= '0;
    end else if (start_decrement) begin
      bm_op   <= BM_DECREMENT;
      bm_cell <= decrement_cell;
    end else begin
      bm_op   <= BM_READ_NEXT;
      bm_cell <= walk_cell;
    end
  end

  // ==========================================================================
  // Read requests (edge 0)
  // ==========================================================================

  logic       want_read;
  logic       word_last;
  logic [2:0] word_bytes;

  assign want_read  = walk_active && !drain_mode && !cell_issued &&
                      (({1'b0, inflight} + {1'b0, staged}) < (COUNT_W+1)'(DEPTH));
  assign load_read  = want_read && (!rd_req || rd_ready);
  assign word_last  = last_cell && (walk_word[2:0] == walk_last_words);
  assign word_bytes = word_last ? walk_last_bytes : 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
    end else if (load_read) begin
      rd_req <= 1'b1;
    end else if (rd_ready) begin
      rd_req <= 1'b0;
    end
  end

  // Read address
  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (load_read),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      rd_bank <= '0;
      rd_row  <= '0;
    end else begin
      rd_bank <= walk_cell[1:0];
      rd_row  <= {walk_cell[CELL_W-1:2], walk_word[2:0]};
    end
  end

  // Raised while the staging holds one word or less
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_prio <= 1'b0;
    end else begin
      rd_prio <= (staged <= COUNT_W'(1));
    end
  end

  // ==========================================================================
  // Read tracking and latency monitor
  // ==========================================================================

  // Reads return in order at a fixed latency after their grant, so a queue of tags matches them
  logic [DEPTH-1:0][7:0] track_age;
  logic [DEPTH-1:0]      track_last;
  logic [DEPTH-1:0][2:0] track_bytes;
  logic [POINTER_W-1:0]  track_write;
  logic [POINTER_W-1:0]  track_read;

  assign capture       = rd_valid;
  assign inflight_next = inflight + COUNT_W'(load_read) - COUNT_W'(capture);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_age   <= '0;
      track_last  <= '0;
      track_bytes <= '0;
      track_write <= '0;
      track_read  <= '0;
      inflight    <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (track_age[i] != 8'hFF) begin
          track_age[i] <= track_age[i] + 8'd1;
        end
      end
      if (load_read) begin
        track_age[track_write]   <= 8'd0;
        track_last[track_write]  <= word_last;
        track_bytes[track_write] <= word_bytes;
        track_write              <= track_write + 1'b1;
      end
      if (capture) begin
        track_read <= track_read + 1'b1;
      end
      inflight <= inflight_next;
    end
  end

  // Cycles from the request register to the staging capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
    end else begin
      lat_valid <= capture;
    end
  end

  logic latency_clock;

  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      lat_cycles <= '0;
    end else begin
      lat_cycles <= (track_age[track_read] == 8'hFF) ? 8'hFF : (track_age[track_read] + 8'd1);
    end
  end

  // ==========================================================================
  // Staging (edge 5)
  // ==========================================================================

  logic [DEPTH-1:0][63:0] stage_data;
  logic [DEPTH-1:0]       stage_last;
  logic [DEPTH-1:0][2:0]  stage_bytes;
  logic [POINTER_W-1:0]   stage_write;
  logic [POINTER_W-1:0]   stage_read;
  logic [2:0]             byte_index;
  logic                   send;
  logic                   end_of_word;
  logic                   pop;
  logic                   keep;
  logic                   spare_valid;

  // Words of a port in reset are dropped
  assign keep = capture && !reset_held;

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic        load_clock;
    logic [63:0] data;
    logic        last;
    logic [2:0]  bytes;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (keep && (stage_write == POINTER_W'(i))),
      .test_enable (scan_en),
      .gclk        (load_clock)
    );

    always_ff @(posedge load_clock) begin
      data  <= rd_data;
      last  <= track_last[track_read];
      bytes <= track_bytes[track_read];
    end

    assign stage_data[i]  = data;
    assign stage_last[i]  = last;
    assign stage_bytes[i] = bytes;
  end

  assign send        = !reset_held && (staged != '0) && !spare_valid;
  assign end_of_word = (byte_index == stage_bytes[stage_read]);
  assign pop         = send && end_of_word;
  assign staged_next = reset_held ? '0 : (staged + COUNT_W'(keep) - COUNT_W'(pop));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read  <= '0;
      byte_index  <= '0;
    end else if (reset_held) begin
      stage_read  <= stage_write;
      byte_index  <= '0;
    end else begin
      if (keep) begin
        stage_write <= stage_write + 1'b1;
      end
      if (pop) begin
        stage_read <= stage_read + 1'b1;
        byte_index <= '0;
      end else if (send) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      staged <= staged_next;
    end
  end

  // ==========================================================================
  // MAC transmit register
  // ==========================================================================

  // The MAC's ready follows the port reset, so it only steers the transmit
  // register and a spare byte register. The staging sends whenever the
  // spare is empty, which keeps one byte per cycle.
  logic [7:0] spare_data;
  logic       spare_last;
  logic [7:0] send_data;
  logic       send_last;
  logic       tx_free;
  logic       tx_load;
  logic       spare_load;
  logic       tx_valid_next;
  logic       spare_valid_next;

  assign send_data  = stage_data[stage_read][byte_index*8 +: 8];
  assign send_last  = stage_last[stage_read] && end_of_word;
  assign tx_free    = !tx_valid || tx_ready;
  assign tx_load    = tx_free && (spare_valid || send);
  assign spare_load = send && !tx_free;

  always_comb begin
    if (reset_held) begin
      tx_valid_next    = 1'b0;
      spare_valid_next = 1'b0;
    end else if (tx_free) begin
      tx_valid_next    = spare_valid || send;
      spare_valid_next = 1'b0;
    end else begin
      tx_valid_next    = 1'b1;
      spare_valid_next = spare_valid || send;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tx_valid    <= tx_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Byte to the MAC
  logic byte_clock;
  logic spare_clock;

  clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (tx_load),
    .test_enable (scan_en),
    .gclk        (byte_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  always_ff @(posedge byte_clock or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_last <= 1'b0;
    end else if (spare_valid) begin
      tx_data <= spare_data;
      tx_last <= spare_last;
    end else begin
      tx_data <= send_data;
      tx_last <= send_last;
    end
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= send_data;
    spare_last <= send_last;
  end

  // Copy sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_done <= 1'b0;
      ev_tx     <= 1'b0;
    end else begin
      copy_done <= tx_valid && tx_ready && tx_last;
      ev_tx     <= tx_valid && tx_ready && tx_last;
    end
  end

  // Idle, loaded from the next state of every part of the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (count_next == '0) && (inflight_next == '0) && (staged_next == '0) &&
              !tx_valid_next && !spare_valid_next && !bm_req_next;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  a_length : assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> (copy_length != '0));

  a_return_expected : assert property (@(posedge clk) disable iff (!rst_n)
    rd_valid |-> (inflight != '0));

  a_answer_expected : assert property (@(posedge clk) disable iff (!rst_n)
    bm_ack |-> bm_req);

  a_staging_room : assert property (@(posedge clk) disable iff (!rst_n)
    ({1'b0, inflight} + {1'b0, staged}) <= (COUNT_W+1)'(DEPTH));

endmodule
