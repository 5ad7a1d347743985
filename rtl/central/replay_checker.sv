// Replay checker
module replay_checker (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] timestamp,
  input  logic        tick_us,

  // packet tap: framer_rx output beats that moved
  input  logic        pkt_valid,
  input  logic [71:0] pkt_beat,

  // acknowledgement tap: ACK/NAK as placed on the lanes toward the sender
  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [11:0] ack_seq,
  input  logic        ack_crc_ok,

  // receive errors between packets, link return and the sender's own link
  input  logic        rx_ev_valid,
  input  logic [7:0]  rx_ev_code,
  input  logic        link_return,
  input  logic        link_up,

  // SRAM controller, core side
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [16:0] cmd_addr,
  output logic [71:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [71:0] rsp_rdata,
  input  logic        mem_in_reset,
  input  logic        wr_lost,
  input  logic [5:0]  wr_lost_count,

  input  logic        reg_sel,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info
);

  import lle_pkg::*;

  // Register offsets
  localparam logic [11:0] R_CONTROL   = 12'h000;
  localparam logic [11:0] R_TIMEOUT   = 12'h004;
  localparam logic [11:0] R_GRACE     = 12'h008;
  localparam logic [11:0] R_WINDOW    = 12'h00C;
  localparam logic [11:0] R_STATE     = 12'h010;
  localparam logic [11:0] R_REPLAY    = 12'h014;
  localparam logic [11:0] R_COUNTERS  = 12'h020;

  localparam int COUNTERS = 10;

  logic        enable, clear, enable_prev;
  logic [15:0] timeout_us;
  logic [7:0]  grace_us;
  logic [11:0] window_size;
  logic [23:0] timeout_cycles, grace_cycles, early_cycles;

  // Register every tap input once
  // All taps take this stage alike, so the checker sees them a cycle later
  // as a whole and the placer can stretch the tap over the distance from the
  // framer and the lane transmitter.
  logic        in_pkt_valid, in_ack_valid, in_ack_nak, in_ack_crc_ok;
  logic [71:0] in_pkt_beat;
  logic [11:0] in_ack_seq;
  logic        in_rx_ev_valid, in_link_return, in_link_up;
  logic [7:0]  in_rx_ev_code;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_pkt_valid   <= 1'b0;
      in_ack_valid   <= 1'b0;
      in_rx_ev_valid <= 1'b0;
      in_link_return <= 1'b0;
    end else begin
      in_pkt_valid   <= pkt_valid;
      in_ack_valid   <= ack_valid;
      in_rx_ev_valid <= rx_ev_valid;
      in_link_return <= link_return;
    end
    in_pkt_beat   <= pkt_beat;
    in_ack_nak    <= ack_nak;
    in_ack_seq    <= ack_seq;
    in_ack_crc_ok <= ack_crc_ok;
    in_rx_ev_code <= rx_ev_code;
    in_link_up    <= link_up;
  end

  // Register the taps
  // Packet beats take one stage more than DLLPs, so that a DLLP tapped in
  // the same cycle as a first beat is applied before the packet is
  // classified. The window and the shadow take separate copies of the beat
  // stage, so that the shadow's can be placed beside its descriptor table
  // and beat FIFO. The window's copy is decoded into first and last and the
  // shadow's data loads only with a beat, because Yosys merges flip-flops
  // with identical inputs.
  logic        tap_valid, tap_dllp, tap_nak, tap_event;
  logic [71:0] tap_beat;
  logic [11:0] tap_seq;
  logic        beat_first, beat_last;
  logic [71:0] beat;
  logic        shadow_beat_valid;
  logic [71:0] shadow_beat;
  logic        beat_event;
  logic        tap_link_only, beat_link_only;
  logic        link_up_last, tap_loss, beat_loss, tap_return, beat_return;
  logic        tap_error;

  assign tap_error = in_rx_ev_valid && (in_rx_ev_code == EV_CODE_ERROR || in_rx_ev_code == EV_FRAMING_ERROR ||
                                        in_rx_ev_code == EV_DESKEW_LOST ||
                                        in_rx_ev_code == EV_ELASTIC_OVERRUN);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_valid  <= 1'b0;
      tap_dllp   <= 1'b0;
      tap_event  <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      shadow_beat_valid <= 1'b0;
      beat_event <= 1'b0;
      link_up_last <= 1'b0;
      tap_loss     <= 1'b0;
      tap_return   <= 1'b0;
      beat_loss    <= 1'b0;
      beat_return  <= 1'b0;
    end else begin
      tap_valid  <= in_pkt_valid && in_pkt_beat[B_KIND_LO +: 2] == KIND_PKT;
      tap_dllp   <= in_ack_valid && in_ack_crc_ok;
      tap_event  <= in_link_return || tap_error;
      beat_first <= tap_valid && enable && tap_beat[B_START];
      beat_last  <= tap_valid && enable && tap_beat[B_LAST];
      shadow_beat_valid <= tap_valid && enable;
      beat_event <= tap_event && enable;
      link_up_last <= in_link_up;
      tap_loss     <= link_up_last && !in_link_up;
      tap_return   <= in_link_return;
      beat_loss    <= tap_loss && enable;
      beat_return  <= tap_return && enable;
    end
    tap_link_only  <= in_link_return && !tap_error;
    beat_link_only <= tap_link_only;
    tap_beat    <= in_pkt_beat;
    tap_nak     <= in_ack_nak;
    tap_seq     <= in_ack_seq;
    beat        <= tap_beat;
    if (tap_valid) shadow_beat <= tap_beat;
  end

  logic        first, last, last_good;
  logic [11:0] first_seq;
  logic        mode_valid;
  logic [1:0]  mode;

  assign first     = beat_first;
  assign last      = beat_last;
  assign last_good = !beat[B_CRCBAD] && !beat[B_CODEERR] && !beat[B_ABORT];
  assign first_seq = {beat[3:0], beat[15:8]};

  logic        shadow_first, shadow_last, shadow_last_good;
  logic [11:0] shadow_first_seq;

  assign shadow_first     = shadow_beat_valid && shadow_beat[B_START];
  assign shadow_last      = shadow_beat_valid && shadow_beat[B_LAST];
  assign shadow_last_good = !shadow_beat[B_CRCBAD] && !shadow_beat[B_CODEERR] && !shadow_beat[B_ABORT];
  assign shadow_first_seq = {shadow_beat[3:0], shadow_beat[15:8]};

  // Window, timers and the shadow
  logic [4:0]   window_ev_valid;
  logic [39:0]  window_ev_code;
  logic [59:0]  window_ev_seq;
  logic [159:0] window_ev_info;
  logic         synced, replay_active, armed, sweeping, new_commit, compared;
  logic         link_down, link_hold;
  logic [11:0]  next_new, last_ack, replay_pos;

  checker_window u_window (
    .clk, .rst, .clear, .enable, .now(timestamp[31:0]), .tick_us,
    .window_size, .timeout_cycles, .grace_cycles, .early_cycles,
    .dllp_valid(tap_dllp && enable), .dllp_nak(tap_nak), .dllp_seq(tap_seq),
    .rx_event(beat_event), .rx_link_only(beat_link_only),
    .link_loss(beat_loss), .link_return(beat_return),
    .first, .first_seq, .last, .last_good, .mode_valid, .mode,
    .ev_valid(window_ev_valid), .ev_code(window_ev_code), .ev_seq(window_ev_seq),
    .ev_info(window_ev_info),
    .synced, .next_new, .last_ack, .replay_pos, .replay_active, .armed, .link_down, .link_hold,
    .new_commit
  );

  logic [2:0]  shadow_ev_valid;
  logic [23:0] shadow_ev_code;
  logic [35:0] shadow_ev_seq;
  logic [95:0] shadow_ev_info;

  checker_shadow u_shadow (
    .clk, .rst, .clear,
    .beat_valid(shadow_beat_valid), .beat(shadow_beat), .first(shadow_first),
    .first_seq(shadow_first_seq), .mode_valid, .mode, .last(shadow_last), .last_good(shadow_last_good),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata, .rsp_valid, .rsp_rdata,
    .mem_in_reset, .wr_lost, .wr_lost_count,
    .ev_valid(shadow_ev_valid), .ev_code(shadow_ev_code), .ev_seq(shadow_ev_seq),
    .ev_info(shadow_ev_info), .sweeping, .compared
  );

  // Merge the events
  // Lane order keeps the events of one packet together: its error, its
  // replay start, its early start, then compare results, losses, DLLPs
  // and timers.
  logic events_dropped;

  checker_event_merge #(.LANES(8), .DEPTH_LOG2(2)) u_events (
    .clk, .rst,
    .in_valid({window_ev_valid[4:3], shadow_ev_valid, window_ev_valid[2:0]}),
    .in_code ({window_ev_code[39:24], shadow_ev_code, window_ev_code[23:0]}),
    .in_seq  ({window_ev_seq[59:36],  shadow_ev_seq,  window_ev_seq[35:0]}),
    .in_info ({window_ev_info[159:96], shadow_ev_info, window_ev_info[95:0]}),
    .ev_valid, .ev_code, .ev_seq, .ev_info, .dropped(events_dropped)
  );

  // Count packets and events
  logic [31:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] bump;

  always_comb begin
    bump    = '0;
    bump[0] = new_commit;
    bump[1] = compared;
    bump[9] = events_dropped;
    if (ev_valid) begin
      case (ev_code)
        EV_REPLAY_MISMATCH:                     bump[2] = 1'b1;
        EV_WINDOW_VIOLATION, EV_ACK_BEYOND:     bump[3] = 1'b1;
        EV_TIMER_EXPIRY:                        bump[4] = 1'b1;
        EV_REPLAY_EARLY, EV_REPLAY_MISSING,
        EV_REPLAY_ORDER:                        bump[5] = 1'b1;
        EV_SRAM_FAULT:                          bump[6] = 1'b1;
        EV_CHECKER_OVERRUN, EV_COMPARE_PARTIAL: bump[7] = 1'b1;
        EV_LINK_ERROR:                          bump[8] = 1'b1;
        default: ;
      endcase
    end
  end

  // count one cycle late, off the commit and event paths
  logic [COUNTERS-1:0] bump_q;

  always_ff @(posedge clk) begin
    bump_q <= (rst || clear) ? '0 : bump;
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst || clear)                       counter[c] <= '0;
      else if (bump_q[c] && counter[c] != '1) counter[c] <= counter[c] + 32'd1;
    end
  end

  // Register access
  logic        take;
  logic [11:0] offset;
  logic [3:0]  counter_index;

  assign take          = reg_sel && reg_valid && !reg_ready;
  assign offset        = {reg_addr[11:2], 2'b00};
  assign counter_index = 4'(offset[5:2] - 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      enable      <= 1'b1;
      enable_prev <= 1'b1;
      clear       <= 1'b0;
      timeout_us  <= 16'd20;
      grace_us    <= 8'd2;
      window_size <= 12'd2048;
      reg_ready   <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      enable_prev <= enable;
      clear       <= (take && reg_write && offset == R_CONTROL && reg_wdata[1]) ||
                     (enable && !enable_prev);
      reg_ready   <= take;
      reg_rdata   <= '0;
      if (take && reg_write) begin
        case (offset)
          R_CONTROL: enable <= reg_wdata[0];
          R_TIMEOUT: timeout_us <= (reg_wdata[15:0] == 16'd0) ? 16'd1 : reg_wdata[15:0];
          R_GRACE:   grace_us <= reg_wdata[7:0];
          R_WINDOW:  window_size <= (reg_wdata[11:0] == 12'd0 || reg_wdata > 32'd2048)
                                    ? 12'd2048 : reg_wdata[11:0];
          default: ;
        endcase
      end
      if (take && !reg_write) begin
        case (offset)
          R_CONTROL: reg_rdata <= {31'd0, enable};
          R_TIMEOUT: reg_rdata <= {16'd0, timeout_us};
          R_GRACE:   reg_rdata <= {24'd0, grace_us};
          R_WINDOW:  reg_rdata <= {20'd0, window_size};
          R_STATE:   reg_rdata <= {4'd0, last_ack, 4'd0, next_new};
          R_REPLAY:  reg_rdata <= {10'd0, link_hold, link_down, sweeping, synced, armed, replay_active,
                                   4'd0, replay_pos};
          default: begin
            if (offset >= R_COUNTERS && offset < R_COUNTERS + 12'(4 * COUNTERS))
              reg_rdata <= counter[counter_index];
          end
        endcase
      end
    end
  end

  // Times in core cycles, 80 per microsecond
  // The early bound T - G is formed here beside T and G, off the window's
  // compare chains, and is zero when G is not below T.
  logic [15:0] early_us;

  assign early_us = (timeout_us > {8'd0, grace_us}) ? timeout_us - {8'd0, grace_us} : 16'd0;

  always_ff @(posedge clk) begin
    timeout_cycles <= {2'd0, timeout_us, 6'd0} + {4'd0, timeout_us, 4'd0};
    grace_cycles   <= {10'd0, grace_us, 6'd0} + {12'd0, grace_us, 4'd0};
    early_cycles   <= {2'd0, early_us, 6'd0} + {4'd0, early_us, 4'd0};
  end

  logic [31:0] unused;
  assign unused = {timestamp[47:32], reg_addr[15:12], reg_addr[1:0], reg_wdata[31:22]};

endmodule
