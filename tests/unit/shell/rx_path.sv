// Receive path timing top
module rx_path (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        board_rst,
  input  logic        rst_async,
  input  logic        tick_us,
  input  logic        rx_clk_pad,
  input  logic [7:0]  rx_data_pad,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [71:0] rx_beat,
  output logic [10:0] lane_level,
  output logic        link_up,
  output logic        rx_lost,

  output logic        link_ev_valid,
  output logic [7:0]  link_ev_code,
  output logic [11:0] link_ev_seq,
  output logic [31:0] link_ev_info,
  output logic        framer_ev_valid,
  output logic [7:0]  framer_ev_code,
  output logic [11:0] framer_ev_seq,
  output logic [31:0] framer_ev_info,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata
);

  logic        rx_clk, rx_rst, rx_divided, rx_hold, eclk_stop, div_reset, rx_flush;
  logic        lane_overflow, deskewed;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty, lane_read, lane_aligned;
  logic [31:0] lane_errors;

  // Port, link control and framer as the top connects them
  port_rx u_port_rx (
    .board_rst, .rst_async, .rx_clk_pad, .rx_data_pad, .rx_clk, .rx_rst, .rx_divided, .core_clk, .core_rst,
    .rx_hold, .eclk_stop, .div_reset, .rx_flush, .lane_sym, .lane_empty, .lane_read, .lane_level,
    .lane_overflow, .lane_aligned, .lane_errors
  );

  link_ctl u_link (
    .clk(core_clk), .rst(core_rst), .tick_us, .rx_divided, .rx_hold, .rx_soft_reset(1'b0), .eclk_stop,
    .div_reset, .rx_flush, .lane_aligned, .lane_overflow, .lane_level, .lane_errors, .deskewed, .link_up,
    .rx_lost, .ev_valid(link_ev_valid), .ev_code(link_ev_code), .ev_seq(link_ev_seq),
    .ev_info(link_ev_info), .reg_valid, .reg_write, .reg_addr, .reg_wdata,
    .reg_sel(reg_addr[15:12] == 4'h1), .reg_ready, .reg_rdata
  );

  framer_rx u_framer_rx (
    .core_clk, .core_rst, .lane_sym, .lane_empty, .lane_read, .lane_aligned, .lane_overflow,
    .rx_flush, .link_up, .deskewed, .rx_valid, .rx_ready, .rx_beat,
    .ev_valid(framer_ev_valid), .ev_code(framer_ev_code), .ev_seq(framer_ev_seq),
    .ev_info(framer_ev_info)
  );

endmodule
