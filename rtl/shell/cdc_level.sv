// Level synchronizer
module cdc_level #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;
  (* async_reg = "true" *) logic [W-1:0] sync;

  always_ff @(posedge clk) begin
    meta <= d;
    sync <= meta;
  end

  assign q = sync;

endmodule
