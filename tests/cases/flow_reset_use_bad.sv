// Reset synchronizer output used as data
module flow_reset_use (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_req,
  input  logic d,
  output logic q
);

  logic       rst_b, seen_a;
  logic [3:0] count;

  reset_sync u_rst (.clk(clk_b), .rst_async_in(rst_req), .rst_out(rst_b));

  // count in logic that the reset does not clear, held while it is asserted
  always_ff @(posedge clk_b) if (!rst_b && d) count <= count + 4'd1;

  // sample the reset in the other clock
  always_ff @(posedge clk_a) seen_a <= rst_b;

  assign q = ^{count, seen_a};

endmodule
