// Input register in the I/O cell
module io_in_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] pad,
  output logic [W-1:0] q
);

  (* syn_useioff, ioff_dir = "input" *) logic [W-1:0] pad_q;

  // Keep one register per pin
  for (genvar i = 0; i < W; i++) begin : g_bit
    (* keep *) always_ff @(posedge clk) pad_q[i] <= pad[i];
  end

  assign q = pad_q;

endmodule
