// ============================================================================
// rmii_rx.sv   RMII receiver with FCS check
// ============================================================================

module rmii_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [1:0] rmii_rxd,
  input  logic       rmii_crs_dv,
  input  logic       rmii_rx_er,

  output logic       out_valid,
  output logic [7:0] out_data,
  output logic       out_last,
  output logic       out_error,
  output logic       busy
);

  // Register left in the CRC after a frame and its own FCS
  localparam logic [31:0] RESIDUE = 32'hDEBB_20E3;

  typedef enum logic [1:0] {
    WAIT_IDLE,
    HUNT,
    RECEIVE
  } state_t;

  // Pad capture
  logic [1:0] rxd_sample;
  logic       crs_sample;
  logic       er_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_sample <= 2'b00;
      crs_sample <= 1'b0;
      er_sample  <= 1'b0;
    end else begin
      rxd_sample <= rmii_rxd;
      crs_sample <= rmii_crs_dv;
      er_sample  <= rmii_rx_er;
    end
  end

  // One dibit of lookahead on CRS_DV
  logic [1:0] rxd_held;
  logic       crs_held;
  logic       er_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxd_held <= 2'b00;
      crs_held <= 1'b0;
      er_held  <= 1'b0;
    end else begin
      rxd_held <= rxd_sample;
      crs_held <= crs_sample;
      er_held  <= er_sample;
    end
  end

  // CRS_DV may toggle at the end of a frame while data is still valid, so a
  // dibit counts as data when CRS_DV is high on its own edge or on the next.
  logic dibit_valid;
  logic frame_end;

  assign dibit_valid = crs_held | crs_sample;
  assign frame_end   = ~dibit_valid;

  // Receive state
  state_t      state;
  logic        preamble_seen;
  logic [1:0]  dibit_count;
  logic [5:0]  byte_shift;
  logic        error_seen;
  logic        byte_done;
  logic        fcs_good;
  logic [31:0] crc;

  logic        start_frame;
  logic        take_dibit;
  logic        byte_complete;
  logic [7:0]  byte_value;
  logic        fcs_good_now;

  assign start_frame   = (state == HUNT) && dibit_valid && preamble_seen && (rxd_held == 2'b11);
  assign take_dibit    = (state == RECEIVE) && dibit_valid;
  assign byte_complete = take_dibit && (dibit_count == 2'd3);
  assign byte_value    = {rxd_held, byte_shift};
  assign fcs_good_now  = byte_done ? (crc == RESIDUE) : fcs_good;
  assign busy          = (state == RECEIVE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= WAIT_IDLE;
      preamble_seen <= 1'b0;
      dibit_count   <= 2'd0;
      byte_shift    <= 6'h00;
      error_seen    <= 1'b0;
      byte_done     <= 1'b0;
      fcs_good      <= 1'b0;
    end else begin
      byte_done <= byte_complete;

      if (byte_done) begin
        fcs_good <= (crc == RESIDUE);
      end

      case (state)
        WAIT_IDLE: begin
          if (frame_end) begin
            state <= HUNT;
          end
        end

        HUNT: begin
          if (frame_end) begin
            preamble_seen <= 1'b0;
          end else if (start_frame) begin
            state         <= RECEIVE;
            preamble_seen <= 1'b0;
            dibit_count   <= 2'd0;
            error_seen    <= 1'b0;
            fcs_good      <= 1'b0;
          end else if (dibit_valid) begin
            preamble_seen <= (rxd_held == 2'b01);
          end
        end

        RECEIVE: begin
          if (frame_end) begin
            state <= HUNT;
          end else begin
            byte_shift  <= byte_value[7:2];
            dibit_count <= dibit_count + 2'd1;
            if (er_held) begin
              error_seen <= 1'b1;
            end
          end
        end

        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  // CRC over every data dibit, checked at byte boundaries
  crc32 u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (start_frame),
    .enable  (take_dibit),
    .dibit   (rxd_held),
    .crc     (crc)
  );

  // FCS delay line, four bytes plus the byte waiting to leave
  logic [4:0][7:0] line;
  logic [2:0]      line_count;
  logic            finish;

  assign finish = (state == RECEIVE) && frame_end;

  logic line_clock;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (byte_complete || !rst_n),
    .test_enable (scan_en),
    .gclk        (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[3:0], byte_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 3'd0;
    end else if (start_frame) begin
      line_count <= 3'd0;
    end else if (byte_complete && line_count != 3'd5) begin
      line_count <= line_count + 3'd1;
    end
  end

  // Byte output, the last one carries the frame status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 8'h00;
      out_last  <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_error <= 1'b0;
      if (byte_complete && line_count == 3'd5) begin
        out_valid <= 1'b1;
        out_data  <= line[4];
      end else if (finish && line_count != 3'd0) begin
        // A frame of fewer than five bytes still ends, marked bad
        out_valid <= 1'b1;
        out_data  <= line[4];
        out_last  <= 1'b1;
        out_error <= error_seen | ~fcs_good_now | (line_count != 3'd5);
      end
    end
  end

endmodule
