// Reset synchronizer output used as a reset only
module flow_reset_use (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_req,
  input  logic d,
  output logic q
);

  logic       rst_b, rst_level;
  logic [3:0] count;
  logic [0:0] seen_a;

  reset_sync u_rst (.clk(clk_b), .rst_async_in(rst_req), .rst_out(rst_b));

  // clear the count with the reset
  always_ff @(posedge clk_b) begin
    if (rst_b)  count <= '0;
    else if (d) count <= count + 4'd1;
  end

  // bring the request to the other clock as a level
  cdc_level #(.W(1)) u_level (.clk(clk_a), .d(rst_req), .q(seen_a));

  assign q = ^{count, seen_a};

endmodule
