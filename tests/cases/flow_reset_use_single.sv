// Reset of another clock used as data behind one flip-flop
module flow_reset_use (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_req,
  input  logic d,
  output logic q
);

  logic       rst_b, rst_b_at_a, held;
  logic [3:0] count;

  reset_sync u_rst   (.clk(clk_b), .rst_async_in(rst_req), .rst_out(rst_b));
  reset_sync u_rst_b (.clk(clk_a), .rst_async_in(rst_b),   .rst_out(rst_b_at_a));

  // register the other clock's reset once
  always_ff @(posedge clk_a) held <= rst_b_at_a;

  // count in logic that the reset does not clear, held while it is asserted
  always_ff @(posedge clk_a) if (!held && d) count <= count + 4'd1;

  assign q = ^count;

endmodule
