// ECP5 edge clock divider, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
module CLKDIVF (CLKI, RST, ALIGNWD, CDIVX);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";
  input  CLKI;
  input  RST;
  input  ALIGNWD;
  output CDIVX;

  reg [1:0] count;
  reg       out_r;
  reg       align_last;
  integer   half;

  initial begin
    count = 2'd0;
    out_r = 1'b0;
    align_last = 1'b0;
    if (DIV == "2.0")      half = 1;
    else if (DIV == "4.0") half = 2;
    else begin
      half = 1;
      $display("CLKDIVF model: DIV %s is not modelled, using 2.0", DIV);
    end
  end

  // Hold the output low in reset and start with a rising edge
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count <= 2'd0;
      out_r <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD === 1'b1;
      if (ALIGNWD === 1'b1 && !align_last) begin
        // Slip by one input cycle
        count <= count;
      end else if (count == 2'd0) begin
        out_r <= ~out_r;
        count <= 2'(half - 1);
      end else begin
        count <= count - 2'd1;
      end
    end
  end

  assign CDIVX = out_r;

endmodule
