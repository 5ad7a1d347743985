// Replay checker definitions
package checker_pkg;

  // Check byte of one shadow word: CRC-8 (polynomial 0x07, initial value
  // 0xFF) over the 64 data bits, then the 12-bit sequence number, then the
  // 6-bit beat number, each least significant bit first. Any single-bit
  // difference in the number or beat, as from a stuck address line or a
  // slot left from the previous lap, changes it, and an all-zero word fails.
  function automatic logic [7:0] check_byte(input logic [63:0] data, input logic [11:0] seq,
                                            input logic [5:0] beat);
    logic [81:0] bits;
    logic [7:0]  crc;
    logic        feedback;
    bits = {beat, seq, data};
    crc  = 8'hFF;
    for (int i = 0; i < 82; i++) begin
      feedback = crc[7] ^ bits[i];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // Shadow handling of a packet: none, write, or look the slot up and then
  // compare (slot valid for the number) or fill it
  localparam logic [1:0] MODE_NONE   = 2'd0;
  localparam logic [1:0] MODE_WRITE  = 2'd1;
  localparam logic [1:0] MODE_LOOKUP = 2'd2;

endpackage
