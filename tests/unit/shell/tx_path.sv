// Transmit path timing top
module tx_path (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        rst_async,
  input  logic        pll_clk,
  input  logic        pll_lock,
  output logic        clocks_ready,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [71:0] tx_beat,
  output logic [7:0]  txq_level,
  input  logic        tx_drain_hold,
  output logic        tx_static,

  output logic        ack_tap_valid,
  output logic        ack_tap_nak,
  output logic [11:0] ack_tap_seq,
  output logic        ack_tap_crc_ok,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info,

  output logic        tx_clk_pad,
  output logic [7:0]  tx_data_pad
);

  logic        tx_clk, tx_rst, col_take, tx_hold;
  logic [71:0] col_sym;

  // Framer and port as the top connects them
  framer_tx u_framer_tx (
    .core_clk, .core_rst, .tx_valid, .tx_ready, .tx_beat, .txq_level, .tx_static, .tx_drain_hold,
    .ack_tap_valid, .ack_tap_nak, .ack_tap_seq, .ack_tap_crc_ok, .skip_interval(11'd1530),
    .tx_clk, .tx_rst, .col_take, .col_sym, .tx_hold, .ev_valid, .ev_code, .ev_seq, .ev_info
  );

  port_tx u_port_tx (
    .rst_async, .pll_clk, .pll_lock, .ctl_clk(core_clk), .clocks_ready, .tx_clk, .tx_rst,
    .col_take, .col_sym, .tx_hold, .tx_clk_pad, .tx_data_pad
  );

endmodule
