// Unsynchronized crossing
module flow_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic [7:0] count;
  logic       first, second;

  // count in one clock
  always_ff @(posedge clk_a) count <= count + {7'd0, d};

  // sample the count in the other clock through logic
  always_ff @(posedge clk_b) begin
    first  <= ^count;
    second <= first;
  end

  assign q = second;

endmodule
