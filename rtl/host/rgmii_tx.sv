// RGMII transmit pins
module rgmii_tx (
  input  logic       eth_tx_clk,
  input  logic       eth_tx_clk90,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_byte,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  logic [4:0] first_half, second_half, pins;

  assign first_half  = {tx_en, tx_byte[3:0]};
  assign second_half = {tx_en ^ tx_er, tx_byte[7:4]};

  // Send the low nibble and TX_EN in the first half of each cycle
  for (genvar i = 0; i < 5; i++) begin : g_pin
    ODDRX1F drive (.SCLK(eth_tx_clk), .RST(1'b0), .D0(first_half[i]), .D1(second_half[i]), .Q(pins[i]));
  end

  assign eth_txd    = pins[3:0];
  assign eth_tx_ctl = pins[4];

  // Forward the clock from the quarter-period copy, so that its edges fall
  // in the middle of the data eye at the PHY (PHY transmit delay off)
  ODDRX1F clock_out (.SCLK(eth_tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

endmodule
