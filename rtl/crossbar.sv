// ============================================================================
// crossbar.sv   Packet-buffer crossbar between the ports and four banks
// ============================================================================

module crossbar
  import sangay_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [NUM_PORTS-1:0]               wr_req,
  input  logic [NUM_PORTS-1:0]               wr_prio,
  input  logic [NUM_PORTS-1:0][1:0]          wr_bank,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]    wr_row,
  input  logic [NUM_PORTS-1:0][63:0]         wr_data,
  output logic [NUM_PORTS-1:0]               wr_ready,

  input  logic [NUM_PORTS-1:0]               rd_req,
  input  logic [NUM_PORTS-1:0]               rd_prio,
  input  logic [NUM_PORTS-1:0][1:0]          rd_bank,
  input  logic [NUM_PORTS-1:0][ROW_W-1:0]    rd_row,
  output logic [NUM_PORTS-1:0]               rd_ready,

  output logic [NUM_PORTS-1:0]               rd_valid,
  output logic [NUM_PORTS-1:0][63:0]         rd_data
);

  // Writers are requesters 0 to 7, readers 8 to 15
  localparam int REQUESTERS = 2 * NUM_PORTS;
  localparam int PORT_W     = $clog2(NUM_PORTS);

  // ==========================================================================
  // Request registers (edge 1)
  // ==========================================================================

  logic [REQUESTERS-1:0]             incoming_req;
  logic [REQUESTERS-1:0]             incoming_prio;
  logic [REQUESTERS-1:0][1:0]        incoming_bank;
  logic [REQUESTERS-1:0][ROW_W-1:0]  incoming_row;

  logic [REQUESTERS-1:0]             request_valid;
  logic [REQUESTERS-1:0][1:0]        request_bank;
  logic [REQUESTERS-1:0][1:0]        request_next_bank;
  logic [REQUESTERS-1:0][ROW_W-1:0]  request_row;
  logic [NUM_PORTS-1:0][63:0]        request_data;

  logic [REQUESTERS-1:0]             granted;
  logic [REQUESTERS-1:0]             ready;
  logic [REQUESTERS-1:0]             take;
  logic [REQUESTERS-1:0]             holding;
  logic [REQUESTERS-1:0]             spare_valid;
  logic [REQUESTERS-1:0]             request_load;

  assign incoming_req  = {rd_req,  wr_req};
  assign incoming_prio = {rd_prio, wr_prio};
  assign incoming_bank = {rd_bank, wr_bank};
  assign incoming_row  = {rd_row,  wr_row};

  // Ready comes from registers, so that no port sees the grant in the same
  // cycle. A writer takes one word every two cycles. A reader has a spare
  // register behind its request register, which keeps back-to-back reads
  // one cycle apart and their latency at five cycles.
  assign take    = incoming_req & ready;
  assign holding = request_valid & ~granted;

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_ready
    if (i < NUM_PORTS) begin : g_write
      assign ready[i]        = !request_valid[i];
      assign spare_valid[i]  = 1'b0;
      assign request_load[i] = take[i];
    end else begin : g_read
      assign ready[i]        = !spare_valid[i];
      assign request_load[i] = !holding[i] && (spare_valid[i] || take[i]);
    end
  end

  assign wr_ready = ready[NUM_PORTS-1:0];
  assign rd_ready = ready[REQUESTERS-1:NUM_PORTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if (request_load[i]) begin
          request_valid[i] <= 1'b1;
        end else if (granted[i]) begin
          request_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Address and write data, each requester on its own gated clock
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_request
    logic             load_clock;
    logic [1:0]       bank;
    logic [ROW_W-1:0] row;
    logic [1:0]       load_bank;
    logic [ROW_W-1:0] load_row;

    clock_gate u_load_gate (
      .clk         (clk),
      .enable      (request_load[i]),
      .test_enable (scan_en),
      .gclk        (load_clock)
    );

    always_ff @(posedge load_clock or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
        row  <= '0;
      end else begin
        bank <= load_bank;
        row  <= load_row;
      end
    end

    assign request_bank[i]      = bank;
    assign request_row[i]       = row;
    assign request_next_bank[i] = load_bank;

    if (i < NUM_PORTS) begin : g_write
      logic [63:0] data;

      assign load_bank = incoming_bank[i];
      assign load_row  = incoming_row[i];

      always_ff @(posedge load_clock) begin
        data <= wr_data[i];
      end

      assign request_data[i] = data;
    end else begin : g_read
      logic             spare_clock;
      logic             spare;
      logic [1:0]       spare_bank;
      logic [ROW_W-1:0] spare_row;

      // A read taken while the request register still waits goes to the spare
      clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (take[i] && holding[i]),
        .test_enable (scan_en),
        .gclk        (spare_clock)
      );

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          spare <= 1'b0;
        end else if (take[i] && holding[i]) begin
          spare <= 1'b1;
        end else if (!holding[i]) begin
          spare <= 1'b0;
        end
      end

      always_ff @(posedge spare_clock) begin
        spare_bank <= incoming_bank[i];
        spare_row  <= incoming_row[i];
      end

      assign spare_valid[i] = spare;
      assign load_bank      = spare ? spare_bank : incoming_bank[i];
      assign load_row       = spare ? spare_row : incoming_row[i];
    end
  end

  // ==========================================================================
  // Arbitration and bank pins (cycle 1 to 2)
  // ==========================================================================

  logic [NUM_BANKS-1:0][REQUESTERS-1:0] bank_request;
  logic [NUM_BANKS-1:0][REQUESTERS-1:0] bank_prio;
  logic [NUM_BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [NUM_BANKS-1:0]                 bank_enable;
  logic [NUM_BANKS-1:0]                 bank_write;
  logic [NUM_BANKS-1:0][ROW_W-1:0]      bank_row;
  logic [NUM_BANKS-1:0][63:0]           bank_write_data;
  logic [NUM_BANKS-1:0][63:0]           bank_read_data;

  // Each arbiter takes its requests and priorities from registers of its own, loaded with the
  // request registers, so that its inputs need not reach all four banks. The priority bit follows
  // its port every cycle, so a request that waits is raised as soon as its port's buffer reaches
  // its limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_request <= '0;
      bank_prio    <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_prio[b] <= incoming_prio;
        for (int i = 0; i < REQUESTERS; i++) begin
          if (request_load[i]) begin
            bank_request[b][i] <= (request_next_bank[i] == 2'(b));
          end else if (granted[i]) begin
            bank_request[b][i] <= 1'b0;
          end
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_arbiter
    bank_arbiter #(
      .REQUESTERS (REQUESTERS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .request (bank_request[b]),
      .prio    (bank_prio[b]),
      .grant   (bank_grant[b])
    );
  end

  // One-hot pin multiplexers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_enable[b]     = |bank_grant[b];
      bank_write[b]      = |bank_grant[b][NUM_PORTS-1:0];
      bank_row[b]        = '0;
      bank_write_data[b] = '0;
      for (int i = 0; i < REQUESTERS; i++) begin
        bank_row[b] = bank_row[b] | ({ROW_W{bank_grant[b][i]}} & request_row[i]);
      end
      for (int i = 0; i < NUM_PORTS; i++) begin
        bank_write_data[b] = bank_write_data[b] | ({64{bank_grant[b][i]}} & request_data[i]);
      end
    end
  end

  // Grants per requester
  always_comb begin
    granted = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      granted = granted | bank_grant[b];
    end
  end

  // ==========================================================================
  // Banks (edge 2 samples, edge 3 output register)
  // ==========================================================================

  packet_bank u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .row        (bank_row[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  packet_bank u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .row        (bank_row[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  packet_bank u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .row        (bank_row[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  packet_bank u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .row        (bank_row[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  // ==========================================================================
  // Read grant delay (edges 2 and 3) and return registers (edge 4)
  // ==========================================================================

  logic [NUM_BANKS-1:0]              grant_valid_first;
  logic [NUM_BANKS-1:0][PORT_W-1:0]  grant_port_first;
  logic [NUM_BANKS-1:0]              grant_valid_second;
  logic [NUM_BANKS-1:0][PORT_W-1:0]  grant_port_second;
  logic [NUM_BANKS-1:0][PORT_W-1:0]  grant_port_now;

  // Read port of each bank grant
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      grant_port_now[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (bank_grant[b][NUM_PORTS+p]) begin
          grant_port_now[b] = grant_port_now[b] | p[PORT_W-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_first  <= '0;
      grant_port_first   <= '0;
      grant_valid_second <= '0;
      grant_port_second  <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        grant_valid_first[b] <= |bank_grant[b][REQUESTERS-1:NUM_PORTS];
      end
      grant_port_first   <= grant_port_now;
      grant_valid_second <= grant_valid_first;
      grant_port_second  <= grant_port_first;
    end
  end

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] return_select;

  // Bank returning to each port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        return_select[p][b] = grant_valid_second[b] && (grant_port_second[b] == p[PORT_W-1:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        rd_valid[p] <= |return_select[p];
      end
    end
  end

  // Return data loads every cycle and is qualified by rd_valid
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      rd_data[p] <= '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (return_select[p][b]) begin
          rd_data[p] <= bank_read_data[b];
        end
      end
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic [NUM_PORTS-1:0]                read_granted;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_read_grant;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_read_grant[b] = bank_grant[b][REQUESTERS-1:NUM_PORTS];
    end
    read_granted = granted[REQUESTERS-1:NUM_PORTS];
  end

  // One grant per bank per cycle, only to a request for that bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_property
    a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(bank_grant[b]));

    a_grant_matches : assert property (@(posedge clk) disable iff (!rst_n)
      (bank_grant[b] & ~bank_request[b]) == '0);

    a_bank_busy : assert property (@(posedge clk) disable iff (!rst_n)
      (|bank_request[b]) |-> (|bank_grant[b]));

    // Data of a read grant comes from this bank's output register
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      a_return_data : assert property (@(posedge clk) disable iff (!rst_n)
        $past(bank_read_grant[b][p], 3) |-> (rd_data[p] == $past(bank_read_data[b])));
    end
  end

  // Grant to data is exactly three cycles, and nothing returns without a grant
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port_property
    a_return_latency : assert property (@(posedge clk) disable iff (!rst_n)
      rd_valid[p] == $past(read_granted[p], 3));
  end

  // A request loses a cycle to an equal only while the round robin passes it, which is at most
  // 15 times. Cycles lost to a higher priority are not counted, and a change of its own priority
  // starts the count again.
  logic [REQUESTERS-1:0]      held_prio;
  logic [REQUESTERS-1:0]      winner_prio;
  logic [REQUESTERS-1:0][4:0] equal_wait;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      held_prio[i]   = bank_prio[request_bank[i]][i];
      winner_prio[i] = |(bank_grant[request_bank[i]] & bank_prio[request_bank[i]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equal_wait <= '0;
    end else begin
      for (int i = 0; i < REQUESTERS; i++) begin
        if (!request_valid[i] || granted[i] || (incoming_prio[i] != held_prio[i])) begin
          equal_wait[i] <= '0;
        end else if (winner_prio[i] == held_prio[i]) begin
          equal_wait[i] <= equal_wait[i] + 5'd1;
        end
      end
    end
  end

  for (genvar i = 0; i < REQUESTERS; i++) begin : g_wait_property
    a_wait_bound : assert property (@(posedge clk) disable iff (!rst_n)
      equal_wait[i] < 5'd16);

    a_granted_once : assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({bank_grant[3][i], bank_grant[2][i], bank_grant[1][i], bank_grant[0][i]}));
  end

endmodule
