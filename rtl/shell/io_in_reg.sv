// Input register in the I/O cell
module io_in_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] pad,
  output logic [W-1:0] q
);

  for (genvar i = 0; i < W; i++) begin : g_bit
`ifdef SYNTHESIS
    // Instantiate the I/O flip-flop so that synthesis cannot merge it
    IFS1P3DX flop (.D(pad[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i]));
`else
    always_ff @(posedge clk) q[i] <= pad[i];
`endif
  end

endmodule
