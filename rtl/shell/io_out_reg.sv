// Output register in the I/O cell
module io_out_reg #(
  parameter int         W      = 1,
  parameter logic [W-1:0] PRESET = '0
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
    // Power up a PRESET bit high, so an active-low strobe is idle before its first clock.
    if (PRESET[i]) begin : g_set
      OFS1P3BX flop (.D(d[i]), .SP(1'b1), .SCLK(clk), .PD(1'b0), .Q(pad[i]));
    end else begin : g_clear
      OFS1P3DX flop (.D(d[i]), .SP(1'b1), .SCLK(clk), .CD(1'b0), .Q(pad[i]));
    end
`else
    // Model the power-up value of the I/O flip-flop.
    /* verilator lint_off PROCASSINIT */
    logic held = PRESET[i];
    /* verilator lint_on PROCASSINIT */
    always_ff @(posedge clk) held <= d[i];
    assign pad[i] = held;
`endif
  end

endmodule
