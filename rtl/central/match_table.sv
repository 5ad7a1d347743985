// Ternary match table
module match_table #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_column,
  input  logic             write_bit
);

  // Stage the column write beside the table
  // The column writer passes the write on a cycle ahead, with the read of the same word. The
  // word then comes back on read_data and only its column is replaced on the way into the
  // write port, so nothing from the column writer reaches the EBR directly.
  logic             stage_enable;
  logic [8:0]       stage_address;
  logic [WIDTH-1:0] stage_column;
  logic             stage_bit;
  logic [WIDTH-1:0] write_data;

  rule_copy #(
    .WIDTH (10 + WIDTH)
  ) u_stage (
    .clk (clk),
    .d   ({write_enable, write_address, write_column}),
    .q   ({stage_enable, stage_address, stage_column})
  );

  always_ff @(posedge clk)
    stage_bit <= write_bit;

  assign write_data = (read_data & ~stage_column) | (stage_bit ? stage_column : '0);

  // The column writer never writes the word a lookup reads in the same cycle, so
  // collision behaviour is left open and no bypass logic is built around the EBR.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [512];

  always_ff @(posedge clk) begin
    if (stage_enable)
      memory[stage_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
