// ECP5 2:1 output register, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F (SCLK, RST, D0, D1, Q);
  parameter GSR = "ENABLED";
  input  SCLK;
  input  RST;
  input  D0;
  input  D1;
  output Q;

  reg d1_r, q_r;

  initial begin
    d1_r = 1'b0;
    q_r = 1'b0;
  end

  always @(posedge SCLK) begin
    if (RST) d1_r <= 1'b0;
    else     d1_r <= D1;
  end

  // Send D0 while the clock is high and D1 while it is low
  always @(SCLK) begin
    if (SCLK === 1'b1)      q_r <= RST ? 1'b0 : D0;
    else if (SCLK === 1'b0) q_r <= RST ? 1'b0 : d1_r;
  end

  assign Q = q_r;

endmodule
