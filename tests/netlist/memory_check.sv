// Inferred memories of the shapes the card uses
module memory_check (
  input  logic         write_clk,
  input  logic         read_clk,
  input  logic         write_enable,
  input  logic [11:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [11:0]  read_address,
  output logic [255:0] read_data
);

  // Elastic buffer shape: 1024 x 10, two clocks
  logic [9:0] lane_memory [1024];
  logic [9:0] lane_q;

  always_ff @(posedge write_clk) if (write_enable) lane_memory[write_address[9:0]] <= write_data[9:0];
  always_ff @(posedge read_clk) lane_q <= lane_memory[read_address[9:0]];

  // Beat FIFO shape: 64 x 72, two clocks
  logic [71:0] beat_memory [64];
  logic [71:0] beat_q;

  always_ff @(posedge write_clk) if (write_enable) beat_memory[write_address[5:0]] <= write_data[71:0];
  always_ff @(posedge read_clk) beat_q <= beat_memory[read_address[5:0]];

  // Match table shape: 512 x 72, one clock, collisions left open
  (* no_rw_check *)
  logic [71:0] table_memory [512];
  logic [71:0] table_q;

  always_ff @(posedge write_clk) begin
    if (write_enable) table_memory[write_address[8:0]] <= write_data[71:0];
    table_q <= table_memory[read_address[8:0]];
  end

  // Event store shape: 2048 x 128, one clock, old data on a collision
  logic [127:0] store_memory [2048];
  logic [127:0] store_q;

  always_ff @(posedge write_clk) begin
    if (write_enable) store_memory[write_address[10:0]] <= write_data;
    store_q <= store_memory[read_address[10:0]];
  end

  // Narrow deep shape: 4096 x 4, one clock
  logic [3:0] nibble_memory [4096];
  logic [3:0] nibble_q;

  always_ff @(posedge write_clk) begin
    if (write_enable) nibble_memory[write_address] <= write_data[3:0];
    nibble_q <= nibble_memory[read_address];
  end

  assign read_data = {42'd0, nibble_q, store_q, table_q[35:0], beat_q[35:0] ^ beat_q[71:36], lane_q};

endmodule
