// Pulse synchronizer
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  (* async_reg = "true" *) logic [1:0] sync;
  logic last;

  // Toggle once per source pulse
  always_ff @(posedge src_clk) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  // Track the toggle through reset and mask the output instead, so that a
  // destination reset never creates a pulse on release. A source reset while
  // the toggle is high still gives one pulse.
  always_ff @(posedge dst_clk) begin
    sync <= {sync[0], toggle};
    last <= sync[1];
  end

  assign dst_pulse = (sync[1] ^ last) & ~dst_rst;

endmodule
