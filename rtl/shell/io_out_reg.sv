// Output register in the I/O cell
module io_out_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] pad
);

  for (genvar i = 0; i < W; i++) begin : g_bit
`ifdef SYNTHESIS
    // Instantiate the I/O flip-flop itself. An inferred register with equal
    // data elsewhere in the fabric would be merged with it by synthesis, and
    // nextpnr cannot then place it in the I/O cell.
    OFS1P3DX flop (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad[i]));
`else
    always_ff @(posedge clk) pad[i] <= d[i];
`endif
  end

endmodule
