// Ternary match table
module match_table #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  // The column writer never writes the word a lookup reads in the same cycle, so
  // collision behaviour is left open and no bypass logic is built around the EBR.
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [512];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
