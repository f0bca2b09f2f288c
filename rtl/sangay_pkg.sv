// ============================================================================
// sangay_pkg.sv   Shared sizes of the Sangay-TSN core
// ============================================================================

package sangay_pkg;

  // Ports and buffer
  localparam int NUM_PORTS = 8;
  localparam int NUM_BANKS = 4;
  localparam int NUM_CELLS = 512;
  localparam int CELL_W    = 9;
  localparam int ROW_W     = 10;
  localparam int DESC_W    = 9;
  localparam int LEN_W     = 11;
  localparam int REF_W     = 4;

  // Streams
  localparam int HANDLE_W  = 9;
  localparam int SEQ_W     = 16;
  localparam int WINDOW_W  = 32;

  // Scheduling
  localparam int TC_W      = 3;
  localparam int TC_MAX    = 8;
  localparam int TIME_W    = 16;
  localparam logic [TIME_W-1:0] TIME_MAX = '1;

  // Frame limits in bytes, without the FCS
  localparam int FRAME_MIN = 60;
  localparam int FRAME_MAX = 1532;

endpackage
