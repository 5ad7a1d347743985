// Replay checker window and timers
module checker_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tick_us,

  // settings, times in core cycles
  input  logic [11:0] window_size,
  input  logic [23:0] timeout_cycles,
  input  logic [23:0] grace_cycles,
  input  logic [23:0] early_cycles,

  // DLLP toward the sender, good CRC only
  input  logic        dllp_valid,
  input  logic        dllp_nak,
  input  logic [11:0] dllp_seq,

  // receive error or link event outside a packet
  input  logic        rx_event,
  input  logic        rx_link_only,

  // the sender's own port lost its link, or got it back
  input  logic        link_loss,
  input  logic        link_return,

  // packet beats, one stage after the DLLP of the same tap cycle
  input  logic        first,
  input  logic [11:0] first_seq,
  input  logic        last,
  input  logic        last_good,

  // shadow handling of the packet, one cycle after its first beat
  output logic        mode_valid,
  output logic [1:0]  mode,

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
  output logic        link_down,
  output logic        link_hold,
  output logic        new_commit
);

  // Copy the host's window settings beside their users
  // A copy one cycle late keeps the long wires from the host registers out of
  // the compare chains. Every bound is kept as an age and compared with these
  // copies in every cycle, so a write under traffic applies to bounds set
  // before it.
  logic [11:0] window_limit;
  logic [23:0] timeout_limit, grace_limit, early_limit;

  always_ff @(posedge clk) begin
    window_limit  <= window_size;
    timeout_limit <= timeout_cycles;
    grace_limit   <= grace_cycles;
    early_limit   <= early_cycles;
  end

  import lle_pkg::*;
  import checker_pkg::*;

  localparam logic [1:0] C_NEW = 2'd0, C_REPLAY = 2'd1, C_JUMP = 2'd2, C_VIOLATION = 2'd3;

  // Form a - b - c as a + ~b + ~c + 2, with a carry-save stage ahead of the
  // one carry chain
  function automatic logic [24:0] difference3_25(input logic [24:0] a, b, c);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] x, y, sum, carry;
    /* verilator lint_on UNUSEDSIGNAL */
    x     = ~b;
    y     = ~c;
    sum   = a ^ x ^ y;
    carry = (a & x) | (a & y) | (x & y);
    return {sum[24:1] + carry[23:0] + 24'd1, sum[0]};
  endfunction

  // Form a + b + c + 1 the same way
  function automatic logic [13:0] sum3_14(input logic [13:0] a, b, c);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] sum, carry;
    /* verilator lint_on UNUSEDSIGNAL */
    sum   = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return sum + {carry[12:0], 1'b1};
  endfunction

  function automatic logic [13:0] difference3_14(input logic [13:0] a, b, c);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] x, y, sum, carry;
    /* verilator lint_on UNUSEDSIGNAL */
    x     = ~b;
    y     = ~c;
    sum   = a ^ x ^ y;
    carry = (a & x) | (a & y) | (x & y);
    return {sum[13:1] + carry[12:0] + 13'd1, sum[0]};
  endfunction

  logic [3:0]  credit;
  logic        nak_late;
  logic        first_dllp, doubt;
  logic        grace_push;
  logic [4:0]  grace_wr, grace_rd;
  logic [11:0] ack_floor;
  logic [23:0] restart_age;
  logic        restart_due;
  logic [23:0] restart_due_to, restart_due_packet;
  logic        restart_due_now;
  logic [15:0] restart_us;
  logic        expiry_done, missing_done;
  logic [23:0] start_age, floor_age;

  // Classify in two stages
  // The first stage compares the packet's number with the window registers
  // at the first beat, the second turns the results into a decision one
  // cycle later. A DLLP applied in between was tapped after the first beat,
  // so it must not count, and the second stage reads only first-stage
  // registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] out, back, span, replay_back, jump;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] link_floor, class_floor;
  logic [23:0] link_floor_age;
  logic        floor_young, class_young;

  // Give up a floor younger than G
  // The grace FIFO drops an advance when it becomes the floor, so after a
  // raise of GRACE the floor can be younger than G while the advance G ago
  // is gone. Such a floor is not used until it is G old, which only makes
  // the checker more lenient. An age of all ones is never young.
  assign floor_young = floor_age < grace_limit;
  assign class_young = link_hold ? link_floor_age < grace_limit : floor_young;
  assign class_floor = link_hold ? link_floor : ack_floor;
  assign out         = next_new - last_ack - 12'd1;
  assign back        = next_new - first_seq;
  assign span        = next_new - class_floor - 12'd1;
  assign replay_back = next_new - replay_pos;
  assign jump        = first_seq - last_ack;

  // 1 <= jump <= W is tested on z = W + LA - p in 14 bits, which must stay
  // non-negative for p above LA and reach 4,096 otherwise, so that the
  // compare does not wait for the subtraction.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] jump_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        jump_fits;

  assign jump_margin = sum3_14({2'd0, window_limit}, {2'd0, last_ack}, ~{2'd0, first_seq});
  assign jump_fits   = first_seq >= last_ack ? first_seq != last_ack && !jump_margin[13]
                                             : !jump_margin[13] && jump_margin[12];

  logic        s1_valid, s1_synced, s1_armed, s1_active, s1_timer_ok, s1_credit, s1_idle_ok;
  logic        is_new, window_full, in_span, jump_in_window, empty;
  logic        before_out, before_replay, after_replay, behind;
  logic [11:0] s1_seq, s1_next, s1_ack, s1_replay_pos;
  logic [15:0] s1_restart_us;

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) s1_valid <= 1'b0;
    else                         s1_valid <= first;
    is_new         <= back == 12'd0;
    window_full    <= out >= window_limit;
    in_span        <= back != 12'd0 && (back <= span || class_young) && back <= window_limit;
    jump_in_window <= jump_fits;
    empty          <= out == 12'd0;
    before_out     <= back < out;
    behind         <= first_dllp && back != 12'd0 && back > out && back <= window_limit;
    before_replay  <= back < replay_back;
    after_replay   <= back > replay_back;
    s1_seq         <= first_seq;
    s1_next        <= next_new;
    s1_ack         <= last_ack;
    s1_replay_pos  <= replay_pos;
    s1_synced      <= synced;
    s1_armed       <= armed;
    s1_active      <= replay_active;
    s1_timer_ok    <= start_age >= early_limit &&
                      (class_young || (link_hold ? link_floor_age >= timeout_limit
                                                 : floor_age >= timeout_limit));
    s1_idle_ok     <= grace_wr == grace_rd && !grace_push && !floor_young;
    s1_credit      <= credit != 4'd0 || nak_late;
    s1_restart_us  <= restart_us;
  end

  logic        is_jump, start, definite, use_credit, early;
  logic [1:0]  klass;
  logic [2:0]  order_case;
  logic [11:0] expected;

  assign is_jump = s1_armed && jump_in_window;

  always_comb begin
    if (!s1_synced || is_new) klass = C_NEW;
    else if (in_span || behind) klass = C_REPLAY;
    else if (is_jump)         klass = C_JUMP;
    else                      klass = C_VIOLATION;
  end

  // Replay starts and order cases 1 to 3
  always_comb begin
    start      = !s1_active || after_replay;
    order_case = 3'd0;
    expected   = s1_replay_pos;
    if (!s1_active) begin
      expected = s1_ack + 12'd1;
      if (before_out && !behind) order_case = 3'd1;
    end else if (before_replay) begin
      if (before_out && !behind) order_case = 3'd2;
    end else if (after_replay) begin
      if (before_out && !behind) order_case = 3'd3;
    end
  end

  assign definite   = !s1_armed;
  assign use_credit = definite && !s1_timer_ok && s1_credit;
  assign early      = definite && !s1_timer_ok && !s1_credit;
  assign mode_valid = s1_valid;

  always_comb begin
    case (klass)
      C_NEW:    mode = (s1_synced && window_full) ? MODE_NONE : MODE_WRITE;
      C_REPLAY: mode = MODE_LOOKUP;
      C_JUMP:   mode = MODE_WRITE;
      default:  mode = MODE_NONE;
    endcase
  end

  // Decision of the second stage
  logic        st_sync, st_new, st_replay, st_restart, st_start, st_definite, st_credit, st_active;
  logic        st_behind, st_idle, st_idle_ok, st_jump;
  logic [2:0]  st_event;
  logic [7:0]  st_code_a;
  logic [31:0] st_info_a, st_info_b, st_info_c;

  always_comb begin
    st_sync     = !s1_synced;
    st_new      = s1_synced && (klass == C_NEW && !window_full || klass == C_JUMP);
    st_replay   = s1_synced && klass == C_REPLAY;
    st_restart  = !s1_synced || (klass == C_NEW && !window_full || klass == C_JUMP) && empty
                  || klass == C_REPLAY;
    st_start    = klass == C_REPLAY && start;
    st_definite = definite;
    st_credit   = klass == C_REPLAY && start && use_credit;
    st_active   = (s1_seq + 12'd1) != s1_next;
    st_behind   = s1_synced && klass == C_REPLAY && behind;
    st_jump     = s1_synced && klass == C_JUMP;
    st_idle     = !s1_synced || klass == C_NEW && !window_full && empty;
    // The packet the checker synchronizes on clears doubt but never restarts
    // the early bound, because the sender's window may not have been empty.
    st_idle_ok  = s1_synced && s1_idle_ok;

    // events to raise if the packet ends good
    st_event  = '0;
    st_code_a = s1_armed ? EV_LINK_ERROR : EV_REPLAY_ORDER;
    st_info_a = '0;
    st_info_b = {28'd0, s1_active, !definite, s1_timer_ok, use_credit};
    st_info_c = {s1_restart_us, 4'd0, s1_ack};
    if (s1_synced) begin
      case (klass)
        C_NEW: begin
          if (window_full) begin
            st_event[0] = 1'b1;
            st_code_a   = EV_WINDOW_VIOLATION;
            st_info_a   = {4'd0, 4'd1, s1_ack, s1_next};
          end else if (s1_active && !empty) begin
            st_event[0] = 1'b1;
            st_info_a   = {4'd0, 4'd4, 12'd0, s1_replay_pos};
          end
        end
        C_REPLAY: begin
          st_event[0] = order_case != 3'd0;
          st_info_a   = {4'd0, 1'b0, order_case, 12'd0, expected};
          st_event[1] = start;
          st_event[2] = start && early;
        end
        C_JUMP: begin
          st_event[0] = 1'b1;
          st_code_a   = EV_LINK_ERROR;
          st_info_a   = {4'd0, 4'd2, 12'd0, s1_next};
        end
        default: begin
          st_event[0] = 1'b1;
          st_code_a   = EV_WINDOW_VIOLATION;
          st_info_a   = {4'd0, 4'd2, s1_ack, s1_next};
        end
      endcase
    end
  end

  // Hold the decision until the last beat
  // A two-beat packet ends in the cycle of its second stage, so the commit
  // takes the decision straight from there.
  logic        open;
  logic        pend_sync, pend_new, pend_replay, pend_restart, pend_start, pend_definite;
  logic        pend_credit, pend_active, pend_behind, pend_idle, pend_idle_ok, pend_jump;
  logic [11:0] pend_seq;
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

    if (first)                   pend_cycles <= '0;
    else if (pend_cycles != '1)  pend_cycles <= pend_cycles + 1'b1;

    if (s1_valid) begin
      pend_seq      <= s1_seq;
      pend_sync     <= st_sync;
      pend_new      <= st_new;
      pend_replay   <= st_replay;
      pend_restart  <= st_restart;
      pend_start    <= st_start;
      pend_definite <= st_definite;
      pend_credit   <= st_credit;
      pend_active   <= st_active;
      pend_behind   <= st_behind;
      pend_idle     <= st_idle;
      pend_idle_ok  <= st_idle_ok;
      pend_jump     <= st_jump;
      pend_event    <= st_event;
      pend_code_a   <= st_code_a;
      pend_info_a   <= st_info_a;
      pend_info_b   <= st_info_b;
      pend_info_c   <= st_info_c;
    end
  end

  logic        eff_sync, eff_new, eff_replay, eff_restart, eff_start, eff_definite;
  logic        eff_credit, eff_active, eff_behind, eff_idle, eff_jump, eff_idle_ok;
  logic [11:0] eff_seq, eff_active_next;
  logic [2:0]  eff_event;
  logic [7:0]  eff_code_a;
  logic [31:0] eff_info_a, eff_info_b, eff_info_c;

  assign eff_seq      = s1_valid ? s1_seq      : pend_seq;
  assign eff_sync     = s1_valid ? st_sync     : pend_sync;
  assign eff_new      = s1_valid ? st_new      : pend_new;
  assign eff_replay   = s1_valid ? st_replay   : pend_replay;
  assign eff_restart  = s1_valid ? st_restart  : pend_restart;
  assign eff_start    = s1_valid ? st_start    : pend_start;
  assign eff_definite = s1_valid ? st_definite : pend_definite;
  assign eff_credit   = s1_valid ? st_credit   : pend_credit;
  assign eff_active   = s1_valid ? st_active   : pend_active;
  assign eff_behind   = s1_valid ? st_behind   : pend_behind;
  assign eff_idle     = s1_valid ? st_idle     : pend_idle;
  assign eff_idle_ok  = s1_valid ? st_idle_ok  : pend_idle_ok;
  assign eff_jump     = s1_valid ? st_jump     : pend_jump;
  assign eff_event    = s1_valid ? st_event    : pend_event;
  assign eff_code_a   = s1_valid ? st_code_a   : pend_code_a;
  assign eff_info_a   = s1_valid ? st_info_a   : pend_info_a;
  assign eff_info_b   = s1_valid ? st_info_b   : pend_info_b;
  assign eff_info_c   = s1_valid ? st_info_c   : pend_info_c;
  assign eff_active_next = eff_seq + 12'd1;

  // Commit at the last beat
  logic commit, commit_good, commit_bad, commit_restart;

  assign commit         = last && open && enable;
  assign commit_good    = commit && last_good;
  assign commit_bad     = (last && !last_good && enable) || (rx_event && enable);
  assign commit_restart = commit_good && eff_restart;
  assign new_commit     = commit_good && (eff_new || eff_sync);

  // Judge the DLLP against the window registers
  // A DLLP of this cycle was tapped one cycle after the packet beat of this
  // cycle, but it does not see that packet's commit: an acknowledgement can
  // never follow its packet that closely.
  // k <= out is tested as n inside [LA, NN) on the circle, from three
  // compares side by side, so that no compare waits for a subtraction.
  // Once synced, out never exceeds 2,048, so NN - LA does not wrap.
  logic [12:0] ahead_wide, k_wide;
  logic [11:0] dllp_ahead, dllp_k;
  logic        seq_below_next, dllp_inside, k_behind, ack_advance, ack_beyond, nak_counts, ack_behind;

  assign ahead_wide     = {1'b0, next_new} - {1'b0, last_ack};
  assign k_wide         = {1'b0, dllp_seq} - {1'b0, last_ack};
  assign dllp_ahead     = ahead_wide[11:0];
  assign dllp_k         = k_wide[11:0];
  assign seq_below_next = dllp_seq < next_new;
  assign dllp_inside    = ahead_wide[12] ? !k_wide[12] || seq_below_next : !k_wide[12] && seq_below_next;
  assign k_behind       = dllp_k[11] && dllp_k[10:0] != 11'd0;
  assign ack_advance    = dllp_valid && synced && dllp_seq != last_ack && dllp_inside;
  assign nak_counts     = dllp_valid && synced && dllp_nak && (dllp_inside || ack_behind);
  assign ack_beyond     = dllp_valid && synced && !dllp_inside && !k_behind;

  // Take the first acknowledgement after synchronizing as the sender's own
  // even when it lies behind, because the packets the checker synchronized
  // on may have followed ones it never saw good.
  // (NN - n - 1) mod 4,096 <= W is tested on v = W + n + 1 - NN, formed as
  // W - ~n - NN in 14 bits, which must reach 0 for n below NN and 4,096
  // otherwise.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] behind_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        seq_in_reach;

  assign behind_margin = difference3_14({2'd0, window_limit}, ~{2'd0, dllp_seq}, {2'd0, next_new});
  assign seq_in_reach  = seq_below_next ? !behind_margin[13] : !behind_margin[13] && behind_margin[12];
  assign ack_behind    = dllp_valid && synced && first_dllp && k_behind && seq_in_reach;

  // Grace FIFO of acknowledgement advances
  // A full FIFO overwrites its newest entry, which can only make the floor
  // newer than the sender's and so more lenient.
  // An entry is popped at most 16 cycles after it is G old, and G is below
  // 2^15 cycles, so the head's age stays below 2^16. Its times keep 25 bits.
  // Each entry holds the time of the cycle before its advance, so now - time
  // is its age in the next cycle, and that age less G is exact as a 25-bit
  // sum, one carry chain after a carry-save stage.
  logic [36:0] grace [16];
  logic [36:0] grace_entry, grace_head, grace_second;
  logic [24:0] now_before;
  logic [4:0]  grace_count;
  logic        grace_full, grace_pop;

  assign grace_count = grace_wr - grace_rd;
  assign grace_full  = grace_count == 5'd16;

  // Store an advance one cycle after it, off the DLLP path
  always_ff @(posedge clk) begin
    if (rst || clear || !enable) grace_push <= 1'b0;
    else                         grace_push <= ack_advance;
    now_before  <= now[24:0];
    grace_entry <= {now_before, dllp_seq};
  end

  always_ff @(posedge clk) begin
    if (grace_push) begin
      if (grace_full) grace[grace_wr[3:0] - 4'd1] <= grace_entry;
      else            grace[grace_wr[3:0]]        <= grace_entry;
    end
  end

  // Hold the head and the entry behind it in registers
  // The pop is decided a cycle ahead for the entry that will be the head,
  // against grace_cycles, which grace_limit copies in that cycle. Because now
  // steps by one every cycle, the head pops in exactly the cycle in which its
  // age first reaches grace_limit, and the floor is loaded from registers
  // with no LUT RAM read or compare ahead of it. A new entry can first pop
  // two cycles after its advance, which needs G of at most two cycles.
  // The decision ignores the clears at synchronization and at a first
  // acknowledgement behind LA, because both always find the FIFO empty and
  // no push due. No advance is taken before synchronization, and any DLLP
  // after it ends the first-acknowledgement case.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] head_margin, second_margin, head_age_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        entry_old;

  assign head_margin   = difference3_25(now[24:0], grace_head[36:12], {1'b0, grace_cycles});
  assign second_margin = difference3_25(now[24:0], grace_second[36:12], {1'b0, grace_cycles});
  assign entry_old     = grace_cycles <= 24'd2;
  assign head_age_next = now[24:0] - grace_head[36:12];

  always_ff @(posedge clk) begin
    if (rst || clear || !enable)
      grace_pop <= 1'b0;
    else if (grace_pop)
      grace_pop <= grace_count >= 5'd2 ? !second_margin[24] : grace_push && entry_old;
    else
      grace_pop <= grace_count != 5'd0 ? !head_margin[24] : grace_push && entry_old;

    if (grace_pop ? grace_count < 5'd2 : grace_count == 5'd0) grace_head <= grace_entry;
    else if (grace_pop)                                        grace_head <= grace_second;

    if (grace_pop ? grace_count < 5'd3 : grace_count < 5'd2)  grace_second <= grace_entry;
    else if (grace_pop)                                        grace_second <= grace[grace_rd[3:0] + 4'd2];
  end

`ifndef SYNTHESIS
  // Check the registered head, the entry behind it and the pop decision
  logic checked_before;

  always_ff @(posedge clk) begin
    checked_before <= !rst;
    if (!rst) begin
      if (checked_before && now[24:0] != now_before + 25'd1)
        $error("checker_window: now stepped from %0d to %0d", now_before, now[24:0]);
      if (grace_count != 5'd0 && grace_head !== grace[grace_rd[3:0]])
        $error("checker_window: grace head differs from entry %0d", grace_rd[3:0]);
      if (grace_count >= 5'd2 && grace_second !== grace[grace_rd[3:0] + 4'd1])
        $error("checker_window: second grace entry differs from entry %0d", grace_rd[3:0] + 4'd1);
      if (grace_pop !== (grace_count != 5'd0 &&
                         25'(now[24:0] - grace_head[36:12] - 25'd1) >= {1'b0, grace_limit}))
        $error("checker_window: grace pop differs from the head's age");
      if ((ack_behind || commit_good && eff_sync) && (grace_count != 5'd0 || grace_push))
        $error("checker_window: grace FIFO not empty at a clear");
    end
  end
`endif

  // Floor after the pop of this cycle, with its age in the next
  logic [11:0] floor_next;
  logic [23:0] floor_age_pop, floor_age_next;

  assign floor_age_pop  = head_age_next[23:0];
  assign floor_next     = grace_pop ? grace_head[11:0] : ack_floor;
  assign floor_age_next = grace_pop ? floor_age_pop : floor_age;

  // Update the window state
  logic        restart_now;

  // A packet, good or bad, counts at its first beat, which is pend_cycles + 2
  // cycles ago by the time the new age is visible. A DLLP or an error
  // between packets restarts from now.
  logic packet_restart, bad_end, restart_from_now;
  logic [23:0] packet_age;

  assign bad_end          = last && !last_good && enable;
  assign packet_restart   = commit_restart || (bad_end && open);
  assign packet_age       = pend_cycles + 24'd2;
  assign restart_from_now = ack_advance || (rx_event && enable) || (bad_end && !open);
  assign restart_now      = restart_from_now ||
                            (packet_restart && (restart_due ? restart_due_to > packet_age
                                                            : restart_age >= packet_age));

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      synced        <= 1'b0;
      next_new      <= '0;
      last_ack      <= '0;
      replay_pos    <= '0;
      replay_active <= 1'b0;
      armed         <= 1'b0;
      credit        <= '0;
      nak_late      <= 1'b0;
      first_dllp    <= 1'b0;
      doubt         <= 1'b0;
      ack_floor     <= '0;
      grace_wr      <= '0;
      grace_rd      <= '0;
      start_age     <= '1;
      floor_age     <= '1;
    end else begin
      // grace floor, then the DLLP
      // An age of all ones stands for no bound, and every setting is below it.
      if (grace_pop) begin
        ack_floor <= grace_head[11:0];
        floor_age <= floor_age_pop;
        grace_rd  <= grace_rd + 1'b1;
      end else begin
        if (last_ack - ack_floor > 12'd2047) ack_floor <= last_ack - 12'd2047;
        if (floor_age != '1) floor_age <= floor_age + 1'b1;
      end

      if (ack_advance) last_ack <= dllp_seq;
      if (dllp_valid && synced) first_dllp <= 1'b0;
      if (ack_behind) begin
        last_ack  <= dllp_seq;
        ack_floor <= dllp_seq;
        floor_age <= '1;
        grace_rd  <= grace_wr;
      end
      if (grace_push && !grace_full) grace_wr <= grace_wr + 1'b1;

      // packet commit
      if (start_age != '1) start_age <= start_age + 1'b1;
      if (commit_good) begin
        armed <= 1'b0;
        if (eff_sync) begin
          synced        <= 1'b1;
          next_new      <= eff_seq + 12'd1;
          last_ack      <= eff_seq - 12'd1;
          ack_floor     <= eff_seq - 12'd1;
          replay_active <= 1'b0;
          grace_rd      <= grace_wr;
          floor_age     <= '1;
          start_age     <= '1;
          credit        <= '0;
          first_dllp    <= 1'b1;
        end else if (eff_new) begin
          next_new      <= eff_seq + 12'd1;
          replay_active <= 1'b0;
        end else if (eff_replay) begin
          replay_pos    <= eff_active_next;
          replay_active <= eff_active;
          if (eff_start) start_age <= eff_definite ? packet_age : '1;
          if (eff_behind && !ack_advance) begin
            last_ack  <= eff_seq - 12'd1;
            ack_floor <= eff_seq - 12'd1;
          end
        end

        // A new packet into an empty window starts the sender's timer, unless
        // it may be the replay of an original lost since the last receive
        // error, or the emptying acknowledgement may not have reached the
        // sender yet.
        if (eff_jump) begin
          doubt <= 1'b0;
        end else if (eff_idle) begin
          if (doubt)            doubt      <= 1'b0;
          else if (eff_idle_ok) start_age <= packet_age;
        end
      end
      if (commit_bad || link_loss && synced) armed <= 1'b1;

      // Leave doubt alone for a link return before synchronizing, because
      // nothing can have been lost from a window not yet known.
      if (bad_end || rx_event && enable && (synced || !rx_link_only) || link_loss && synced)
        doubt <= 1'b1;

      // NAK credits, used by the commit of a start the timer does not explain
      // A NAK is counted one cycle late, off the DLLP judge, and ahead of a
      // credit used in that cycle. The classification adds it back.
      nak_late <= nak_counts;
      if (nak_late && !(commit_good && eff_credit)) begin
        if (credit != 4'd15) credit <= credit + 1'b1;
      end else if (!nak_late && commit_good && eff_credit) begin
        credit <= credit - 1'b1;
      end else if (nak_late && credit == 4'd15) begin
        credit <= 4'd14;
      end
    end
  end

  // Keep the floor across a loss of the sender's own port
  // The DLLPs tapped while the port is down never reach the sender, so its
  // replays are judged against the floor as it stood at the loss, until G
  // after the first advance tapped after the return. A second loss inside
  // that time keeps the first floor. The advance is taken one cycle late, off
  // the DLLP judge.
  logic        hold_timing, hold_start;
  logic [23:0] hold_age;

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      link_down   <= 1'b0;
      link_hold   <= 1'b0;
      hold_timing <= 1'b0;
      hold_start  <= 1'b0;
    end else if (link_loss && synced) begin
      link_down   <= 1'b1;
      link_hold   <= 1'b1;
      hold_timing <= 1'b0;
      hold_start  <= 1'b0;
    end else begin
      hold_start <= ack_advance && link_hold && !link_down;
      if (link_return) link_down <= 1'b0;
      if (link_hold && !link_down && !hold_timing && hold_start) begin
        hold_timing <= 1'b1;
        hold_age    <= '0;
      end else if (hold_timing) begin
        if (hold_age >= grace_limit) begin
          link_hold   <= 1'b0;
          hold_timing <= 1'b0;
        end else begin
          hold_age <= hold_age + 1'b1;
        end
      end
    end
  end

  // Take the kept floor and its age, then age them like the ack floor
  always_ff @(posedge clk) begin
    if (link_loss && synced && !link_hold) begin
      link_floor     <= floor_next;
      link_floor_age <= floor_age_next;
    end else begin
      if (link_hold && last_ack - link_floor > 12'd2047) link_floor <= last_ack - 12'd2047;
      if (link_floor_age != '1) link_floor_age <= link_floor_age + 1'b1;
    end
  end

  // Replay timer as the sender runs it
  logic [24:0] missing_cycles;
  logic        expiry, missing;

  assign missing_cycles = {1'b0, timeout_limit} + {1'b0, grace_limit} + 25'd1;
  // A packet counts at the time of its first beat but is known only at its
  // last, so a check that falls due after the first beat waits for the last.
  // A packet that restarts the timer, good or bad, then cancels it, since it
  // came first. One that does not restart lets it go ahead. A check due at
  // the first beat itself goes ahead of the packet.
  logic timer_allow;

  assign timer_allow = !ack_advance && !(rx_event && enable) && !restart_due && !link_down &&
                       (!open || (last && !packet_restart));
  assign expiry  = synced && dllp_ahead != 12'd1 && !expiry_done && timer_allow &&
                   restart_age >= timeout_limit;
  assign missing = synced && dllp_ahead != 12'd1 && !missing_done && timer_allow &&
                   {1'b0, restart_age} >= missing_cycles;

  // Apply a restart one cycle later to keep its many sources off the
  // counter's enable; the checks wait for it.
  assign restart_due_to = restart_due_now ? 24'd1 : restart_due_packet;


  always_ff @(posedge clk) begin
    if (rst || clear || !enable) restart_due <= 1'b0;
    else                         restart_due <= restart_now;
    restart_due_now    <= restart_from_now;
    restart_due_packet <= packet_age + 24'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || clear || !enable) begin
      restart_age  <= '1;
      restart_us   <= '1;
      expiry_done  <= 1'b1;
      missing_done <= 1'b1;
    end else if (restart_due) begin
      restart_age  <= restart_due_to;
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

  // Raise events, registered
  always_ff @(posedge clk) begin
    ev_valid[0]       <= commit_good && eff_event[0];
    ev_code[7:0]      <= eff_code_a;
    ev_seq[11:0]      <= eff_seq;
    ev_info[31:0]     <= eff_info_a;

    ev_valid[1]       <= commit_good && eff_event[1];
    ev_code[15:8]     <= EV_REPLAY_START;
    ev_seq[23:12]     <= eff_seq;
    ev_info[63:32]    <= eff_info_b;

    ev_valid[2]       <= commit_good && eff_event[2];
    ev_code[23:16]    <= EV_REPLAY_EARLY;
    ev_seq[35:24]     <= eff_seq;
    ev_info[95:64]    <= eff_info_c;

    ev_valid[3]       <= ack_beyond;
    ev_code[31:24]    <= EV_ACK_BEYOND;
    ev_seq[47:36]     <= dllp_seq;
    ev_info[127:96]   <= {20'd0, next_new};

    ev_valid[4]       <= expiry || missing;
    ev_code[39:32]    <= expiry ? EV_TIMER_EXPIRY : EV_REPLAY_MISSING;
    ev_seq[59:48]     <= last_ack + 12'd1;
    ev_info[159:128]  <= {20'd0, next_new};
    if (rst || clear || !enable) ev_valid <= '0;
  end

endmodule
