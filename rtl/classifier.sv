// ============================================================================
// classifier.sv   Stream lookup, egress mask and descriptor reservation
// ============================================================================

module classifier
  import sangay_pkg::*;
#(
  parameter int NUM_TC = 8
)
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Header requests
  input  logic [NUM_PORTS-1:0]               hdr_req,
  input  logic [NUM_PORTS-1:0]               hdr_tagged,
  input  logic [NUM_PORTS-1:0]               hdr_rtag,
  input  logic [NUM_PORTS-1:0][11:0]         hdr_vid,
  input  logic [NUM_PORTS-1:0][SEQ_W-1:0]    hdr_seq,

  // Shared result
  output logic [NUM_PORTS-1:0]               hdr_done,
  output logic [NUM_PORTS-1:0]               hdr_accept,
  output logic [NUM_PORTS-1:0]               hdr_recover,
  output logic [NUM_PORTS-1:0]               res_mask,
  output logic [HANDLE_W-1:0]                res_handle,
  output logic [TC_W-1:0]                    res_tc,

  // Configuration
  input  logic [NUM_PORTS-1:0][31:0]         port_default,
  input  logic [NUM_PORTS-1:0]               egress_allowed,

  // Descriptor reservation
  input  logic [DESC_W:0]                    desc_free,
  output logic                               reserve_valid,
  output logic [REF_W-1:0]                   reserve_count,

  // Header check
  output logic                               hc_req,
  output logic [HANDLE_W-1:0]                hc_handle,
  output logic [SEQ_W-1:0]                   hc_seq,
  input  logic                               hc_done,
  input  logic                               hc_accept,
  input  logic                               hc_reason,

  // SPI access
  input  logic                               st_req,
  input  logic                               st_we,
  input  logic [8:0]                         st_addr,
  input  logic [31:0]                        st_wdata,
  output logic                               st_ack,
  output logic [31:0]                        st_rdata,

  // Events
  output logic [NUM_PORTS-1:0]               ev_drop_dup,
  output logic [NUM_PORTS-1:0]               ev_drop_rogue,
  output logic [NUM_PORTS-1:0]               ev_drop_nobuf
);

  // ==========================================================================
  // Stream entry fields
  // ==========================================================================

  localparam int MASK_LSB     = 0;
  localparam int HANDLE_LSB   = 8;
  localparam int TC_LSB       = 17;
  localparam int RECOVER_BIT  = 20;
  localparam int VALID_BIT    = 21;

  localparam logic [TC_W-1:0] TC_TOP = TC_W'(NUM_TC - 1);

  // ==========================================================================
  // Header pick
  // ==========================================================================

  logic [NUM_PORTS-1:0] port_busy;
  logic [NUM_PORTS-1:0] candidates;
  logic [2:0]           pick_last;
  logic [2:0]           pick_port;
  logic                 pick_uses_table;
  logic                 pick;
  logic                 finish;

  assign candidates = hdr_req & ~port_busy & ~hdr_done;

  // Lowest set bit, one-hot
  function automatic logic [NUM_PORTS-1:0] first_set(input logic [NUM_PORTS-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  // Round robin from the port after the last pick, one-hot, so that the
  // header fields of the picked port are gathered by AND-OR trees
  logic [NUM_PORTS-1:0] after_last;
  logic [NUM_PORTS-1:0] later;
  logic [NUM_PORTS-1:0] pick_onehot;
  logic [NUM_PORTS-1:0] uses_table;
  logic [8:0]           pick_vid;
  logic                 pick_rtag;
  logic [SEQ_W-1:0]     pick_seq;

  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      after_last[port] = 3'(port) > pick_last;
      uses_table[port] = hdr_tagged[port] && hdr_vid[port][11:9] == 3'd0;
    end
    later       = candidates & after_last;
    pick_onehot = (|later) ? first_set(later) : first_set(candidates);
  end

  always_comb begin
    pick_port = '0;
    pick_vid  = '0;
    pick_rtag = 1'b0;
    pick_seq  = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      pick_port = pick_port | ({3{pick_onehot[port]}} & 3'(port));
      pick_vid  = pick_vid | ({9{pick_onehot[port]}} & hdr_vid[port][8:0]);
      pick_rtag = pick_rtag | (pick_onehot[port] & hdr_rtag[port]);
      pick_seq  = pick_seq | ({SEQ_W{pick_onehot[port]}} & hdr_seq[port]);
    end
  end

  assign pick_uses_table = |(pick_onehot & uses_table);

  // In-flight limit
  logic       lookup_valid;
  logic       read_valid;
  logic       entry_valid;
  logic       decide_valid;
  logic [2:0] in_flight;

  // At most two headers are in flight, so the entry register is always free
  // when a table read returns and the front stages never stall.
  assign in_flight = 3'(lookup_valid) + 3'(read_valid) + 3'(entry_valid) + 3'(decide_valid) - 3'(finish);

  // SPI slot
  logic spi_busy;
  logic spi_want;
  logic spi_go;

  // With two headers in flight the table is read on two cycles in a row at
  // most, so the SPI always finds a free slot within two cycles and needs
  // no forced slot.
  assign spi_want = st_req && !spi_busy && !st_ack;
  assign pick     = (|candidates) && in_flight < 3'd2;
  assign spi_go   = spi_want && !(pick && pick_uses_table);

  // ==========================================================================
  // Stream table
  // ==========================================================================

  logic        table_en;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_en <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_en <= (pick && pick_uses_table) || spi_go;
      table_we <= spi_go && st_we;
    end
  end

  always_ff @(posedge clk) begin
    table_addr  <= spi_go ? st_addr : pick_vid;
    table_wdata <= st_wdata;
  end

  sram_1p #(
    .WORDS (512),
    .BITS  (32)
  ) u_stream_table (
    .clk   (clk),
    .en    (table_en),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .wmask ({32{1'b1}}),
    .rdata (table_rdata)
  );

  // ==========================================================================
  // Lookup, read and entry stages
  // ==========================================================================

  logic [2:0]         lookup_port;
  logic               lookup_table;
  logic               lookup_rtag;
  logic [SEQ_W-1:0]   lookup_seq;

  logic [2:0]         read_port;
  logic               read_table;
  logic               read_rtag;
  logic [SEQ_W-1:0]   read_seq;

  logic [2:0]         entry_port;
  logic               entry_rtag;
  logic [SEQ_W-1:0]   entry_seq;
  logic [VALID_BIT:0] entry_word;

  logic               decide_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      read_valid   <= 1'b0;
      entry_valid  <= 1'b0;
      pick_last    <= '0;
    end else begin
      lookup_valid <= pick;
      read_valid   <= lookup_valid;
      entry_valid  <= read_valid || (entry_valid && !decide_load);
      if (pick) begin
        pick_last <= pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_port  <= pick_port;
    lookup_table <= pick_uses_table;
    lookup_rtag  <= pick_rtag;
    lookup_seq   <= pick_seq;
    read_port    <= lookup_port;
    read_table   <= lookup_table;
    read_rtag    <= lookup_rtag;
    read_seq     <= lookup_seq;
  end

  logic entry_clock;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_port <= read_port;
    entry_rtag <= read_rtag;
    entry_seq  <= read_seq;
    entry_word <= read_table ? table_rdata[VALID_BIT:0] : port_default[read_port][VALID_BIT:0];
  end

  // ==========================================================================
  // Egress mask
  // ==========================================================================

  logic [NUM_PORTS-1:0] entry_mask;
  logic                 entry_usable;
  logic                 entry_check;
  logic [TC_W-1:0]      entry_tc;

  assign entry_mask   = entry_word[MASK_LSB +: NUM_PORTS] & egress_allowed & ~(NUM_PORTS'(1) << entry_port);
  assign entry_usable = entry_word[VALID_BIT] && entry_mask != '0;
  assign entry_check  = entry_usable && entry_rtag && entry_word[RECOVER_BIT];

  if (NUM_TC < TC_MAX) begin : g_tc_clamp
    assign entry_tc = (entry_word[TC_LSB +: TC_W] > TC_TOP) ? TC_TOP : entry_word[TC_LSB +: TC_W];
  end else begin : g_tc_full
    assign entry_tc = entry_word[TC_LSB +: TC_W];
  end

  // ==========================================================================
  // Decision stage
  // ==========================================================================

  logic [2:0]           decide_port;
  logic [NUM_PORTS-1:0] decide_onehot;
  logic [NUM_PORTS-1:0] decide_mask;
  logic [TC_W-1:0]      decide_tc;
  logic                 decide_usable;
  logic                 decide_recover;
  logic                 decide_passed;
  logic                 reserve_recent;

  logic                 check_pass;
  logic                 check_fail;
  logic                 early_reject;
  logic                 checked;
  logic                 reserve_now;

  assign decide_load   = entry_valid && (!decide_valid || finish);
  assign decide_onehot = NUM_PORTS'(1) << decide_port;

  assign check_pass    = hc_req && hc_done && hc_accept;
  assign check_fail    = hc_req && hc_done && !hc_accept;
  assign early_reject  = decide_valid && !decide_usable;
  assign checked       = !decide_recover || decide_passed || check_pass;

  // The reservation waits two cycles after the previous one, so that
  // desc_free has taken it into account.
  assign reserve_now   = decide_valid && decide_usable && checked && !reserve_valid && !reserve_recent;
  assign finish        = early_reject || check_fail || reserve_now;

  // Highest-numbered ports leave the mask first
  logic                 plenty;
  logic [REF_W-1:0]     budget;
  logic [REF_W-1:0]     prefix;
  logic [NUM_PORTS-1:0] kept_mask;
  logic [REF_W-1:0]     kept_count;

  assign plenty = desc_free >= (DESC_W+1)'(NUM_PORTS);
  assign budget = REF_W'(desc_free);

  always_comb begin
    prefix     = '0;
    kept_mask  = '0;
    kept_count = '0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      prefix          = prefix + REF_W'(decide_mask[port]);
      kept_mask[port] = decide_mask[port] && (plenty || prefix <= budget);
      kept_count      = kept_count + REF_W'(kept_mask[port]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid   <= 1'b0;
      decide_passed  <= 1'b0;
      hc_req         <= 1'b0;
      port_busy      <= '0;
    end else begin
      if (decide_load) begin
        decide_valid <= 1'b1;
      end else if (finish) begin
        decide_valid <= 1'b0;
      end

      if (decide_load) begin
        decide_passed <= 1'b0;
      end else if (check_pass) begin
        decide_passed <= 1'b1;
      end

      if (decide_load) begin
        hc_req <= entry_check;
      end else if (hc_done) begin
        hc_req <= 1'b0;
      end

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (pick && pick_port == 3'(port)) begin
          port_busy[port] <= 1'b1;
        end else if (finish && decide_port == 3'(port)) begin
          port_busy[port] <= 1'b0;
        end
      end
    end
  end

  logic decide_clock;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (decide_load),
    .test_enable (scan_en),
    .gclk        (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    decide_port    <= entry_port;
    decide_mask    <= entry_mask;
    decide_tc      <= entry_tc;
    decide_usable  <= entry_usable;
    decide_recover <= entry_check;
    hc_handle      <= entry_word[HANDLE_LSB +: HANDLE_W];
    hc_seq         <= entry_seq;
  end

  // ==========================================================================
  // Result and reservation
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_done       <= '0;
      hdr_accept     <= '0;
      hdr_recover    <= '0;
      reserve_valid  <= 1'b0;
      reserve_recent <= 1'b0;
      reserve_count  <= '0;
      ev_drop_dup    <= '0;
      ev_drop_rogue  <= '0;
      ev_drop_nobuf  <= '0;
    end else begin
      hdr_done       <= finish ? decide_onehot : '0;
      hdr_accept     <= (reserve_now && kept_mask != '0) ? decide_onehot : '0;
      hdr_recover    <= (finish && decide_recover) ? decide_onehot : '0;
      reserve_valid  <= reserve_now && kept_mask != '0;
      reserve_recent <= reserve_valid;
      reserve_count  <= kept_count;
      ev_drop_dup    <= (check_fail && !hc_reason) ? decide_onehot : '0;
      ev_drop_rogue  <= (check_fail && hc_reason) ? decide_onehot : '0;
      ev_drop_nobuf  <= (early_reject || (reserve_now && kept_mask != decide_mask)) ? decide_onehot : '0;
    end
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock) begin
    res_mask   <= kept_mask;
    res_handle <= hc_handle;
    res_tc     <= decide_tc;
  end

  // ==========================================================================
  // SPI access
  // ==========================================================================

  logic spi_lookup;
  logic spi_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_busy   <= 1'b0;
      spi_lookup <= 1'b0;
      spi_read   <= 1'b0;
      st_ack     <= 1'b0;
    end else begin
      spi_lookup <= spi_go;
      spi_read   <= spi_lookup;
      st_ack     <= spi_read;

      if (spi_go) begin
        spi_busy <= 1'b1;
      end else if (spi_read) begin
        spi_busy <= 1'b0;
      end
    end
  end

  logic spi_clock;

  clock_gate u_spi_gate (
    .clk         (clk),
    .enable      (spi_read),
    .test_enable (scan_en),
    .gclk        (spi_clock)
  );

  always_ff @(posedge spi_clock) begin
    st_rdata <= table_rdata;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic in_reset;

  assign in_reset = !rst_n;

  // Entry register free whenever a read returns
  assert property (@(posedge clk) disable iff (in_reset) read_valid |-> (!entry_valid || decide_load));

  // SPI served within two cycles
  assert property (@(posedge clk) disable iff (in_reset) (spi_want && !spi_go && $past(spi_want && !spi_go)) |=> spi_go);

  // One result at a time
  assert property (@(posedge clk) disable iff (in_reset) $onehot0(hdr_done));
  assert property (@(posedge clk) disable iff (in_reset) (hdr_accept & ~hdr_done) == '0);

  // Reservation only for an accepted frame, never for the ingress port
  assert property (@(posedge clk) disable iff (in_reset) reserve_valid == (|hdr_accept));
  assert property (@(posedge clk) disable iff (in_reset) (|hdr_done) |-> (res_mask & hdr_done) == '0);
  assert property (@(posedge clk) disable iff (in_reset) reserve_valid |-> reserve_count != '0);

endmodule
