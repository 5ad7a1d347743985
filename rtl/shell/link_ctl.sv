// Receive link control
module link_ctl #(
  parameter int LOSS_CYCLES    = 24,
  parameter int QUALIFY_CYCLES = 640,
  parameter int STEP_CYCLES    = 20,
  parameter int SKEW_CYCLES    = 56,
  parameter int ALIGN_LIMIT_US = 80
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick_us,

  input  logic        rx_divided,
  output logic        rx_hold,
  input  logic        rx_soft_reset,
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

  // Copy the core reset for this unit, one cycle behind, to keep it off the global net
  logic rst_local;

  (* keep *) always_ff @(posedge clk) rst_local <= rst;

  // Watch the receive clock
  logic present, returned, lost, ignore;

  clock_monitor #(.LOSS_CYCLES(LOSS_CYCLES), .QUALIFY_CYCLES(QUALIFY_CYCLES)) u_monitor (
    .clk(clk), .rst(rst_local), .probe(rx_divided), .ignore(ignore),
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

  // Time a partial alignment
  // SKEW_CYCLES covers the framer's skew limit of 32 symbol times (51.2 core
  // cycles) and a cycle of synchronizer spread per lane. A partial alignment
  // that lasts longer means the release fell inside the skew of a COM, and the
  // aligned lanes hold a set that the others never see. With the link up it
  // follows a receive reset.
  logic [$clog2(SKEW_CYCLES)-1:0] partial_cycles;
  logic partial, partial_done;

  assign partial      = (state == ALIGN || state == UP) && (lane_aligned != 8'h00) && !(&lane_aligned);
  assign partial_done = (partial_cycles == ($bits(partial_cycles))'(SKEW_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (rst_local || !partial || partial_done) partial_cycles <= '0;
    else                                       partial_cycles <= partial_cycles + 1'b1;
  end

  // Time the wait for all eight lanes
  // The wait runs from the receive release, or in UP from the first cycle that a lane or
  // the deskew is missing, through every restart, until the link is up again. It stops
  // at its limit and the port goes down once per wait. A limit of zero turns it off.
  logic [7:0] wait_us, align_limit, missing;
  logic       lanes_ready, waiting, wait_over, lanes_down;

  assign lanes_ready = &lane_aligned && deskewed;
  assign waiting     = !lanes_ready && (state == ALIGN || state == UP || (state == EDGE_START && !ignore));
  assign wait_over   = waiting && !lanes_down && (align_limit != 8'd0) && (wait_us >= align_limit);

  always_ff @(posedge clk) begin
    if (rst_local || !waiting)              wait_us <= '0;
    else if (tick_us && ~&wait_us)          wait_us <= wait_us + 8'd1;
  end

  // Name the lanes that were missing at the last partial alignment
  // Every lane showing aligned at once leaves none named, so a zero mask means the
  // framer found no common COM column.
  always_ff @(posedge clk) begin
    if (rst_local || !waiting)              missing <= 8'hFF;
    else if (partial_done || &lane_aligned) missing <= ~lane_aligned;
  end

  // Time the outage, the recovery and the time up in microseconds
  // Each timer restarts at its own moment and stops at its limit.
  logic [19:0] outage_us;
  logic [11:0] recovery_us;
  logic [19:0] up_us;
  logic        in_outage;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      outage_us   <= '1;
      recovery_us <= '0;
      up_us       <= '0;
    end else begin
      if (lost || wait_over)                   outage_us <= '0;
      else if (tick_us && in_outage && ~&outage_us) outage_us <= outage_us + 20'd1;

      if (returned || wait_over)               recovery_us <= '0;
      else if (tick_us && ~&recovery_us)       recovery_us <= recovery_us + 12'd1;

      if (state != UP)                         up_us <= '0;
      else if (tick_us && ~&up_us)             up_us <= up_us + 20'd1;
    end
  end

  logic [15:0] loss_count, up_count;
  logic [19:0] last_outage_us;
  logic [11:0] last_recovery_us;
  logic        realigning;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      state            <= DOWN;
      step             <= '0;
      rx_hold          <= 1'b1;
      rx_flush         <= 1'b1;
      eclk_stop        <= 1'b0;
      div_reset        <= 1'b0;
      ignore           <= 1'b0;
      link_up          <= 1'b0;
      realigning       <= 1'b0;
      rx_lost          <= 1'b1;
      lanes_down       <= 1'b0;
      in_outage        <= 1'b0;
      loss_count       <= '0;
      up_count         <= '0;
      last_outage_us   <= '0;
      last_recovery_us <= '0;
      ev_valid         <= 1'b0;
      ev_code          <= '0;
      ev_info          <= '0;
    end else begin
      ev_valid <= 1'b0;
      step     <= step_done ? '0 : step + 1'b1;
      if (returned) in_outage <= 1'b0;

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
          rx_lost  <= lanes_down;
        end
        ALIGN: begin
          if (&lane_aligned && deskewed) begin
            state            <= UP;
            link_up          <= 1'b1;
            rx_lost          <= 1'b0;
            lanes_down       <= 1'b0;
            in_outage        <= 1'b0;
            up_count         <= up_count + 16'd1;
            last_outage_us   <= outage_us;
            last_recovery_us <= recovery_us;
            ev_valid         <= 1'b1;
            ev_code          <= EV_LINK_UP;
            ev_info          <= {outage_us, recovery_us};
          end else if (partial && partial_done) begin
            // Flush and re-arm every lane for the next set
            state    <= EDGE_START;
            step     <= '0;
            rx_hold  <= 1'b1;
            rx_flush <= 1'b1;
          end
        end
        UP: begin
          // Re-arm the lanes the same way with the link kept up
          if (realigning && step_done) begin
            realigning <= 1'b0;
            rx_hold    <= 1'b0;
            rx_flush   <= 1'b0;
          end else if (partial && partial_done) begin
            realigning <= 1'b1;
            step       <= '0;
            rx_hold    <= 1'b1;
            rx_flush   <= 1'b1;
          end
        end
        default: ;
      endcase

      // Take the port down when the lanes miss their limit
      // The opposite transmitter follows rx_lost, so the other device loses its link
      // as it would with the card absent. The lanes are flushed and re-armed once
      // here, and partial alignments keep restarting them until every lane aligns.
      if (wait_over) begin
        state      <= EDGE_START;
        step       <= '0;
        rx_hold    <= 1'b1;
        rx_flush   <= 1'b1;
        rx_lost    <= 1'b1;
        link_up    <= 1'b0;
        realigning <= 1'b0;
        lanes_down <= 1'b1;
        in_outage  <= 1'b1;
        ev_valid   <= 1'b1;
        ev_code    <= EV_LANE_NOT_ALIGNED;
        ev_info    <= {24'd0, missing};
      end

      // Drop the link when the clock goes away
      if (lost) begin
        state      <= DOWN;
        rx_hold    <= 1'b1;
        rx_flush   <= 1'b1;
        rx_lost    <= 1'b1;
        lanes_down <= 1'b0;
        eclk_stop  <= 1'b0;
        div_reset  <= 1'b0;
        ignore     <= 1'b0;
        link_up    <= 1'b0;
        realigning <= 1'b0;
        in_outage  <= 1'b1;
        loss_count <= loss_count + 16'd1;
        if (state == UP) begin
          ev_valid <= 1'b1;
          ev_code  <= EV_LINK_DOWN;
          ev_info  <= {12'd0, up_us};
        end
      end
    end
  end

  assign ev_seq = '0;

  // Count code errors and overflows
  // One lane is visited per cycle, so each is seen every eight cycles, when
  // its wrapping four-bit count can have moved by five at most. The totals
  // live in a small RAM. A lane's count restarts from zero in every receive
  // reset, so while the lane is not aligned its count is followed in every
  // cycle and never added.
  logic [2:0]  visit;
  logic [31:0] errors_delayed [3];
  logic [3:0]  errors_last [8];
  logic [15:0] errors_total [8];
  logic [15:0] visited_total, overflow_count;
  logic [3:0]  errors_now, delta;
  logic [16:0] sum;
  logic        clear_counts, clearing;
  logic [3:0]  clear_left;

  // Delay the counts behind the alignment
  // A lane's reset clears its alignment and its count at the same receive edge.
  // The alignment arrives a cycle later than the count, and a count that jumps
  // to zero can show mixed bits a cycle early, so three stages here let the
  // loss of alignment come first whichever way the synchronizers resolve.
  always_ff @(posedge clk) begin
    errors_delayed[0] <= lane_errors;
    errors_delayed[1] <= errors_delayed[0];
    errors_delayed[2] <= errors_delayed[1];
  end

  assign errors_now    = errors_delayed[2][4*visit +: 4];
  assign delta         = errors_now - errors_last[visit];
  assign visited_total = errors_total[visit];
  assign sum           = {1'b0, visited_total} + 17'(delta);

  always_ff @(posedge clk) begin
    visit <= rst_local ? 3'd0 : visit + 3'd1;
    for (int lane = 0; lane < 8; lane++)
      if (!lane_aligned[lane] || visit == 3'(lane)) errors_last[lane] <= errors_delayed[2][4*lane +: 4];
    if (clearing || rst_local)                   errors_total[visit] <= '0;
    else if (!rx_hold && lane_aligned[visit])    errors_total[visit] <= sum[16] ? 16'hFFFF : sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst_local || clear_counts) begin
      clearing   <= 1'b1;
      clear_left <= 4'd8;
    end else if (clearing) begin
      clear_left <= clear_left - 4'd1;
      clearing   <= (clear_left != 4'd1);
    end
    if (rst_local || clear_counts)                    overflow_count <= '0;
    else if (lane_overflow && ~&overflow_count) overflow_count <= overflow_count + 16'd1;
  end

  // Show a soft reset of the receive domain with link control's own hold
  logic rx_in_reset;

  always_ff @(posedge clk) rx_in_reset <= rx_hold || rx_soft_reset;

  // Registers, offsets 0x000 to 0x0FF of the port window
  // A request is taken in its first cycle and answered while reg_valid is
  // still held. A code error count is answered when its lane is visited,
  // within eight cycles.
  logic take, pending, pending_errors, unused_bits;
  logic [7:0] pending_offset;

  assign unused_bits  = ^{reg_addr[15:12], reg_wdata[31:8]};
  assign take         = reg_valid && reg_sel && (reg_addr[11:8] == 4'h0) && !pending && !reg_ready;
  assign clear_counts = take && reg_write && (reg_addr[7:0] == 8'h10) && reg_wdata[0];

  // Set the wait limit
  // A write takes effect in the next cycle, also in the middle of a wait.
  always_ff @(posedge clk) begin
    if (rst_local)                                            align_limit <= 8'(ALIGN_LIMIT_US);
    else if (take && reg_write && (reg_addr[7:0] == 8'h1C)) align_limit <= reg_wdata[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      pending        <= 1'b0;
      pending_errors <= 1'b0;
      pending_offset <= '0;
      reg_ready      <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
      if (take) begin
        pending        <= 1'b1;
        pending_offset <= reg_write ? 8'hFF : reg_addr[7:0];
        pending_errors <= !reg_write && reg_addr[7:5] == 3'b001;
      end else if (pending && pending_errors) begin
        if (visit == pending_offset[4:2]) begin
          pending   <= 1'b0;
          reg_ready <= 1'b1;
          reg_rdata <= {16'd0, visited_total};
        end
      end else if (pending) begin
        pending   <= 1'b0;
        reg_ready <= 1'b1;
        case (pending_offset)
          8'h00: reg_rdata <= {14'd0, lanes_down, deskewed, lane_aligned, 1'b0, 3'(state),
                               rx_in_reset, present, rx_lost, link_up};
          8'h04: reg_rdata <= {up_count, loss_count};
          8'h08: reg_rdata <= {12'd0, last_outage_us};
          8'h0C: reg_rdata <= {20'd0, last_recovery_us};
          8'h14: reg_rdata <= {16'd0, overflow_count};
          8'h18: reg_rdata <= {21'd0, lane_level};
          8'h1C: reg_rdata <= {24'd0, align_limit};
          default: ;
        endcase
      end
    end
  end

endmodule
