// ============================================================================
// seq_recovery.sv   Sequence recovery against the history memory
// ============================================================================

module seq_recovery
  import sangay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Header check
  input  logic                               hc_req,
  input  logic [HANDLE_W-1:0]                hc_handle,
  input  logic [SEQ_W-1:0]                   hc_seq,
  output logic                               hc_done,
  output logic                               hc_accept,
  output logic                               hc_reason,

  // End-of-frame pass
  input  logic [NUM_PORTS-1:0]               eof_req,
  input  logic [NUM_PORTS-1:0][HANDLE_W-1:0] eof_handle,
  input  logic [NUM_PORTS-1:0][SEQ_W-1:0]    eof_seq,
  output logic [NUM_PORTS-1:0]               eof_done,
  output logic                               eof_accept,
  output logic                               eof_reason,

  // SPI access
  input  logic                               hi_req,
  input  logic                               hi_we,
  input  logic [HANDLE_W-1:0]                hi_addr,
  input  logic [63:0]                        hi_wdata,
  output logic                               hi_ack,
  output logic [63:0]                        hi_rdata,

  input  logic [23:0]                        aging_period,

  output logic                               decision
);

  // ==========================================================================
  // History word fields
  // ==========================================================================

  localparam int RECOVERED_LSB = 0;
  localparam int WINDOW_LSB    = 16;
  localparam int TAKE_ANY_BIT  = 48;
  localparam int AGE_LSB       = 49;
  localparam int AGE_W         = 4;
  localparam int USED_W        = 53;

  localparam logic [AGE_W-1:0] AGE_LIMIT = '1;

  typedef enum logic [2:0] {
    KIND_HEADER,
    KIND_EOF,
    KIND_SPI_READ,
    KIND_SPI_WRITE,
    KIND_AGING
  } kind_t;

  // ==========================================================================
  // Slot phase
  // ==========================================================================

  // A request is issued at the end of an issue cycle, so its read falls on
  // the following edge and its write, if any, three edges after that.
  logic issue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= 1'b1;
    end else begin
      issue_slot <= !issue_slot;
    end
  end

  // ==========================================================================
  // Requests waiting for a slot
  // ==========================================================================

  logic                 header_busy;
  logic [NUM_PORTS-1:0] eof_busy;
  logic                 spi_busy;
  logic                 aging_pending;

  logic                 header_want;
  logic [NUM_PORTS-1:0] eof_want;
  logic                 spi_want;
  logic                 background_want;
  logic                 background_force;

  assign header_want      = hc_req && !header_busy && !hc_done;
  assign eof_want         = eof_req & ~eof_busy & ~eof_done;
  assign spi_want         = hi_req && !spi_busy && !hi_ack;
  assign background_want  = spi_want || aging_pending;

  // SPI and aging share one wait counter, so together they force at most
  // one slot in 16 cycles.
  logic [4:0] background_wait;

  assign background_force = background_wait[4];

  // End-of-frame round robin from the port after the last one served,
  // one-hot, so that the fields are gathered by AND-OR trees
  function automatic logic [NUM_PORTS-1:0] first_set(input logic [NUM_PORTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  logic [2:0]            eof_last;
  logic [2:0]            eof_port;
  logic [NUM_PORTS-1:0]  eof_after;
  logic [NUM_PORTS-1:0]  eof_later;
  logic [NUM_PORTS-1:0]  eof_onehot;
  logic [HANDLE_W-1:0]   eof_pick_handle;
  logic [SEQ_W-1:0]      eof_pick_seq;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      eof_after[port] = 3'(port) > eof_last;
    end
    eof_later  = eof_want & eof_after;
    eof_onehot = (|eof_later) ? first_set(eof_later) : first_set(eof_want);
  end

  always_comb begin
    eof_port        = '0;
    eof_pick_handle = '0;
    eof_pick_seq    = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      eof_port        = eof_port | ({3{eof_onehot[port]}} & 3'(port));
      eof_pick_handle = eof_pick_handle | ({HANDLE_W{eof_onehot[port]}} & eof_handle[port]);
      eof_pick_seq    = eof_pick_seq | ({SEQ_W{eof_onehot[port]}} & eof_seq[port]);
    end
  end

  // ==========================================================================
  // Slot arbitration
  // ==========================================================================

  logic                issue_valid;
  kind_t               issue_kind;
  logic [HANDLE_W-1:0] issue_handle;
  logic [SEQ_W-1:0]    issue_seq;
  logic [HANDLE_W-1:0] aging_handle;

  always_comb begin
    issue_valid  = 1'b0;
    issue_kind   = KIND_HEADER;
    issue_handle = hc_handle;
    issue_seq    = hc_seq;
    if (issue_slot) begin
      if (background_force && spi_want) begin
        issue_valid  = 1'b1;
        issue_kind   = hi_we ? KIND_SPI_WRITE : KIND_SPI_READ;
        issue_handle = hi_addr;
      end else if (background_force && aging_pending) begin
        issue_valid  = 1'b1;
        issue_kind   = KIND_AGING;
        issue_handle = aging_handle;
      end else if (header_want) begin
        issue_valid  = 1'b1;
        issue_kind   = KIND_HEADER;
      end else if (|eof_want) begin
        issue_valid  = 1'b1;
        issue_kind   = KIND_EOF;
        issue_handle = eof_pick_handle;
        issue_seq    = eof_pick_seq;
      end else if (spi_want) begin
        issue_valid  = 1'b1;
        issue_kind   = hi_we ? KIND_SPI_WRITE : KIND_SPI_READ;
        issue_handle = hi_addr;
      end else if (aging_pending) begin
        issue_valid  = 1'b1;
        issue_kind   = KIND_AGING;
        issue_handle = aging_handle;
      end
    end
  end

  logic issue_reads;
  logic issue_background;

  assign issue_reads      = issue_valid && issue_kind != KIND_SPI_WRITE;
  assign issue_background = issue_valid && (issue_kind == KIND_SPI_READ || issue_kind == KIND_SPI_WRITE || issue_kind == KIND_AGING);

  // ==========================================================================
  // Aging sweep
  // ==========================================================================

  logic [23:0] aging_count;
  logic [23:0] aging_limit;
  logic        aging_on;
  logic        aging_tick;

  // The period comes from the register block across the chip, so it is
  // registered here and a new period takes effect a cycle later. The count
  // runs from 1 to the period, so the compare needs no subtraction.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_on    <= 1'b0;
      aging_limit <= '0;
    end else begin
      aging_on    <= aging_period != 24'd0;
      aging_limit <= aging_period;
    end
  end

  assign aging_tick = aging_on && aging_count >= aging_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_count   <= 24'd1;
      aging_pending <= 1'b0;
    end else begin
      if (!aging_on || aging_tick) begin
        aging_count <= 24'd1;
      end else begin
        aging_count <= aging_count + 24'd1;
      end

      if (!aging_on) begin
        aging_pending <= 1'b0;
      end else if (aging_tick) begin
        aging_pending <= 1'b1;
      end else if (issue_valid && issue_kind == KIND_AGING) begin
        aging_pending <= 1'b0;
      end
    end
  end

  // Next handle of the sweep
  logic aging_clock;

  clock_gate u_aging_gate (
    .clk         (clk),
    .enable      (issue_valid && issue_kind == KIND_AGING),
    .test_enable (scan_en),
    .gclk        (aging_clock)
  );

  always_ff @(posedge aging_clock or negedge rst_n) begin
    if (!rst_n) begin
      aging_handle <= '0;
    end else begin
      aging_handle <= aging_handle + HANDLE_W'(1);
    end
  end

  // ==========================================================================
  // Busy flags and background wait
  // ==========================================================================

  logic                 stage3_valid;
  kind_t                stage3_kind;
  logic [2:0]           stage3_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_busy     <= 1'b0;
      eof_busy        <= '0;
      spi_busy        <= 1'b0;
      eof_last        <= '0;
      background_wait <= '0;
    end else begin
      if (issue_valid && issue_kind == KIND_HEADER) begin
        header_busy <= 1'b1;
      end else if (stage3_valid && stage3_kind == KIND_HEADER) begin
        header_busy <= 1'b0;
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (issue_valid && issue_kind == KIND_EOF && eof_port == 3'(port)) begin
          eof_busy[port] <= 1'b1;
        end else if (stage3_valid && stage3_kind == KIND_EOF && stage3_port == 3'(port)) begin
          eof_busy[port] <= 1'b0;
        end
      end

      if (issue_valid && issue_kind == KIND_EOF) begin
        eof_last <= eof_port;
      end

      if (issue_valid && (issue_kind == KIND_SPI_READ || issue_kind == KIND_SPI_WRITE)) begin
        spi_busy <= 1'b1;
      end else if (stage3_valid && (stage3_kind == KIND_SPI_READ || stage3_kind == KIND_SPI_WRITE)) begin
        spi_busy <= 1'b0;
      end

      if (issue_background || !background_want) begin
        background_wait <= '0;
      end else if (!background_force) begin
        background_wait <= background_wait + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================

  logic                stage1_valid;
  kind_t               stage1_kind;
  logic [2:0]          stage1_port;
  logic [HANDLE_W-1:0] stage1_handle;
  logic [SEQ_W-1:0]    stage1_seq;

  logic                stage2_valid;
  kind_t               stage2_kind;
  logic [2:0]          stage2_port;
  logic [HANDLE_W-1:0] stage2_handle;
  logic [SEQ_W-1:0]    stage2_seq;

  logic [HANDLE_W-1:0] stage3_handle;
  logic [SEQ_W-1:0]    stage3_seq;
  logic [SEQ_W-6:0]    stage3_high_less;
  logic [SEQ_W-6:0]    stage3_high_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_kind   <= issue_kind;
    stage1_port   <= eof_port;
    stage1_handle <= issue_handle;
    stage1_seq    <= issue_seq;
    stage2_kind   <= stage1_kind;
    stage2_port   <= stage1_port;
    stage2_handle <= stage1_handle;
    stage2_seq    <= stage1_seq;
    stage3_kind   <= stage2_kind;
    stage3_port   <= stage2_port;
    stage3_handle <= stage2_handle;
    stage3_seq    <= stage2_seq;
  end

  // The upper sequence bits one below and one above, for the window test
  always_ff @(posedge clk) begin
    stage3_high_less <= stage2_seq[SEQ_W-1:5] - 1'b1;
    stage3_high_more <= stage2_seq[SEQ_W-1:5] + 1'b1;
  end

  // ==========================================================================
  // History memory
  // ==========================================================================

  logic                mem_en;
  logic                mem_we;
  logic [HANDLE_W-1:0] mem_addr;
  logic [63:0]         mem_wdata;
  logic [63:0]         mem_rdata;

  sram_1p #(
    .WORDS (512),
    .BITS  (64)
  ) u_history (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .wmask ({64{1'b1}}),
    .rdata (mem_rdata)
  );

  // Bypass and output register
  logic        bypass;
  logic [63:0] history;

  assign bypass = mem_en && mem_we && mem_addr == stage2_handle;

  always_ff @(posedge clk) begin
    history <= bypass ? mem_wdata : mem_rdata;
  end

  // ==========================================================================
  // Window test and update
  // ==========================================================================

  logic [SEQ_W-1:0]    recovered;
  logic [WINDOW_W-1:0] window;
  logic                take_any;
  logic [AGE_W-1:0]    age;
  logic [4:0]          ahead;
  logic [4:0]          behind;
  logic                ahead_borrow;
  logic                behind_borrow;
  logic                ahead_near;
  logic                behind_near;
  logic                step_ahead;
  logic                step_behind;
  logic                duplicate;
  logic                accept;
  logic                rogue;

  assign recovered   = history[RECOVERED_LSB +: SEQ_W];
  assign window      = history[WINDOW_LSB +: WINDOW_W];
  assign take_any    = history[TAKE_ANY_BIT];
  assign age         = history[AGE_LSB +: AGE_W];

  // Differences below 32 either way, without a 16-bit subtraction in the
  // loop: the upper bits of seq - recovered are zero when the upper bits
  // are equal, or, with a borrow from the lower five, one apart.
  assign ahead         = stage3_seq[4:0] - recovered[4:0];
  assign behind        = recovered[4:0] - stage3_seq[4:0];
  assign ahead_borrow  = stage3_seq[4:0] < recovered[4:0];
  assign behind_borrow = recovered[4:0] < stage3_seq[4:0];
  assign ahead_near    = ahead_borrow ? (stage3_high_less == recovered[SEQ_W-1:5])
                                      : (stage3_seq[SEQ_W-1:5] == recovered[SEQ_W-1:5]);
  assign behind_near   = behind_borrow ? (stage3_high_more == recovered[SEQ_W-1:5])
                                       : (stage3_seq[SEQ_W-1:5] == recovered[SEQ_W-1:5]);
  assign step_ahead    = ahead_near && ahead != 5'd0;
  assign step_behind   = behind_near;
  assign duplicate     = step_behind && window[behind];
  assign rogue       = !step_ahead && !step_behind;
  assign accept      = take_any || (!rogue && !duplicate);

  logic [WINDOW_W-1:0] window_ahead;
  logic [WINDOW_W-1:0] window_behind;
  logic [AGE_W-1:0]    age_next;
  logic [63:0]         accepted_word;
  logic [63:0]         aged_word;
  logic [63:0]         update_word;
  logic                write_needed;

  assign window_ahead  = (window << ahead) | WINDOW_W'(1);
  assign window_behind = window | (WINDOW_W'(1) << behind);
  assign age_next      = (age == AGE_LIMIT) ? AGE_LIMIT : age + AGE_W'(1);

  always_comb begin
    accepted_word = '0;
    if (take_any) begin
      accepted_word[RECOVERED_LSB +: SEQ_W]  = stage3_seq;
      accepted_word[WINDOW_LSB +: WINDOW_W]  = WINDOW_W'(1);
    end else if (step_ahead) begin
      accepted_word[RECOVERED_LSB +: SEQ_W]  = stage3_seq;
      accepted_word[WINDOW_LSB +: WINDOW_W]  = window_ahead;
    end else begin
      accepted_word[RECOVERED_LSB +: SEQ_W]  = recovered;
      accepted_word[WINDOW_LSB +: WINDOW_W]  = window_behind;
    end
  end

  always_comb begin
    aged_word                       = '0;
    aged_word[USED_W-1:0]           = history[USED_W-1:0];
    aged_word[AGE_LSB +: AGE_W]     = age_next;
    aged_word[TAKE_ANY_BIT]         = take_any || age_next == AGE_LIMIT;
  end

  // SPI write data is taken from the held request, which stays on the inputs
  // until hi_ack.
  always_comb begin
    case (stage3_kind)
      KIND_SPI_WRITE: update_word = hi_wdata;
      KIND_AGING:     update_word = aged_word;
      default:        update_word = accepted_word;
    endcase
  end

  assign write_needed = stage3_valid && (stage3_kind == KIND_SPI_WRITE || stage3_kind == KIND_AGING || (stage3_kind == KIND_EOF && accept));

  // ==========================================================================
  // Memory port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else if (issue_valid) begin
      mem_en <= issue_reads;
      mem_we <= 1'b0;
    end else if (write_needed) begin
      mem_en <= 1'b1;
      mem_we <= 1'b1;
    end else begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end
  end

  logic address_clock;

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue_valid || write_needed),
    .test_enable (scan_en),
    .gclk        (address_clock)
  );

  always_ff @(posedge address_clock or negedge rst_n) begin
    if (!rst_n) begin
      mem_addr <= '0;
    end else if (issue_valid) begin
      mem_addr <= issue_handle;
    end else begin
      mem_addr <= stage3_handle;
    end
  end

  // The data register loads for every request, so its enable does not wait
  // for the window test. It only counts while mem_we is set.
  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    mem_wdata <= update_word;
  end

  // ==========================================================================
  // Decisions
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hc_done    <= 1'b0;
      hc_accept  <= 1'b0;
      hc_reason  <= 1'b0;
      eof_done   <= '0;
      eof_accept <= 1'b0;
      eof_reason <= 1'b0;
      hi_ack     <= 1'b0;
      decision   <= 1'b0;
    end else begin
      hc_done  <= stage3_valid && stage3_kind == KIND_HEADER;
      eof_done <= '0;
      if (stage3_valid && stage3_kind == KIND_EOF) begin
        eof_done[stage3_port] <= 1'b1;
      end
      hi_ack   <= stage3_valid && (stage3_kind == KIND_SPI_READ || stage3_kind == KIND_SPI_WRITE);
      decision <= stage3_valid && (stage3_kind == KIND_HEADER || stage3_kind == KIND_EOF);

      if (stage3_valid && stage3_kind == KIND_HEADER) begin
        hc_accept <= accept;
        hc_reason <= rogue;
      end
      if (stage3_valid && stage3_kind == KIND_EOF) begin
        eof_accept <= accept;
        eof_reason <= rogue;
      end
    end
  end

  logic spi_clock;

  clock_gate u_spi_gate (
    .clk         (clk),
    .enable      (stage3_valid && stage3_kind == KIND_SPI_READ),
    .test_enable (scan_en),
    .gclk        (spi_clock)
  );

  always_ff @(posedge spi_clock) begin
    hi_rdata <= history;
  end

  // ==========================================================================
  // Pipeline assertions
  // ==========================================================================

  logic in_reset;

  assign in_reset = !rst_n;

  // Reads only on the edge after an issue cycle, writes only on the other
  assert property (@(posedge clk) disable iff (in_reset) (mem_en && !mem_we) |-> !issue_slot);
  assert property (@(posedge clk) disable iff (in_reset) (mem_en && mem_we) |-> issue_slot);

  // Issue and write-back never compete for the port registers
  assert property (@(posedge clk) disable iff (in_reset) !(issue_valid && write_needed));

  // Requests are spaced by one slot pair
  assert property (@(posedge clk) disable iff (in_reset) stage1_valid |-> !stage2_valid);
  assert property (@(posedge clk) disable iff (in_reset) stage2_valid |-> !stage3_valid);

  // Bypass taken whenever the previous request writes the same handle
  assert property (@(posedge clk) disable iff (in_reset)
    (stage2_valid && stage2_kind != KIND_SPI_WRITE && $past(write_needed) && $past(stage3_handle) == stage2_handle)
    |=> history == $past(update_word, 2));

  // One decision per slot pair
  assert property (@(posedge clk) disable iff (in_reset) $onehot0({hc_done, eof_done}));
  assert property (@(posedge clk) disable iff (in_reset) decision == (hc_done || (|eof_done)));
  assert property (@(posedge clk) disable iff (in_reset) decision |=> !decision);

endmodule
