// Replay checker definitions
package checker_pkg;

  // Check byte of one shadow word: CRC-8 (polynomial 0x07, initial value
  // 0xFF) over the 64 data bits, then the 12-bit sequence number, then the
  // 6-bit beat number, each least significant bit first. Any single-bit
  // difference in the number or beat, as from a stuck address line or a
  // slot left from the previous lap, changes it, and an all-zero word fails.
  function automatic logic [7:0] check_byte_serial(input logic [81:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = 0; i < 82; i++) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // The CRC is linear, so each check bit is the parity of a fixed set of
  // input bits; writing it that way lets synthesis build flat XOR trees.
  function automatic logic [8*82-1:0] check_masks();
    logic [8*82-1:0] masks;
    logic [7:0]       zero, one;
    zero = check_byte_serial(82'd0);
    for (int j = 0; j < 82; j++) begin
      one = check_byte_serial(82'd1 << j) ^ zero;
      for (int i = 0; i < 8; i++) masks[82*i + j] = one[i];
    end
    return masks;
  endfunction

  localparam logic [8*82-1:0] CHECK_MASKS = check_masks();
  localparam logic [7:0]       CHECK_ZERO  = check_byte_serial(82'd0);

  function automatic logic [7:0] check_byte(input logic [63:0] data, input logic [11:0] seq,
                                            input logic [5:0] beat);
    logic [81:0] bits;
    logic [7:0]  check;
    bits = {beat, seq, data};
    for (int i = 0; i < 8; i++) check[i] = ^(bits & CHECK_MASKS[82*i +: 82]) ^ CHECK_ZERO[i];
    return check;
  endfunction

  // Shadow handling of a packet: none, write, or look the slot up and then
  // compare (slot valid for the number) or fill it
  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_WRITE  = 2'd1;
  localparam logic [1:0] MODE_LOOKUP = 2'd2;

endpackage
