// Receive link control
module link_ctl #(
  parameter int LOSS_CYCLES    = 24,
  parameter int QUALIFY_CYCLES = 640,
  parameter int STEP_CYCLES    = 20
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick_us,

  input  logic        rx_divided,
  output logic        rx_hold,
  output logic        eclk_stop,
  output logic        div_reset,
  output logic        rx_flush,

  input  logic [7:0]  lane_aligned,
  input  logic        lane_overflow,
  input  logic [10:0] lane_level,
  input  logic [31:0] lane_errors,
  input  logic        deskewed,
  output logic        link_up,
  output logic        rx_lost,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_sel,
  output logic        reg_ready,
  output logic [31:0] reg_rdata
);

  import lle_pkg::*;

  // Watch the receive clock
  logic present, returned, lost, ignore;

  clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .QUALIFY_CYCLES(QUALIFY_CYCLES)) u_monitor (
    .clk(clk), .rst(rst), .probe(rx_divided), .ignore(ignore),
    .present(present), .returned(returned), .lost(lost)
  );

  // Sequence the link
  // While the clock is away the edge clock runs and the divider is out of
  // reset, so the divided clock reaches the monitor as soon as it returns.
  typedef enum logic [2:0] {DOWN, EDGE_STOP, DIVIDER_RESET, DIVIDER_RELEASE, EDGE_START, ALIGN, UP}
    link_state_t;
  link_state_t state;
  logic [$clog2(STEP_CYCLES)-1:0] step;
  logic step_done;

  assign step_done = (step == ($bits(step))'(STEP_CYCLES - 1));

  // Keep time in microseconds
  logic [31:0] now_us, loss_us, return_us, up_us;
  logic        ever_up;

  always_ff @(posedge clk) begin
    if (rst) now_us <= '0;
    else if (tick_us) now_us <= now_us + 32'd1;
  end

  function automatic logic [19:0] saturate20(input logic [31:0] value);
    return (value > 32'hF_FFFF) ? 20'hF_FFFF : value[19:0];
  endfunction

  function automatic logic [11:0] saturate12(input logic [31:0] value);
    return (value > 32'hFFF) ? 12'hFFF : value[11:0];
  endfunction

  logic [15:0] loss_count, up_count;
  logic [31:0] last_outage_us, last_recovery_us;

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= DOWN;
      step             <= '0;
      rx_hold          <= 1'b1;
      rx_flush         <= 1'b1;
      eclk_stop        <= 1'b0;
      div_reset        <= 1'b0;
      ignore           <= 1'b0;
      link_up          <= 1'b0;
      rx_lost          <= 1'b1;
      ever_up          <= 1'b0;
      loss_us          <= '0;
      return_us        <= '0;
      up_us            <= '0;
      loss_count       <= '0;
      up_count         <= '0;
      last_outage_us   <= '1;
      last_recovery_us <= '0;
      ev_valid         <= 1'b0;
      ev_code          <= '0;
      ev_info          <= '0;
    end else begin
      ev_valid <= 1'b0;
      step     <= step_done ? '0 : step + 1'b1;
      if (returned) return_us <= now_us;

      case (state)
        DOWN: begin
          step <= '0;
          if (present) begin
            state     <= EDGE_STOP;
            eclk_stop <= 1'b1;
            ignore    <= 1'b1;
          end
        end
        EDGE_STOP: if (step_done) begin
          state     <= DIVIDER_RESET;
          div_reset <= 1'b1;
        end
        DIVIDER_RESET: if (step_done) begin
          state     <= DIVIDER_RELEASE;
          div_reset <= 1'b0;
        end
        DIVIDER_RELEASE: if (step_done) begin
          state     <= EDGE_START;
          eclk_stop <= 1'b0;
        end
        EDGE_START: if (step_done) begin
          state    <= ALIGN;
          ignore   <= 1'b0;
          rx_hold  <= 1'b0;
          rx_flush <= 1'b0;
          rx_lost  <= 1'b0;
        end
        ALIGN: begin
          if (&lane_aligned && deskewed) begin
            state            <= UP;
            link_up          <= 1'b1;
            ever_up          <= 1'b1;
            up_us            <= now_us;
            up_count         <= up_count + 16'd1;
            last_outage_us   <= ever_up ? return_us - loss_us : '1;
            last_recovery_us <= now_us - return_us;
            ev_valid         <= 1'b1;
            ev_code          <= EV_LINK_UP;
            ev_info          <= {ever_up ? saturate20(return_us - loss_us) : 20'hF_FFFF,
                                 saturate12(now_us - return_us)};
          end
        end
        default: ;
      endcase

      // Drop the link when the clock goes away
      if (lost) begin
        state      <= DOWN;
        rx_hold    <= 1'b1;
        rx_flush   <= 1'b1;
        rx_lost    <= 1'b1;
        eclk_stop  <= 1'b0;
        div_reset  <= 1'b0;
        ignore     <= 1'b0;
        link_up    <= 1'b0;
        loss_us    <= now_us;
        loss_count <= loss_count + 16'd1;
        if (state == UP) begin
          ev_valid <= 1'b1;
          ev_code  <= EV_LINK_DOWN;
          ev_info  <= now_us - up_us;
        end
      end
    end
  end

  assign ev_seq = '0;

  // Count code errors and overflows
  // The lane counts are four-bit and wrap, so the difference since the last
  // cycle is added. They restart from zero in a receive reset, which is
  // tracked without counting.
  logic [3:0]  errors_last [8];
  logic [15:0] errors_total [8];
  logic [15:0] overflow_count;
  logic        clear_counts;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [3:0] delta;
      delta = lane_errors[4*lane +: 4] - errors_last[lane];
      errors_last[lane] <= lane_errors[4*lane +: 4];
      if (rst || clear_counts)
        errors_total[lane] <= '0;
      else if (!rx_hold && errors_total[lane] <= 16'hFFFF - 16'(delta))
        errors_total[lane] <= errors_total[lane] + 16'(delta);
      else if (!rx_hold)
        errors_total[lane] <= 16'hFFFF;
    end
    if (rst || clear_counts)                      overflow_count <= '0;
    else if (lane_overflow && ~&overflow_count)   overflow_count <= overflow_count + 16'd1;
  end

  // Registers, offsets 0x000 to 0x0FF of the port window
  logic selected, unused_bits;

  assign unused_bits  = ^{reg_addr[15:12], reg_wdata[31:1]};
  assign selected     = reg_valid && reg_sel && (reg_addr[11:8] == 4'h0);
  assign clear_counts = selected && reg_write && (reg_addr[7:0] == 8'h10) && reg_wdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= selected;
      reg_rdata <= '0;
      if (selected && !reg_write) begin
        case (reg_addr[7:0])
          8'h00: reg_rdata <= {15'd0, deskewed, lane_aligned, 1'b0, 3'(state),
                               rx_hold, present, rx_lost, link_up};
          8'h04: reg_rdata <= {up_count, loss_count};
          8'h08: reg_rdata <= last_outage_us;
          8'h0C: reg_rdata <= last_recovery_us;
          8'h14: reg_rdata <= {16'd0, overflow_count};
          8'h18: reg_rdata <= {21'd0, lane_level};
          8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C:
                 reg_rdata <= {16'd0, errors_total[reg_addr[4:2]]};
          default: ;
        endcase
      end
    end
  end

endmodule
