// Synchronized crossing
module flow_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic d,
  output logic q
);

  logic       level;
  logic [0:0] synced;

  // register the level in one clock
  always_ff @(posedge clk_a) level <= d;

  // bring it across with two flip-flops
  cdc_level #(.W(1)) u_sync (.clk(clk_b), .d(level), .q(synced));

  assign q = synced[0];

endmodule
