// ============================================================================
// sangay_core.sv   Sangay-TSN bridge logic without the pad ring
// ============================================================================

module sangay_core #(
  parameter int NUM_TC = 4
) (
  input  logic       clk_core,
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       test_mode,

  input  logic [1:0] rmii0_rxd,
  input  logic       rmii0_crs_dv,
  input  logic       rmii0_rx_er,
  output logic [1:0] rmii0_txd,
  output logic       rmii0_tx_en,

  input  logic [1:0] rmii1_rxd,
  input  logic       rmii1_crs_dv,
  input  logic       rmii1_rx_er,
  output logic [1:0] rmii1_txd,
  output logic       rmii1_tx_en,

  input  logic [1:0] rmii2_rxd,
  input  logic       rmii2_crs_dv,
  input  logic       rmii2_rx_er,
  output logic [1:0] rmii2_txd,
  output logic       rmii2_tx_en,

  input  logic [1:0] rmii3_rxd,
  input  logic       rmii3_crs_dv,
  input  logic       rmii3_rx_er,
  output logic [1:0] rmii3_txd,
  output logic       rmii3_tx_en,

  input  logic [1:0] rmii4_rxd,
  input  logic       rmii4_crs_dv,
  input  logic       rmii4_rx_er,
  output logic [1:0] rmii4_txd,
  output logic       rmii4_tx_en,

  input  logic [1:0] rmii5_rxd,
  input  logic       rmii5_crs_dv,
  input  logic       rmii5_rx_er,
  output logic [1:0] rmii5_txd,
  output logic       rmii5_tx_en,

  input  logic [1:0] rmii6_rxd,
  input  logic       rmii6_crs_dv,
  input  logic       rmii6_rx_er,
  output logic [1:0] rmii6_txd,
  output logic       rmii6_tx_en,

  input  logic [1:0] rmii7_rxd,
  input  logic       rmii7_crs_dv,
  input  logic       rmii7_rx_er,
  output logic [1:0] rmii7_txd,
  output logic       rmii7_tx_en,

  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       pps_in,
  output logic       pps_out,

  output logic       mdc,
  output logic       mdio_out,
  output logic       mdio_oe,
  input  logic       mdio_in,

  output logic       irq
);

  localparam int PORTS = 8;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // The core's clock gates stay open while the core is held in reset. A gated
  // register then takes its reset value at a clock edge in simulation too,
  // where a clear that is already low at time zero gives no event.
  logic core_gate_override;

  assign core_gate_override = scan_en || !core_rst_n;

  // ==========================================================================
  // RMII pins by port
  // ==========================================================================

  logic [PORTS-1:0][1:0] rmii_rxd;
  logic [PORTS-1:0]      rmii_crs_dv;
  logic [PORTS-1:0]      rmii_rx_er;
  logic [PORTS-1:0][1:0] rmii_txd;
  logic [PORTS-1:0]      rmii_tx_en;

  assign rmii_rxd    = {rmii7_rxd, rmii6_rxd, rmii5_rxd, rmii4_rxd,
                        rmii3_rxd, rmii2_rxd, rmii1_rxd, rmii0_rxd};
  assign rmii_crs_dv = {rmii7_crs_dv, rmii6_crs_dv, rmii5_crs_dv, rmii4_crs_dv,
                        rmii3_crs_dv, rmii2_crs_dv, rmii1_crs_dv, rmii0_crs_dv};
  assign rmii_rx_er  = {rmii7_rx_er, rmii6_rx_er, rmii5_rx_er, rmii4_rx_er,
                        rmii3_rx_er, rmii2_rx_er, rmii1_rx_er, rmii0_rx_er};

  assign {rmii7_txd, rmii6_txd, rmii5_txd, rmii4_txd,
          rmii3_txd, rmii2_txd, rmii1_txd, rmii0_txd} = rmii_txd;
  assign {rmii7_tx_en, rmii6_tx_en, rmii5_tx_en, rmii4_tx_en,
          rmii3_tx_en, rmii2_tx_en, rmii1_tx_en, rmii0_tx_en} = rmii_tx_en;

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  // Port control
  logic [PORTS-1:0]             port_enable;
  logic [PORTS-1:0]             port_reset;
  logic [PORTS-1:0]             egress_allowed;
  logic [PORTS-1:0][31:0]       port_default;
  logic [PORTS-1:0][7:0][10:0]  max_sdu;
  logic [PORTS-1:0]             drain_busy;

  // MAC to ingress and egress to MAC
  logic [PORTS-1:0]             rx_valid;
  logic [PORTS-1:0][7:0]        rx_data;
  logic [PORTS-1:0]             rx_last;
  logic [PORTS-1:0]             rx_error;
  logic [PORTS-1:0]             rx_ready;
  logic [PORTS-1:0]             tx_valid;
  logic [PORTS-1:0][7:0]        tx_data;
  logic [PORTS-1:0]             tx_last;
  logic [PORTS-1:0]             tx_ready;

  // Header classification
  logic [PORTS-1:0]             hdr_req;
  logic [PORTS-1:0]             hdr_tagged;
  logic [PORTS-1:0][11:0]       hdr_vid;
  logic [PORTS-1:0]             hdr_rtag;
  logic [PORTS-1:0][15:0]       hdr_seq;
  logic [PORTS-1:0]             hdr_done;
  logic [PORTS-1:0]             hdr_accept;
  logic [PORTS-1:0]             hdr_recover;
  logic [7:0]                   res_mask;
  logic [8:0]                   res_handle;
  logic [2:0]                   res_tc;

  // Header check against the history
  logic                         hc_req;
  logic [8:0]                   hc_handle;
  logic [15:0]                  hc_seq;
  logic                         hc_done;
  logic                         hc_accept;
  logic                         hc_reason;

  // End-of-frame recovery pass
  logic [PORTS-1:0]             eof_req;
  logic [PORTS-1:0][8:0]        eof_handle;
  logic [PORTS-1:0][15:0]       eof_seq;
  logic [PORTS-1:0]             eof_done;
  logic                         eof_accept;
  logic                         eof_reason;

  // Cell allocation and free
  logic [PORTS-1:0]             alloc_req;
  logic [PORTS-1:0][3:0]        alloc_refs;
  logic [PORTS-1:0]             alloc_link;
  logic [PORTS-1:0][8:0]        alloc_prev;
  logic [PORTS-1:0]             alloc_grant;
  logic [PORTS-1:0]             alloc_fail;
  logic [8:0]                   alloc_cell;
  logic [PORTS-1:0]             free_req;
  logic [PORTS-1:0][8:0]        free_first;
  logic [PORTS-1:0][8:0]        free_last;
  logic [PORTS-1:0]             free_ack;

  // Buffer writes
  logic [PORTS-1:0]             wr_req;
  logic [PORTS-1:0][1:0]        wr_bank;
  logic [PORTS-1:0][9:0]        wr_row;
  logic [PORTS-1:0][63:0]       wr_data;
  logic [PORTS-1:0]             wr_prio;
  logic [PORTS-1:0]             wr_ready;

  // Queue links and reservations
  logic [PORTS-1:0]             link_req;
  logic [PORTS-1:0]             link_drop;
  logic [PORTS-1:0][7:0]        link_mask;
  logic [PORTS-1:0][2:0]        link_tc;
  logic [PORTS-1:0][8:0]        link_first;
  logic [PORTS-1:0][10:0]       link_length;
  logic [PORTS-1:0]             link_ack;
  logic                         reserve_valid;
  logic [3:0]                   reserve_count;
  logic [9:0]                   desc_free;

  // Copies to egress
  logic [PORTS-1:0]             copy_valid;
  logic [PORTS-1:0][8:0]        copy_first;
  logic [PORTS-1:0][10:0]       copy_length;
  logic [PORTS-1:0]             copy_drain;
  logic [PORTS-1:0]             copy_ready;
  logic [PORTS-1:0]             copy_done;
  logic [PORTS-1:0]             pe_idle;

  // Cell walk by egress
  logic [PORTS-1:0]             bm_req;
  logic [PORTS-1:0]             bm_op;
  logic [PORTS-1:0][8:0]        bm_cell;
  logic [PORTS-1:0]             bm_ack;
  logic [8:0]                   bm_next;
  logic                         init_done;
  logic [9:0]                   free_cells;

  // Buffer reads
  logic [PORTS-1:0]             rd_req;
  logic [PORTS-1:0][1:0]        rd_bank;
  logic [PORTS-1:0][9:0]        rd_row;
  logic [PORTS-1:0]             rd_prio;
  logic [PORTS-1:0]             rd_ready;
  logic [PORTS-1:0]             rd_valid;
  logic [PORTS-1:0][63:0]       rd_data;

  // Queue heads and release
  logic [PORTS-1:0][7:0]        head_valid;
  logic [PORTS-1:0][7:0]        second_valid;
  logic [PORTS-1:0][7:0][10:0]  head_length;
  logic [PORTS-1:0][7:0][10:0]  second_length;
  logic                         release_valid;
  logic [2:0]                   release_port;
  logic [2:0]                   release_tc;

  // Gates
  logic [PORTS-1:0][7:0]        gate_states;
  logic [PORTS-1:0]             ann_valid;
  logic [PORTS-1:0][2:0]        ann_tc;
  logic [PORTS-1:0]             ge_open;
  logic [PORTS-1:0][15:0]       ge_time_left;
  logic [PORTS-1:0]             gate_enable;
  logic [PORTS-1:0]             swap_arm;
  logic [PORTS-1:0][5:0]        op_length;
  logic [PORTS-1:0][5:0]        pending_length;
  logic [PORTS-1:0][31:0]       change_time;
  logic [PORTS-1:0]             swap_done;
  logic [PORTS-1:0]             list_sel;
  logic [PORTS-1:0]             gl_req;
  logic [PORTS-1:0][9:0]        gl_addr;
  logic [PORTS-1:0]             gl_grant;
  logic [PORTS-1:0]             gl_rvalid;
  logic [31:0]                  gl_rdata;

  // Time of day
  logic                         ns_we;
  logic [29:0]                  ns_wdata;
  logic                         sec_we;
  logic [31:0]                  sec_wdata;
  logic                         adjust_we;
  logic [15:0]                  adjust;
  logic                         discipline_enable;
  logic                         pps_out_enable;
  logic [23:0]                  pps_out_width;
  logic [29:0]                  tod_ns;
  logic [31:0]                  tod_sec;
  logic [31:0]                  tod_time;
  logic [29:0]                  pps_offset;
  logic                         pps_event;

  // Table access from the SPI
  logic                         st_req;
  logic                         st_we;
  logic [8:0]                   st_addr;
  logic [31:0]                  st_wdata;
  logic                         st_ack;
  logic [31:0]                  st_rdata;
  logic                         hi_req;
  logic                         hi_we;
  logic [8:0]                   hi_addr;
  logic [63:0]                  hi_wdata;
  logic                         hi_ack;
  logic [63:0]                  hi_rdata;
  logic                         gs_req;
  logic [2:0]                   gs_port;
  logic [5:0]                   gs_entry;
  logic [31:0]                  gs_wdata;
  logic                         gs_ack;
  logic [23:0]                  aging_period;

  // SPI request
  logic                         req_toggle;
  logic [7:0]                   req_cmd;
  logic [15:0]                  req_addr;
  logic [31:0]                  req_wdata;
  logic                         ack_toggle;
  logic [31:0]                  csr_rdata;
  logic                         core_ready;

  // MDIO command
  logic                         mdio_start;
  logic [1:0]                   mdio_op;
  logic [4:0]                   mdio_phy;
  logic [4:0]                   mdio_register;
  logic [15:0]                  mdio_wdata;
  logic                         mdio_busy;
  logic                         mdio_done;
  logic [15:0]                  mdio_rdata;

  // Events and monitors
  logic [PORTS-1:0]             ingress_rx_good;
  logic [PORTS-1:0]             ingress_rx_bad;
  logic [PORTS-1:0]             ingress_drop_dup;
  logic [PORTS-1:0]             ingress_drop_rogue;
  logic [PORTS-1:0]             ingress_drop_nobuf;
  logic [PORTS-1:0]             classifier_drop_dup;
  logic [PORTS-1:0]             classifier_drop_rogue;
  logic [PORTS-1:0]             classifier_drop_nobuf;
  logic [PORTS-1:0]             egress_tx;
  logic [PORTS-1:0]             queue_oversize;
  logic                         decision;
  logic                         check;
  logic                         pending;
  logic [PORTS-1:0]             lat_valid;
  logic [PORTS-1:0][7:0]        lat_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  generate
    for (genvar p = 0; p < PORTS; p++) begin : u_port

      rmii_mac #(.PORT(p)) u_mac (
        .ref_clk       (ref_clk),
        .ref_rst_n     (rst_n),
        .test_mode     (test_mode),
        .scan_clk_core (clk_core),
        .scan_en       (scan_en),
        .rmii_rxd      (rmii_rxd[p]),
        .rmii_crs_dv   (rmii_crs_dv[p]),
        .rmii_rx_er    (rmii_rx_er[p]),
        .rmii_txd      (rmii_txd[p]),
        .rmii_tx_en    (rmii_tx_en[p]),
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .port_reset    (port_reset[p]),
        .rx_valid      (rx_valid[p]),
        .rx_data       (rx_data[p]),
        .rx_last       (rx_last[p]),
        .rx_error      (rx_error[p]),
        .rx_ready      (rx_ready[p]),
        .tx_valid      (tx_valid[p]),
        .tx_data       (tx_data[p]),
        .tx_last       (tx_last[p]),
        .tx_ready      (tx_ready[p])
      );

      port_ingress #(.PORT(p)) u_ingress (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (core_gate_override),
        .port_reset    (port_reset[p]),
        .port_enable   (port_enable[p]),
        .rx_valid      (rx_valid[p]),
        .rx_data       (rx_data[p]),
        .rx_last       (rx_last[p]),
        .rx_error      (rx_error[p]),
        .rx_ready      (rx_ready[p]),
        .hdr_req       (hdr_req[p]),
        .hdr_tagged    (hdr_tagged[p]),
        .hdr_vid       (hdr_vid[p]),
        .hdr_rtag      (hdr_rtag[p]),
        .hdr_seq       (hdr_seq[p]),
        .hdr_done      (hdr_done[p]),
        .hdr_accept    (hdr_accept[p]),
        .hdr_mask      (res_mask),
        .hdr_handle    (res_handle),
        .hdr_tc        (res_tc),
        .hdr_recover   (hdr_recover[p]),
        .eof_req       (eof_req[p]),
        .eof_handle    (eof_handle[p]),
        .eof_seq       (eof_seq[p]),
        .eof_done      (eof_done[p]),
        .eof_accept    (eof_accept),
        .eof_reason    (eof_reason),
        .alloc_req     (alloc_req[p]),
        .alloc_refs    (alloc_refs[p]),
        .alloc_link    (alloc_link[p]),
        .alloc_prev    (alloc_prev[p]),
        .alloc_grant   (alloc_grant[p]),
        .alloc_fail    (alloc_fail[p]),
        .alloc_cell    (alloc_cell),
        .free_req      (free_req[p]),
        .free_first    (free_first[p]),
        .free_last     (free_last[p]),
        .free_ack      (free_ack[p]),
        .wr_req        (wr_req[p]),
        .wr_bank       (wr_bank[p]),
        .wr_row        (wr_row[p]),
        .wr_data       (wr_data[p]),
        .wr_prio       (wr_prio[p]),
        .wr_ready      (wr_ready[p]),
        .link_req      (link_req[p]),
        .link_drop     (link_drop[p]),
        .link_mask     (link_mask[p]),
        .link_tc       (link_tc[p]),
        .link_first    (link_first[p]),
        .link_length   (link_length[p]),
        .link_ack      (link_ack[p]),
        .ev_rx_good    (ingress_rx_good[p]),
        .ev_rx_bad     (ingress_rx_bad[p]),
        .ev_drop_dup   (ingress_drop_dup[p]),
        .ev_drop_rogue (ingress_drop_rogue[p]),
        .ev_drop_nobuf (ingress_drop_nobuf[p])
      );

      port_egress #(.PORT(p)) u_egress (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (core_gate_override),
        .port_reset    (port_reset[p]),
        .copy_valid    (copy_valid[p]),
        .copy_first    (copy_first[p]),
        .copy_length   (copy_length[p]),
        .copy_drain    (copy_drain[p]),
        .copy_ready    (copy_ready[p]),
        .copy_done     (copy_done[p]),
        .idle          (pe_idle[p]),
        .bm_req        (bm_req[p]),
        .bm_op         (bm_op[p]),
        .bm_cell       (bm_cell[p]),
        .bm_ack        (bm_ack[p]),
        .bm_next       (bm_next),
        .rd_req        (rd_req[p]),
        .rd_bank       (rd_bank[p]),
        .rd_row        (rd_row[p]),
        .rd_prio       (rd_prio[p]),
        .rd_ready      (rd_ready[p]),
        .rd_valid      (rd_valid[p]),
        .rd_data       (rd_data[p]),
        .tx_valid      (tx_valid[p]),
        .tx_data       (tx_data[p]),
        .tx_last       (tx_last[p]),
        .tx_ready      (tx_ready[p]),
        .lat_valid     (lat_valid[p]),
        .lat_cycles    (lat_cycles[p]),
        .ev_tx         (egress_tx[p])
      );

      gate_engine #(.PORT(p), .NUM_TC(NUM_TC)) u_gate_engine (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (core_gate_override),
        .tod_time       (tod_time),
        .gate_enable    (gate_enable[p]),
        .swap_arm       (swap_arm[p]),
        .op_length      (op_length[p]),
        .pending_length (pending_length[p]),
        .change_time    (change_time[p]),
        .swap_done      (swap_done[p]),
        .list_sel       (list_sel[p]),
        .gl_req         (gl_req[p]),
        .gl_addr        (gl_addr[p]),
        .gl_grant       (gl_grant[p]),
        .gl_rvalid      (gl_rvalid[p]),
        .gl_rdata       (gl_rdata),
        .gate_states    (gate_states[p]),
        .ann_valid      (ann_valid[p]),
        .ann_tc         (ann_tc[p]),
        .ge_open        (ge_open[p]),
        .ge_time_left   (ge_time_left[p])
      );

    end
  endgenerate

  // ==========================================================================
  // Ingress units
  // ==========================================================================

  classifier #(.NUM_TC(NUM_TC)) u_classifier (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (core_gate_override),
    .hdr_req        (hdr_req),
    .hdr_tagged     (hdr_tagged),
    .hdr_rtag       (hdr_rtag),
    .hdr_vid        (hdr_vid),
    .hdr_seq        (hdr_seq),
    .hdr_done       (hdr_done),
    .hdr_accept     (hdr_accept),
    .hdr_recover    (hdr_recover),
    .res_mask       (res_mask),
    .res_handle     (res_handle),
    .res_tc         (res_tc),
    .port_default   (port_default),
    .egress_allowed (egress_allowed),
    .desc_free      (desc_free),
    .reserve_valid  (reserve_valid),
    .reserve_count  (reserve_count),
    .hc_req         (hc_req),
    .hc_handle      (hc_handle),
    .hc_seq         (hc_seq),
    .hc_done        (hc_done),
    .hc_accept      (hc_accept),
    .hc_reason      (hc_reason),
    .st_req         (st_req),
    .st_we          (st_we),
    .st_addr        (st_addr),
    .st_wdata       (st_wdata),
    .st_ack         (st_ack),
    .st_rdata       (st_rdata),
    .ev_drop_dup    (classifier_drop_dup),
    .ev_drop_rogue  (classifier_drop_rogue),
    .ev_drop_nobuf  (classifier_drop_nobuf)
  );

  seq_recovery u_seq_recovery (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (core_gate_override),
    .hc_req       (hc_req),
    .hc_handle    (hc_handle),
    .hc_seq       (hc_seq),
    .hc_done      (hc_done),
    .hc_accept    (hc_accept),
    .hc_reason    (hc_reason),
    .eof_req      (eof_req),
    .eof_handle   (eof_handle),
    .eof_seq      (eof_seq),
    .eof_done     (eof_done),
    .eof_accept   (eof_accept),
    .eof_reason   (eof_reason),
    .hi_req       (hi_req),
    .hi_we        (hi_we),
    .hi_addr      (hi_addr),
    .hi_wdata     (hi_wdata),
    .hi_ack       (hi_ack),
    .hi_rdata     (hi_rdata),
    .aging_period (aging_period),
    .decision     (decision)
  );

  // ==========================================================================
  // Buffer units
  // ==========================================================================

  buffer_manager u_buffer_manager (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (core_gate_override),
    .alloc_req   (alloc_req),
    .alloc_link  (alloc_link),
    .alloc_refs  (alloc_refs),
    .alloc_prev  (alloc_prev),
    .alloc_grant (alloc_grant),
    .alloc_fail  (alloc_fail),
    .alloc_cell  (alloc_cell),
    .free_req    (free_req),
    .free_first  (free_first),
    .free_last   (free_last),
    .free_ack    (free_ack),
    .bm_req      (bm_req),
    .bm_op       (bm_op),
    .bm_cell     (bm_cell),
    .bm_ack      (bm_ack),
    .bm_next     (bm_next),
    .init_done   (init_done),
    .free_cells  (free_cells)
  );

  crossbar u_crossbar (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .scan_en  (core_gate_override),
    .wr_req   (wr_req),
    .wr_prio  (wr_prio),
    .wr_bank  (wr_bank),
    .wr_row   (wr_row),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_req   (rd_req),
    .rd_prio  (rd_prio),
    .rd_bank  (rd_bank),
    .rd_row   (rd_row),
    .rd_ready (rd_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // ==========================================================================
  // Scheduling units
  // ==========================================================================

  queue_manager #(.NUM_TC(NUM_TC)) u_queue_manager (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (core_gate_override),
    .reserve_valid (reserve_valid),
    .reserve_count (reserve_count),
    .desc_free     (desc_free),
    .link_req      (link_req),
    .link_drop     (link_drop),
    .link_mask     (link_mask),
    .link_tc       (link_tc),
    .link_first    (link_first),
    .link_length   (link_length),
    .link_ack      (link_ack),
    .head_valid    (head_valid),
    .second_valid  (second_valid),
    .head_length   (head_length),
    .second_length (second_length),
    .release_valid (release_valid),
    .release_port  (release_port),
    .release_tc    (release_tc),
    .copy_valid    (copy_valid),
    .copy_drain    (copy_drain),
    .copy_first    (copy_first),
    .copy_length   (copy_length),
    .copy_ready    (copy_ready),
    .pe_idle       (pe_idle),
    .port_reset    (port_reset),
    .drain_busy    (drain_busy),
    .max_sdu       (max_sdu),
    .ev_oversize   (queue_oversize)
  );

  eligibility #(.NUM_TC(NUM_TC)) u_eligibility (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (core_gate_override),
    .head_valid    (head_valid),
    .second_valid  (second_valid),
    .head_length   (head_length),
    .second_length (second_length),
    .gate_states   (gate_states),
    .ann_valid     (ann_valid),
    .ann_tc        (ann_tc),
    .ge_open       (ge_open),
    .ge_time_left  (ge_time_left),
    .release_valid (release_valid),
    .release_port  (release_port),
    .release_tc    (release_tc),
    .copy_done     (copy_done),
    .port_reset    (port_reset),
    .port_enable   (port_enable),
    .check         (check),
    .pending       (pending)
  );

  gate_memory u_gate_memory (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (core_gate_override),
    .gl_req    (gl_req),
    .gl_addr   (gl_addr),
    .gl_grant  (gl_grant),
    .gl_rvalid (gl_rvalid),
    .gl_rdata  (gl_rdata),
    .list_sel  (list_sel),
    .gs_req    (gs_req),
    .gs_port   (gs_port),
    .gs_entry  (gs_entry),
    .gs_wdata  (gs_wdata),
    .gs_ack    (gs_ack)
  );

  tod_clock u_tod_clock (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (core_gate_override),
    .pps_in            (pps_in),
    .ns_we             (ns_we),
    .ns_wdata          (ns_wdata),
    .sec_we            (sec_we),
    .sec_wdata         (sec_wdata),
    .adjust_we         (adjust_we),
    .adjust            (adjust),
    .discipline_enable (discipline_enable),
    .pps_out_enable    (pps_out_enable),
    .pps_out_width     (pps_out_width),
    .tod_ns            (tod_ns),
    .tod_sec           (tod_sec),
    .tod_time          (tod_time),
    .pps_offset        (pps_offset),
    .pps_event         (pps_event),
    .pps_out           (pps_out)
  );

  // ==========================================================================
  // Management
  // ==========================================================================

  // SCK domain clock, clk_core during scan shift
  logic sck_clk;

  clock_mux u_sck_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (sck_clk)
  );

  spi_target u_spi_target (
    .spi_sck    (sck_clk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .spi_miso   (spi_miso),
    .req_toggle (req_toggle),
    .req_cmd    (req_cmd),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .rdata      (csr_rdata),
    .core_ready (core_ready)
  );

  csr_block #(.NUM_TC(NUM_TC)) u_csr (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (core_gate_override),
    .req_toggle            (req_toggle),
    .req_cmd               (req_cmd),
    .req_addr              (req_addr),
    .req_wdata             (req_wdata),
    .ack_toggle            (ack_toggle),
    .rdata                 (csr_rdata),
    .core_ready            (core_ready),
    .init_done             (init_done),
    .free_cells            (free_cells),
    .desc_free             (desc_free),
    .drain_busy            (drain_busy),
    .port_enable           (port_enable),
    .port_reset            (port_reset),
    .egress_allowed        (egress_allowed),
    .port_default          (port_default),
    .max_sdu               (max_sdu),
    .gate_enable           (gate_enable),
    .swap_arm              (swap_arm),
    .op_length             (op_length),
    .pending_length        (pending_length),
    .change_time           (change_time),
    .swap_done             (swap_done),
    .aging_period          (aging_period),
    .ns_we                 (ns_we),
    .ns_wdata              (ns_wdata),
    .sec_we                (sec_we),
    .sec_wdata             (sec_wdata),
    .adjust_we             (adjust_we),
    .adjust                (adjust),
    .discipline_enable     (discipline_enable),
    .pps_out_enable        (pps_out_enable),
    .pps_out_width         (pps_out_width),
    .tod_ns                (tod_ns),
    .tod_sec               (tod_sec),
    .pps_offset            (pps_offset),
    .pps_event             (pps_event),
    .st_req                (st_req),
    .st_we                 (st_we),
    .st_addr               (st_addr),
    .st_wdata              (st_wdata),
    .st_ack                (st_ack),
    .st_rdata              (st_rdata),
    .hi_req                (hi_req),
    .hi_we                 (hi_we),
    .hi_addr               (hi_addr),
    .hi_wdata              (hi_wdata),
    .hi_ack                (hi_ack),
    .hi_rdata              (hi_rdata),
    .gs_req                (gs_req),
    .gs_port               (gs_port),
    .gs_entry              (gs_entry),
    .gs_wdata              (gs_wdata),
    .gs_ack                (gs_ack),
    .mdio_start            (mdio_start),
    .mdio_op               (mdio_op),
    .mdio_phy              (mdio_phy),
    .mdio_register         (mdio_register),
    .mdio_wdata            (mdio_wdata),
    .mdio_busy             (mdio_busy),
    .mdio_done             (mdio_done),
    .mdio_rdata            (mdio_rdata),
    .ingress_rx_good       (ingress_rx_good),
    .ingress_rx_bad        (ingress_rx_bad),
    .ingress_drop_dup      (ingress_drop_dup),
    .ingress_drop_rogue    (ingress_drop_rogue),
    .ingress_drop_nobuf    (ingress_drop_nobuf),
    .classifier_drop_dup   (classifier_drop_dup),
    .classifier_drop_rogue (classifier_drop_rogue),
    .classifier_drop_nobuf (classifier_drop_nobuf),
    .egress_tx             (egress_tx),
    .queue_oversize        (queue_oversize),
    .decision              (decision),
    .check                 (check),
    .pending               (pending),
    .lat_valid             (lat_valid),
    .lat_cycles            (lat_cycles),
    .irq                   (irq)
  );

  mdio_master u_mdio (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .start    (mdio_start),
    .op       (mdio_op),
    .phy      (mdio_phy),
    .register (mdio_register),
    .wdata    (mdio_wdata),
    .busy     (mdio_busy),
    .done     (mdio_done),
    .rdata    (mdio_rdata),
    .mdc      (mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in)
  );

endmodule
