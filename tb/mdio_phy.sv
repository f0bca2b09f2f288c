// ============================================================================
// mdio_phy.sv   Clause 22 management interface of a PHY
// ============================================================================

`timescale 1ns/1ps

module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input  logic mdc,
  inout  wire  mdio
);

  localparam realtime OUTPUT_DELAY = 40.0;

  // Register file, seeded with a pattern that no reset value matches
  logic [15:0] registers [32];
  int          writes;
  int          reads;
  int          foreign;
  logic        drive_enable;
  logic        drive_value;

  assign mdio = drive_enable ? drive_value : 1'bz;

  initial begin
    for (int index = 0; index < 32; index++) begin
      registers[index] = 16'hA5C3 ^ 16'(index * 16'h0111);
    end
    writes       = 0;
    reads        = 0;
    foreign      = 0;
    drive_enable = 1'b0;
    drive_value  = 1'b1;
  end

  // Frame receiver on MDC rising edges: 32 ones, start 01, op, phy, reg,
  // first turnaround bit
  initial begin : frames
    int          ones;
    logic [13:0] header;
    logic [15:0] data;
    logic        sample;
    forever begin

      // Preamble of at least 32 ones, then the 0 of the start field
      ones = 0;
      forever begin
        @(posedge mdc);
        sample = mdio;
        if (sample === 1'b1) begin
          ones++;
        end else if (sample === 1'b0 && ones >= 32) begin
          break;
        end else begin
          ones = 0;
        end
      end

      // Second start bit, op, phy and register
      for (int index = 13; index >= 0; index--) begin
        @(posedge mdc);
        header[index] = mdio;
      end
      if (header[13] !== 1'b1) begin
        continue;
      end

      if (header[12:11] == 2'b10) begin

        // Read: the last header bit was the first turnaround bit, and the
        // PHY drives 0 in the second
        #(OUTPUT_DELAY);
        if (header[10:6] == ADDRESS) begin
          drive_enable = 1'b1;
          drive_value  = 1'b0;
        end
        data = registers[header[5:1]];
        for (int index = 15; index >= 0; index--) begin
          @(posedge mdc);
          #(OUTPUT_DELAY);
          drive_value = data[index];
        end
        @(posedge mdc);
        #(OUTPUT_DELAY);
        drive_enable = 1'b0;
        if (header[10:6] == ADDRESS) begin
          reads++;
        end else begin
          foreign++;
        end
      end else if (header[12:11] == 2'b01) begin

        // Write: second turnaround bit, then 16 data bits
        @(posedge mdc);
        for (int index = 15; index >= 0; index--) begin
          @(posedge mdc);
          data[index] = mdio;
        end
        if (header[10:6] == ADDRESS) begin
          registers[header[5:1]] = data;
          writes++;
        end else begin
          foreign++;
        end
      end
    end
  end

endmodule
