// ============================================================================
// rmii_tx.sv   RMII transmitter with FCS generation
// ============================================================================

module rmii_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       in_last,
  output logic       in_ready,

  output logic [1:0] rmii_txd,
  output logic       rmii_tx_en
);

  // Dibit counts
  localparam logic [5:0] PREAMBLE_LAST = 6'd31;
  localparam logic [5:0] FCS_LAST      = 6'd15;
  localparam logic [5:0] GAP_LAST      = 6'd47;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    FCS,
    GAP
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [7:0]  byte_shift;
  logic        byte_is_last;
  logic        fcs_invert;
  logic        dropping;
  logic [31:0] crc;

  logic        byte_boundary;
  logic        load_byte;
  logic        underrun;
  logic        discard_byte;
  logic [1:0]  crc_dibit;

  // Byte fetch at the end of the SFD and of every data byte
  assign byte_boundary = ((state == PREAMBLE) && (count == PREAMBLE_LAST))
                       | ((state == DATA) && (count[1:0] == 2'd3) && !byte_is_last);
  assign load_byte     = byte_boundary && in_valid;
  assign underrun      = byte_boundary && !in_valid;

  // Bytes of a frame cut short by an underrun are thrown away up to its last
  assign discard_byte  = dropping && in_valid && ((state == IDLE) || (state == GAP));
  assign in_ready      = load_byte | discard_byte;

  // During the FCS the register shifts itself out
  assign crc_dibit = (state == FCS) ? crc[1:0] : byte_shift[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      count        <= 6'd0;
      byte_shift   <= 8'h00;
      byte_is_last <= 1'b0;
      fcs_invert   <= 1'b0;
      dropping     <= 1'b0;
      rmii_txd     <= 2'b00;
      rmii_tx_en   <= 1'b0;
    end else begin
      if (discard_byte && in_last) begin
        dropping <= 1'b0;
      end

      case (state)
        IDLE: begin
          rmii_txd   <= 2'b00;
          rmii_tx_en <= 1'b0;
          if (in_valid && !dropping) begin
            state <= PREAMBLE;
            count <= 6'd0;
          end
        end

        PREAMBLE: begin
          rmii_tx_en <= 1'b1;
          rmii_txd   <= (count == PREAMBLE_LAST) ? 2'b11 : 2'b01;
          count      <= count + 6'd1;
          if (count == PREAMBLE_LAST) begin
            state        <= DATA;
            count        <= 6'd0;
            byte_shift   <= in_data;
            byte_is_last <= in_last;
          end
        end

        DATA: begin
          rmii_tx_en <= 1'b1;
          rmii_txd   <= byte_shift[1:0];
          byte_shift <= {2'b00, byte_shift[7:2]};
          count      <= count + 6'd1;
          if (count[1:0] == 2'd3) begin
            if (load_byte) begin
              byte_shift   <= in_data;
              byte_is_last <= in_last;
            end else begin
              state      <= FCS;
              count      <= 6'd0;
              fcs_invert <= underrun;
              dropping   <= underrun;
            end
          end
        end

        FCS: begin
          rmii_tx_en <= 1'b1;
          rmii_txd   <= fcs_invert ? crc[1:0] : ~crc[1:0];
          count      <= count + 6'd1;
          if (count == FCS_LAST) begin
            state <= GAP;
            count <= 6'd0;
          end
        end

        GAP: begin
          rmii_txd   <= 2'b00;
          rmii_tx_en <= 1'b0;
          count      <= count + 6'd1;
          if (count == GAP_LAST) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CRC over the data dibits as they leave
  crc32 u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (state == PREAMBLE),
    .enable  ((state == DATA) || (state == FCS)),
    .dibit   (crc_dibit),
    .crc     (crc)
  );

endmodule
