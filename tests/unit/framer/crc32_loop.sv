// CRC-32 timing wrapper
module crc32_loop (
  input  logic        clk,
  input  logic [63:0] data_in,
  input  logic        start_in,
  input  logic        last_in,
  output logic [31:0] crc
);

  logic [63:0] data;
  logic        start, last;
  logic [31:0] crc_next;

  // Register the inputs so that only the CRC step lies between flip-flops
  always_ff @(posedge clk) begin
    data  <= data_in;
    start <= start_in;
    last  <= last_in;
    crc   <= crc_next;
  end

  crc32_d64 u_crc (
    .crc_in  (start ? 32'hFFFF_FFFF : crc),
    .data    (data),
    .half    (last),
    .crc_out (crc_next)
  );

endmodule
