// Bidirectional pin registers in the I/O cell
module io_bidir_reg #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  input  logic         oe,
  output logic [W-1:0] q,
  inout  wire  [W-1:0] pad
);

  (* syn_useioff, ioff_dir = "output" *) logic [W-1:0] out_q;
  (* syn_useioff, ioff_dir = "output" *) logic [W-1:0] tristate_q = '1;
  (* syn_useioff, ioff_dir = "input" *)  logic [W-1:0] in_q;
  logic [W-1:0] pad_in;

  // Register every pin on its own, with its own copy of the enable, so that
  // each output, enable and input flip-flop can go into the pin's I/O cell.
  // The enable is stored inverted (1 = high impedance) because the buffer's
  // T input is active low.
  for (genvar i = 0; i < W; i++) begin : g_bit
    (* keep *) always_ff @(posedge clk) out_q[i] <= d[i];
    (* keep *) always_ff @(posedge clk) tristate_q[i] <= !oe;
    (* keep *) always_ff @(posedge clk) in_q[i] <= pad_in[i];

`ifdef SYNTHESIS
    // Drive T from the register itself. A behavioural tristate gives an
    // active-high enable, and the inverter then placed in front of T keeps
    // the enable register out of the I/O cell.
    BB buffer (.I(out_q[i]), .T(tristate_q[i]), .O(pad_in[i]), .B(pad[i]));
`else
    assign pad[i] = tristate_q[i] ? 1'bz : out_q[i];
    assign pad_in[i] = pad[i];
`endif
  end

  assign q = in_q;

endmodule
