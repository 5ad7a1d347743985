// Port transmitter
module port_tx #(
  parameter int CLOCK_DELAY = 40
) (
  input  logic        rst_async,
  input  logic        pll_clk,
  input  logic        pll_lock,
  input  logic        ctl_clk,
  output logic        clocks_ready,

  output logic        tx_clk,
  output logic        tx_rst,
  output logic        col_take,
  input  logic [71:0] col_sym,
  input  logic        tx_hold,

  output logic        tx_clk_pad,
  output logic [7:0]  tx_data_pad
);

  // Edge clock and system clock
  logic eclk_stop, div_reset, eclk;

  ECLKSYNCB u_eclk (.ECLKI(pll_clk), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // Start the clocks after PLL lock
  // Stop the edge clock, reset the divider, release the divider, then start
  // the edge clock again, so that ECLK and SCLK are phase aligned.
  localparam int STEP = 20;

  typedef enum logic [1:0] {LOCKED, DIVIDER_RELEASED, EDGE_STARTED, RUNNING} start_state_t;
  start_state_t start_state;
  logic [7:0]   step_count;
  logic         lock_sync, ctl_rst;

  // Use the board reset only, so that a core reset leaves the transmitter running
  reset_sync u_ctl_rst (.clk(ctl_clk), .rst_async_in(rst_async), .rst_out(ctl_rst));
  cdc_level #(.W(1)) u_lock (.clk(ctl_clk), .d(pll_lock), .q(lock_sync));

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst || !lock_sync) begin
      start_state  <= LOCKED;
      step_count   <= '0;
      eclk_stop    <= 1'b1;
      div_reset    <= 1'b1;
      clocks_ready <= 1'b0;
    end else if (start_state != RUNNING) begin
      step_count <= step_count + 8'd1;
      if (step_count == 8'(STEP - 1)) begin
        step_count <= '0;
        case (start_state)
          LOCKED:           begin start_state <= DIVIDER_RELEASED; div_reset <= 1'b0; end
          DIVIDER_RELEASED: begin start_state <= EDGE_STARTED;     eclk_stop <= 1'b0; end
          default:          begin start_state <= RUNNING;          clocks_ready <= 1'b1; end
        endcase
      end
    end
  end

  // Hold the transmit domain in reset until the clocks run
  // Two synchronizers in a row release the domain two cycles after the first
  // one, whose registered copy then shows a cycle ahead that the reset ends.
  logic tx_rst_early, tx_rst_ahead;

  reset_sync u_tx_rst_early (.clk(tx_clk), .rst_async_in(rst_async | ~clocks_ready), .rst_out(tx_rst_early));
  reset_sync u_tx_rst (.clk(tx_clk), .rst_async_in(tx_rst_early), .rst_out(tx_rst));

  always_ff @(posedge tx_clk) tx_rst_ahead <= tx_rst_early;

  // Take a column in two of every five cycles
  // Phases 0 and 2 give symbol gaps of two and three cycles, which the lane
  // gearbox needs from the first symbol after reset. The take is registered,
  // so it stays off the reset net and reaches its many loads from a
  // flip-flop. It is still high in the first cycle of a reset, which the
  // framer and the lanes ignore.
  logic [2:0] phase, phase_next;

  assign phase_next = (tx_rst || phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge tx_clk) begin
    phase    <= phase_next;
    col_take <= !tx_rst_ahead && (phase_next == 3'd0 || phase_next == 3'd2);
  end

  // Data lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    lane_tx u_lane (
      .tx_eclk(eclk), .tx_sclk(tx_clk), .tx_rst(tx_rst), .take(col_take),
      .sym(col_sym[9*lane +: 9]), .hold(tx_hold), .pad(tx_data_pad[lane])
    );
  end

  // Forwarded clock, delayed to the middle of the data bit
  logic [3:0] clock_pattern;
  logic       clock_out;

  always_ff @(posedge tx_clk) begin
    if (tx_rst || tx_hold) clock_pattern <= 4'b0000;
    else                   clock_pattern <= 4'b0101;
  end

  ODDRX2F u_clock_oddr (
    .SCLK(tx_clk), .ECLK(eclk), .RST(tx_rst),
    .D3(clock_pattern[3]), .D2(clock_pattern[2]), .D1(clock_pattern[1]), .D0(clock_pattern[0]),
    .Q(clock_out)
  );

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY)) u_clock_delay (
    .A(clock_out), .Z(tx_clk_pad)
  );

endmodule
