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

  // Register every pin on its own, with its own copy of the enable, so that
  // each output, enable and input flip-flop can go into the pin's I/O cell.
  // The enable is held inverted (1 = high impedance, also the power-up value)
  // because the buffer's T input is active low.
  for (genvar i = 0; i < W; i++) begin : g_bit
`ifdef SYNTHESIS
    logic out_q, tristate_q, pad_in;

    // Drive T from the register itself. A behavioural tristate has an
    // active-high enable, and the inverter that nextpnr then puts in front
    // of T keeps the enable register out of the I/O cell.
    OFS1P3DX out_flop (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(out_q));
    OFS1P3BX tristate_flop (.D(!oe), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(tristate_q));
    IFS1P3DX in_flop (.D(pad_in), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(q[i]));
    BB buffer (.I(out_q), .T(tristate_q), .O(pad_in), .B(pad[i]));
`else
    logic out_q, tristate_q;

    initial tristate_q = 1'b1;

    always_ff @(posedge clk) begin
      out_q <= d[i];
      tristate_q <= !oe;
      q[i] <= pad[i];
    end

    assign pad[i] = tristate_q ? 1'bz : out_q;
`endif
  end

endmodule
