// ============================================================================
// csr_block.sv   Configuration, status and counter registers
// ============================================================================

module csr_block #(
  parameter int NUM_TC = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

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
    TABLE,
    FINISH
  } state_t;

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
  logic        sdu_space;
  logic        global_space;
  logic [2:0]  port_index;
  logic [3:0]  port_register;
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

  // Writes are ignored until the core is ready
  logic write_allowed;
  logic local_write;
  logic local_read;

  assign write_allowed = is_write & core_ready;
  assign local_write   = (state == LOCAL) & write_allowed;
  assign local_read    = (state == LOCAL) & is_read;

  logic [31:0] read_value;
  logic        take_request;

  assign take_request = (state == IDLE) && (req_synced != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      req_seen    <= 1'b0;
      ack_toggle  <= 1'b0;
      rdata       <= 32'h0000_0000;
      st_req      <= 1'b0;
      hi_req      <= 1'b0;
      gs_req      <= 1'b0;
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
          end else begin
            state <= LOCAL;
          end
        end

        LOCAL: begin
          if (is_read) begin
            rdata <= read_value;
          end
          state <= FINISH;
        end

        TABLE: begin
          if (st_req && st_ack) begin
            st_req <= 1'b0;
            state  <= FINISH;
            if (is_read) begin
              rdata <= st_rdata;
            end
          end
          if (hi_req && hi_ack) begin
            hi_req <= 1'b0;
            state  <= FINISH;
            if (is_read) begin
              rdata <= addr_held[0] ? hi_rdata[63:32] : hi_rdata[31:0];
            end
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_held  <= 8'h00;
      addr_held <= 16'h0000;
    end else if (take_request) begin
      cmd_held  <= req_cmd;
      addr_held <= req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (take_request) begin
      wdata_held <= req_wdata;
    end
  end

  // Low history half waits for the high half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_low <= 32'h0000_0000;
    end else if (local_write && history_space && !addr_held[0]) begin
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
  // Event inputs
  // ==========================================================================

  logic [7:0][COUNTERS-1:0] event_first;
  logic [7:0][COUNTERS-1:0] event_second;
  logic [7:0]               swap_seen;
  logic                     pps_seen;
  logic                     mdio_done_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_first    <= '0;
      event_second   <= '0;
      swap_seen      <= 8'h00;
      pps_seen       <= 1'b0;
      mdio_done_seen <= 1'b0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        event_first[p][CNT_RX_GOOD]  <= ingress_rx_good[p];
        event_first[p][CNT_RX_BAD]   <= ingress_rx_bad[p];
        event_first[p][CNT_DROP_DUP] <= ingress_drop_dup[p];
        event_first[p][CNT_DROP_ROG] <= ingress_drop_rogue[p];
        event_first[p][CNT_DROP_BUF] <= ingress_drop_nobuf[p];
        event_first[p][CNT_TX]       <= egress_tx[p];
        event_first[p][CNT_OVERSIZE] <= queue_oversize[p];

        event_second[p][CNT_RX_GOOD]  <= 1'b0;
        event_second[p][CNT_RX_BAD]   <= 1'b0;
        event_second[p][CNT_DROP_DUP] <= classifier_drop_dup[p];
        event_second[p][CNT_DROP_ROG] <= classifier_drop_rogue[p];
        event_second[p][CNT_DROP_BUF] <= classifier_drop_nobuf[p];
        event_second[p][CNT_TX]       <= 1'b0;
        event_second[p][CNT_OVERSIZE] <= 1'b0;
      end
      swap_seen      <= swap_done;
      pps_seen       <= pps_event;
      mdio_done_seen <= mdio_done;
    end
  end

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [7:0][COUNTERS-1:0][15:0] counter;
  logic [7:0][COUNTERS-1:0]       counter_clear;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter_clear[p][k] = local_read && port_space && (port_index == 3'(p))
                            && (port_register == REG_COUNTER_BASE + 4'(k));
      end
    end
  end

  // Two sources may count in one cycle, and a read clears before they add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          logic [15:0] base;
          logic [16:0] sum;
          base = counter_clear[p][k] ? 16'h0000 : counter[p][k];
          sum  = {1'b0, base} + 17'(event_first[p][k]) + 17'(event_second[p][k]);
          counter[p][k] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // ==========================================================================
  // Port and gate registers
  // ==========================================================================

  logic [7:0]       software_reset;
  logic [7:0][21:0] default_entry;
  logic [7:0]       swap_pending;
  logic [7:0]       port_write;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_write[p] = local_write && port_space && (port_index == 3'(p));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable    <= 8'h00;
      software_reset <= 8'h00;
      port_reset     <= 8'h00;
      default_entry  <= '0;
      gate_enable    <= 8'h00;
      swap_pending   <= 8'h00;
      swap_arm       <= 8'h00;
      op_length      <= '0;
      pending_length <= '0;
      change_time    <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_reset[p] <= software_reset[p] | drain_busy[p];
        swap_arm[p]   <= 1'b0;

        // A swap makes the pending list, and its length, operational
        if (swap_seen[p]) begin
          swap_pending[p] <= 1'b0;
          op_length[p]    <= pending_length[p];
        end

        if (port_write[p]) begin
          case (port_register)
            REG_PORT_CTRL: begin
              port_enable[p]    <= wdata_held[0];
              software_reset[p] <= wdata_held[1];
            end
            REG_PORT_DEFAULT: begin
              default_entry[p] <= wdata_held[21:0];
            end
            REG_GATE_CTRL: begin
              gate_enable[p]    <= wdata_held[0];
              op_length[p]      <= wdata_held[13:8];
              pending_length[p] <= wdata_held[21:16];
              if (wdata_held[1]) begin
                swap_pending[p] <= 1'b1;
                swap_arm[p]     <= 1'b1;
              end
            end
            REG_GATE_CHANGE: begin
              change_time[p] <= wdata_held;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_default[p] = {10'h000, default_entry[p]};
    end
  end

  assign egress_allowed = port_enable & ~port_reset;

  // Maximum SDU per class, classes above NUM_TC do not exist
  logic [7:0][NUM_TC-1:0][10:0] sdu_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 8; p++) begin
        for (int t = 0; t < NUM_TC; t++) begin
          sdu_limit[p][t] <= SDU_RESET;
        end
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        for (int t = 0; t < NUM_TC; t++) begin
          if (local_write && sdu_space && sdu_port == 3'(p) && sdu_class == 3'(t)) begin
            sdu_limit[p][t] <= wdata_held[10:0];
          end
        end
      end
    end
  end

  always_comb begin
    max_sdu = '0;
    for (int p = 0; p < 8; p++) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask          <= 5'h00;
      aging_period      <= 24'h00_0000;
      adjust            <= 16'h0000;
      discipline_enable <= 1'b0;
      pps_out_enable    <= 1'b0;
      pps_out_width     <= 24'h00_0000;
      mdio_command      <= 28'h000_0000;
      ns_we             <= 1'b0;
      sec_we            <= 1'b0;
      adjust_we         <= 1'b0;
      mdio_start        <= 1'b0;
    end else begin
      ns_we      <= global_write && (global_register == REG_TOD_NS);
      sec_we     <= global_write && (global_register == REG_TOD_SEC);
      adjust_we  <= global_write && (global_register == REG_TOD_ADJUST);
      mdio_start <= global_write && (global_register == REG_MDIO_CMD) && wdata_held[31] && !mdio_busy;

      if (global_write) begin
        case (global_register)
          REG_IRQ_MASK: begin
            irq_mask <= wdata_held[4:0];
          end
          REG_AGING: begin
            aging_period <= wdata_held[23:0];
          end
          REG_TOD_ADJUST: begin
            adjust <= wdata_held[15:0];
          end
          REG_PPS_CTRL: begin
            discipline_enable <= wdata_held[0];
            pps_out_enable    <= wdata_held[1];
            pps_out_width     <= wdata_held[31:8];
          end
          REG_MDIO_CMD: begin
            if (!mdio_busy) begin
              mdio_command <= wdata_held[27:0];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Time of day writes take effect with the strobe
  always_ff @(posedge clk) begin
    ns_wdata  <= wdata_held[29:0];
    sec_wdata <= wdata_held;
  end

  assign mdio_wdata    = mdio_command[15:0];
  assign mdio_register = mdio_command[20:16];
  assign mdio_phy      = mdio_command[25:21];
  assign mdio_op       = mdio_command[27:26];

  // Interrupt status, an event in the cycle of a clear wins
  always_comb begin
    irq_events[0] = 1'b0;
    irq_events[1] = 1'b0;
    for (int p = 0; p < 8; p++) begin
      irq_events[0] = irq_events[0] | event_first[p][CNT_RX_BAD];
      irq_events[1] = irq_events[1]
                    | event_first[p][CNT_DROP_DUP] | event_first[p][CNT_DROP_ROG]
                    | event_first[p][CNT_DROP_BUF] | event_first[p][CNT_OVERSIZE]
                    | event_second[p][CNT_DROP_DUP] | event_second[p][CNT_DROP_ROG]
                    | event_second[p][CNT_DROP_BUF];
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_count   <= 32'h0000_0000;
      pending_count <= 32'h0000_0000;
    end else begin
      if (checks_clear) begin
        check_count <= 32'(check_seen);
      end else if (check_seen && check_count != 32'hFFFF_FFFF) begin
        check_count <= check_count + 32'h1;
      end

      if (cycles_clear) begin
        pending_count <= 32'(pending_seen);
      end else if (pending_seen && pending_count != 32'hFFFF_FFFF) begin
        pending_count <= pending_count + 32'h1;
      end
    end
  end

  // Read latency maximum in two compare stages
  logic [7:0]      latency_valid;
  logic [7:0][7:0] latency;
  logic [3:0]      pair_valid;
  logic [3:0][7:0] pair_max;
  logic            group_valid;
  logic [7:0]      group_max;
  logic [7:0]      latency_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_valid <= 8'h00;
      latency       <= '0;
      pair_valid    <= 4'h0;
      pair_max      <= '0;
      latency_max   <= 8'h00;
    end else begin
      latency_valid <= lat_valid;
      for (int p = 0; p < 8; p++) begin
        latency[p] <= lat_valid[p] ? lat_cycles[p] : 8'h00;
      end

      for (int i = 0; i < 4; i++) begin
        pair_valid[i] <= latency_valid[2*i] | latency_valid[2*i+1];
        pair_max[i]   <= (latency[2*i] > latency[2*i+1]) ? latency[2*i] : latency[2*i+1];
      end

      if (read_clear) begin
        latency_max <= group_valid ? group_max : 8'h00;
      end else if (group_valid && group_max > latency_max) begin
        latency_max <= group_max;
      end
    end
  end

  always_comb begin
    group_valid = |pair_valid;
    group_max   = 8'h00;
    for (int i = 0; i < 4; i++) begin
      if (pair_max[i] > group_max) begin
        group_max = pair_max[i];
      end
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  logic [31:0] global_value;
  logic [31:0] port_value;
  logic [31:0] sdu_value;

  always_comb begin
    global_value = 32'h0000_0000;
    case (global_register)
      REG_CHIP_ID:     global_value = CHIP_ID;
      REG_CHIP_STATUS: global_value = {16'h0000, drain_busy, 7'h00, init_done};
      REG_IRQ_STATUS:  global_value = {27'h0, irq_status};
      REG_IRQ_MASK:    global_value = {27'h0, irq_mask};
      REG_AGING:       global_value = {8'h00, aging_period};
      REG_TOD_NS:      global_value = {2'b00, tod_ns};
      REG_TOD_SEC:     global_value = tod_sec;
      REG_TOD_ADJUST:  global_value = {16'h0000, adjust};
      REG_PPS_CTRL:    global_value = {pps_out_width, 6'h00, pps_out_enable, discipline_enable};
      REG_PPS_OFFSET:  global_value = {2'b00, pps_offset};
      REG_MDIO_CMD:    global_value = {mdio_busy, 3'b000, mdio_command[27:0]};
      REG_MDIO_DATA:   global_value = {16'h0000, mdio_rdata};
      REG_PERF_ELIM:   global_value = {gap_last, gap_min};
      REG_PERF_CHECKS: global_value = check_count;
      REG_PERF_CYCLES: global_value = pending_count;
      REG_PERF_READ:   global_value = {24'h00_0000, latency_max};
      REG_FREE_CELLS:  global_value = {6'h00, desc_free, 6'h00, free_cells};
      default:         global_value = 32'h0000_0000;
    endcase
  end

  always_comb begin
    port_value = 32'h0000_0000;
    case (port_register)
      REG_PORT_CTRL:    port_value = {30'h0, software_reset[port_index], port_enable[port_index]};
      REG_PORT_DEFAULT: port_value = port_default[port_index];
      REG_GATE_CTRL:    port_value = {10'h000, pending_length[port_index], 2'b00,
                                      op_length[port_index], 6'h00,
                                      swap_pending[port_index], gate_enable[port_index]};
      REG_GATE_CHANGE:  port_value = change_time[port_index];
      4'h4:             port_value = {16'h0000, counter[port_index][CNT_RX_GOOD]};
      4'h5:             port_value = {16'h0000, counter[port_index][CNT_RX_BAD]};
      4'h6:             port_value = {16'h0000, counter[port_index][CNT_DROP_DUP]};
      4'h7:             port_value = {16'h0000, counter[port_index][CNT_DROP_ROG]};
      4'h8:             port_value = {16'h0000, counter[port_index][CNT_DROP_BUF]};
      4'h9:             port_value = {16'h0000, counter[port_index][CNT_TX]};
      4'hA:             port_value = {16'h0000, counter[port_index][CNT_OVERSIZE]};
      default:          port_value = 32'h0000_0000;
    endcase
  end

  assign sdu_value = {21'h00_0000, max_sdu[sdu_port][sdu_class]};

  always_comb begin
    read_value = 32'h0000_0000;
    if (global_space) begin
      read_value = global_value;
    end else if (port_space) begin
      read_value = port_value;
    end else if (sdu_space) begin
      read_value = sdu_value;
    end
  end

endmodule
