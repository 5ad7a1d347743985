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

  input  logic [6:0]  delay_taps = 7'(CLOCK_DELAY),
  output logic [6:0]  delay_applied,
  output logic        delay_limit,

  output logic        tx_clk_pad,
  output logic [7:0]  tx_data_pad
);

  // Edge clock and system clock
  logic eclk_stop, div_reset, eclk;

  ECLKSYNCB u_eclk (.ECLKI(pll_clk), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(tx_clk));

  // Start the clocks after PLL lock
  // Stop the edge clock, reset the divider, release the divider, then start
  // the edge clock again, so that ECLK and SCLK are phase aligned. The
  // transmit reset is not released until the clock lane delay has reached its
  // programmed value. The settled flag is refreshed within eight core cycles
  // of the edge clock starting, well inside the STEP cycles it is given.
  localparam int STEP = 20;

  typedef enum logic [1:0] {LOCKED, DIVIDER_RELEASED, EDGE_STARTED, RUNNING} start_state_t;
  start_state_t start_state;
  logic [7:0]   step_count;
  logic         lock_sync, ctl_rst, delay_settled, settled_ctl;

  // Use the board reset only, so that a core reset leaves the transmitter running
  reset_sync u_ctl_rst (.clk(ctl_clk), .rst_async_in(rst_async), .rst_out(ctl_rst));
  cdc_level #(.W(1)) u_lock (.clk(ctl_clk), .d(pll_lock), .q(lock_sync));
  cdc_level #(.W(1)) u_settled (.clk(ctl_clk), .d(delay_settled), .q(settled_ctl));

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
          default: begin
            if (settled_ctl) begin
              start_state  <= RUNNING;
              clocks_ready <= 1'b1;
            end else begin
              step_count <= step_count;
            end
          end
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
  logic       delay_moving;

  always_ff @(posedge tx_clk) begin
    if (tx_rst || tx_hold || delay_moving) clock_pattern <= 4'b0000;
    else                                   clock_pattern <= 4'b0101;
  end

  ODDRX2F u_clock_oddr (
    .SCLK(tx_clk), .ECLK(eclk), .RST(tx_rst),
    .D3(clock_pattern[3]), .D2(clock_pattern[2]), .D1(clock_pattern[1]), .D0(clock_pattern[0]),
    .Q(clock_out)
  );

  // Take the programmed delay once it is stable
  // Each bit has its own synchronizer, so a value is taken only after two
  // equal samples and a change never appears half done. A transmit reset
  // loads the delay line with CLOCK_DELAY, and the steps below bring it back
  // to the programmed value before the reset ends.
  logic       delay_rst;
  logic [6:0] target_sync, target_last, target;

  reset_sync u_delay_rst (.clk(tx_clk), .rst_async_in(rst_async), .rst_out(delay_rst));
  cdc_level #(.W(7)) u_target (.clk(tx_clk), .d(delay_taps), .q(target_sync));

  always_ff @(posedge tx_clk) begin
    target_last <= target_sync;
    if (delay_rst)                      target <= 7'(CLOCK_DELAY);
    else if (target_sync == target_last) target <= target_sync;
  end

  // Count how long the clock lane has been static
  // The ODDRX2F still sends the last pattern for a few cycles after it is
  // cleared, so the delay moves only after eight static cycles. The delay steps
  // are not cleared by the transmit reset, so they take it as a level through
  // two flip-flops instead of from its synchronizer, which asserts between edges.
  logic       lane_static, tx_rst_level;
  logic [2:0] static_count;
  logic       lane_quiet;

  cdc_level #(.W(1)) u_static (.clk(tx_clk), .d(tx_rst), .q(tx_rst_level));

  assign lane_static = tx_rst_level || tx_hold;
  assign lane_quiet  = lane_static && static_count == 3'd7;

  always_ff @(posedge tx_clk) begin
    if (delay_rst || !lane_static) static_count <= 3'd0;
    else if (static_count != 3'd7)  static_count <= static_count + 3'd1;
  end

  // Step the delay one tap per four cycles
  // DIRECTION is set a cycle before MOVE rises and held until a cycle after
  // it falls. Once MOVE has risen the step completes, and the clock pattern
  // stays cleared for the pulse and the cycle after it, so a hold that ends
  // mid-step delays the clock by up to two cycles instead of moving a live edge.
  // A line at either end raises CFLAG and may ignore a move back, so it is
  // reloaded with CLOCK_DELAY first and stepped from there. The reload after
  // a reset also waits for a quiet lane, because the ODDRX2F stops the clock
  // in the same cycle as the reset arrives.
  typedef enum logic [2:0] {
    STEP_IDLE, STEP_STEER, STEP_PULSE, STEP_SETTLE, STEP_LOAD, STEP_RELOAD
  } step_state_t;
  step_state_t step_state;
  logic        delay_load_n, delay_move, delay_down, delay_cflag;
  logic [6:0]  delay_applied_tx;
  logic        at_end;

  assign delay_moving = step_state == STEP_PULSE || step_state == STEP_SETTLE || step_state == STEP_LOAD;
  assign at_end       = delay_applied_tx == 7'd0 || delay_applied_tx == 7'd127;

  always_ff @(posedge tx_clk) begin
    if (delay_rst) begin
      step_state       <= STEP_RELOAD;
      delay_load_n     <= 1'b1;
      delay_move       <= 1'b0;
      delay_down       <= 1'b0;
      delay_applied_tx <= 7'(CLOCK_DELAY);
      delay_settled    <= 1'b0;
    end else begin
      delay_load_n  <= 1'b1;
      delay_settled <= step_state == STEP_IDLE && delay_applied_tx == target && target == target_sync;
      case (step_state)
        STEP_IDLE: begin
          if (lane_quiet && delay_applied_tx != target) begin
            delay_down <= target < delay_applied_tx;
            if (at_end) step_state <= STEP_LOAD;
            else        step_state <= STEP_STEER;
          end
        end
        STEP_STEER: begin
          if (lane_quiet) begin
            delay_move <= 1'b1;
            step_state <= STEP_PULSE;
          end else begin
            step_state <= STEP_IDLE;
          end
        end
        STEP_PULSE: begin
          delay_move       <= 1'b0;
          delay_applied_tx <= delay_down ? delay_applied_tx - 7'd1 : delay_applied_tx + 7'd1;
          step_state       <= STEP_SETTLE;
        end
        STEP_LOAD: begin
          delay_load_n     <= 1'b0;
          delay_applied_tx <= 7'(CLOCK_DELAY);
          step_state       <= STEP_SETTLE;
        end
        STEP_RELOAD: begin
          if (lane_quiet) step_state <= STEP_LOAD;
        end
        default: step_state <= STEP_IDLE;
      endcase
    end
  end

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(CLOCK_DELAY)) u_clock_delay (
    .A(clock_out), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_down),
    .Z(tx_clk_pad), .CFLAG(delay_cflag)
  );

  // Report the applied delay to the core
  logic [6:0] applied_sync, applied_last;

  cdc_level #(.W(7)) u_applied (.clk(ctl_clk), .d(delay_applied_tx), .q(applied_sync));
  cdc_level #(.W(1)) u_cflag (.clk(ctl_clk), .d(delay_cflag), .q(delay_limit));

  always_ff @(posedge ctl_clk) begin
    applied_last <= applied_sync;
    if (ctl_rst)                           delay_applied <= 7'(CLOCK_DELAY);
    else if (applied_sync == applied_last) delay_applied <= applied_sync;
  end

endmodule
