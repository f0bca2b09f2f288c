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
  // Copy slots
  // ==========================================================================

  logic [1:0][CELL_W-1:0] slot_first;
  logic [1:0][LEN_W-1:0]  slot_length;
  logic [1:0]             slot_drain;
  logic [1:0]             copy_count;
  logic                   copy_write;
  logic                   copy_read;
  logic                   oldest_walked;
  logic                   accept;
  logic                   release_copy;

  assign copy_ready = (copy_count != 2'd2);
  assign accept     = copy_valid && copy_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_first[copy_write]  <= copy_first;
      slot_length[copy_write] <= copy_length;
      slot_drain[copy_write]  <= copy_drain;
    end
  end

  // A copy is held from its acceptance to the decrement of its last cell
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_count <= '0;
      copy_write <= 1'b0;
      copy_read  <= 1'b0;
    end else begin
      copy_count <= copy_count + {1'b0, accept} - {1'b0, release_copy};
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

  logic [COUNT_W-1:0] inflight;
  logic [COUNT_W-1:0] staged;
  logic               load_read;
  logic               capture;

  // Offset of the last byte gives the cell count and the size of the last cell and word
  assign load_copy   = !walk_active && (copy_count > {1'b0, oldest_walked});
  assign load_slot   = copy_read ^ oldest_walked;
  assign load_offset = slot_length[load_slot] - 1'b1;

  assign last_cell   = (walk_cells_left == '0);
  assign cell_words  = last_cell ? ({1'b0, walk_last_words} + 4'd1) : 4'd8;
  assign cell_issued = (walk_word == cell_words);
  assign drain_mode  = walk_drain || port_reset;

  // Only one cell waits for its decrement, so the walker is at most one cell ahead
  assign advance = walk_active && !decrement_pending && (drain_mode || cell_issued) &&
                   (last_cell || next_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active     <= 1'b0;
      walk_cell       <= '0;
      walk_cells_left <= '0;
      walk_last_words <= '0;
      walk_last_bytes <= '0;
      walk_drain      <= 1'b0;
      walk_word       <= '0;
      next_cell       <= '0;
      next_valid      <= 1'b0;
      oldest_walked   <= 1'b0;
    end else begin
      if (load_copy) begin
        walk_active     <= 1'b1;
        walk_cell       <= slot_first[load_slot];
        walk_cells_left <= load_offset[LEN_W-1:6];
        walk_last_words <= load_offset[5:3];
        walk_last_bytes <= load_offset[2:0];
        walk_drain      <= slot_drain[load_slot];
        walk_word       <= '0;
        next_valid      <= 1'b0;
      end else if (advance && last_cell) begin
        walk_active     <= 1'b0;
      end else if (advance) begin
        walk_cell       <= next_cell;
        walk_cells_left <= walk_cells_left - 1'b1;
        walk_word       <= '0;
        next_valid      <= 1'b0;
      end else if (load_read) begin
        walk_word       <= walk_word + 4'd1;
      end

      if (bm_req && bm_ack && (bm_op == BM_READ_NEXT)) begin
        next_cell  <= bm_next;
        next_valid <= 1'b1;
      end

      if (advance && last_cell) begin
        oldest_walked <= 1'b1;
      end else if (release_copy) begin
        oldest_walked <= 1'b0;
      end
    end
  end

  // A cell is decremented only after its last read has come back, because a freed cell may be
  // written again at once. A drain uses none of the data, so its decrement goes at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement_pending <= 1'b0;
      decrement_cell    <= '0;
      decrement_final   <= 1'b0;
      decrement_wait    <= '0;
    end else begin
      if (advance) begin
        decrement_pending <= 1'b1;
        decrement_cell    <= walk_cell;
        decrement_final   <= last_cell;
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

  assign release_copy = bm_req && bm_ack && (bm_op == BM_DECREMENT) && decrement_final;

  // ==========================================================================
  // Buffer manager requests
  // ==========================================================================

  logic start_decrement;
  logic start_read_next;

  assign start_decrement = decrement_pending && ((decrement_wait == '0) || port_reset);
  assign start_read_next = walk_active && !last_cell && !next_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_req  <= 1'b0;
      bm_op   <= BM_READ_NEXT;
      bm_cell <= '0;
    end else if (bm_req) begin
      if (bm_ack) begin
        bm_req <= 1'b0;
      end
    end else if (start_decrement) begin
      bm_req  <= 1'b1;
      bm_op   <= BM_DECREMENT;
      bm_cell <= decrement_cell;
    end else if (start_read_next) begin
      bm_req  <= 1'b1;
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
      rd_req  <= 1'b0;
      rd_bank <= '0;
      rd_row  <= '0;
    end else if (load_read) begin
      rd_req  <= 1'b1;
      rd_bank <= walk_cell[1:0];
      rd_row  <= {walk_cell[CELL_W-1:2], walk_word[2:0]};
    end else if (rd_ready) begin
      rd_req  <= 1'b0;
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

  assign capture = rd_valid;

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
      inflight <= inflight + COUNT_W'(load_read) - COUNT_W'(capture);
    end
  end

  // Cycles from the request register to the staging capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lat_valid  <= 1'b0;
      lat_cycles <= '0;
    end else begin
      lat_valid <= capture;
      if (capture) begin
        lat_cycles <= (track_age[track_read] == 8'hFF) ? 8'hFF : (track_age[track_read] + 8'd1);
      end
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

  // Words of a port in reset are dropped
  assign keep = capture && !port_reset;

  always_ff @(posedge clk) begin
    if (keep) begin
      stage_data[stage_write]  <= rd_data;
      stage_last[stage_write]  <= track_last[track_read];
      stage_bytes[stage_write] <= track_bytes[track_read];
    end
  end

  assign send        = !port_reset && (staged != '0) && (!tx_valid || tx_ready);
  assign end_of_word = (byte_index == stage_bytes[stage_read]);
  assign pop         = send && end_of_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write <= '0;
      stage_read  <= '0;
      staged      <= '0;
      byte_index  <= '0;
    end else if (port_reset) begin
      stage_read  <= stage_write;
      staged      <= '0;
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
      staged <= staged + COUNT_W'(keep) - COUNT_W'(pop);
    end
  end

  // ==========================================================================
  // MAC transmit register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
      tx_last  <= 1'b0;
    end else if (port_reset) begin
      tx_valid <= 1'b0;
    end else if (send) begin
      tx_valid <= 1'b1;
      tx_data  <= stage_data[stage_read][byte_index*8 +: 8];
      tx_last  <= stage_last[stage_read] && end_of_word;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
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

  assign idle = (copy_count == '0) && (inflight == '0) && (staged == '0) && !tx_valid &&
                !bm_req;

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
