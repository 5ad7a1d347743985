// RGMII host port
module host_port #(
  parameter int PHY_RESET_CYCLES = 1 << 20
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        eth_rx_rst,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_clk90,
  input  logic        eth_tx_rst,

  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,

  input  logic        reg_sel,
  output logic        host_reg_ready,
  output logic [31:0] host_reg_rdata
);

  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // Receive: pins, MAC, crossing to the core
  logic        rx_dv, rx_er;
  logic [7:0]  rx_byte;
  logic [47:0] card_mac, card_mac_rx;
  logic        rx_push_valid, rx_push_ready;
  logic [33:0] rx_push_entry;
  logic        rx_pop_valid, rx_pop_ready;
  logic [33:0] rx_pop_entry;

  // Release the receive reset on the PHY clock, which only this unit sees
  logic eth_rx_reset;
  reset_sync u_eth_rx_reset (.clk(eth_rxc), .rst_async_in(eth_rx_rst), .rst_out(eth_rx_reset));

  rgmii_rx u_rgmii_rx (
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_byte(rx_byte)
  );

  // The card address changes only by register write, so a level synchronizer
  // is enough; a frame received during the change may be dropped.
  cdc_level #(.W(48)) u_mac_sync (.clk(eth_rxc), .d(card_mac), .q(card_mac_rx));

  mac_rx #(.ETHERTYPE(ETHERTYPE)) u_mac_rx (
    .clk(eth_rxc), .rst(eth_rx_reset),
    .rx_dv(rx_dv), .rx_er(rx_er), .rx_byte(rx_byte), .card_mac(card_mac_rx),
    .out_valid(rx_push_valid), .out_ready(rx_push_ready), .out_entry(rx_push_entry)
  );

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(9)) u_rx_fifo (
    .wr_clk(eth_rxc), .wr_rst(eth_rx_reset),
    .wr_valid(rx_push_valid), .wr_ready(rx_push_ready), .wr_data(rx_push_entry), .wr_level(), .wr_open(),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(rx_pop_valid), .rd_ready(rx_pop_ready), .rd_data(rx_pop_entry), .rd_level()
  );

  // Copy the core reset for the engine, registers and MDIO, one cycle behind
  // The copy keeps some three hundred flip-flops off the core reset net. The
  // FIFOs take the original, which asserts without a clock.
  logic engine_rst;

  (* keep *) always_ff @(posedge core_clk) engine_rst <= core_rst;

  // Commands and register bus in the core domain
  logic        tx_push_valid, tx_push_ready;
  logic [35:0] tx_push_entry;
  logic        frame_executed, frame_replayed, frame_dropped, frame_malformed, bus_timeout;
  logic [16:0] last_tag;

  host_engine #(.ETHERTYPE(ETHERTYPE)) u_engine (
    .clk(core_clk), .rst(engine_rst),
    .rx_valid(rx_pop_valid), .rx_ready(rx_pop_ready), .rx_entry(rx_pop_entry),
    .tx_valid(tx_push_valid), .tx_ready(tx_push_ready), .tx_entry(tx_push_entry),
    .card_mac(card_mac),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .frame_executed(frame_executed), .frame_replayed(frame_replayed), .frame_dropped(frame_dropped),
    .frame_malformed(frame_malformed), .bus_timeout(bus_timeout), .last_tag(last_tag)
  );

  logic        mdio_start, mdio_busy;
  logic [1:0]  mdio_op;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;
  logic        phy_reset;

  host_regs #(.ETHERTYPE(ETHERTYPE), .PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_regs (
    .clk(core_clk), .rst(engine_rst),
    .reg_valid(reg_valid), .reg_sel(reg_sel), .reg_write(reg_write), .reg_offset(reg_addr[11:0]),
    .reg_wdata(reg_wdata), .reg_ready(host_reg_ready), .reg_rdata(host_reg_rdata),
    .frame_executed(frame_executed), .frame_replayed(frame_replayed), .frame_dropped(frame_dropped),
    .frame_malformed(frame_malformed), .bus_timeout(bus_timeout), .last_tag(last_tag),
    .card_mac(card_mac),
    .mdio_start(mdio_start), .mdio_op(mdio_op), .mdio_phy(mdio_phy), .mdio_register(mdio_register),
    .mdio_write_data(mdio_write_data), .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .phy_reset(phy_reset)
  );

  // Management pins
  logic mdc, mdio_out, mdio_oe, mdio_in;

  mdio_master u_mdio (
    .clk(core_clk), .rst(engine_rst),
    .start(mdio_start), .op(mdio_op), .phy(mdio_phy), .register_address(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  io_out_reg #(.W(2)) u_management_out (.clk(core_clk), .d({mdc, !phy_reset}), .pad({eth_mdc, eth_rst_n}));
  io_bidir_reg #(.W(1)) u_mdio_pin (.clk(core_clk), .d(mdio_out), .oe(mdio_oe), .q(mdio_in), .pad(eth_mdio));

  // Transmit: crossing from the core, MAC, pins
  logic        tx_pop_valid, tx_pop_ready;
  logic [35:0] tx_pop_entry;
  logic        tx_en, tx_er;
  logic [7:0]  tx_byte;

  async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) u_tx_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_valid(tx_push_valid), .wr_ready(tx_push_ready), .wr_data(tx_push_entry), .wr_level(), .wr_open(),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst),
    .rd_valid(tx_pop_valid), .rd_ready(tx_pop_ready), .rd_data(tx_pop_entry), .rd_level()
  );

  mac_tx u_mac_tx (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .in_valid(tx_pop_valid), .in_ready(tx_pop_ready), .in_entry(tx_pop_entry),
    .tx_en(tx_en), .tx_er(tx_er), .tx_byte(tx_byte)
  );

  rgmii_tx u_rgmii_tx (
    .eth_tx_clk(eth_tx_clk), .eth_tx_clk90(eth_tx_clk90),
    .tx_en(tx_en), .tx_er(tx_er), .tx_byte(tx_byte),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
  );

endmodule
