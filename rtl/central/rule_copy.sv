// Register copies for placement
module rule_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flip-flops are instantiated and kept, because synthesis merges equal registers
  // otherwise and one set would again drive every copy's loads.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
`ifdef SYNTHESIS
    (* keep *) FD1S3AX copy (.CK(clk), .D(d[i]), .Q(q[i]));
`else
    always_ff @(posedge clk) q[i] <= d[i];
`endif
  end

endmodule
