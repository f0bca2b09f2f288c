// ============================================================================
// rmii_mac.sv   One RMII port with its clock-crossing FIFOs
// ============================================================================

module rmii_mac #(
  parameter int PORT = 0
) (
  // REF_CLK side
  input  logic       ref_clk,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  input  logic       scan_clk_core,
  input  logic       scan_en,

  input  logic [1:0] rmii_rxd,
  input  logic       rmii_crs_dv,
  input  logic       rmii_rx_er,
  output logic [1:0] rmii_txd,
  output logic       rmii_tx_en,

  // Core side
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_reset,

  output logic       rx_valid,
  output logic [7:0] rx_data,
  output logic       rx_last,
  output logic       rx_error,
  input  logic       rx_ready,

  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready
);

  // MAC clock, clk_core during scan shift
  logic mac_clk;

  clock_mux u_ref_clock_mux (
    .clk0    (ref_clk),
    .clk1    (scan_clk_core),
    .select  (test_mode),
    .clk_out (mac_clk)
  );

  // The port reset is a core register, so it is kept out of the MAC reset in
  // test mode, where it would toggle with the scan data.
  logic port_rst_n_in;
  logic mac_rst_n;

  assign port_rst_n_in = ref_rst_n & (test_mode | ~port_reset);

  reset_sync u_ref_reset (
    .clk       (mac_clk),
    .rst_n_in  (port_rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (mac_rst_n)
  );

  // MAC out of reset, seen from the core
  logic mac_alive;
  logic mac_running;
  logic core_active;

  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      mac_alive <= 1'b0;
    end else begin
      mac_alive <= 1'b1;
    end
  end

  sync_cell #(.WIDTH(1)) u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mac_alive),
    .q     (mac_running)
  );

  assign core_active = mac_running & ~port_reset;

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       mac_rx_valid;
  logic [7:0] mac_rx_data;
  logic       mac_rx_last;
  logic       mac_rx_error;
  logic       mac_rx_busy;

  rmii_rx u_rx (
    .clk         (mac_clk),
    .rst_n       (mac_rst_n),
    .scan_en     (scan_en),
    .rmii_rxd    (rmii_rxd),
    .rmii_crs_dv (rmii_crs_dv),
    .rmii_rx_er  (rmii_rx_er),
    .out_valid   (mac_rx_valid),
    .out_data    (mac_rx_data),
    .out_last    (mac_rx_last),
    .out_error   (mac_rx_error),
    .busy        (mac_rx_busy)
  );

  // Overflow handling
  logic       rx_full;
  logic       rx_discard;
  logic       rx_end_pending;
  logic       rx_write;
  logic       rx_write_end;
  logic [9:0] rx_write_word;

  // A byte that finds the FIFO full is lost, the rest of its frame is
  // discarded, and one bad last byte is written once the line is idle.
  assign rx_write_end  = rx_end_pending & ~rx_full & ~mac_rx_valid & ~mac_rx_busy;
  assign rx_write      = (mac_rx_valid & ~rx_discard & ~rx_full) | rx_write_end;
  assign rx_write_word = rx_write_end ? {1'b1, 1'b1, 8'h00}
                                      : {mac_rx_error, mac_rx_last, mac_rx_data};

  always_ff @(posedge mac_clk or negedge mac_rst_n) begin
    if (!mac_rst_n) begin
      rx_discard     <= 1'b0;
      rx_end_pending <= 1'b0;
    end else if (rx_write_end) begin
      rx_discard     <= 1'b0;
      rx_end_pending <= 1'b0;
    end else if (mac_rx_valid && (rx_discard || rx_full)) begin
      rx_discard <= 1'b1;
      if (mac_rx_last) begin
        rx_end_pending <= 1'b1;
      end
    end
  end

  logic       rx_fifo_valid;
  logic [9:0] rx_fifo_word;

  cdc_fifo #(.WIDTH(10)) u_rx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (mac_clk),
    .wr_rst_n (mac_rst_n),
    .wr_clear (1'b0),
    .wr_valid (rx_write),
    .wr_data  (rx_write_word),
    .wr_full  (rx_full),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_clear (port_reset),
    .rd_valid (rx_fifo_valid),
    .rd_data  (rx_fifo_word),
    .rd_ready (rx_ready & core_active)
  );

  assign rx_valid = rx_fifo_valid & core_active;
  assign rx_data  = rx_fifo_word[7:0];
  assign rx_last  = rx_fifo_word[8];
  assign rx_error = rx_fifo_word[9];

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic       tx_full;
  logic       mac_tx_valid;
  logic [8:0] mac_tx_word;
  logic       mac_tx_ready;

  cdc_fifo #(.WIDTH(9)) u_tx_fifo (
    .scan_en  (scan_en),
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_clear (port_reset),
    .wr_valid (tx_valid & core_active),
    .wr_data  ({tx_last, tx_data}),
    .wr_full  (tx_full),
    .rd_clk   (mac_clk),
    .rd_rst_n (mac_rst_n),
    .rd_clear (1'b0),
    .rd_valid (mac_tx_valid),
    .rd_data  (mac_tx_word),
    .rd_ready (mac_tx_ready)
  );

  assign tx_ready = ~tx_full & core_active;

  rmii_tx u_tx (
    .clk        (mac_clk),
    .rst_n      (mac_rst_n),
    .scan_en    (scan_en),
    .in_valid   (mac_tx_valid),
    .in_data    (mac_tx_word[7:0]),
    .in_last    (mac_tx_word[8]),
    .in_ready   (mac_tx_ready),
    .rmii_txd   (rmii_txd),
    .rmii_tx_en (rmii_tx_en)
  );

endmodule
