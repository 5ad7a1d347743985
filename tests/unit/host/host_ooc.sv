// Host port placement test top
module host_ooc (
  input  logic       clk_core,
  input  logic       clk_tx,
  input  logic       clk_tx90,
  input  logic       rst_in,
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,
  output logic       eth_mdc,
  inout  wire        eth_mdio,
  output logic       eth_rst_n
);

  logic core_rst, tx_rst;
  reset_sync u_core_reset (.clk(clk_core), .rst_async_in(rst_in), .rst_out(core_rst));
  reset_sync u_tx_reset (.clk(clk_tx), .rst_async_in(rst_in), .rst_out(tx_rst));

  logic        reg_valid, reg_write, reg_ready, host_ready, file_ready;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata, host_rdata, file_rdata;
  logic [31:0] file [16];

  // Answer window 0 from a small register file
  always_ff @(posedge clk_core) begin
    file_ready <= reg_valid && !file_ready && reg_addr[15:12] == 4'h0;
    file_rdata <= '0;
    if (reg_valid && !file_ready && reg_addr[15:12] == 4'h0) begin
      if (reg_write) file[reg_addr[5:2]] <= reg_wdata;
      else           file_rdata <= file[reg_addr[5:2]];
    end
  end

  assign reg_ready = host_ready | file_ready;
  assign reg_rdata = host_rdata | file_rdata;

  host_port u_host (
    .core_clk(clk_core), .core_rst(core_rst), .eth_rx_rst(rst_in),
    .eth_tx_clk(clk_tx), .eth_tx_clk90(clk_tx90), .eth_tx_rst(tx_rst),
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .reg_sel(reg_addr[15:12] == 4'hC), .host_reg_ready(host_ready), .host_reg_rdata(host_rdata)
  );

endmodule
