// Reset synchronizer

// Domain resets are used synchronously by their own logic and asynchronously
// here, where they cross into another domain, so the lint rule is off.
/* verilator lint_off SYNCASYNCNET */
module reset_sync (
  input  logic clk,
  input  logic rst_async_in,
  output logic rst_out
);

  (* async_reg = "true" *) logic [1:0] stage;

  // Assert at once, release after two edges
  always_ff @(posedge clk or posedge rst_async_in) begin
    if (rst_async_in) stage <= 2'b11;
    else              stage <= {stage[0], 1'b0};
  end

  assign rst_out = stage[1];

endmodule
