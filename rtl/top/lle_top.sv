// Link-layer exerciser top level
module lle_top
  import lle_pkg::*;
#(
  parameter string VARIANT = "INLINE",
  parameter int    RULES   = 64
) (
  input  logic        clk_osc,
  input  logic        rst_n,

  input  logic        a_rx_clk,
  input  logic [7:0]  a_rx_data,
  output logic        a_tx_clk,
  output logic [7:0]  a_tx_data,
  input  logic        b_rx_clk,
  input  logic [7:0]  b_rx_data,
  output logic        b_tx_clk,
  output logic [7:0]  b_tx_data,

  output logic        sa_clk,
  output logic        sa_ce_n,
  output logic        sa_we_n,
  output logic        sa_oe_n,
  output logic [16:0] sa_addr,
  inout  wire  [71:0] sa_dq,
  output logic        sb_clk,
  output logic        sb_ce_n,
  output logic        sb_we_n,
  output logic        sb_oe_n,
  output logic [16:0] sb_addr,
  inout  wire  [71:0] sb_dq,

  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  output logic [3:0]  led
);

  localparam logic [7:0] VARIANT_CODE = (VARIANT == "EMULATOR") ? 8'd2 : 8'd1;

  // reset value of both forwarded clock delays, in taps
  localparam int CLOCK_DELAY = 40;

  // clocks
  logic tx_a_fast, tx_b_fast, core_clk, mem_clk, mem_clk_sram, eth_tx_clk, eth_tx_clk90;
  logic tx_a_locked, tx_b_locked, core_locked;
  logic tx_a_clk, tx_b_clk;

  clock_gen u_clocks (
    .clk_osc, .tx_a_fast, .tx_b_fast, .core_clk, .mem_clk, .mem_clk_sram,
    .eth_tx_clk, .eth_tx_clk90, .tx_a_locked, .tx_b_locked, .core_locked
  );

  // register the board reset in its I/O cell
  logic [0:0] board_rst_n;
  logic       board_rst;

  io_in_reg #(.W(1)) u_rst_pin (.clk(clk_osc), .pad(rst_n), .q(board_rst_n));
  assign board_rst = ~board_rst_n[0];

  // domain resets
  // Each request asserts its domain's reset at once; reset_sync releases it on that
  // domain's own clock.
  logic [6:0] soft_reset;
  logic rst_req_core, rst_req_mem, rst_req_tx_a, rst_req_tx_b, rst_req_rx_a, rst_req_rx_b;
  logic rst_req_eth_rx, rst_req_eth_tx;
  logic core_rst, mem_rst, tx_a_rst, tx_b_rst, eth_tx_rst;
  logic rx_a_hold, rx_b_hold, rx_a_divided, rx_b_divided, tx_a_ready, tx_b_ready;
  logic [4:2] soft_reset_late;

  assign rst_req_core   = board_rst | ~core_locked;
  assign rst_req_mem    = rst_req_core | soft_reset_late[4];
  assign rst_req_tx_a   = board_rst | soft_reset_late[2];
  assign rst_req_tx_b   = board_rst | soft_reset_late[3];
  assign rst_req_rx_a   = board_rst | soft_reset[0];
  assign rst_req_rx_b   = board_rst | soft_reset[1];
  assign rst_req_eth_rx = board_rst | soft_reset[5];
  assign rst_req_eth_tx = board_rst | ~tx_a_locked | soft_reset[6];

  // The port blocks release their own receive and transmit resets once their edge clocks run.
  reset_sync u_rst_core   (.clk(core_clk),   .rst_async_in(rst_req_core),   .rst_out(core_rst));
  reset_sync u_rst_mem    (.clk(mem_clk),    .rst_async_in(rst_req_mem),    .rst_out(mem_rst));
  reset_sync u_rst_eth_tx (.clk(eth_tx_clk), .rst_async_in(rst_req_eth_tx), .rst_out(eth_tx_rst));

  // copy the core and memory resets per unit group
  logic [11:0] core_rst_copy;
  logic [1:0]  mem_rst_copy;
  logic        core_rst_a, core_rst_b, core_rst_sa, core_rst_sb, core_rst_host, core_rst_top;
  logic [5:0]  core_rst_central;
  logic        mem_rst_a, mem_rst_b;

  reset_copy #(.N(12)) u_core_rst_copy (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_copy));
  reset_copy #(.N(2))  u_mem_rst_copy  (.clk(mem_clk),  .rst_in(mem_rst),  .rst_out(mem_rst_copy));

  assign {core_rst_central, core_rst_top, core_rst_host, core_rst_sb, core_rst_sa, core_rst_b, core_rst_a} =
         core_rst_copy;
  assign {mem_rst_b, mem_rst_a} = mem_rst_copy;

  // Delay the soft resets of the transmit and memory domains by a core cycle
  // The transmit framers and the SRAM controllers take the bits themselves and stop taking
  // transfers at the edge where the delayed copy starts the reset, so nothing is taken into
  // a crossing after its far domain's reset has started.
  always_ff @(posedge core_clk) begin
    if (core_rst_top) soft_reset_late <= '0;
    else              soft_reset_late <= soft_reset[4:2];
  end

  // global time and registers
  logic [15:0] a_state, b_state;
  logic [10:0] a_skip_interval, b_skip_interval;
  logic [6:0]  a_clock_delay, b_clock_delay, a_delay_applied, b_delay_applied;
  logic        a_delay_limit, b_delay_limit;
  logic [47:0] timestamp;
  logic        tick_us;
  logic        reg_valid, reg_write, reg_ready;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [15:0] status;
  logic [15:0] window_sel;
  logic        global_ready, host_ready, shell_ready, central_ready;
  logic [31:0] global_rdata, host_rdata, shell_rdata, central_rdata;

  // decode the window once at the host engine
  always_comb begin
    window_sel = '0;
    window_sel[reg_addr[15:12]] = 1'b1;
  end

  // register stages, one beside each unit group
  // Every group but the host's own window sees a request a cycle late and answers a cycle
  // late, so no core path carries the bus across the die through logic.
  logic        global_valid, global_write, global_sel, global_unit_ready;
  logic [15:0] global_addr;
  logic [31:0] global_wdata, global_unit_rdata;

  reg_stage #(.SEL_W(1)) u_reg_global (
    .clk(core_clk),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_sel(window_sel[WIN_GLOBAL]),
    .reg_ready(global_ready), .reg_rdata(global_rdata),
    .unit_valid(global_valid), .unit_write(global_write), .unit_addr(global_addr),
    .unit_wdata(global_wdata), .unit_sel(global_sel),
    .unit_ready(global_unit_ready), .unit_rdata(global_unit_rdata)
  );

  global_regs #(.VARIANT_CODE(VARIANT_CODE), .RULES(RULES)) u_global (
    .clk(core_clk), .rst(core_rst_top),
    .reg_sel(global_sel), .reg_valid(global_valid), .reg_write(global_write),
    .reg_addr(global_addr), .reg_wdata(global_wdata),
    .reg_ready(global_unit_ready), .reg_rdata(global_unit_rdata),
    .status, .timestamp, .tick_us, .soft_reset
  );

  // port A shell
  logic [79:0] a_lane_sym;
  logic [7:0]  a_lane_empty, a_lane_read, a_lane_aligned;
  logic [10:0] a_lane_level;
  logic        a_lane_overflow, a_rx_flush, a_link_up, a_deskewed, a_rx_lost, a_link_return;
  logic        a_eclk_stop, a_div_reset, a_link_ready;
  logic [31:0] a_lane_errors, a_link_rdata;
  logic        a_rx_valid, a_rx_ready;
  logic [71:0] a_rx_beat;
  logic        a_tx_valid, a_tx_ready;
  logic [71:0] a_tx_beat;
  logic [7:0]  a_txq_level;
  logic        a_tx_static, a_tx_drain_hold, a_tx_hold, a_col_take;
  logic [71:0] a_col_sym;
  logic        a_ack_valid, a_ack_nak, a_ack_crc_ok;
  logic [11:0] a_ack_seq;

  // port B shell
  logic [79:0] b_lane_sym;
  logic [7:0]  b_lane_empty, b_lane_read, b_lane_aligned;
  logic [10:0] b_lane_level;
  logic        b_lane_overflow, b_rx_flush, b_link_up, b_deskewed, b_rx_lost, b_link_return;
  logic        b_eclk_stop, b_div_reset, b_link_ready;
  logic [31:0] b_lane_errors, b_link_rdata;
  logic        b_rx_valid, b_rx_ready;
  logic [71:0] b_rx_beat;
  logic        b_tx_valid, b_tx_ready;
  logic [71:0] b_tx_beat;
  logic [7:0]  b_txq_level;
  logic        b_tx_static, b_tx_drain_hold, b_tx_hold, b_col_take;
  logic [71:0] b_col_sym;
  logic        b_ack_valid, b_ack_nak, b_ack_crc_ok;
  logic [11:0] b_ack_seq;

  // shell events
  logic        a_link_ev_valid, a_frx_ev_valid, a_ftx_ev_valid;
  logic        b_link_ev_valid, b_frx_ev_valid, b_ftx_ev_valid;
  logic [7:0]  a_link_ev_code, a_frx_ev_code, a_ftx_ev_code;
  logic [7:0]  b_link_ev_code, b_frx_ev_code, b_ftx_ev_code;
  logic [11:0] a_link_ev_seq, a_frx_ev_seq, a_ftx_ev_seq;
  logic [11:0] b_link_ev_seq, b_frx_ev_seq, b_ftx_ev_seq;
  logic [31:0] a_link_ev_info, a_frx_ev_info, a_ftx_ev_info;
  logic [31:0] b_link_ev_info, b_frx_ev_info, b_ftx_ev_info;

  port_rx u_port_rx_a (
    .board_rst, .rst_async(rst_req_rx_a), .rx_clk_pad(a_rx_clk), .rx_data_pad(a_rx_data), .rx_clk(),
    .rx_rst(), .rx_divided(rx_a_divided), .core_clk, .core_rst(core_rst_a), .rx_hold(rx_a_hold),
    .eclk_stop(a_eclk_stop), .div_reset(a_div_reset), .rx_flush(a_rx_flush),
    .lane_sym(a_lane_sym), .lane_empty(a_lane_empty), .lane_read(a_lane_read),
    .lane_level(a_lane_level), .lane_overflow(a_lane_overflow), .lane_aligned(a_lane_aligned),
    .lane_errors(a_lane_errors)
  );

  logic        a_link_valid, a_link_write, a_link_sel, a_link_unit_ready;
  logic [15:0] a_link_addr;
  logic [31:0] a_link_wdata, a_link_unit_rdata;

  reg_stage #(.SEL_W(1)) u_reg_link_a (
    .clk(core_clk),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_sel(window_sel[WIN_PORT_A]),
    .reg_ready(a_link_ready), .reg_rdata(a_link_rdata),
    .unit_valid(a_link_valid), .unit_write(a_link_write), .unit_addr(a_link_addr),
    .unit_wdata(a_link_wdata), .unit_sel(a_link_sel),
    .unit_ready(a_link_unit_ready), .unit_rdata(a_link_unit_rdata)
  );

  link_ctl u_link_a (
    .clk(core_clk), .rst(core_rst_a), .tick_us, .rx_divided(rx_a_divided), .rx_hold(rx_a_hold),
    .rx_soft_reset(soft_reset[0]),
    .eclk_stop(a_eclk_stop), .div_reset(a_div_reset), .rx_flush(a_rx_flush),
    .lane_aligned(a_lane_aligned), .lane_overflow(a_lane_overflow), .lane_level(a_lane_level),
    .lane_errors(a_lane_errors), .deskewed(a_deskewed), .link_up(a_link_up), .rx_lost(a_rx_lost),
    .ev_valid(a_link_ev_valid), .ev_code(a_link_ev_code), .ev_seq(a_link_ev_seq), .ev_info(a_link_ev_info),
    .reg_valid(a_link_valid), .reg_write(a_link_write), .reg_addr(a_link_addr), .reg_wdata(a_link_wdata),
    .reg_sel(a_link_sel), .reg_ready(a_link_unit_ready), .reg_rdata(a_link_unit_rdata)
  );

  // mark the return of forwarding for the checker
  logic a_link_up_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_a) a_link_up_last <= 1'b0;
    else          a_link_up_last <= a_link_up;
  end
  assign a_link_return = a_link_up && !a_link_up_last;

  framer_rx u_framer_rx_a (
    .core_clk, .core_rst(core_rst_a), .lane_sym(a_lane_sym), .lane_empty(a_lane_empty), .lane_read(a_lane_read),
    .lane_aligned(a_lane_aligned), .lane_overflow(a_lane_overflow), .rx_flush(a_rx_flush),
    .link_up(a_link_up), .deskewed(a_deskewed),
    .rx_valid(a_rx_valid), .rx_ready(a_rx_ready), .rx_beat(a_rx_beat),
    .ev_valid(a_frx_ev_valid), .ev_code(a_frx_ev_code), .ev_seq(a_frx_ev_seq), .ev_info(a_frx_ev_info)
  );

  framer_tx u_framer_tx_a (
    .core_clk, .core_rst(core_rst_a), .tx_valid(a_tx_valid), .tx_ready(a_tx_ready), .tx_beat(a_tx_beat),
    .txq_level(a_txq_level), .tx_static(a_tx_static), .tx_drain_hold(a_tx_drain_hold),
    .tx_reset_request(soft_reset[2]),
    .ack_tap_valid(a_ack_valid), .ack_tap_nak(a_ack_nak), .ack_tap_seq(a_ack_seq),
    .ack_tap_crc_ok(a_ack_crc_ok), .skip_interval(a_skip_interval),
    .tx_clk(tx_a_clk), .tx_rst(tx_a_rst), .col_take(a_col_take), .col_sym(a_col_sym), .tx_hold(a_tx_hold),
    .ev_valid(a_ftx_ev_valid), .ev_code(a_ftx_ev_code), .ev_seq(a_ftx_ev_seq), .ev_info(a_ftx_ev_info)
  );

  port_tx #(.CLOCK_DELAY(CLOCK_DELAY)) u_port_tx_a (
    .rst_async(rst_req_tx_a), .pll_clk(tx_a_fast), .pll_lock(tx_a_locked), .ctl_clk(core_clk),
    .clocks_ready(tx_a_ready), .tx_clk(tx_a_clk), .tx_rst(tx_a_rst), .col_take(a_col_take),
    .col_sym(a_col_sym), .tx_hold(a_tx_hold), .delay_taps(a_clock_delay),
    .delay_applied(a_delay_applied), .delay_limit(a_delay_limit),
    .tx_clk_pad(a_tx_clk), .tx_data_pad(a_tx_data)
  );
  port_rx u_port_rx_b (
    .board_rst, .rst_async(rst_req_rx_b), .rx_clk_pad(b_rx_clk), .rx_data_pad(b_rx_data), .rx_clk(),
    .rx_rst(), .rx_divided(rx_b_divided), .core_clk, .core_rst(core_rst_b), .rx_hold(rx_b_hold),
    .eclk_stop(b_eclk_stop), .div_reset(b_div_reset), .rx_flush(b_rx_flush),
    .lane_sym(b_lane_sym), .lane_empty(b_lane_empty), .lane_read(b_lane_read),
    .lane_level(b_lane_level), .lane_overflow(b_lane_overflow), .lane_aligned(b_lane_aligned),
    .lane_errors(b_lane_errors)
  );

  logic        b_link_valid, b_link_write, b_link_sel, b_link_unit_ready;
  logic [15:0] b_link_addr;
  logic [31:0] b_link_wdata, b_link_unit_rdata;

  reg_stage #(.SEL_W(1)) u_reg_link_b (
    .clk(core_clk),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_sel(window_sel[WIN_PORT_B]),
    .reg_ready(b_link_ready), .reg_rdata(b_link_rdata),
    .unit_valid(b_link_valid), .unit_write(b_link_write), .unit_addr(b_link_addr),
    .unit_wdata(b_link_wdata), .unit_sel(b_link_sel),
    .unit_ready(b_link_unit_ready), .unit_rdata(b_link_unit_rdata)
  );

  link_ctl u_link_b (
    .clk(core_clk), .rst(core_rst_b), .tick_us, .rx_divided(rx_b_divided), .rx_hold(rx_b_hold),
    .rx_soft_reset(soft_reset[1]),
    .eclk_stop(b_eclk_stop), .div_reset(b_div_reset), .rx_flush(b_rx_flush),
    .lane_aligned(b_lane_aligned), .lane_overflow(b_lane_overflow), .lane_level(b_lane_level),
    .lane_errors(b_lane_errors), .deskewed(b_deskewed), .link_up(b_link_up), .rx_lost(b_rx_lost),
    .ev_valid(b_link_ev_valid), .ev_code(b_link_ev_code), .ev_seq(b_link_ev_seq), .ev_info(b_link_ev_info),
    .reg_valid(b_link_valid), .reg_write(b_link_write), .reg_addr(b_link_addr), .reg_wdata(b_link_wdata),
    .reg_sel(b_link_sel), .reg_ready(b_link_unit_ready), .reg_rdata(b_link_unit_rdata)
  );

  // mark the return of forwarding for the checker
  logic b_link_up_last;

  always_ff @(posedge core_clk) begin
    if (core_rst_b) b_link_up_last <= 1'b0;
    else          b_link_up_last <= b_link_up;
  end
  assign b_link_return = b_link_up && !b_link_up_last;

  framer_rx u_framer_rx_b (
    .core_clk, .core_rst(core_rst_b), .lane_sym(b_lane_sym), .lane_empty(b_lane_empty), .lane_read(b_lane_read),
    .lane_aligned(b_lane_aligned), .lane_overflow(b_lane_overflow), .rx_flush(b_rx_flush),
    .link_up(b_link_up), .deskewed(b_deskewed),
    .rx_valid(b_rx_valid), .rx_ready(b_rx_ready), .rx_beat(b_rx_beat),
    .ev_valid(b_frx_ev_valid), .ev_code(b_frx_ev_code), .ev_seq(b_frx_ev_seq), .ev_info(b_frx_ev_info)
  );

  framer_tx u_framer_tx_b (
    .core_clk, .core_rst(core_rst_b), .tx_valid(b_tx_valid), .tx_ready(b_tx_ready), .tx_beat(b_tx_beat),
    .txq_level(b_txq_level), .tx_static(b_tx_static), .tx_drain_hold(b_tx_drain_hold),
    .tx_reset_request(soft_reset[3]),
    .ack_tap_valid(b_ack_valid), .ack_tap_nak(b_ack_nak), .ack_tap_seq(b_ack_seq),
    .ack_tap_crc_ok(b_ack_crc_ok), .skip_interval(b_skip_interval),
    .tx_clk(tx_b_clk), .tx_rst(tx_b_rst), .col_take(b_col_take), .col_sym(b_col_sym), .tx_hold(b_tx_hold),
    .ev_valid(b_ftx_ev_valid), .ev_code(b_ftx_ev_code), .ev_seq(b_ftx_ev_seq), .ev_info(b_ftx_ev_info)
  );

  port_tx #(.CLOCK_DELAY(CLOCK_DELAY)) u_port_tx_b (
    .rst_async(rst_req_tx_b), .pll_clk(tx_b_fast), .pll_lock(tx_b_locked), .ctl_clk(core_clk),
    .clocks_ready(tx_b_ready), .tx_clk(tx_b_clk), .tx_rst(tx_b_rst), .col_take(b_col_take),
    .col_sym(b_col_sym), .tx_hold(b_tx_hold), .delay_taps(b_clock_delay),
    .delay_applied(b_delay_applied), .delay_limit(b_delay_limit),
    .tx_clk_pad(b_tx_clk), .tx_data_pad(b_tx_data)
  );
  // SRAM controllers
  logic        sa_cmd_valid, sa_cmd_ready, sa_cmd_write, sa_rsp_valid, sa_in_reset, sa_wr_lost;
  logic        sb_cmd_valid, sb_cmd_ready, sb_cmd_write, sb_rsp_valid, sb_in_reset, sb_wr_lost;
  logic [16:0] sa_cmd_addr, sb_cmd_addr;
  logic [71:0] sa_cmd_wdata, sa_rsp_rdata, sb_cmd_wdata, sb_rsp_rdata;
  logic [5:0]  sa_wr_lost_count, sb_wr_lost_count;

  sram_ctrl u_sram_a (
    .core_clk, .core_rst(core_rst_sa), .cmd_valid(sa_cmd_valid), .cmd_ready(sa_cmd_ready), .cmd_write(sa_cmd_write),
    .cmd_addr(sa_cmd_addr), .cmd_wdata(sa_cmd_wdata), .rsp_valid(sa_rsp_valid), .rsp_rdata(sa_rsp_rdata),
    .mem_in_reset(sa_in_reset), .wr_lost(sa_wr_lost), .wr_lost_count(sa_wr_lost_count),
    .mem_reset_request(soft_reset[4]),
    .mem_clk, .mem_clk_sram, .mem_rst(mem_rst_a),
    .sram_clk(sa_clk), .sram_ce_n(sa_ce_n), .sram_we_n(sa_we_n), .sram_oe_n(sa_oe_n),
    .sram_addr(sa_addr), .sram_dq(sa_dq)
  );

  sram_ctrl u_sram_b (
    .core_clk, .core_rst(core_rst_sb), .cmd_valid(sb_cmd_valid), .cmd_ready(sb_cmd_ready), .cmd_write(sb_cmd_write),
    .cmd_addr(sb_cmd_addr), .cmd_wdata(sb_cmd_wdata), .rsp_valid(sb_rsp_valid), .rsp_rdata(sb_rsp_rdata),
    .mem_in_reset(sb_in_reset), .wr_lost(sb_wr_lost), .wr_lost_count(sb_wr_lost_count),
    .mem_reset_request(soft_reset[4]),
    .mem_clk, .mem_clk_sram, .mem_rst(mem_rst_b),
    .sram_clk(sb_clk), .sram_ce_n(sb_ce_n), .sram_we_n(sb_we_n), .sram_oe_n(sb_oe_n),
    .sram_addr(sb_addr), .sram_dq(sb_dq)
  );

  // host port
  host_port u_host (
    .core_clk, .core_rst(core_rst_host), .eth_rx_rst(rst_req_eth_rx), .eth_tx_clk, .eth_tx_clk90, .eth_tx_rst,
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .reg_sel(window_sel[WIN_HOST]), .host_reg_ready(host_ready), .host_reg_rdata(host_rdata)
  );

  // stage the central region's output streams before the transmit framers
  // The framers sit at the die's edges. The level the rule engines see counts the staged
  // beats and is registered, one cycle late, like the count of beats they have sent.
  logic        a_tx_valid_c, a_tx_ready_c, b_tx_valid_c, b_tx_ready_c;
  logic [71:0] a_tx_beat_c, b_tx_beat_c;
  logic [1:0]  a_slice_count, b_slice_count;
  logic [7:0]  a_txq_level_c, b_txq_level_c;

  beat_slice u_slice_tx_a (
    .clk(core_clk), .rst(core_rst_a),
    .in_valid(a_tx_valid_c), .in_ready(a_tx_ready_c), .in_beat(a_tx_beat_c),
    .out_valid(a_tx_valid), .out_ready(a_tx_ready), .out_beat(a_tx_beat), .count(a_slice_count)
  );

  beat_slice u_slice_tx_b (
    .clk(core_clk), .rst(core_rst_b),
    .in_valid(b_tx_valid_c), .in_ready(b_tx_ready_c), .in_beat(b_tx_beat_c),
    .out_valid(b_tx_valid), .out_ready(b_tx_ready), .out_beat(b_tx_beat), .count(b_slice_count)
  );

  always_ff @(posedge core_clk) begin
    a_txq_level_c <= a_txq_level + {6'd0, a_slice_count};
    b_txq_level_c <= b_txq_level + {6'd0, b_slice_count};
  end

  // central region
  logic        central_valid, central_write, central_unit_ready;
  logic [15:0] central_addr, central_sel;
  logic [31:0] central_wdata, central_unit_rdata;

  reg_stage #(.SEL_W(16)) u_reg_central (
    .clk(core_clk),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_sel(window_sel),
    .reg_ready(central_ready), .reg_rdata(central_rdata),
    .unit_valid(central_valid), .unit_write(central_write), .unit_addr(central_addr),
    .unit_wdata(central_wdata), .unit_sel(central_sel),
    .unit_ready(central_unit_ready), .unit_rdata(central_unit_rdata)
  );

  if (VARIANT == "INLINE") begin : g_inline
    central_inline #(.RULES(RULES)) u_central (
      .core_clk, .core_rst(core_rst_central), .timestamp, .tick_us,
      .a_rx_valid, .a_rx_ready, .a_rx_beat, .a_lane_level, .a_rx_lost, .a_link_return, .a_link_up,
      .a_tx_valid(a_tx_valid_c), .a_tx_ready(a_tx_ready_c), .a_tx_beat(a_tx_beat_c),
      .a_txq_level(a_txq_level_c), .a_tx_static, .a_tx_drain_hold,
      .a_ack_valid, .a_ack_nak, .a_ack_seq, .a_ack_crc_ok,
      .b_rx_valid, .b_rx_ready, .b_rx_beat, .b_lane_level, .b_rx_lost, .b_link_return, .b_link_up,
      .b_tx_valid(b_tx_valid_c), .b_tx_ready(b_tx_ready_c), .b_tx_beat(b_tx_beat_c),
      .b_txq_level(b_txq_level_c), .b_tx_static, .b_tx_drain_hold,
      .b_ack_valid, .b_ack_nak, .b_ack_seq, .b_ack_crc_ok,
      .sa_cmd_valid, .sa_cmd_ready, .sa_cmd_write, .sa_cmd_addr, .sa_cmd_wdata,
      .sa_rsp_valid, .sa_rsp_rdata, .sa_in_reset, .sa_wr_lost, .sa_wr_lost_count,
      .sb_cmd_valid, .sb_cmd_ready, .sb_cmd_write, .sb_cmd_addr, .sb_cmd_wdata,
      .sb_rsp_valid, .sb_rsp_rdata, .sb_in_reset, .sb_wr_lost, .sb_wr_lost_count,
      .a_link_ev_valid, .a_link_ev_code, .a_link_ev_seq, .a_link_ev_info,
      .a_frx_ev_valid, .a_frx_ev_code, .a_frx_ev_seq, .a_frx_ev_info,
      .a_ftx_ev_valid, .a_ftx_ev_code, .a_ftx_ev_seq, .a_ftx_ev_info,
      .b_link_ev_valid, .b_link_ev_code, .b_link_ev_seq, .b_link_ev_info,
      .b_frx_ev_valid, .b_frx_ev_code, .b_frx_ev_seq, .b_frx_ev_info,
      .b_ftx_ev_valid, .b_ftx_ev_code, .b_ftx_ev_seq, .b_ftx_ev_info,
      .reg_valid(central_valid), .reg_write(central_write), .reg_addr(central_addr),
      .reg_wdata(central_wdata), .window_sel(central_sel),
      .reg_ready(central_unit_ready), .reg_rdata(central_unit_rdata)
    );
  end else begin : g_emulator
    central_emulator #(.RULES(RULES)) u_central (
      .core_clk, .core_rst(core_rst_central), .timestamp, .tick_us,
      .a_rx_valid, .a_rx_ready, .a_rx_beat, .a_lane_level, .a_rx_lost, .a_link_return, .a_link_up,
      .a_tx_valid(a_tx_valid_c), .a_tx_ready(a_tx_ready_c), .a_tx_beat(a_tx_beat_c),
      .a_txq_level(a_txq_level_c), .a_tx_static, .a_tx_drain_hold,
      .a_ack_valid, .a_ack_nak, .a_ack_seq, .a_ack_crc_ok,
      .b_rx_valid, .b_rx_ready, .b_rx_beat, .b_lane_level, .b_rx_lost, .b_link_return, .b_link_up,
      .b_tx_valid(b_tx_valid_c), .b_tx_ready(b_tx_ready_c), .b_tx_beat(b_tx_beat_c),
      .b_txq_level(b_txq_level_c), .b_tx_static, .b_tx_drain_hold,
      .b_ack_valid, .b_ack_nak, .b_ack_seq, .b_ack_crc_ok,
      .sa_cmd_valid, .sa_cmd_ready, .sa_cmd_write, .sa_cmd_addr, .sa_cmd_wdata,
      .sa_rsp_valid, .sa_rsp_rdata, .sa_in_reset, .sa_wr_lost, .sa_wr_lost_count,
      .sb_cmd_valid, .sb_cmd_ready, .sb_cmd_write, .sb_cmd_addr, .sb_cmd_wdata,
      .sb_rsp_valid, .sb_rsp_rdata, .sb_in_reset, .sb_wr_lost, .sb_wr_lost_count,
      .a_link_ev_valid, .a_link_ev_code, .a_link_ev_seq, .a_link_ev_info,
      .a_frx_ev_valid, .a_frx_ev_code, .a_frx_ev_seq, .a_frx_ev_info,
      .a_ftx_ev_valid, .a_ftx_ev_code, .a_ftx_ev_seq, .a_ftx_ev_info,
      .b_link_ev_valid, .b_link_ev_code, .b_link_ev_seq, .b_link_ev_info,
      .b_frx_ev_valid, .b_frx_ev_code, .b_frx_ev_seq, .b_frx_ev_info,
      .b_ftx_ev_valid, .b_ftx_ev_code, .b_ftx_ev_seq, .b_ftx_ev_info,
      .reg_valid(central_valid), .reg_write(central_write), .reg_addr(central_addr),
      .reg_wdata(central_wdata), .window_sel(central_sel),
      .reg_ready(central_unit_ready), .reg_rdata(central_unit_rdata)
    );
  end

  // shell status windows

  assign a_state = {3'd0, a_tx_drain_hold, a_tx_static, a_rx_lost, a_link_up, a_deskewed, a_lane_aligned};
  assign b_state = {3'd0, b_tx_drain_hold, b_tx_static, b_rx_lost, b_link_up, b_deskewed, b_lane_aligned};

  logic        shell_valid, shell_write, shell_unit_ready;
  logic [15:0] shell_addr, shell_sel;
  logic [31:0] shell_wdata, shell_unit_rdata;

  reg_stage #(.SEL_W(16)) u_reg_shell (
    .clk(core_clk),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_sel(window_sel),
    .reg_ready(shell_ready), .reg_rdata(shell_rdata),
    .unit_valid(shell_valid), .unit_write(shell_write), .unit_addr(shell_addr),
    .unit_wdata(shell_wdata), .unit_sel(shell_sel),
    .unit_ready(shell_unit_ready), .unit_rdata(shell_unit_rdata)
  );

  shell_regs #(.CLOCK_DELAY(CLOCK_DELAY)) u_shell_regs (
    .clk(core_clk), .rst(core_rst_top), .reg_valid(shell_valid), .reg_write(shell_write),
    .reg_wdata(shell_wdata), .window_sel(shell_sel), .reg_addr(shell_addr),
    .reg_ready(shell_unit_ready), .reg_rdata(shell_unit_rdata),
    .a_state, .a_lane_level, .a_txq_level, .b_state, .b_lane_level, .b_txq_level,
    .sa_in_reset, .sa_wr_lost, .sb_in_reset, .sb_wr_lost,
    .a_delay_applied, .a_delay_limit, .b_delay_applied, .b_delay_limit,
    .a_skip_interval, .b_skip_interval, .a_clock_delay, .b_clock_delay
  );

  // return register reads
  // Every stage and the host's own registers give zero read data when not answering, so
  // the answers merge in an OR. The ready is masked in the host's reset, because a stage
  // can still carry an answer taken before the reset into the engine's first reset cycle.
  assign reg_ready = !core_rst_host &&
                     (global_ready | host_ready | shell_ready | a_link_ready | b_link_ready | central_ready);
  assign reg_rdata = global_rdata | host_rdata | shell_rdata | a_link_rdata | b_link_rdata | central_rdata;

  // status and LEDs
  assign status = {3'd0, tx_b_ready, tx_a_ready, sb_in_reset, sa_in_reset, b_tx_static, a_tx_static, b_rx_lost, a_rx_lost,
                   b_link_up, a_link_up, core_locked, tx_b_locked, tx_a_locked};

  logic [3:0] led_state;
  assign led_state = {timestamp[26], b_link_up, a_link_up, core_locked};
  io_out_reg #(.W(4)) u_led_pins (.clk(core_clk), .d(led_state), .pad(led));

endmodule
