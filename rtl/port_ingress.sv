// ============================================================================
// port_ingress.sv   Ingress parsing, staging and cell writes
// ============================================================================

module port_ingress
  import sangay_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_reset,
  input  logic                 port_enable,

  // MAC byte stream
  input  logic                 rx_valid,
  input  logic [7:0]           rx_data,
  input  logic                 rx_last,
  input  logic                 rx_error,
  output logic                 rx_ready,

  // Classifier
  output logic                 hdr_req,
  output logic                 hdr_tagged,
  output logic [11:0]          hdr_vid,
  output logic                 hdr_rtag,
  output logic [SEQ_W-1:0]     hdr_seq,
  input  logic                 hdr_done,
  input  logic                 hdr_accept,
  input  logic [NUM_PORTS-1:0] hdr_mask,
  input  logic [HANDLE_W-1:0]  hdr_handle,
  input  logic [TC_W-1:0]      hdr_tc,
  input  logic                 hdr_recover,

  // Sequence recovery
  output logic                 eof_req,
  output logic [HANDLE_W-1:0]  eof_handle,
  output logic [SEQ_W-1:0]     eof_seq,
  input  logic                 eof_done,
  input  logic                 eof_accept,
  input  logic                 eof_reason,

  // Buffer manager
  output logic                 alloc_req,
  output logic [REF_W-1:0]     alloc_refs,
  output logic                 alloc_link,
  output logic [CELL_W-1:0]    alloc_prev,
  input  logic                 alloc_grant,
  input  logic                 alloc_fail,
  input  logic [CELL_W-1:0]    alloc_cell,
  output logic                 free_req,
  output logic [CELL_W-1:0]    free_first,
  output logic [CELL_W-1:0]    free_last,
  input  logic                 free_ack,

  // Crossbar
  output logic                 wr_req,
  output logic [1:0]           wr_bank,
  output logic [ROW_W-1:0]     wr_row,
  output logic [63:0]          wr_data,
  output logic                 wr_prio,
  input  logic                 wr_ready,

  // Queue manager
  output logic                 link_req,
  output logic                 link_drop,
  output logic [NUM_PORTS-1:0] link_mask,
  output logic [TC_W-1:0]      link_tc,
  output logic [CELL_W-1:0]    link_first,
  output logic [LEN_W-1:0]     link_length,
  input  logic                 link_ack,

  // Events
  output logic                 ev_rx_good,
  output logic                 ev_rx_bad,
  output logic                 ev_drop_dup,
  output logic                 ev_drop_rogue,
  output logic                 ev_drop_nobuf
);

  // ==========================================================================
  // Port controls and received byte
  // ==========================================================================

  // The port controls come from one register each across the chip, so they
  // are taken into local registers first. Reset and enable act one cycle
  // later here, while the MAC already holds its byte stream.
  logic       reset_held;
  logic       enable_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_held  <= 1'b0;
      enable_held <= 1'b0;
    end else begin
      reset_held  <= port_reset;
      enable_held <= port_enable;
    end
  end

  // Each byte from the MAC is registered before it is parsed, so that the
  // MAC's valid, which follows the port reset, ends at a register. One byte
  // every two cycles is four times the line rate. No byte is taken while
  // the local reset is still held.
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_last;
  logic       in_error;
  logic       in_load;
  logic       take;

  assign rx_ready = !in_valid && !reset_held;
  assign in_load  = rx_valid && rx_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (reset_held) begin
      in_valid <= 1'b0;
    end else if (in_load) begin
      in_valid <= 1'b1;
    end else if (take) begin
      in_valid <= 1'b0;
    end
  end

  logic in_clock;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gclk        (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data  <= rx_data;
    in_last  <= rx_last;
    in_error <= rx_error;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_RECEIVE,
    FRAME_SKIP,
    FRAME_CLOSE,
    FRAME_EOF,
    FRAME_FREE,
    FRAME_LINK
  } frame_state_t;

  localparam int STAGING_WORDS = 4;

  frame_state_t      state;
  frame_state_t      state_next;
  frame_state_t      close_next;

  logic [LEN_W-1:0]  byte_count;
  logic              too_long;
  logic              ended;
  logic              error_seen;
  logic              aborted;
  logic              skip_rest;
  logic              accepted;
  logic              rejected;
  logic              recover;
  logic              no_cell;

  logic [2:0]        held;
  logic [1:0]        fill_entry;
  logic [1:0]        read_entry;
  logic [7:0]        send_word;
  logic [4:0]        cells_granted;
  logic [CELL_W-1:0] last_cell;
  logic [CELL_W-1:0] previous_cell;
  logic              xb_pending;

  // ==========================================================================
  // Byte acceptance
  // ==========================================================================

  logic       abort_now;
  logic       frame_bad;
  logic       mac_good;
  logic       store_ok;
  logic       keep_bytes;
  logic       at_limit;
  logic       room;
  logic [2:0] lane;
  logic       byte_ready;
  logic       start;
  logic       frame_byte;
  logic       store_byte;

  assign lane       = byte_count[2:0];
  assign abort_now  = (state == FRAME_RECEIVE || state == FRAME_CLOSE) && (reset_held || !enable_held);
  assign mac_good   = !error_seen && !too_long && byte_count >= LEN_W'(FRAME_MIN);
  assign frame_bad  = too_long || no_cell || aborted || (ended && !mac_good);
  assign store_ok   = accepted && !frame_bad;
  assign keep_bytes = !rejected && !no_cell && !too_long;
  assign at_limit   = byte_count == LEN_W'(FRAME_MAX);
  assign room       = lane != 3'd0 || held != 3'(STAGING_WORDS);

  always_comb begin
    case (state)
      FRAME_IDLE:    byte_ready = 1'b1;
      FRAME_RECEIVE: byte_ready = !abort_now && (!keep_bytes || at_limit || room);
      FRAME_SKIP:    byte_ready = 1'b1;
      default:       byte_ready = 1'b0;
    endcase
  end

  assign take       = in_valid && byte_ready;
  assign start      = take && state == FRAME_IDLE && enable_held && !reset_held;
  assign frame_byte = start || (take && state == FRAME_RECEIVE);
  assign store_byte = frame_byte && keep_bytes && !at_limit;

  // ==========================================================================
  // Cell and word readiness
  // ==========================================================================

  logic              partial;
  logic              words_ready;
  logic              cell_ready;
  logic [CELL_W-1:0] send_cell;
  logic              send;
  logic              new_entry;
  logic              need_cell;
  logic              alloc_start;

  assign partial     = state == FRAME_RECEIVE && lane != 3'd0;
  assign words_ready = held > 3'(partial);
  assign cell_ready  = cells_granted > send_word[7:3];
  assign send_cell   = (cells_granted == send_word[7:3] + 5'd1) ? last_cell : previous_cell;
  assign send        = store_ok && (state == FRAME_RECEIVE || state == FRAME_CLOSE) && words_ready && cell_ready && (!wr_req || wr_ready);
  assign new_entry   = store_byte && lane == 3'd0;

  assign need_cell   = byte_count > {cells_granted, 6'd0};
  assign alloc_start = store_ok && (state == FRAME_RECEIVE || state == FRAME_CLOSE) && need_cell && !alloc_req;

  // ==========================================================================
  // Frame end
  // ==========================================================================

  logic close_ready;
  logic finish;
  logic flush;

  assign close_ready = state == FRAME_CLOSE && !hdr_req && !alloc_req && !wr_req && !xb_pending && (!store_ok || held == 3'd0);
  assign finish      = (close_ready && !accepted) || (state == FRAME_LINK && link_ack);
  assign flush       = finish || abort_now || (hdr_req && hdr_done && !hdr_accept) || (alloc_req && alloc_fail);

  always_comb begin
    if (!accepted) begin
      close_next = skip_rest ? FRAME_SKIP : FRAME_IDLE;
    end else if (frame_bad) begin
      close_next = (cells_granted != 5'd0) ? FRAME_FREE : FRAME_LINK;
    end else if (recover) begin
      close_next = FRAME_EOF;
    end else begin
      close_next = FRAME_LINK;
    end
  end

  always_comb begin
    state_next = state;
    case (state)
      FRAME_IDLE: begin
        if (start) begin
          state_next = in_last ? FRAME_CLOSE : FRAME_RECEIVE;
        end else if (take && !reset_held && !in_last) begin
          state_next = FRAME_SKIP;
        end
      end
      FRAME_RECEIVE: begin
        if (abort_now || (take && in_last)) begin
          state_next = FRAME_CLOSE;
        end
      end
      FRAME_SKIP: begin
        if (reset_held || (take && in_last)) begin
          state_next = FRAME_IDLE;
        end
      end
      FRAME_CLOSE: begin
        if (close_ready) begin
          state_next = close_next;
        end
      end
      FRAME_EOF: begin
        if (eof_done) begin
          state_next = eof_accept ? FRAME_LINK : FRAME_FREE;
        end
      end
      FRAME_FREE: begin
        if (free_ack) begin
          state_next = FRAME_LINK;
        end
      end
      FRAME_LINK: begin
        if (link_ack) begin
          state_next = skip_rest ? FRAME_SKIP : FRAME_IDLE;
        end
      end
      default: begin
        state_next = FRAME_IDLE;
      end
    endcase
  end

  // The requests to the central units are registers of their own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= FRAME_IDLE;
      eof_req  <= 1'b0;
      free_req <= 1'b0;
      link_req <= 1'b0;
    end else begin
      state    <= state_next;
      eof_req  <= state_next == FRAME_EOF;
      free_req <= state_next == FRAME_FREE;
      link_req <= state_next == FRAME_LINK;
    end
  end

  // ==========================================================================
  // Frame flags
  // ==========================================================================

  // A port reset also restarts the MAC on a frame boundary, so only a frame
  // cut by port_enable leaves bytes to skip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      too_long   <= 1'b0;
      ended      <= 1'b0;
      error_seen <= 1'b0;
      aborted    <= 1'b0;
      skip_rest  <= 1'b0;
      accepted   <= 1'b0;
      rejected   <= 1'b0;
      no_cell    <= 1'b0;
      link_drop  <= 1'b0;
    end else if (finish) begin
      too_long   <= 1'b0;
      ended      <= 1'b0;
      error_seen <= 1'b0;
      aborted    <= 1'b0;
      skip_rest  <= 1'b0;
      accepted   <= 1'b0;
      rejected   <= 1'b0;
      no_cell    <= 1'b0;
      link_drop  <= 1'b0;
    end else begin
      if (frame_byte && at_limit) begin
        too_long <= 1'b1;
      end
      if (frame_byte && in_last) begin
        ended      <= 1'b1;
        error_seen <= in_error;
      end

      if (abort_now) begin
        aborted <= 1'b1;
      end
      if (abort_now && state == FRAME_RECEIVE) begin
        skip_rest <= !reset_held;
      end else if (reset_held) begin
        skip_rest <= 1'b0;
      end

      if (hdr_req && hdr_done && hdr_accept) begin
        accepted <= 1'b1;
      end
      if (hdr_req && hdr_done && !hdr_accept) begin
        rejected <= 1'b1;
      end
      if (alloc_req && alloc_fail) begin
        no_cell <= 1'b1;
      end

      if (state == FRAME_CLOSE && close_ready && close_next == FRAME_LINK) begin
        link_drop <= frame_bad;
      end
      if (state == FRAME_FREE) begin
        link_drop <= 1'b1;
      end
    end
  end

  // Byte count
  logic count_clock;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (finish || (frame_byte && !at_limit)),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= '0;
    end else if (finish) begin
      byte_count <= '0;
    end else begin
      byte_count <= byte_count + LEN_W'(1);
    end
  end

  // ==========================================================================
  // Header parsing
  // ==========================================================================

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] TYPE_RTAG = 16'hF1C1;

  logic [7:0]  previous_byte;
  logic [15:0] field;
  logic        parse_byte;
  logic        header_ready;

  assign field      = {previous_byte, in_data};
  assign parse_byte = frame_byte && !at_limit;

  always_comb begin
    header_ready = 1'b0;
    if (parse_byte) begin
      case (byte_count)
        LEN_W'(13): header_ready = field != TPID_VLAN && field != TYPE_RTAG;
        LEN_W'(17): header_ready = hdr_tagged ? field != TYPE_RTAG : hdr_rtag;
        LEN_W'(21): header_ready = hdr_tagged && hdr_rtag;
        default:    header_ready = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_req    <= 1'b0;
      hdr_tagged <= 1'b0;
      hdr_rtag   <= 1'b0;
    end else if (finish) begin
      hdr_req    <= 1'b0;
      hdr_tagged <= 1'b0;
      hdr_rtag   <= 1'b0;
    end else begin
      if (header_ready && !in_last) begin
        hdr_req <= 1'b1;
      end else if (hdr_done) begin
        hdr_req <= 1'b0;
      end

      if (parse_byte && byte_count == LEN_W'(13)) begin
        hdr_tagged <= field == TPID_VLAN;
        hdr_rtag   <= field == TYPE_RTAG;
      end
      if (parse_byte && byte_count == LEN_W'(17) && hdr_tagged) begin
        hdr_rtag <= field == TYPE_RTAG;
      end
    end
  end

  logic parse_clock;
  logic vid_clock;
  logic seq_clock;
  logic vid_load;
  logic seq_load;

  assign vid_load = parse_byte && byte_count == LEN_W'(15) && hdr_tagged;
  assign seq_load = (parse_byte && byte_count == LEN_W'(17) && !hdr_tagged && hdr_rtag) ||
                    (parse_byte && byte_count == LEN_W'(21) && hdr_tagged && hdr_rtag);

  clock_gate u_parse_gate (
    .clk         (clk),
    .enable      (parse_byte),
    .test_enable (scan_en),
    .gclk        (parse_clock)
  );

  clock_gate u_vid_gate (
    .clk         (clk),
    .enable      (vid_load),
    .test_enable (scan_en),
    .gclk        (vid_clock)
  );

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_load),
    .test_enable (scan_en),
    .gclk        (seq_clock)
  );

  always_ff @(posedge parse_clock) begin
    previous_byte <= in_data;
  end

  always_ff @(posedge vid_clock) begin
    hdr_vid <= {previous_byte[3:0], in_data};
  end

  always_ff @(posedge seq_clock) begin
    hdr_seq <= field;
  end

  // ==========================================================================
  // Header result
  // ==========================================================================

  function automatic logic [REF_W-1:0] count_ports(input logic [NUM_PORTS-1:0] mask);
    logic [REF_W-1:0] total;
    total = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      total = total + REF_W'(mask[port]);
    end
    return total;
  endfunction

  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (hdr_req && hdr_done && hdr_accept),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      recover <= 1'b0;
    end else begin
      recover <= hdr_recover;
    end
  end

  always_ff @(posedge result_clock) begin
    link_mask  <= hdr_mask;
    link_tc    <= hdr_tc;
    eof_handle <= hdr_handle;
    alloc_refs <= count_ports(hdr_mask);
  end

  assign eof_seq     = hdr_seq;
  assign link_length = byte_count;

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic [STAGING_WORDS-1:0][7:0][7:0] staging;

  // One gated clock for each byte of the staging
  for (genvar e = 0; e < STAGING_WORDS; e++) begin : g_entry
    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic       byte_clock;
      logic [7:0] data;

      clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (store_byte && fill_entry == 2'(e) && lane == 3'(l)),
        .test_enable (scan_en),
        .gclk        (byte_clock)
      );

      always_ff @(posedge byte_clock) begin
        data <= in_data;
      end

      assign staging[e][l] = data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held       <= '0;
      fill_entry <= '0;
      read_entry <= '0;
    end else if (flush) begin
      held       <= '0;
      fill_entry <= '0;
      read_entry <= '0;
    end else begin
      held <= held + 3'(new_entry) - 3'(send);
      if (store_byte && lane == 3'd7) begin
        fill_entry <= fill_entry + 2'd1;
      end
      if (send) begin
        read_entry <= read_entry + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Cell allocation
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_req     <= 1'b0;
      alloc_link    <= 1'b0;
      cells_granted <= '0;
    end else begin
      if (alloc_start) begin
        alloc_req <= 1'b1;
      end else if (alloc_grant || alloc_fail) begin
        alloc_req <= 1'b0;
      end

      if (finish) begin
        cells_granted <= '0;
        alloc_link    <= 1'b0;
      end else if (alloc_req && alloc_grant) begin
        cells_granted <= cells_granted + 5'd1;
        alloc_link    <= 1'b1;
      end
    end
  end

  logic grant_clock;
  logic first_clock;

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (alloc_req && alloc_grant),
    .test_enable (scan_en),
    .gclk        (grant_clock)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (alloc_req && alloc_grant && cells_granted == 5'd0),
    .test_enable (scan_en),
    .gclk        (first_clock)
  );

  always_ff @(posedge grant_clock) begin
    previous_cell <= last_cell;
    last_cell     <= alloc_cell;
  end

  always_ff @(posedge first_clock) begin
    link_first <= alloc_cell;
  end

  assign alloc_prev = last_cell;
  assign free_first = link_first;
  assign free_last  = last_cell;

  // ==========================================================================
  // Crossbar writes
  // ==========================================================================

  // A word handed to the crossbar is written once wr_ready is seen again.
  // Free and link wait for that, so no late word lands in a reused cell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req     <= 1'b0;
      xb_pending <= 1'b0;
    end else begin
      if (send) begin
        wr_req <= 1'b1;
      end else if (wr_ready) begin
        wr_req <= 1'b0;
      end

      if (wr_req && wr_ready) begin
        xb_pending <= 1'b1;
      end else if (wr_ready) begin
        xb_pending <= 1'b0;
      end

    end
  end

  // Word count and write request fields
  logic word_clock;
  logic write_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (finish || send),
    .test_enable (scan_en),
    .gclk        (word_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      send_word <= '0;
    end else if (finish) begin
      send_word <= '0;
    end else begin
      send_word <= send_word + 8'd1;
    end
  end

  always_ff @(posedge write_clock) begin
    wr_bank <= send_cell[1:0];
    wr_row  <= {send_cell[CELL_W-1:2], send_word[2:0]};
    wr_data <= staging[read_entry];
  end

  // The frame end also raises the priority, so that its link is not held
  // behind other requesters of the bank.
  assign wr_prio = held >= 3'(STAGING_WORDS - 1) || state == FRAME_CLOSE;

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_rx_good    <= 1'b0;
      ev_rx_bad     <= 1'b0;
      ev_drop_dup   <= 1'b0;
      ev_drop_rogue <= 1'b0;
      ev_drop_nobuf <= 1'b0;
    end else begin
      ev_rx_good    <= close_ready && !aborted && mac_good;
      ev_rx_bad     <= close_ready && !aborted && !mac_good;
      ev_drop_dup   <= state == FRAME_EOF && eof_done && !eof_accept && !eof_reason;
      ev_drop_rogue <= state == FRAME_EOF && eof_done && !eof_accept && eof_reason;
      ev_drop_nobuf <= alloc_req && alloc_fail;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic in_reset;

  assign in_reset = !rst_n;

  // Requests held until answered
  assert property (@(posedge clk) disable iff (in_reset) (hdr_req && !hdr_done) |=> hdr_req && $stable(hdr_seq));
  assert property (@(posedge clk) disable iff (in_reset) (alloc_req && !alloc_grant && !alloc_fail) |=> alloc_req && $stable(alloc_prev) && $stable(alloc_link));
  assert property (@(posedge clk) disable iff (in_reset) (wr_req && !wr_ready) |=> wr_req && $stable(wr_row) && $stable(wr_data));

  // Staging bounds and cell order
  assert property (@(posedge clk) disable iff (in_reset) held <= 3'(STAGING_WORDS));
  assert property (@(posedge clk) disable iff (in_reset) send |-> cells_granted <= send_word[7:3] + 5'd2);

  // The ingress port never receives its own frame
  assert property (@(posedge clk) disable iff (in_reset) (link_req && !link_drop) |-> !link_mask[PORT]);

endmodule
