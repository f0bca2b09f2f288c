// ============================================================================
// csr_block.sv   Configuration, status and counter registers
// ============================================================================

module csr_block #(
  parameter int NUM_TC = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SPI request
  input  logic                  req_toggle,
  input  logic [7:0]            req_cmd,
  input  logic [15:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack_toggle,
  output logic [31:0]           rdata,
  output logic                  core_ready,

  // Chip status
  input  logic                  init_done,
  input  logic [9:0]            free_cells,
  input  logic [9:0]            desc_free,
  input  logic [7:0]            drain_busy,

  // Port control
  output logic [7:0]            port_enable,
  output logic [7:0]            port_reset,
  output logic [7:0]            egress_allowed,
  output logic [7:0][31:0]      port_default,
  output logic [7:0][7:0][10:0] max_sdu,

  // Gate control
  output logic [7:0]            gate_enable,
  output logic [7:0]            swap_arm,
  output logic [7:0][5:0]       op_length,
  output logic [7:0][5:0]       pending_length,
  output logic [7:0][31:0]      change_time,
  input  logic [7:0]            swap_done,

  // Sequence recovery
  output logic [23:0]           aging_period,

  // Time of day
  output logic                  ns_we,
  output logic [29:0]           ns_wdata,
  output logic                  sec_we,
  output logic [31:0]           sec_wdata,
  output logic                  adjust_we,
  output logic [15:0]           adjust,
  output logic                  discipline_enable,
  output logic                  pps_out_enable,
  output logic [23:0]           pps_out_width,
  input  logic [29:0]           tod_ns,
  input  logic [31:0]           tod_sec,
  input  logic [29:0]           pps_offset,
  input  logic                  pps_event,

  // Stream table
  output logic                  st_req,
  output logic                  st_we,
  output logic [8:0]            st_addr,
  output logic [31:0]           st_wdata,
  input  logic                  st_ack,
  input  logic [31:0]           st_rdata,

  // History
  output logic                  hi_req,
  output logic                  hi_we,
  output logic [8:0]            hi_addr,
  output logic [63:0]           hi_wdata,
  input  logic                  hi_ack,
  input  logic [63:0]           hi_rdata,

  // Pending gate lists
  output logic                  gs_req,
  output logic [2:0]            gs_port,
  output logic [5:0]            gs_entry,
  output logic [31:0]           gs_wdata,
  input  logic                  gs_ack,

  // MDIO
  output logic                  mdio_start,
  output logic [1:0]            mdio_op,
  output logic [4:0]            mdio_phy,
  output logic [4:0]            mdio_register,
  output logic [15:0]           mdio_wdata,
  input  logic                  mdio_busy,
  input  logic                  mdio_done,
  input  logic [15:0]           mdio_rdata,

  // Event pulses
  input  logic [7:0]            ingress_rx_good,
  input  logic [7:0]            ingress_rx_bad,
  input  logic [7:0]            ingress_drop_dup,
  input  logic [7:0]            ingress_drop_rogue,
  input  logic [7:0]            ingress_drop_nobuf,
  input  logic [7:0]            classifier_drop_dup,
  input  logic [7:0]            classifier_drop_rogue,
  input  logic [7:0]            classifier_drop_nobuf,
  input  logic [7:0]            egress_tx,
  input  logic [7:0]            queue_oversize,

  // Performance monitors
  input  logic                  decision,
  input  logic                  check,
  input  logic                  pending,
  input  logic [7:0]            lat_valid,
  input  logic [7:0][7:0]       lat_cycles,

  output logic                  irq
);

  localparam logic [31:0] CHIP_ID   = 32'h5A6E_0001;
  localparam logic [7:0]  CMD_WRITE = 8'h02;
  localparam logic [7:0]  CMD_READ  = 8'h03;
  localparam logic [10:0] SDU_RESET = 11'd1532;
  localparam int          PORTS     = 8;
  localparam int          COUNTERS  = 7;

  // Global register indices
  localparam logic [4:0] REG_CHIP_ID     = 5'h00;
  localparam logic [4:0] REG_CHIP_STATUS = 5'h01;
  localparam logic [4:0] REG_IRQ_STATUS  = 5'h02;
  localparam logic [4:0] REG_IRQ_MASK    = 5'h03;
  localparam logic [4:0] REG_AGING       = 5'h04;
  localparam logic [4:0] REG_TOD_NS      = 5'h05;
  localparam logic [4:0] REG_TOD_SEC     = 5'h06;
  localparam logic [4:0] REG_TOD_ADJUST  = 5'h07;
  localparam logic [4:0] REG_PPS_CTRL    = 5'h08;
  localparam logic [4:0] REG_PPS_OFFSET  = 5'h09;
  localparam logic [4:0] REG_MDIO_CMD    = 5'h0A;
  localparam logic [4:0] REG_MDIO_DATA   = 5'h0B;
  localparam logic [4:0] REG_PERF_ELIM   = 5'h0C;
  localparam logic [4:0] REG_PERF_CHECKS = 5'h0D;
  localparam logic [4:0] REG_PERF_CYCLES = 5'h0E;
  localparam logic [4:0] REG_PERF_READ   = 5'h0F;
  localparam logic [4:0] REG_FREE_CELLS  = 5'h10;

  // Per-port register indices
  localparam logic [3:0] REG_PORT_CTRL    = 4'h0;
  localparam logic [3:0] REG_PORT_DEFAULT = 4'h1;
  localparam logic [3:0] REG_GATE_CTRL    = 4'h2;
  localparam logic [3:0] REG_GATE_CHANGE  = 4'h3;
  localparam logic [3:0] REG_COUNTER_BASE = 4'h4;
  localparam logic [3:0] REG_COUNTER_LAST = 4'hA;

  // Counter order inside a port
  localparam int CNT_RX_GOOD   = 0;
  localparam int CNT_RX_BAD    = 1;
  localparam int CNT_DROP_DUP  = 2;
  localparam int CNT_DROP_ROG  = 3;
  localparam int CNT_DROP_BUF  = 4;
  localparam int CNT_TX        = 5;
  localparam int CNT_OVERSIZE  = 6;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOCAL,
    COUNT,
    GATHER,
    TABLE,
    FINISH
  } state_t;

  // A gated register in reset at time zero, where the reset has no falling
  // edge, sees a clock edge through its gate's test enable, which the core
  // holds high during reset. The enables leave the reset net out, because
  // that net reaches every register of the chip and arrives late.

  // ==========================================================================
  // Request handshake
  // ==========================================================================

  logic req_synced;

  sync_cell #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_synced)
  );

  state_t      state;
  logic        req_seen;
  logic [7:0]  cmd_held;
  logic [15:0] addr_held;
  logic [31:0] wdata_held;
  logic [31:0] history_low;

  logic        is_write;
  logic        is_read;
  logic        stream_space;
  logic        history_space;
  logic        gate_space;
  logic        port_space;
  logic        counter_space;
  logic        sdu_space;
  logic        global_space;
  logic [2:0]  port_index;
  logic [3:0]  port_register;
  logic [2:0]  counter_index;
  logic [2:0]  sdu_port;
  logic [2:0]  sdu_class;
  logic [4:0]  global_register;

  assign is_write        = (cmd_held == CMD_WRITE);
  assign is_read         = (cmd_held == CMD_READ);
  assign stream_space    = (addr_held[15:9]  == 7'h08);
  assign history_space   = (addr_held[15:10] == 6'h08);
  assign gate_space      = (addr_held[15:9]  == 7'h20);
  assign port_space      = (addr_held[15:7]  == 9'h002);
  assign sdu_space       = (addr_held[15:6]  == 10'h006);
  assign global_space    = (addr_held[15:5]  == 11'h000);
  assign port_index      = addr_held[6:4];
  assign port_register   = addr_held[3:0];
  assign sdu_port        = addr_held[5:3];
  assign sdu_class       = addr_held[2:0];
  assign global_register = addr_held[4:0];
  assign counter_space   = port_space && (port_register >= REG_COUNTER_BASE)
                         && (port_register <= REG_COUNTER_LAST);
  assign counter_index   = 3'(port_register - REG_COUNTER_BASE);

  // Writes are ignored until the core is ready
  logic write_allowed;
  logic local_write;
  logic local_read;

  assign write_allowed = is_write & core_ready;
  assign local_write   = (state == LOCAL) & write_allowed;
  assign local_read    = (state == LOCAL) & is_read;

  logic take_request;
  logic count_ready;

  assign take_request = (state == IDLE) && (req_synced != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req_seen   <= 1'b0;
      ack_toggle <= 1'b0;
      st_req     <= 1'b0;
      hi_req     <= 1'b0;
      gs_req     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_request) begin
            req_seen <= req_synced;
            state    <= DECODE;
          end
        end

        DECODE: begin
          if (stream_space && (is_read || write_allowed)) begin
            st_req <= 1'b1;
            state  <= TABLE;
          end else if (history_space && (is_read || (write_allowed && addr_held[0]))) begin
            hi_req <= 1'b1;
            state  <= TABLE;
          end else if (gate_space && write_allowed) begin
            gs_req <= 1'b1;
            state  <= TABLE;
          end else if (counter_space && is_read) begin
            state <= COUNT;
          end else begin
            state <= LOCAL;
          end
        end

        LOCAL: begin
          state <= is_read ? GATHER : FINISH;
        end

        COUNT: begin
          if (count_ready) begin
            state <= GATHER;
          end
        end

        GATHER: begin
          state <= FINISH;
        end

        TABLE: begin
          if (st_req && st_ack) begin
            st_req <= 1'b0;
            state  <= FINISH;
          end
          if (hi_req && hi_ack) begin
            hi_req <= 1'b0;
            state  <= FINISH;
          end
          if (gs_req && gs_ack) begin
            gs_req <= 1'b0;
            state  <= FINISH;
          end
        end

        FINISH: begin
          ack_toggle <= ~ack_toggle;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The SPI fields are stable long before the synchronized toggle shows the
  // request, so they are copied without further synchronization.
  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take_request),
    .test_enable (scan_en),
    .gclk        (request_clock)
  );

  always_ff @(posedge request_clock or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held  <= 8'h00;
      addr_held <= 16'h0000;
    end else begin
      cmd_held  <= req_cmd;
      addr_held <= req_addr;
    end
  end

  always_ff @(posedge request_clock) begin
    wdata_held <= req_wdata;
  end

  // Low history half waits for the high half
  logic history_clock;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (local_write && history_space && !addr_held[0]),
    .test_enable (scan_en),
    .gclk        (history_clock)
  );

  always_ff @(posedge history_clock or negedge rst_n) begin
    if (!rst_n) begin
      history_low <= 32'h0000_0000;
    end else begin
      history_low <= wdata_held;
    end
  end

  // Table masters
  assign st_we    = is_write;
  assign st_addr  = addr_held[8:0];
  assign st_wdata = wdata_held;
  assign hi_we    = is_write;
  assign hi_addr  = addr_held[9:1];
  assign hi_wdata = {wdata_held, history_low};
  assign gs_port  = addr_held[8:6];
  assign gs_entry = addr_held[5:0];
  assign gs_wdata = wdata_held;

  // Ready once the buffer is initialised
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= init_done;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // A local read takes three registered stages: the address selects in
  // DECODE, the global word and the port word in LOCAL, or the counter and
  // its waiting events in COUNT, and their OR, or the saturated sum of the
  // counter, in GATHER. The acknowledge follows in FINISH.
  logic [15:0] count_base;
  logic [1:0]  count_extra;
  logic [16:0] count_total;
  logic [15:0] count_value;
  logic [31:0] global_word;
  logic [31:0] port_word;

  logic [31:0] rdata_next;
  logic        rdata_load;
  logic        rdata_clock;

  always_comb begin
    rdata_load = 1'b0;
    rdata_next = counter_space ? {16'h0000, count_value} : (global_word | port_word);
    case (state)
      GATHER: begin
        rdata_load = 1'b1;
      end
      TABLE: begin
        if (st_req && st_ack && is_read) begin
          rdata_load = 1'b1;
          rdata_next = st_rdata;
        end
        if (hi_req && hi_ack && is_read) begin
          rdata_load = 1'b1;
          rdata_next = addr_held[0] ? hi_rdata[63:32] : hi_rdata[31:0];
        end
      end
      default: begin
      end
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= 32'h0000_0000;
    end else begin
      rdata <= rdata_next;
    end
  end

  // ==========================================================================
  // Event inputs
  // ==========================================================================

  logic [PORTS-1:0][COUNTERS-1:0] event_first;
  logic [PORTS-1:0][COUNTERS-1:0] event_second;
  logic [PORTS-1:0]               swap_seen;
  logic                           pps_seen;
  logic                           mdio_done_seen;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      event_first[p][CNT_RX_GOOD]  = ingress_rx_good[p];
      event_first[p][CNT_RX_BAD]   = ingress_rx_bad[p];
      event_first[p][CNT_DROP_DUP] = ingress_drop_dup[p];
      event_first[p][CNT_DROP_ROG] = ingress_drop_rogue[p];
      event_first[p][CNT_DROP_BUF] = ingress_drop_nobuf[p];
      event_first[p][CNT_TX]       = egress_tx[p];
      event_first[p][CNT_OVERSIZE] = queue_oversize[p];

      event_second[p][CNT_RX_GOOD]  = 1'b0;
      event_second[p][CNT_RX_BAD]   = 1'b0;
      event_second[p][CNT_DROP_DUP] = classifier_drop_dup[p];
      event_second[p][CNT_DROP_ROG] = classifier_drop_rogue[p];
      event_second[p][CNT_DROP_BUF] = classifier_drop_nobuf[p];
      event_second[p][CNT_TX]       = 1'b0;
      event_second[p][CNT_OVERSIZE] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_seen      <= 8'h00;
      pps_seen       <= 1'b0;
      mdio_done_seen <= 1'b0;
    end else begin
      swap_seen      <= swap_done;
      pps_seen       <= pps_event;
      mdio_done_seen <= mdio_done;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // The seven counters of a port form a ring that turns while events wait,
  // and the counter at its head takes its waiting events through the one
  // adder of the port. A read turns the ring until its counter is at the
  // head and takes it with its waiting events.
  logic [PORTS-1:0][2:0]  head;
  logic [PORTS-1:0][15:0] head_sum;
  logic [PORTS-1:0][15:0] head_count;
  logic [PORTS-1:0][1:0]  head_extra;
  logic [PORTS-1:0]       ring_read;
  logic [PORTS-1:0]       head_clear;

  assign count_ready = (head[port_index] == counter_index);

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      ring_read[p]  = (state == COUNT) && (port_index == 3'(p));
      head_clear[p] = ring_read[p] && (head[p] == counter_index);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_counter_port
    logic [COUNTERS-1:0][15:0] ring;
    logic [2:0]                position;
    logic [COUNTERS-1:0][1:0]  waiting;
    logic [1:0]                head_waiting;
    logic [16:0]               total;
    logic                      turn;
    logic                      ring_clock;

    // Head counter with its waiting events, saturated
    always_comb begin
      head_waiting = 2'd0;
      for (int k = 0; k < COUNTERS; k++) begin
        if (position == 3'(k)) begin
          head_waiting = waiting[k];
        end
      end
    end

    assign head[p]       = position;
    assign total         = {1'b0, ring[0]} + 17'(head_waiting);
    assign head_sum[p]   = total[16] ? 16'hFFFF : total[15:0];
    assign head_count[p] = ring[0];
    assign head_extra[p] = head_waiting;
    assign turn          = (|waiting) || ring_read[p];

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (turn),
      .test_enable (scan_en),
      .gclk        (ring_clock)
    );

    always_ff @(posedge ring_clock or negedge rst_n) begin
      if (!rst_n) begin
        ring     <= '0;
        position <= 3'd0;
      end else begin
        for (int k = 0; k < COUNTERS - 1; k++) begin
          ring[k] <= ring[k+1];
        end
        ring[COUNTERS-1] <= head_clear[p] ? 16'h0000 : head_sum[p];
        position         <= (position == 3'(COUNTERS - 1)) ? 3'd0 : position + 3'd1;
      end
    end

    // Two sources may count in one cycle, a turn at the head empties the count
    for (genvar k = 0; k < COUNTERS; k++) begin : g_waiting
      logic       serviced;
      logic [2:0] arrivals;

      assign serviced = turn && (position == 3'(k));
      assign arrivals = (serviced ? 3'd0 : {1'b0, waiting[k]})
                      + 3'(event_first[p][k]) + 3'(event_second[p][k]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting[k] <= 2'd0;
        end else begin
          waiting[k] <= arrivals[1:0];
        end
      end

      // Each source counts at most once per frame, far less often than a
      // turn of seven cycles, so three waiting events are never exceeded.
      a_waiting_room : assert property (@(posedge clk) disable iff (!rst_n)
        !arrivals[2]);
    end
  end

  // ==========================================================================
  // Port and gate registers
  // ==========================================================================

  logic [PORTS-1:0]       software_reset;
  logic [PORTS-1:0]       swap_pending;
  logic [PORTS-1:0]       port_write;
  logic [PORTS-1:0]       ctrl_write;
  logic [PORTS-1:0]       default_write;
  logic [PORTS-1:0]       gate_write;
  logic [PORTS-1:0]       change_write;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_write[p]    = local_write && port_space && (port_index == 3'(p));
      ctrl_write[p]    = port_write[p] && (port_register == REG_PORT_CTRL);
      default_write[p] = port_write[p] && (port_register == REG_PORT_DEFAULT);
      gate_write[p]    = port_write[p] && (port_register == REG_GATE_CTRL);
      change_write[p]  = port_write[p] && (port_register == REG_GATE_CHANGE);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic        ctrl_clock;
    logic        default_clock;
    logic        gate_clock;
    logic        length_clock;
    logic        change_clock;
    logic        enable_bit;
    logic        reset_bit;
    logic [21:0] entry;
    logic        gates_on;
    logic [5:0]  pending_bits;
    logic [5:0]  op_bits;
    logic [31:0] change_bits;

    // PORT_CTRL
    clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (ctrl_write[p]),
      .test_enable (scan_en),
      .gclk        (ctrl_clock)
    );

    always_ff @(posedge ctrl_clock or negedge rst_n) begin
      if (!rst_n) begin
        enable_bit <= 1'b0;
        reset_bit  <= 1'b0;
      end else begin
        enable_bit <= wdata_held[0];
        reset_bit  <= wdata_held[1];
      end
    end

    // PORT_DEFAULT
    clock_gate u_default_gate (
      .clk         (clk),
      .enable      (default_write[p]),
      .test_enable (scan_en),
      .gclk        (default_clock)
    );

    always_ff @(posedge default_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 22'h00_0000;
      end else begin
        entry <= wdata_held[21:0];
      end
    end

    // GATE_CTRL enable and pending length
    clock_gate u_gate_gate (
      .clk         (clk),
      .enable      (gate_write[p]),
      .test_enable (scan_en),
      .gclk        (gate_clock)
    );

    always_ff @(posedge gate_clock or negedge rst_n) begin
      if (!rst_n) begin
        gates_on     <= 1'b0;
        pending_bits <= 6'd0;
      end else begin
        gates_on     <= wdata_held[0];
        pending_bits <= wdata_held[21:16];
      end
    end

    // A swap makes the pending length operational, a write in the same cycle wins
    clock_gate u_length_gate (
      .clk         (clk),
      .enable      (gate_write[p] || swap_seen[p]),
      .test_enable (scan_en),
      .gclk        (length_clock)
    );

    always_ff @(posedge length_clock or negedge rst_n) begin
      if (!rst_n) begin
        op_bits <= 6'd0;
      end else begin
        op_bits <= gate_write[p] ? wdata_held[13:8] : pending_bits;
      end
    end

    // GATE_CHANGE
    clock_gate u_change_gate (
      .clk         (clk),
      .enable      (change_write[p]),
      .test_enable (scan_en),
      .gclk        (change_clock)
    );

    always_ff @(posedge change_clock or negedge rst_n) begin
      if (!rst_n) begin
        change_bits <= 32'h0000_0000;
      end else begin
        change_bits <= wdata_held;
      end
    end

    assign port_enable[p]    = enable_bit;
    assign software_reset[p] = reset_bit;
    assign port_default[p]   = {10'h000, entry};
    assign gate_enable[p]    = gates_on;
    assign pending_length[p] = pending_bits;
    assign op_length[p]      = op_bits;
    assign change_time[p]    = change_bits;
  end

  // Port reset, swap request and its pending flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_reset   <= 8'h00;
      swap_arm     <= 8'h00;
      swap_pending <= 8'h00;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        port_reset[p] <= software_reset[p] | drain_busy[p];
        swap_arm[p]   <= gate_write[p] && wdata_held[1];
        if (gate_write[p] && wdata_held[1]) begin
          swap_pending[p] <= 1'b1;
        end else if (swap_seen[p]) begin
          swap_pending[p] <= 1'b0;
        end
      end
    end
  end

  assign egress_allowed = port_enable & ~port_reset;

  // Maximum SDU per class, classes above NUM_TC do not exist
  logic [PORTS-1:0][NUM_TC-1:0][10:0] sdu_limit;

  for (genvar p = 0; p < PORTS; p++) begin : g_sdu_port
    for (genvar t = 0; t < NUM_TC; t++) begin : g_sdu
      logic        sdu_clock;
      logic [10:0] limit;

      clock_gate u_sdu_gate (
        .clk         (clk),
        .enable      (local_write && sdu_space && (sdu_port == 3'(p)) && (sdu_class == 3'(t))),
        .test_enable (scan_en),
        .gclk        (sdu_clock)
      );

      always_ff @(posedge sdu_clock or negedge rst_n) begin
        if (!rst_n) begin
          limit <= SDU_RESET;
        end else begin
          limit <= wdata_held[10:0];
        end
      end

      assign sdu_limit[p][t] = limit;
    end
  end

  always_comb begin
    max_sdu = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < NUM_TC; t++) begin
        max_sdu[p][t] = sdu_limit[p][t];
      end
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic        global_write;
  logic [4:0]  irq_status;
  logic [4:0]  irq_mask;
  logic [4:0]  irq_events;
  logic [27:0] mdio_command;

  assign global_write = local_write && global_space;

  // IRQ_MASK
  logic mask_clock;

  clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (global_write && (global_register == REG_IRQ_MASK)),
    .test_enable (scan_en),
    .gclk        (mask_clock)
  );

  always_ff @(posedge mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= 5'h00;
    end else begin
      irq_mask <= wdata_held[4:0];
    end
  end

  // AGING_PERIOD
  logic aging_clock;

  clock_gate u_aging_gate (
    .clk         (clk),
    .enable      (global_write && (global_register == REG_AGING)),
    .test_enable (scan_en),
    .gclk        (aging_clock)
  );

  always_ff @(posedge aging_clock or negedge rst_n) begin
    if (!rst_n) begin
      aging_period <= 24'h00_0000;
    end else begin
      aging_period <= wdata_held[23:0];
    end
  end

  // TOD_ADJUST
  logic adjust_clock;

  clock_gate u_adjust_gate (
    .clk         (clk),
    .enable      (global_write && (global_register == REG_TOD_ADJUST)),
    .test_enable (scan_en),
    .gclk        (adjust_clock)
  );

  always_ff @(posedge adjust_clock or negedge rst_n) begin
    if (!rst_n) begin
      adjust <= 16'h0000;
    end else begin
      adjust <= wdata_held[15:0];
    end
  end

  // PPS_CTRL
  logic pps_clock;

  clock_gate u_pps_gate (
    .clk         (clk),
    .enable      (global_write && (global_register == REG_PPS_CTRL)),
    .test_enable (scan_en),
    .gclk        (pps_clock)
  );

  always_ff @(posedge pps_clock or negedge rst_n) begin
    if (!rst_n) begin
      discipline_enable <= 1'b0;
      pps_out_enable    <= 1'b0;
      pps_out_width     <= 24'h00_0000;
    end else begin
      discipline_enable <= wdata_held[0];
      pps_out_enable    <= wdata_held[1];
      pps_out_width     <= wdata_held[31:8];
    end
  end

  // MDIO_CMD, taken only while the master is idle
  logic mdio_clock;

  clock_gate u_mdio_gate (
    .clk         (clk),
    .enable      (global_write && (global_register == REG_MDIO_CMD) && !mdio_busy),
    .test_enable (scan_en),
    .gclk        (mdio_clock)
  );

  always_ff @(posedge mdio_clock or negedge rst_n) begin
    if (!rst_n) begin
      mdio_command <= 28'h000_0000;
    end else begin
      mdio_command <= wdata_held[27:0];
    end
  end

  // Strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ns_we      <= 1'b0;
      sec_we     <= 1'b0;
      adjust_we  <= 1'b0;
      mdio_start <= 1'b0;
    end else begin
      ns_we      <= global_write && (global_register == REG_TOD_NS);
      sec_we     <= global_write && (global_register == REG_TOD_SEC);
      adjust_we  <= global_write && (global_register == REG_TOD_ADJUST);
      mdio_start <= global_write && (global_register == REG_MDIO_CMD) && wdata_held[31] && !mdio_busy;
    end
  end

  // The held write data stays until the next request, long after the strobe
  assign ns_wdata  = wdata_held[29:0];
  assign sec_wdata = wdata_held;

  assign mdio_wdata    = mdio_command[15:0];
  assign mdio_register = mdio_command[20:16];
  assign mdio_phy      = mdio_command[25:21];
  assign mdio_op       = mdio_command[27:26];

  // Interrupt status, an event in the cycle of a clear wins
  always_comb begin
    irq_events[0] = |ingress_rx_bad;
    irq_events[1] = |{ingress_drop_dup, ingress_drop_rogue, ingress_drop_nobuf, queue_oversize,
                      classifier_drop_dup, classifier_drop_rogue, classifier_drop_nobuf};
    irq_events[2] = pps_seen;
    irq_events[3] = mdio_done_seen;
    irq_events[4] = |swap_seen;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'h00;
      irq        <= 1'b0;
    end else begin
      if (global_write && global_register == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~wdata_held[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_mask);
    end
  end

  // ==========================================================================
  // Performance monitors
  // ==========================================================================

  logic        decision_seen;
  logic        check_seen;
  logic        pending_seen;
  logic [15:0] decision_gap;
  logic [15:0] gap_min;
  logic [15:0] gap_last;
  logic [31:0] check_count;
  logic [31:0] pending_count;
  logic        elim_clear;
  logic        checks_clear;
  logic        cycles_clear;
  logic        read_clear;

  assign elim_clear   = local_read && global_space && (global_register == REG_PERF_ELIM);
  assign checks_clear = local_read && global_space && (global_register == REG_PERF_CHECKS);
  assign cycles_clear = local_read && global_space && (global_register == REG_PERF_CYCLES);
  assign read_clear   = local_read && global_space && (global_register == REG_PERF_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_seen <= 1'b0;
      check_seen    <= 1'b0;
      pending_seen  <= 1'b0;
    end else begin
      decision_seen <= decision;
      check_seen    <= check;
      pending_seen  <= pending;
    end
  end

  // Gap in cycles between decisions, zero until the first one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_gap <= 16'h0000;
      gap_min      <= 16'hFFFF;
      gap_last     <= 16'h0000;
    end else begin
      if (decision_seen) begin
        decision_gap <= 16'h0001;
      end else if (decision_gap != 16'h0000 && decision_gap != 16'hFFFF) begin
        decision_gap <= decision_gap + 16'h0001;
      end

      if (elim_clear) begin
        gap_min  <= 16'hFFFF;
        gap_last <= 16'h0000;
      end

      if (decision_seen && decision_gap != 16'h0000) begin
        gap_last <= decision_gap;
        if (elim_clear || decision_gap < gap_min) begin
          gap_min <= decision_gap;
        end
      end
    end
  end

  // Check and pending cycle counts, saturating
  logic checks_clock;
  logic cycles_clock;

  clock_gate u_checks_gate (
    .clk         (clk),
    .enable      (checks_clear || (check_seen && check_count != 32'hFFFF_FFFF)),
    .test_enable (scan_en),
    .gclk        (checks_clock)
  );

  always_ff @(posedge checks_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_count <= 32'h0000_0000;
    end else begin
      check_count <= checks_clear ? 32'(check_seen) : check_count + 32'h1;
    end
  end

  clock_gate u_cycles_gate (
    .clk         (clk),
    .enable      (cycles_clear || (pending_seen && pending_count != 32'hFFFF_FFFF)),
    .test_enable (scan_en),
    .gclk        (cycles_clock)
  );

  always_ff @(posedge cycles_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 32'h0000_0000;
    end else begin
      pending_count <= cycles_clear ? 32'(pending_seen) : pending_count + 32'h1;
    end
  end

  // Read latency maximum, taken over the ports in a tree of registered pairs.
  // Latencies still in the tree when the register is read count after the
  // clear.
  logic [3:0]      pair_valid;
  logic [3:0][7:0] pair_max;
  logic [1:0]      half_valid;
  logic [1:0][7:0] half_max;
  logic            group_valid;
  logic [7:0]      group_max;
  logic [7:0]      latency_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid  <= 4'h0;
      pair_max    <= '0;
      half_valid  <= 2'b00;
      half_max    <= '0;
      group_valid <= 1'b0;
      group_max   <= 8'h00;
      latency_max <= 8'h00;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic [7:0] even;
        logic [7:0] odd;
        even          = lat_valid[2*i]   ? lat_cycles[2*i]   : 8'h00;
        odd           = lat_valid[2*i+1] ? lat_cycles[2*i+1] : 8'h00;
        pair_valid[i] <= lat_valid[2*i] | lat_valid[2*i+1];
        pair_max[i]   <= (even > odd) ? even : odd;
      end

      for (int i = 0; i < 2; i++) begin
        half_valid[i] <= pair_valid[2*i] | pair_valid[2*i+1];
        half_max[i]   <= (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
      end

      group_valid <= |half_valid;
      group_max   <= (half_max[0] > half_max[1]) ? half_max[0] : half_max[1];

      if (read_clear) begin
        latency_max <= group_valid ? group_max : 8'h00;
      end else if (group_valid && group_max > latency_max) begin
        latency_max <= group_max;
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  // The address is decoded into one-hot selects in DECODE, so that the
  // sources, which lie near their users across the chip, are gathered by
  // plain AND-OR trees in LOCAL. The selects of a space that is not
  // addressed stay zero, so the words of the spaces are simply ORed.
  localparam int GLOBALS = int'(REG_FREE_CELLS) + 1;

  logic [GLOBALS-1:0] global_select;
  logic [PORTS-1:0]   port_select;
  logic [3:0]         register_select;
  logic [PORTS-1:0]   sdu_port_select;
  logic [NUM_TC-1:0]  sdu_class_select;
  logic               select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gclk        (select_clock)
  );

  always_ff @(posedge select_clock) begin
    for (int k = 0; k < GLOBALS; k++) begin
      global_select[k] <= global_space && (global_register == 5'(k));
    end
    for (int p = 0; p < PORTS; p++) begin
      port_select[p]     <= (port_index == 3'(p));
      sdu_port_select[p] <= sdu_space && (sdu_port == 3'(p));
    end
    for (int r = 0; r < 4; r++) begin
      register_select[r] <= port_space && (port_register == 4'(r));
    end
    for (int t = 0; t < NUM_TC; t++) begin
      sdu_class_select[t] <= (sdu_class == 3'(t));
    end
  end

  // Global registers
  logic [GLOBALS-1:0][31:0] global_words;
  logic [31:0]              global_value;

  always_comb begin
    global_words                  = '0;
    global_words[REG_CHIP_ID]     = CHIP_ID;
    global_words[REG_CHIP_STATUS] = {16'h0000, drain_busy, 7'h00, init_done};
    global_words[REG_IRQ_STATUS]  = {27'h0, irq_status};
    global_words[REG_IRQ_MASK]    = {27'h0, irq_mask};
    global_words[REG_AGING]       = {8'h00, aging_period};
    global_words[REG_TOD_NS]      = {2'b00, tod_ns};
    global_words[REG_TOD_SEC]     = tod_sec;
    global_words[REG_TOD_ADJUST]  = {16'h0000, adjust};
    global_words[REG_PPS_CTRL]    = {pps_out_width, 6'h00, pps_out_enable, discipline_enable};
    global_words[REG_PPS_OFFSET]  = {2'b00, pps_offset};
    global_words[REG_MDIO_CMD]    = {mdio_busy, 3'b000, mdio_command};
    global_words[REG_MDIO_DATA]   = {16'h0000, mdio_rdata};
    global_words[REG_PERF_ELIM]   = {gap_last, gap_min};
    global_words[REG_PERF_CHECKS] = check_count;
    global_words[REG_PERF_CYCLES] = pending_count;
    global_words[REG_PERF_READ]   = {24'h00_0000, latency_max};
    global_words[REG_FREE_CELLS]  = {6'h00, desc_free, 6'h00, free_cells};
  end

  always_comb begin
    global_value = '0;
    for (int k = 0; k < GLOBALS; k++) begin
      global_value = global_value | ({32{global_select[k]}} & global_words[k]);
    end
  end

  // Port registers, maximum SDU and counter heads
  logic [31:0] port_value;
  logic [10:0] sdu_value;

  always_comb begin
    port_value  = '0;
    count_base  = '0;
    count_extra = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] word;
      word = ({32{register_select[2'(REG_PORT_CTRL)]}}    & {30'h0, software_reset[p], port_enable[p]})
           | ({32{register_select[2'(REG_PORT_DEFAULT)]}} & port_default[p])
           | ({32{register_select[2'(REG_GATE_CTRL)]}}    & {10'h000, pending_length[p], 2'b00, op_length[p],
                                                               6'h00, swap_pending[p], gate_enable[p]})
           | ({32{register_select[2'(REG_GATE_CHANGE)]}}  & change_time[p]);
      port_value  = port_value | ({32{port_select[p]}} & word);
      count_base  = count_base | ({16{port_select[p]}} & head_count[p]);
      count_extra = count_extra | ({2{port_select[p]}} & head_extra[p]);
    end
  end

  always_comb begin
    sdu_value = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < NUM_TC; t++) begin
        sdu_value = sdu_value | ({11{sdu_port_select[p] && sdu_class_select[t]}} & sdu_limit[p][t]);
      end
    end
  end

  // First read stage, loaded in LOCAL or with the counter in COUNT
  logic stage_clock;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (local_read || (state == COUNT && count_ready)),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    global_word <= global_value;
    if (state == COUNT) begin
      port_word <= {14'h0000, count_extra, count_base};
    end else begin
      port_word <= port_value | {21'h00_0000, sdu_value};
    end
  end

  // Counter read, saturated as the ring saturates it
  assign count_total = {1'b0, port_word[15:0]} + 17'(port_word[17:16]);
  assign count_value = count_total[16] ? 16'hFFFF : count_total[15:0];

endmodule
