// Replay checker window and timers
module checker_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] now,
  input  logic        tick_us,

  // settings, times in core cycles
  input  logic [11:0] window_size,
  input  logic [23:0] timeout_cycles,
  input  logic [23:0] grace_cycles,

  // DLLP toward the sender, good CRC only
  input  logic        dllp_valid,
  input  logic        dllp_nak,
  input  logic [11:0] dllp_seq,

  // receive error or link event outside a packet
  input  logic        rx_event,

  // packet beats, one stage after the DLLP of the same tap cycle
  input  logic        first,
  input  logic [11:0] first_seq,
  input  logic        last,
  input  logic        last_good,

  // shadow handling of the packet at its first beat
  output logic [1:0]  first_mode,

  // events: commit error, replay start, early start, DLLP, timer
  output logic [4:0]  ev_valid,
  output logic [39:0] ev_code,
  output logic [59:0] ev_seq,
  output logic [159:0] ev_info,

  output logic        synced,
  output logic [11:0] next_new,
  output logic [11:0] last_ack,
  output logic [11:0] replay_pos,
  output logic        replay_active,
  output logic        armed,
  output logic        new_commit
);

  import lle_pkg::*;
  import checker_pkg::*;

  localparam logic [1:0] C_NEW = 2'd0, C_REPLAY = 2'd1, C_JUMP = 2'd2, C_VIOLATION = 2'd3;

  logic [3:0]  credit;
  logic [11:0] ack_floor;
  logic [23:0] restart_age;
  logic [15:0] restart_us;
  logic        expiry_done, missing_done;
  logic [23:0] start_wait, floor_wait;

  // Classify at the first beat
  logic [11:0] out, back, span_raw, replay_back, jump;
  logic        is_new, window_full, in_span, is_jump, start, definite, timer_ok;
  logic        use_credit, early;
  logic [1:0]  klass;
  logic [2:0]  order_case;
  logic [11:0] expected;

  assign out         = next_new - last_ack - 12'd1;
  assign back        = next_new - first_seq;
  assign span_raw    = next_new - ack_floor - 12'd1;
  assign replay_back = next_new - replay_pos;
  assign jump        = first_seq - last_ack;

  assign is_new      = (back == 12'd0);
  assign window_full = (out >= window_size);
  assign in_span     = !is_new && back <= span_raw && back <= window_size;
  assign is_jump     = armed && jump != 12'd0 && jump <= window_size;

  always_comb begin
    if (!synced || is_new)    klass = C_NEW;
    else if (in_span)         klass = C_REPLAY;
    else if (is_jump)         klass = C_JUMP;
    else                      klass = C_VIOLATION;
  end

  // Replay starts and order cases 1 to 3
  always_comb begin
    start      = !replay_active || back > replay_back;
    order_case = 3'd0;
    expected   = replay_pos;
    if (!replay_active) begin
      expected = last_ack + 12'd1;
      if (back < out) order_case = 3'd1;
    end else if (back < replay_back) begin
      if (back < out) order_case = 3'd2;
    end else if (back > replay_back) begin
      if (back < out) order_case = 3'd3;
    end
  end

  assign definite   = !armed;
  assign timer_ok   = (start_wait == '0) && (floor_wait == '0);
  assign use_credit = definite && !timer_ok && credit != 4'd0;
  assign early      = definite && !timer_ok && credit == 4'd0;

  always_comb begin
    case (klass)
      C_NEW:    first_mode = (synced && window_full) ? MODE_NONE : MODE_WRITE;
      C_REPLAY: first_mode = MODE_LOOKUP;
      C_JUMP:   first_mode = MODE_WRITE;
      default:  first_mode = MODE_NONE;
    endcase
  end

  // Hold the decision until the last beat
  logic        open;
  logic        pend_sync, pend_new, pend_replay, pend_restart, pend_start, pend_definite;
  logic        pend_credit;
  logic [11:0] pend_seq, pend_active_next;
  logic        pend_active;
  logic [23:0] pend_cycles;
  logic [2:0]  pend_event;
  logic [7:0]  pend_code_a;
  logic [31:0] pend_info_a, pend_info_b, pend_info_c;

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      open <= 1'b0;
    end else begin
      open <= (open || first) && !last;
    end

    if (first) begin
      pend_seq      <= first_seq;
      pend_sync     <= !synced;
      pend_new      <= synced && (klass == C_NEW && !window_full || klass == C_JUMP);
      pend_replay   <= synced && klass == C_REPLAY;
      pend_restart  <= !synced || (klass == C_NEW && !window_full || klass == C_JUMP) && out == 12'd0
                       || klass == C_REPLAY;
      pend_start    <= klass == C_REPLAY && start;
      pend_definite <= definite;
      pend_credit   <= klass == C_REPLAY && start && use_credit;
      pend_active   <= (first_seq + 12'd1) != next_new;
      pend_cycles   <= '0;

      // events to raise if the packet ends good
      pend_event  <= '0;
      pend_code_a <= armed ? EV_LINK_ERROR : EV_REPLAY_ORDER;
      pend_info_a <= '0;
      pend_info_b <= {28'd0, replay_active, !definite, timer_ok, use_credit};
      pend_info_c <= {restart_us, 4'd0, last_ack};
      if (synced) begin
        case (klass)
          C_NEW: begin
            if (window_full) begin
              pend_event[0] <= 1'b1;
              pend_code_a   <= EV_WINDOW_VIOLATION;
              pend_info_a   <= {4'd0, 4'd1, last_ack, next_new};
            end else if (replay_active && out != 12'd0) begin
              pend_event[0] <= 1'b1;
              pend_info_a   <= {4'd0, 4'd4, 12'd0, replay_pos};
            end
          end
          C_REPLAY: begin
            pend_event[0] <= order_case != 3'd0;
            pend_info_a   <= {4'd0, 1'b0, order_case, 12'd0, expected};
            pend_event[1] <= start;
            pend_event[2] <= start && early;
          end
          C_JUMP: begin
            pend_event[0] <= 1'b1;
            pend_code_a   <= EV_LINK_ERROR;
            pend_info_a   <= {4'd0, 4'd2, 12'd0, next_new};
          end
          default: begin
            pend_event[0] <= 1'b1;
            pend_code_a   <= EV_WINDOW_VIOLATION;
            pend_info_a   <= {4'd0, 4'd2, last_ack, next_new};
          end
        endcase
      end
    end else if (pend_cycles != '1) begin
      pend_cycles <= pend_cycles + 1'b1;
    end
  end

  assign pend_active_next = pend_seq + 12'd1;

  // Commit at the last beat
  logic commit, commit_good, commit_bad, commit_restart;
  logic [11:0] next_after_commit;

  assign commit         = last && open && enable;
  assign commit_good    = commit && last_good;
  assign commit_bad     = (last && !last_good && enable) || (rx_event && enable);
  assign commit_restart = commit_good && pend_restart;
  assign new_commit     = commit_good && (pend_new || pend_sync);
  assign next_after_commit = (commit_good && (pend_new || pend_sync)) ? pend_seq + 12'd1 : next_new;

  // Apply the DLLP after a commit of the same cycle
  logic [11:0] dllp_out, dllp_k;
  logic        ack_advance, ack_beyond, nak_counts;

  assign dllp_out    = next_after_commit - last_ack - 12'd1;
  assign dllp_k      = dllp_seq - last_ack;
  assign ack_advance = dllp_valid && synced && dllp_k != 12'd0 && dllp_k <= dllp_out;
  assign nak_counts  = dllp_valid && synced && dllp_nak && dllp_k <= dllp_out;
  assign ack_beyond  = dllp_valid && synced && dllp_k > dllp_out && dllp_k <= 12'd2048;

  // Grace FIFO of acknowledgement advances
  // A full FIFO overwrites its newest entry, which can only make the floor
  // newer than the sender's and so more lenient.
  logic [43:0] grace [16];
  logic [4:0]  grace_wr, grace_rd;
  logic [43:0] grace_head;
  logic [31:0] grace_age;
  logic        grace_full, grace_pop;

  assign grace_head = grace[grace_rd[3:0]];
  assign grace_age  = now - grace_head[43:12];
  assign grace_full = (grace_wr - grace_rd) == 5'd16;
  assign grace_pop  = (grace_wr != grace_rd) && grace_age >= {8'd0, grace_cycles};

  always_ff @(posedge clk) begin
    if (ack_advance) begin
      if (grace_full) grace[grace_wr[3:0] - 4'd1] <= {now, dllp_seq};
      else            grace[grace_wr[3:0]]        <= {now, dllp_seq};
    end
  end

  // Update the window state
  logic [23:0] restart_to;
  logic        restart_now;
  logic [24:0] start_hold;

  // A packet, good or bad, counts at its first beat, which is pend_cycles + 2
  // cycles ago by the time the new age is visible. A DLLP or an error
  // between packets restarts from now.
  logic packet_restart, bad_end, restart_from_now;
  logic [23:0] packet_age;

  assign bad_end          = last && !last_good && enable;
  assign packet_restart   = commit_restart || (bad_end && open);
  assign packet_age       = pend_cycles + 24'd2;
  assign restart_from_now = ack_advance || (rx_event && enable) || (bad_end && !open);
  assign restart_now      = restart_from_now || (packet_restart && restart_age >= packet_age);
  assign restart_to       = restart_from_now ? '0 : packet_age;
  assign start_hold  = {1'b0, timeout_cycles} - {1'b0, grace_cycles} - {1'b0, pend_cycles} - 25'd2;

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      synced        <= 1'b0;
      next_new      <= '0;
      last_ack      <= '0;
      replay_pos    <= '0;
      replay_active <= 1'b0;
      armed         <= 1'b0;
      credit        <= '0;
      ack_floor     <= '0;
      grace_wr      <= '0;
      grace_rd      <= '0;
      start_wait    <= '0;
      floor_wait    <= '0;
    end else begin
      // grace floor, then the DLLP
      if (grace_pop) begin
        ack_floor  <= grace_head[11:0];
        floor_wait <= (grace_age >= {8'd0, timeout_cycles}) ? '0 : timeout_cycles - grace_age[23:0] - 24'd1;
        grace_rd   <= grace_rd + 1'b1;
      end else begin
        if (last_ack - ack_floor > 12'd2047) ack_floor <= last_ack - 12'd2047;
        if (floor_wait != '0) floor_wait <= floor_wait - 1'b1;
      end

      if (ack_advance) begin
        last_ack <= dllp_seq;
        if (!grace_full) grace_wr <= grace_wr + 1'b1;
      end

      // packet commit
      if (start_wait != '0) start_wait <= start_wait - 1'b1;
      if (commit_good) begin
        armed <= 1'b0;
        if (pend_sync) begin
          synced        <= 1'b1;
          next_new      <= pend_seq + 12'd1;
          last_ack      <= pend_seq - 12'd1;
          ack_floor     <= pend_seq - 12'd1;
          replay_active <= 1'b0;
          grace_rd      <= grace_wr;
          floor_wait    <= '0;
          start_wait    <= '0;
          credit        <= '0;
        end else if (pend_new) begin
          next_new      <= pend_seq + 12'd1;
          replay_active <= 1'b0;
        end else if (pend_replay) begin
          replay_pos    <= pend_active_next;
          replay_active <= pend_active;
          if (pend_start)
            start_wait <= (pend_definite && !start_hold[24]) ? start_hold[23:0] : '0;
        end
      end
      if (commit_bad) armed <= 1'b1;

      // NAK credits, used by the commit of a start the timer does not explain
      if (nak_counts && !(commit_good && pend_credit)) begin
        if (credit != 4'd15) credit <= credit + 1'b1;
      end else if (!nak_counts && commit_good && pend_credit) begin
        credit <= credit - 1'b1;
      end
    end
  end

  // Replay timer as the sender runs it
  logic [11:0] outstanding;
  logic [24:0] missing_cycles;
  logic        expiry, missing;

  assign outstanding    = next_new - last_ack - 12'd1;
  assign missing_cycles = {1'b0, timeout_cycles} + {1'b0, grace_cycles} + 25'd1;
  // A packet counts at the time of its first beat but is known only at its
  // last, so a check that falls due after the first beat waits for the last.
  // A packet that restarts the timer, good or bad, then cancels it, since it
  // came first. One that does not restart lets it go ahead. A check due at
  // the first beat itself goes ahead of the packet.
  logic timer_allow;

  assign timer_allow = !ack_advance && !(rx_event && enable) &&
                       (!open || (last && !packet_restart));
  assign expiry  = synced && outstanding != 12'd0 && !expiry_done && timer_allow &&
                   restart_age >= timeout_cycles;
  assign missing = synced && outstanding != 12'd0 && !missing_done && timer_allow &&
                   {1'b0, restart_age} >= missing_cycles;

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      restart_age  <= '1;
      restart_us   <= '1;
      expiry_done  <= 1'b1;
      missing_done <= 1'b1;
    end else if (restart_now) begin
      restart_age  <= restart_to;
      restart_us   <= '0;
      expiry_done  <= 1'b0;
      missing_done <= 1'b0;
    end else begin
      if (restart_age != '1) restart_age <= restart_age + 1'b1;
      if (tick_us && restart_us != '1) restart_us <= restart_us + 1'b1;
      if (expiry)             expiry_done  <= 1'b1;
      if (missing && !expiry) missing_done <= 1'b1;
    end
  end

  // Raise events
  always_comb begin
    ev_valid = '0;
    ev_code  = '0;
    ev_seq   = '0;
    ev_info  = '0;

    ev_valid[0]       = commit_good && pend_event[0];
    ev_code[7:0]      = pend_code_a;
    ev_seq[11:0]      = pend_seq;
    ev_info[31:0]     = pend_info_a;

    ev_valid[1]       = commit_good && pend_event[1];
    ev_code[15:8]     = EV_REPLAY_START;
    ev_seq[23:12]     = pend_seq;
    ev_info[63:32]    = pend_info_b;

    ev_valid[2]       = commit_good && pend_event[2];
    ev_code[23:16]    = EV_REPLAY_EARLY;
    ev_seq[35:24]     = pend_seq;
    ev_info[95:64]    = pend_info_c;

    ev_valid[3]       = ack_beyond;
    ev_code[31:24]    = EV_ACK_BEYOND;
    ev_seq[47:36]     = dllp_seq;
    ev_info[127:96]   = {20'd0, next_new};

    ev_valid[4]       = expiry || missing;
    ev_code[39:32]    = expiry ? EV_TIMER_EXPIRY : EV_REPLAY_MISSING;
    ev_seq[59:48]     = last_ack + 12'd1;
    ev_info[159:128]  = {20'd0, next_new};
  end

endmodule
