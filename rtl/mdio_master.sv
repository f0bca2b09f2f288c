// ============================================================================
// mdio_master.sv   Clause 22 MDIO management master
// ============================================================================

module mdio_master (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  op,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  // MDC period of 40 core cycles, 2.5 MHz
  localparam logic [5:0] PHASE_RISE = 6'd19;
  localparam logic [5:0] PHASE_FALL = 6'd39;
  localparam logic [1:0] OP_READ    = 2'b10;
  localparam logic [5:0] FIRST_TA   = 6'd46;
  localparam logic [5:0] FIRST_DATA = 6'd48;
  localparam logic [5:0] LAST_BIT   = 6'd63;

  // Input synchronizer
  logic mdio_synced;

  sync_cell #(.WIDTH(1)) u_mdio_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mdio_in),
    .q     (mdio_synced)
  );

  // Free-running MDC
  logic [5:0] phase;
  logic       rise;
  logic       fall;

  assign rise = (phase == PHASE_RISE);
  assign fall = (phase == PHASE_FALL);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 6'd0;
      mdc   <= 1'b0;
    end else begin
      phase <= fall ? 6'd0 : phase + 6'd1;
      if (rise) begin
        mdc <= 1'b1;
      end else if (fall) begin
        mdc <= 1'b0;
      end
    end
  end

  // Command fields stay on the inputs while busy, the register block takes
  // no new command until the frame is done
  logic       armed;
  logic       active;
  logic [5:0] bit_index;
  logic       is_read;

  assign is_read = (op == OP_READ);
  assign busy    = armed | active;

  // Frame of 64 bits: preamble, start, op, addresses, turnaround, data
  logic [63:0] frame;
  logic [5:0]  next_index;
  logic        next_bit;
  logic        next_drive;

  assign frame      = {32'hFFFF_FFFF, 2'b01, op, phy, register, 2'b10, wdata};
  assign next_index = active ? bit_index + 6'd1 : 6'd0;
  assign next_bit   = frame[6'd63 - next_index];

  // The PHY drives the turnaround and the data of a read
  assign next_drive = !(is_read && next_index >= FIRST_TA);

  // Bits change on the falling edge of MDC, read data is taken before the rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed     <= 1'b0;
      active    <= 1'b0;
      bit_index <= 6'd0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      done      <= 1'b0;
      rdata     <= 16'h0000;
    end else begin
      done <= 1'b0;

      if (start && !busy) begin
        armed <= 1'b1;
      end

      if (rise && active && is_read && bit_index >= FIRST_DATA) begin
        rdata <= {rdata[14:0], mdio_synced};
      end

      if (fall) begin
        if (active && bit_index == LAST_BIT) begin
          active   <= 1'b0;
          mdio_out <= 1'b1;
          mdio_oe  <= 1'b0;
          done     <= 1'b1;
        end else if (active || armed) begin
          armed     <= 1'b0;
          active    <= 1'b1;
          bit_index <= next_index;
          mdio_out  <= next_bit;
          mdio_oe   <= next_drive;
        end
      end
    end
  end

endmodule
