// Output register in the I/O cell
module io_out_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] pad
);

  (* syn_useioff, ioff_dir = "output" *) logic [W-1:0] pad_q;

  // Keep one register per pin so that synthesis cannot merge two pins with
  // equal data into one flip-flop, which nextpnr could then not place in
  // either I/O cell.
  for (genvar i = 0; i < W; i++) begin : g_bit
    (* keep *) always_ff @(posedge clk) pad_q[i] <= d[i];
  end

  assign pad = pad_q;

endmodule
