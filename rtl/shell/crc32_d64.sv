// CRC-32 over 32 or 64 data bits
module crc32_d64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic        half,
  output logic [31:0] crc_out
);

  // Reflected polynomial 0x04C11DB7, byte 0 first, bit 0 of each byte first
  localparam logic [31:0] POLY = 32'hEDB88320;

  function automatic logic [31:0] advance(input logic [31:0] crc, input logic [63:0] d, input int bits);
    logic [31:0] c;
    c = crc;
    for (int position = 0; position < 64; position++) begin
      if (position < bits) c = (c >> 1) ^ (POLY & {32{c[0] ^ d[position]}});
    end
    return c;
  endfunction

  // Derive the columns of the linear map for one output bit
  function automatic logic [31:0] state_mask(input logic [4:0] bit_index, input int bits);
    logic [31:0] m;
    logic [31:0] c;
    for (int k = 0; k < 32; k++) begin
      c = advance(32'd1 << k, 64'd0, bits);
      m[k] = c[bit_index];
    end
    return m;
  endfunction

  function automatic logic [63:0] data_mask(input logic [4:0] bit_index, input int bits);
    logic [63:0] m;
    logic [31:0] c;
    m = '0;
    for (int k = 0; k < 64; k++) begin
      c = advance(32'd0, 64'd1 << k, bits);
      m[k] = (k < bits) ? c[bit_index] : 1'b0;
    end
    return m;
  endfunction

  // Flatten each output bit into one XOR tree
  logic [31:0] next64, next32;

  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [31:0] S64 = state_mask(5'(j), 64);
    localparam logic [63:0] D64 = data_mask(5'(j), 64);
    localparam logic [31:0] S32 = state_mask(5'(j), 32);
    localparam logic [63:0] D32 = data_mask(5'(j), 32);
    assign next64[j] = ^{crc_in & S64, data & D64};
    assign next32[j] = ^{crc_in & S32, data & D32};
  end

  assign crc_out = half ? next32 : next64;

endmodule
