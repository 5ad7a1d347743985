// Pin plan test top
module pin_top #(
  parameter string VARIANT = "INLINE",
  parameter int    RULES   = 64
) (
  input  logic        clk_osc,
  input  logic        rst_n,
  input  logic        a_rx_clk,
  input  logic [7:0]  a_rx_data,
  output logic        a_tx_clk,
  output logic [7:0]  a_tx_data,
  input  logic        b_rx_clk,  input logic [7:0] b_rx_data,
  output logic        b_tx_clk,  output logic [7:0] b_tx_data,
  output logic        sa_clk, sa_ce_n, sa_we_n, sa_oe_n,
  output logic [16:0] sa_addr,  inout wire [71:0] sa_dq,
  output logic        sb_clk, sb_ce_n, sb_we_n, sb_oe_n,
  output logic [16:0] sb_addr,  inout wire [71:0] sb_dq,
  input  logic        eth_rxc, eth_rx_ctl,  input logic [3:0] eth_rxd,
  output logic        eth_txc, eth_tx_ctl,  output logic [3:0] eth_txd,
  output logic        eth_mdc,  inout wire eth_mdio,  output logic eth_rst_n,
  output logic [3:0]  led
);

  logic [24:0]  sampled;
  logic [144:0] bus_seen;
  logic [255:0] mix;

  // Sample every input pin
  io_in_reg #(25) u_inputs (
    .clk(clk_osc),
    .pad({rst_n, a_rx_clk, a_rx_data, b_rx_clk, b_rx_data, eth_rxc, eth_rx_ctl, eth_rxd}),
    .q(sampled)
  );

  // Stir the samples into a long shift register
  always_ff @(posedge clk_osc)
    mix <= {mix[254:0], mix[255]} ^ {86'd0, bus_seen, sampled};

  // Drive every output pin from it
  io_out_reg #(72) u_outputs (
    .clk(clk_osc),
    .d(mix[71:0]),
    .pad({a_tx_clk, a_tx_data, b_tx_clk, b_tx_data,
          sa_clk, sa_ce_n, sa_we_n, sa_oe_n, sa_addr,
          sb_clk, sb_ce_n, sb_we_n, sb_oe_n, sb_addr,
          eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_rst_n, led})
  );

  io_bidir_reg #(72) u_sa_dq (.clk(clk_osc), .d(mix[143:72]), .oe(mix[200]), .q(bus_seen[71:0]), .pad(sa_dq));
  io_bidir_reg #(72) u_sb_dq (.clk(clk_osc), .d(mix[215:144]), .oe(mix[201]), .q(bus_seen[143:72]), .pad(sb_dq));
  io_bidir_reg #(1) u_mdio (.clk(clk_osc), .d(mix[220]), .oe(mix[202]), .q(bus_seen[144]), .pad(eth_mdio));

endmodule
