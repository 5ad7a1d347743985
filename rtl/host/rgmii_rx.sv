// RGMII receive pins
module rgmii_rx (
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_byte
);

  logic [4:0] pins, delayed, rise, fall;

  assign pins = {eth_rx_ctl, eth_rxd};

  // Capture both edges in the I/O cells. The PHY centres its clock in the
  // data (receive delay on), so each pin takes the fixed SCLK_CENTERED delay
  // that matches the primary clock's insertion delay.
  for (genvar i = 0; i < 5; i++) begin : g_pin
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) align (.A(pins[i]), .Z(delayed[i]));

    IDDRX1F capture (
      .D(delayed[i]),
      .SCLK(eth_rxc),
      .RST(1'b0),
      .Q0(rise[i]),
      .Q1(fall[i])
    );
  end

  // Rising edge carries the low nibble and RX_DV, falling edge the high
  // nibble and RX_DV xor RX_ER
  always_ff @(posedge eth_rxc) begin
    rx_byte <= {fall[3:0], rise[3:0]};
    rx_dv   <= rise[4];
    rx_er   <= rise[4] ^ fall[4];
  end

endmodule
