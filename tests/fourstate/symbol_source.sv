// Lane symbol source
`timescale 1ps/1fs
module symbol_source #(
  parameter real BIT_PS          = 2000.0,
  parameter real START_PS        = 0.0,
  parameter int  SKIP_EVERY      = 100,
  parameter int  SKP_COUNT       = 3,
  parameter real PACKETS_FROM_PS = 14.0e6,
  parameter int  PACKET_EVERY    = 50,
  parameter int  PACKET_BYTES    = 64
) (
  output logic       clk,
  output logic [7:0] data
);
  import link_partner_pkg::*;

  logic [7:0] disparity = 8'h00;
  logic [9:0] code [8];

  // Symbols of the packet being sent, {k, byte}
  logic [8:0] unit [PACKET_BYTES + 2];
  int         unit_length = 0;
  int         unit_index = 0;
  int         sequence_number = 0;
  int         packets = 0;

  // Build one packet: STP, link header, body, CRC-32 least significant byte first, END
  task automatic build_packet();
    logic [31:0] crc;
    byte unsigned value;
    crc = 32'hFFFFFFFF;
    unit[0] = {1'b1, SYM_STP};
    for (int i = 0; i < PACKET_BYTES - 4; i++) begin
      case (i)
        0:       value = {4'h0, 4'(sequence_number >> 8)};
        1:       value = 8'(sequence_number);
        2:       value = 8'(PACKET_BYTES / 4);
        3:       value = 8'h01;
        default: value = 8'(sequence_number * 7 + i);
      endcase
      unit[1 + i] = {1'b0, value};
      crc = crc32_byte(crc, value);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) unit[PACKET_BYTES - 3 + i] = {1'b0, crc[8 * i +: 8]};
    unit[PACKET_BYTES + 1] = {1'b1, SYM_END};
    unit_length = PACKET_BYTES + 2;
    unit_index = 0;
    sequence_number = (sequence_number + 1) % 4096;
    packets++;
  endtask

  initial begin
    int since_skip, skip_left, since_packet;
    logic [8:0] symbol;
    logic [10:0] coded;
    build_tables();
    clk  = 1'b0;
    data = 8'h00;
    since_skip = SKIP_EVERY;
    skip_left = 0;
    since_packet = 0;
    #(START_PS);
    forever begin
      // Pick the column: skip set, packet or idle
      if (skip_left == 0 && unit_index >= unit_length && since_skip >= SKIP_EVERY) begin
        skip_left = SKP_COUNT + 1;
        since_skip = 0;
      end else if (skip_left == 0 && unit_index >= unit_length && since_packet >= PACKET_EVERY &&
                   $realtime >= PACKETS_FROM_PS) begin
        build_packet();
        since_packet = 0;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (skip_left == SKP_COUNT + 1)    symbol = {1'b1, SYM_COM};
        else if (skip_left > 0)            symbol = {1'b1, SYM_SKP};
        else if (unit_index + lane < unit_length) symbol = unit[unit_index + lane];
        else                               symbol = {1'b1, SYM_IDL};
        coded = encode(symbol[7:0], symbol[8], disparity[lane]);
        disparity[lane] = coded[10];
        code[lane] = coded[9:0];
      end
      if (skip_left > 0)                  skip_left--;
      else if (unit_index < unit_length)  unit_index += 8;
      since_skip++;
      since_packet++;

      // Send ten bits with a clock edge in the middle of each
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        for (int lane = 0; lane < 8; lane++) data[lane] = code[lane][bit_index];
        #(BIT_PS / 2.0);
        clk = ~clk;
        #(BIT_PS / 2.0);
      end
    end
  end

endmodule
