// ECP5 edge clock synchronizer, simulation model
`timescale 1ps/1fs
module ECLKSYNCB (ECLKI, STOP, ECLKO);
  input  ECLKI;
  input  STOP;
  output ECLKO;

  reg [1:0] stop_sync;
  reg       gate;

  initial begin
    stop_sync = 2'b00;
    gate = 1'b0;
  end

  // Take STOP through two falling edges, then gate while the clock is low
  always @(negedge ECLKI) begin
    stop_sync <= {stop_sync[0], STOP === 1'b1};
    gate      <= stop_sync[1];
  end

  assign ECLKO = ECLKI & ~gate;

endmodule
