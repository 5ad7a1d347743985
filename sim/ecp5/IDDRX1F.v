// ECP5 1:2 input register, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F (D, SCLK, RST, Q0, Q1);
  parameter GSR = "ENABLED";
  input  D;
  input  SCLK;
  input  RST;
  output Q0;
  output Q1;

  reg rise_bit, fall_bit;
  reg q0_r, q1_r;

  initial begin
    rise_bit = 1'b0;
    fall_bit = 1'b0;
    q0_r = 1'b0;
    q1_r = 1'b0;
  end

  always @(posedge SCLK) rise_bit <= D;
  always @(negedge SCLK) fall_bit <= D;

  // Present both bits at the next rising edge, Q0 received first
  always @(posedge SCLK) begin
    if (RST) begin
      q0_r <= 1'b0;
      q1_r <= 1'b0;
    end else begin
      q0_r <= rise_bit;
      q1_r <= fall_bit;
    end
  end

  assign Q0 = q0_r;
  assign Q1 = q1_r;

endmodule
