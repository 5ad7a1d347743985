// CRC-16 over 32 data bits
module crc16_d32 (
  input  logic [15:0] crc_in,
  input  logic [31:0] data,
  output logic [15:0] crc_out
);

  // Reflected polynomial 0x1021, byte 0 first, bit 0 of each byte first
  localparam logic [15:0] POLY = 16'h8408;

  function automatic logic [15:0] advance(input logic [15:0] crc, input logic [31:0] d);
    logic [15:0] c;
    c = crc;
    for (int position = 0; position < 32; position++) c = (c >> 1) ^ (POLY & {16{c[0] ^ d[position]}});
    return c;
  endfunction

  function automatic logic [15:0] state_mask(input logic [3:0] bit_index);
    logic [15:0] m;
    logic [15:0] c;
    for (int k = 0; k < 16; k++) begin
      c = advance(16'd1 << k, 32'd0);
      m[k] = c[bit_index];
    end
    return m;
  endfunction

  function automatic logic [31:0] data_mask(input logic [3:0] bit_index);
    logic [31:0] m;
    logic [15:0] c;
    for (int k = 0; k < 32; k++) begin
      c = advance(16'd0, 32'd1 << k);
      m[k] = c[bit_index];
    end
    return m;
  endfunction

  // Flatten each output bit into one XOR tree
  for (genvar j = 0; j < 16; j++) begin : g_bit
    localparam logic [15:0] S = state_mask(4'(j));
    localparam logic [31:0] D = data_mask(4'(j));
    assign crc_out[j] = ^{crc_in & S, data & D};
  end

endmodule
