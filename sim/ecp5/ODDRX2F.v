// ECP5 4:1 output gearbox, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module ODDRX2F (SCLK, ECLK, RST, D3, D2, D1, D0, Q);
  parameter GSR = "ENABLED";
  input  SCLK;
  input  ECLK;
  input  RST;
  input  D3;
  input  D2;
  input  D1;
  input  D0;
  output Q;

  reg [3:0] word;
  reg [3:0] out_word;
  reg [1:0] slot;
  reg       q_r;

  initial begin
    word = 4'd0;
    out_word = 4'd0;
    slot = 2'd0;
    q_r = 1'b0;
  end

  // Capture four bits per system clock
  always @(posedge SCLK) begin
    if (RST) word <= 4'd0;
    else     word <= {D3, D2, D1, D0};
  end

  // Send D0 first, one bit per edge clock edge
  // The word is taken at the falling edge in the first half of the system
  // clock period, where SCLK is stable, so the model has no delta race.
  always @(ECLK) begin
    if (ECLK === 1'b0 && SCLK === 1'b1) begin
      out_word <= word;
      q_r  <= RST ? 1'b0 : word[0];
      slot <= 2'd1;
    end else if (ECLK === 1'b0) begin
      q_r  <= RST ? 1'b0 : out_word[2];
      slot <= 2'd3;
    end else if (ECLK === 1'b1) begin
      q_r  <= RST ? 1'b0 : (slot == 2'd1 ? out_word[1] : out_word[3]);
    end
  end

  assign Q = q_r;

endmodule
