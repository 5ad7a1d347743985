// Idle symbol source
`timescale 1ps/1fs
module symbol_source #(
  parameter real BIT_PS     = 2000.0,
  parameter real START_PS   = 0.0,
  parameter int  SKIP_EVERY = 100,
  parameter int  SKP_COUNT  = 3
) (
  output logic       clk,
  output logic [7:0] data
);

  // K28.5, K28.0 and K28.3 by running disparity, bit 0 first on the wire
  localparam logic [9:0] COM_MINUS = 10'b0101111100;
  localparam logic [9:0] COM_PLUS  = 10'b1010000011;
  localparam logic [9:0] SKP_MINUS = 10'b0010111100;
  localparam logic [9:0] SKP_PLUS  = 10'b1101000011;
  localparam logic [9:0] IDL_MINUS = 10'b1100111100;
  localparam logic [9:0] IDL_PLUS  = 10'b0011000011;

  logic [7:0] disparity = 8'h00;
  logic [9:0] code [8];
  int         column = 0;

  initial begin
    clk  = 1'b0;
    data = 8'h00;
    #(START_PS);
    forever begin
      // Pick the column: a skip set, then idle until the next one
      for (int lane = 0; lane < 8; lane++) begin
        if (column == 0)
          code[lane] = disparity[lane] ? COM_PLUS : COM_MINUS;
        else if (column <= SKP_COUNT)
          code[lane] = disparity[lane] ? SKP_PLUS : SKP_MINUS;
        else
          code[lane] = disparity[lane] ? IDL_PLUS : IDL_MINUS;
        if (column == 0 || column > SKP_COUNT) disparity[lane] = ~disparity[lane];
      end
      column = (column == SKIP_EVERY - 1) ? 0 : column + 1;

      // Send ten bits with a clock edge in the middle of each
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        for (int lane = 0; lane < 8; lane++) data[lane] = code[lane][bit_index];
        #(BIT_PS / 2.0);
        clk = ~clk;
        #(BIT_PS / 2.0);
      end
    end
  end

endmodule
