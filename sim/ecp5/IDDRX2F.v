// ECP5 1:4 input gearbox, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module IDDRX2F (D, SCLK, ECLK, RST, ALIGNWD, Q3, Q2, Q1, Q0);
  parameter GSR = "ENABLED";
  input  D;
  input  SCLK;
  input  ECLK;
  input  RST;
  input  ALIGNWD;
  output Q3;
  output Q2;
  output Q1;
  output Q0;

  reg       rise_bit;
  reg [3:0] shift;
  reg [3:0] word;

  initial begin
    rise_bit = 1'b0;
    shift = 4'd0;
    word = 4'd0;
  end

  // Sample both edges of the edge clock
  always @(posedge ECLK) rise_bit <= D;

  always @(negedge ECLK) shift <= {D, rise_bit, shift[3:2]};

  // Present four bits per system clock, Q0 received first
  always @(posedge SCLK) begin
    if (RST) word <= 4'd0;
    else     word <= shift;
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
