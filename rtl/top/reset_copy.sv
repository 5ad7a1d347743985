// Reset copies for placement
module reset_copy #(
  parameter int N = 2
) (
  input  logic         clk,
  input  logic         rst_in,
  output logic [N-1:0] rst_out
);

  // Register one copy per unit group, one cycle behind rst_in, so every group leaves reset
  // in the same cycle and the placer can put each copy beside its own units. The copies are
  // instantiated and kept because synthesis merges equal registers otherwise. They power up
  // set, so no group runs before the first clock edge.
  for (genvar i = 0; i < N; i++) begin : g_copy
`ifdef SYNTHESIS
    (* keep *) FD1S3AY copy (.CK(clk), .D(rst_in), .Q(rst_out[i]));
`else
    logic held;
    initial held = 1'b1;
    always_ff @(posedge clk) held <= rst_in;
    assign rst_out[i] = held;
`endif
  end

endmodule
