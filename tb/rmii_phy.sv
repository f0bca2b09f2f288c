// ============================================================================
// rmii_phy.sv   RMII PHY model for one bridge port
// ============================================================================

`timescale 1ns/1ps

module rmii_phy (
  input  logic       ref_clk,
  output logic [1:0] rxd,
  output logic       crs_dv,
  output logic       rx_er,
  input  logic [1:0] txd,
  input  logic       tx_en
);

  localparam int MAX_BYTES  = 2048;
  localparam int IPG_CYCLES = 48;

  // Receive results, read by the testbench at each rx_done
  byte unsigned rx_data [MAX_BYTES];
  int           rx_length;
  bit           rx_fcs_ok;
  bit           rx_framing_ok;
  bit           rx_whole_bytes;
  realtime      rx_start;
  realtime      rx_end;
  event         rx_done;
  int           rx_gap_cycles;
  string        rx_problem;
  logic [1:0]   rx_dibits [$];

  // -------------------------------------------------------------------------
  // CRC-32 of Ethernet
  // -------------------------------------------------------------------------

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'h0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (next[0]) begin
        next = (next >> 1) ^ 32'hEDB88320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  // -------------------------------------------------------------------------
  // Transmit toward the bridge
  // -------------------------------------------------------------------------

  initial begin
    rxd     = 2'b00;
    crs_dv  = 1'b0;
    rx_er   = 1'b0;
  end

  // Inputs change on the falling edge of REF_CLK, half a period from the
  // edge that samples them. A delay after the rising edge would give the
  // simulator a time step of its own for every dibit.
  task automatic drive_byte(input byte unsigned value, input bit error);
    for (int dibit = 0; dibit < 4; dibit++) begin
      @(posedge ref_clk);
      @(negedge ref_clk);
      rxd    = value[2*dibit +: 2];
      crs_dv = 1'b1;
      rx_er  = error;
    end
  endtask

  // The caller fills tx_data with the frame (without FCS) and any trailing
  // bytes. The PHY appends the FCS, inverted in one bit where asked, before
  // the trailing bytes, which then leave the FCS wrong at the real end.
  byte unsigned tx_data [MAX_BYTES];

  task automatic send(input int length, input bit fcs_error, input int error_at,
                      input int extra);
    logic [31:0] crc;
    logic [31:0] fcs;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < length; index++) begin
      crc = crc_byte(crc, tx_data[index]);
    end
    fcs = ~crc;
    if (fcs_error) begin
      fcs = fcs ^ 32'h0000_0100;
    end

    // Preamble and SFD
    for (int index = 0; index < 7; index++) begin
      drive_byte(8'h55, 1'b0);
    end
    drive_byte(8'hD5, 1'b0);

    // Data, FCS and trailing bytes
    for (int index = 0; index < length; index++) begin
      drive_byte(tx_data[index], index == error_at);
    end
    for (int index = 0; index < 4; index++) begin
      drive_byte(fcs[8*index +: 8], 1'b0);
    end
    for (int index = 0; index < extra; index++) begin
      drive_byte(tx_data[length + index], 1'b0);
    end

    // End of carrier and inter-packet gap
    @(posedge ref_clk);
    @(negedge ref_clk);
    rxd    = 2'b00;
    crs_dv = 1'b0;
    rx_er  = 1'b0;
    repeat (IPG_CYCLES - 1) @(posedge ref_clk);
  endtask

  // -------------------------------------------------------------------------
  // Receive from the bridge
  // -------------------------------------------------------------------------

  initial begin
    rx_length     = 0;
    rx_gap_cycles = 1000;
  end

  // The bridge drives txd and tx_en from REF_CLK, so they are sampled on
  // the falling edge, half a period after they change.
  initial begin : receive
    logic [1:0]  dibits [$];
    int          idle_cycles;
    int          preamble;
    bit          in_frame;
    logic [31:0] crc;
    byte unsigned value;
    idle_cycles = 1000;
    in_frame    = 1'b0;
    forever begin
      @(negedge ref_clk);
      if (tx_en === 1'b1) begin
        if (!in_frame) begin
          in_frame      = 1'b1;
          rx_start      = $realtime;
          rx_gap_cycles = idle_cycles;
          dibits.delete();
        end
        dibits.push_back(txd);
        idle_cycles = 0;
      end else begin
        if (in_frame) begin
          in_frame  = 1'b0;
          rx_end    = $realtime;
          rx_dibits = dibits;

          // Preamble of 31 dibits 01, then the SFD's last dibit 11
          rx_framing_ok = 1'b1;
          rx_problem    = "";
          preamble = 0;
          while (preamble < dibits.size() && dibits[preamble] === 2'b01) begin
            preamble++;
          end
          if (preamble != 31 || preamble >= dibits.size() || dibits[preamble] !== 2'b11) begin
            rx_framing_ok = 1'b0;
            rx_problem = $sformatf("preamble of %0d dibits", preamble);
          end
          rx_whole_bytes = ((dibits.size() - preamble - 1) % 4 == 0);

          // Bytes after the SFD, LSB first
          rx_length = 0;
          crc = 32'hFFFFFFFF;
          for (int index = preamble + 1; index + 3 < dibits.size(); index += 4) begin
            value = {dibits[index+3], dibits[index+2], dibits[index+1], dibits[index]};
            if (rx_length < MAX_BYTES) begin
              rx_data[rx_length] = value;
            end
            rx_length++;
            crc = crc_byte(crc, value);
          end
          rx_fcs_ok = (rx_length >= 5) && (crc == 32'hDEBB20E3);
          -> rx_done;
        end
        idle_cycles = (idle_cycles < 1000) ? idle_cycles + 1 : idle_cycles;
      end
    end
  end

endmodule
