// Small distributed-RAM FIFO
module rule_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                write_enable,
  input  logic [WIDTH-1:0]    write_data,
  input  logic                read_enable,
  output logic [WIDTH-1:0]    read_data,
  output logic                not_empty,
  output logic [DEPTH_LOG2:0] count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_pointer] <= write_data;
  end

  assign read_data = memory[read_pointer];
  assign not_empty = count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer + 1'b1;
      if (read_enable)
        read_pointer <= read_pointer + 1'b1;
      if (write_enable && !read_enable)
        count <= count + 1'b1;
      else if (read_enable && !write_enable)
        count <= count - 1'b1;
    end
  end

endmodule
