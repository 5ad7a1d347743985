// Transmit framer
module framer_tx #(
  parameter int FIFO_LOG2    = 7,
  parameter int START_BEATS  = 4,
  parameter int WAIT_LIMIT   = 16,
  parameter int DUE_WINDOW   = 8,
  parameter int RELEASE_IDLE = 16,
  parameter int HOLD_DELAY   = 4
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,

  input  logic        tx_valid,
  output logic        tx_ready,
  input  logic [71:0] tx_beat,
  output logic [7:0]  txq_level,

  input  logic        tx_drain_hold,
  input  logic        tx_reset_request = 1'b0,
  output logic        tx_static,
  input  logic [10:0] skip_interval = 11'd1538,
  input  logic [7:0]  skp_level_4   = 8'd2,
  input  logic [7:0]  skp_level_3   = 8'd4,
  input  logic [7:0]  skp_level_2   = 8'd12,
  input  logic [7:0]  skp_level_1   = 8'd24,

  output logic        ack_tap_valid,
  output logic        ack_tap_nak,
  output logic [11:0] ack_tap_seq,
  output logic        ack_tap_crc_ok,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info,

  input  logic        col_take,
  output logic [71:0] col_sym,
  output logic        tx_hold
);

  import lle_pkg::*;

  // Recompute the CRC on the core side

  logic [1:0]  in_kind;
  logic        in_last, in_half, in_abort;
  logic [31:0] crc_state, crc_base, crc_next;
  logic [15:0] crc16_next;
  logic [71:0] wr_beat;
  logic        wr_open, unused_ready;
  logic [FIFO_LOG2:0] wr_level;

  assign in_kind  = tx_beat[B_KIND_LO +: 2];
  assign in_last  = tx_beat[B_LAST];
  assign in_half  = tx_beat[B_HALF];
  assign in_abort = tx_beat[B_ABORT];
  assign crc_base = tx_beat[B_START] ? 32'hFFFF_FFFF : crc_state;

  crc32_d64 u_crc32 (
    .crc_in  (crc_base),
    .data    (tx_beat[63:0]),
    .half    (in_last),
    .crc_out (crc_next)
  );

  crc16_d32 u_crc16 (
    .crc_in  (16'hFFFF),
    .data    (tx_beat[31:0]),
    .crc_out (crc16_next)
  );

  // XOR the computed CRC into the syndrome field
  always_comb begin
    wr_beat = tx_beat;
    if (in_kind == KIND_PKT && in_last && !in_abort) begin
      if (in_half) begin
        wr_beat[31:0] = tx_beat[31:0] ^ ~crc_base;
        wr_beat[B_CRCBAD] = |tx_beat[31:0];
      end else begin
        wr_beat[63:32] = tx_beat[63:32] ^ ~crc_next;
        wr_beat[B_CRCBAD] = |tx_beat[63:32];
      end
    end else if (in_kind == KIND_DLLP && !in_abort) begin
      wr_beat[47:32] = tx_beat[47:32] ^ ~crc16_next;
      wr_beat[B_CRCBAD] = |tx_beat[47:32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (tx_valid && tx_ready && in_kind == KIND_PKT && !in_last) crc_state <= crc_next;
  end

  // Register the beat ahead of the FIFO
  // The CRC takes most of a cycle and the FIFO's EBRs can sit far from it. Ready is judged
  // on last cycle's level with four entries spare, which covers the staged beat and the two
  // taken since, so a staged beat always finds room and the FIFO's full flag is not needed.
  // Ready is a flip-flop, because the port drives the enables of the stage across the die.
  // A transmit reset requested by the core drops it at the edge where the reset starts, so
  // the framer takes nothing after that edge and a release decided from then on waits.
  localparam int FIFO_SPARE = 4;

  logic        stage_valid;
  logic [71:0] stage_beat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      tx_ready    <= 1'b0;
    end else begin
      stage_valid <= tx_valid && tx_ready;
      tx_ready    <= wr_open && !tx_reset_request &&
                     wr_level < (FIFO_LOG2+1)'((1 << FIFO_LOG2) - FIFO_SPARE);
    end
    stage_beat <= wr_beat;
  end

  assign txq_level = 8'(wr_level) + 8'(stage_valid);

`ifndef SYNTHESIS
  // Check the spare entries
  always_ff @(posedge core_clk) begin
    if (!core_rst && stage_valid && wr_level == (FIFO_LOG2+1)'(1 << FIFO_LOG2))
      $error("framer_tx: staged beat met a full FIFO");
  end
`endif

  // Cross to the transmit domain

  logic        rd_valid, rd_ready;
  logic [71:0] rd_beat;
  logic [FIFO_LOG2:0] rd_level;

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(FIFO_LOG2)) u_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst),
    .wr_valid (stage_valid),
    .wr_ready (unused_ready),
    .wr_open  (wr_open),
    .wr_data  (stage_beat),
    .wr_level (wr_level),
    .rd_clk   (tx_clk),
    .rd_rst   (tx_rst),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_data  (rd_beat),
    .rd_level (rd_level)
  );

  // Bring the settings across

  logic        drain;
  logic [10:0] interval;
  logic [7:0]  level_4, level_3, level_2, level_1;

  cdc_level #(.W(44)) u_settings (
    .clk (tx_clk),
    .d   ({tx_drain_hold, skip_interval, skp_level_4, skp_level_3, skp_level_2, skp_level_1}),
    .q   ({drain, interval, level_4, level_3, level_2, level_1})
  );

  // Copy the transmit reset for the logic below
  // The copy keeps the domain reset off some two hundred flip-flops. The FIFOs
  // and the reset synchronizer take the original, which asserts without a clock.
  logic tx_rst_local;

  (* keep *) always_ff @(posedge tx_clk) tx_rst_local <= tx_rst;

  // Prefetch two beats for the column builder
  // Every beat leaves the prefetch a cycle after it is taken or discarded, so
  // the wide prefetch registers follow a single flip-flop and the column stage
  // below still finds a taken beat in front. Until then the decision sees the
  // beat behind it, and queued_beats counts what the decision sees.

  // Each entry carries its start kind decoded, {other, DLLP, marker, packet},
  // two byte 0 compares and the range check of the length field, to take
  // levels off the decision.
  localparam int ENTRY_W = 79;

  logic [1:0]         prefetch_count, queued_beats;
  logic [ENTRY_W-1:0] prefetch_entry [2];
  logic [ENTRY_W-1:0] fetched_entry;
  logic               pop_pending, fill;
  logic [8:0]         level;

  assign fetched_entry = {rd_beat[23:16] >= 8'd3 && rd_beat[23:16] <= 8'd128,
                          rd_beat[7:0] == DLLP_ACK || rd_beat[7:0] == DLLP_NAK,
                          rd_beat[7:0] == 8'd1,
                          rd_beat[B_START] && rd_beat[B_KIND_LO +: 2] == 2'd3,
                          rd_beat[B_START] && rd_beat[B_KIND_LO +: 2] == KIND_DLLP,
                          rd_beat[B_START] && rd_beat[B_KIND_LO +: 2] == KIND_MARKER,
                          rd_beat[B_START] && rd_beat[B_KIND_LO +: 2] == KIND_PKT, rd_beat};

  assign queued_beats = prefetch_count - {1'b0, pop_pending};
  assign rd_ready     = (queued_beats != 2'd2);
  assign fill         = rd_valid && rd_ready;

  // Load the entries in groups of bits, each from kept copies of the count and the pop
  // A fetched beat goes to the front when nothing stays queued and behind it
  // when one beat stays. A free entry loads whatever the FIFO shows, valid or
  // not, because the count alone says which entries hold beats and nothing
  // reads an entry past it. The FIFO's valid then stays off the enables, and
  // no enable net spans the whole prefetch. The entries are dead until their
  // first load after a reset, so they take no reset.
  localparam int ENTRY_GROUPS = 4;
  localparam int GROUP_W      = (ENTRY_W + ENTRY_GROUPS - 1) / ENTRY_GROUPS;

  logic [1:0]              next_count, group_count [ENTRY_GROUPS];
  logic                    next_pop;
  logic [ENTRY_GROUPS-1:0] group_pop, group_front, group_back;

  assign next_count = prefetch_count + 2'(fill) - 2'(pop_pending);

  always_comb begin
    for (int g = 0; g < ENTRY_GROUPS; g++) begin
      group_front[g] = (group_count[g] == {1'b0, group_pop[g]});
      group_back[g]  = (group_count[g] - {1'b0, group_pop[g]} == 2'd1);
    end
  end

  always_ff @(posedge tx_clk) begin
    for (int b = 0; b < ENTRY_W; b++) begin
      if (group_front[b / GROUP_W])    prefetch_entry[0][b] <= fetched_entry[b];
      else if (group_pop[b / GROUP_W]) prefetch_entry[0][b] <= prefetch_entry[1][b];
      if (group_back[b / GROUP_W])     prefetch_entry[1][b] <= fetched_entry[b];
    end
  end

  (* keep *) always_ff @(posedge tx_clk) begin
    if (tx_rst_local) prefetch_count <= '0;
    else              prefetch_count <= next_count;
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) level <= '0;
    else        level <= 9'(rd_level) + 9'(queued_beats);
  end

  // Build columns

  localparam logic [1:0] M_HOLD    = 2'd0;
  localparam logic [1:0] M_DRAIN   = 2'd1;
  localparam logic [1:0] M_RELEASE = 2'd2;
  localparam logic [1:0] M_RUN     = 2'd3;

  localparam logic [1:0] U_IDLE = 2'd0;
  localparam logic [1:0] U_PKT  = 2'd1;
  localparam logic [1:0] U_END  = 2'd2;
  localparam logic [1:0] U_SKIP = 2'd3;

  localparam logic [71:0] IDLE_COLUMN = {8{1'b1, K_IDL}};

  localparam logic [3:0] C_IDLE      = 4'd0;
  localparam logic [3:0] C_BODY      = 4'd1;
  localparam logic [3:0] C_BODY_HALF = 4'd2;
  localparam logic [3:0] C_CUT       = 4'd3;
  localparam logic [3:0] C_END       = 4'd4;
  localparam logic [3:0] C_SKP       = 4'd5;
  localparam logic [3:0] C_COM       = 4'd6;
  localparam logic [3:0] C_DLLP      = 4'd7;
  localparam logic [3:0] C_STP_HALF  = 4'd8;
  localparam logic [3:0] C_STP       = 4'd9;

  function automatic logic [71:0] make_column(input logic [7:0] k, input logic [63:0] bytes);
    logic [71:0] c;
    for (int i = 0; i < 8; i++) c[9*i +: 9] = {k[i], bytes[8*i +: 8]};
    return c;
  endfunction

  logic [1:0]  mode, unit;
  logic [3:0]  column_kind;
  logic [7:0]  carry;
  logic        end_edb;
  logic [2:0]  skp_left, skp_taken;
  logic        last_one, last_one_next;
  logic [11:0] since_fwd;
  logic [4:0]  wait_count;
  logic [4:0]  phase_count;
  logic [1:0]  release_sets;
  logic [11:0] unit_seq;
  logic [7:0]  unit_beats;

  // Decode the head of the queue
  localparam int FLAGS_W = 7;

  function automatic logic [FLAGS_W-1:0] flags_of(input logic [ENTRY_W-1:0] entry);
    return {entry[75:72], entry[B_START], entry[B_LAST], entry[B_HALF]};
  endfunction

  logic               head_valid, head_start, head_one, head_acknak, discard;
  logic [FLAGS_W-1:0] head_flags;

  assign head_valid = (queued_beats != 2'd0);
  assign head_flags = flags_of(pop_pending ? prefetch_entry[1] : prefetch_entry[0]);
  assign head_start = head_flags[2];
  assign {head_acknak, head_one} = pop_pending ? prefetch_entry[1][77:76] : prefetch_entry[0][77:76];

  // Register the head as the next take will see it
  // A take never follows a take, so the head at a take is the one that the
  // prefetch and the discard of the cycle before leave. The decision reads its
  // flags from these registers and starts from flip-flops only. The view is
  // found with and without a fill, and the FIFO's valid selects last, because
  // valid follows the domain reset. A fetched beat becomes the head when
  // nothing stays queued or the head is discarded. The byte 0 flags qualify
  // only a marker or DLLP in the view, so the take reads them from the head.
  localparam int VIEW_W = 10;

  function automatic logic [VIEW_W-1:0] view_of(input logic valid, input logic [FLAGS_W-1:0] flags);
    logic body;
    body = valid && !flags[2];
    return {valid, body, valid && flags[3], valid && flags[4], valid && flags[5], valid && flags[6],
            body && !flags[1], body && flags[1] && !flags[0], flags[1], flags[1] && flags[0]};
  endfunction

  logic [FLAGS_W-1:0] flags_held, flags_filled;
  logic [VIEW_W-1:0]  view_held, view_ready, view_next;
  logic               view_valid, view_body, view_last, view_end_half;
  logic               view_pkt, view_marker, view_dllp, view_other, view_body_more, view_body_end;

  assign flags_held   = discard ? flags_of(prefetch_entry[1]) : head_flags;
  assign flags_filled = (queued_beats == 2'd0 || discard) ? flags_of(fetched_entry) : head_flags;
  assign view_held    = view_of(queued_beats > {1'b0, discard}, flags_held);
  assign view_ready   = rd_ready ? view_of(1'b1, flags_filled) : view_held;
  assign view_next    = rd_valid ? view_ready : view_held;

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) begin
      {view_valid, view_body, view_pkt, view_marker, view_dllp, view_other} <= '0;
      {view_body_more, view_body_end} <= '0;
    end else begin
      {view_valid, view_body, view_pkt, view_marker, view_dllp, view_other} <= view_next[9:4];
      {view_body_more, view_body_end} <= view_next[3:2];
    end
    {view_last, view_end_half} <= view_next[1:0];
  end

  // Settle the comparisons a cycle ahead of the take. Takes come at least two cycles
  // apart, so the state they read has been stable for a cycle; a head that changed in
  // the last cycle is not started on this take.
  logic        own_packet, own_idle, own_packet_late, own_idle_late, backlog;
  logic [2:0]  skp_choice;
  logic        marker_expected;
  logic signed [13:0] room, room_late, interval_less, interval_late, interval_less_2, interval_late_2;

  // The interval counters of a take settle in the cycle after it, so the comparisons
  // read them as they will be. Each counter keeps its next count in a register too,
  // so that only a select stands in front of the comparisons. The selects read kept
  // copies of column_due and of the set flag, because column_due also enables the
  // column register and the set flag also reloads the next counts.
  logic               column_due, count_due, com_taken, com_reload, fwd_taken, wait_step;
  logic signed [13:0] room_less, room_late_less, room_next, room_late_next;
  logic [11:0]        since_fwd_more, since_fwd_next, fwd_limit;
  logic [4:0]         wait_next;

  (* keep *) always_ff @(posedge tx_clk) count_due <= !tx_rst_local && col_take;

  assign room_next      = !count_due ? room : com_taken ? interval_less : room_less;
  assign room_late_next = !count_due ? room_late : com_taken ? interval_late : room_late_less;
  assign since_fwd_next = !count_due ? since_fwd : fwd_taken ? 12'd1 : since_fwd_more;
  assign last_one_next  = (count_due && column_kind == C_COM) ? (skp_taken == 3'd1) : last_one;
  assign wait_next      = !count_due ? wait_count : !wait_step ? 5'd0 :
                          (wait_count == 5'(WAIT_LIMIT)) ? wait_count : wait_count + 5'd1;

  // Compare lengths from the header field without an adder
  // A packet of f words has (f + 1) / 2 beats and (f + 2) / 2 columns, rounded
  // down. It is all queued when f <= 2 x level, and it ends past the interval
  // when f >= 2 x room. A field is at most 255, so only a room below 128 needs
  // the 8-bit compare. A field out of range stands for the longest packet.
  function automatic logic ends_past(input logic [7:0] field, input logic field_ok,
                                     input logic signed [13:0] left);
    logic near;
    near = left[12:7] == 6'd0;
    if (left[13])      return 1'b1;
    else if (field_ok) return near && field >= {left[6:0], 1'b0};
    else               return near && left[6:0] < 7'd65;
  endfunction

  // Read the length field of the head
  logic [7:0] head_field;
  logic       head_field_ok;

  assign head_field    = pop_pending ? prefetch_entry[1][23:16] : prefetch_entry[0][23:16];
  assign head_field_ok = pop_pending ? prefetch_entry[1][78] : prefetch_entry[0][78];

  // Start a packet that is queued in full or has waited long enough
  logic start_size;

  assign start_size = (level >= 9'(START_BEATS)) || (head_field_ok && {level, 1'b0} >= 10'(head_field)) ||
                      (wait_next == 5'(WAIT_LIMIT));

  always_ff @(posedge tx_clk) begin
    interval_less   <= 14'(interval) - 14'sd1;
    interval_late   <= 14'(interval) + 14'(DUE_WINDOW) - 14'sd1;
    interval_less_2 <= 14'(interval) - 14'sd2;
    interval_late_2 <= 14'(interval) + 14'(DUE_WINDOW) - 14'sd2;
    fwd_limit       <= 12'(interval) + 12'(DUE_WINDOW);
    marker_expected <= !count_due ? (since_fwd <= fwd_limit) : fwd_taken ? (12'd1 <= fwd_limit) :
                                     (since_fwd_more <= fwd_limit);
    own_packet      <= ends_past(head_field, head_field_ok, room_next);
    own_packet_late <= ends_past(head_field, head_field_ok, room_late_next);
    own_idle        <= (room_next <= 14'sd0);
    own_idle_late   <= (room_late_next <= 14'sd0);
    backlog    <= (level >= 9'(level_2));
    if (level >= 9'(level_1))      skp_choice <= last_one_next ? 3'd2 : 3'd1;
    else if (level >= 9'(level_2)) skp_choice <= 3'd2;
    else if (level >= 9'(level_3)) skp_choice <= 3'd3;
    else if (level >= 9'(level_4)) skp_choice <= 3'd4;
    else                           skp_choice <= 3'd5;
  end

  // Start a packet only on a head that stays
  // Any take, discard or fill into an empty prefetch changes the head, and no
  // take follows a take, so a packet head seen now is the view at the next
  // take only if none of these happens in this cycle.
  logic pkt_ready;

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) pkt_ready <= 1'b0;
    else              pkt_ready <= head_valid && head_flags[3] && !col_take && !discard && start_size;
  end

  // Register the counts and the state as the next take will see them
  // The unit, the mode and the phase and set counts change only at a take or
  // when the hold ends, so these flags hold for the next cycle unless this
  // cycle takes. They are read at takes only. An idle unit in release mode
  // sends a set when its idle columns are done and fewer than two sets went.
  logic       hold_exit, drain_last, release_wait, release_done, skp_one;
  logic       idle_run, idle_set;
  logic [4:0] phase_after;
  logic [1:0] sets_after;

  assign hold_exit   = (mode == M_HOLD) && !drain;
  assign phase_after = hold_exit ? 5'd0 : phase_count;
  assign sets_after  = hold_exit ? 2'd0 : release_sets;

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) begin
      drain_last   <= 1'b0;
      release_wait <= 1'b1;
      release_done <= 1'b0;
      idle_run     <= 1'b0;
      idle_set     <= 1'b0;
    end else begin
      drain_last   <= phase_after == 5'(HOLD_DELAY - 1);
      release_wait <= phase_after != 5'(RELEASE_IDLE);
      release_done <= sets_after == 2'd2;
      idle_run     <= unit == U_IDLE && mode == M_RUN;
      idle_set     <= unit == U_IDLE && mode == M_RELEASE && phase_count == 5'(RELEASE_IDLE) &&
                      release_sets != 2'd2;
    end
  end

`ifndef SYNTHESIS
  // Check the registered head and state against the live ones at every take
  // once the domain has been reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) reset_seen <= 1'b1;
    if (reset_seen && !tx_rst_local && col_take &&
        (view_valid != head_valid ||
         {view_body, view_pkt, view_marker, view_dllp, view_other} !=
         ({5{head_valid}} & {!head_flags[2], head_flags[3], head_flags[4], head_flags[5], head_flags[6]}) ||
         {view_body_more, view_body_end} !=
         {view_body && !head_flags[1], view_body && head_flags[1] && !head_flags[0]} ||
         (head_valid && {view_last, view_end_half} != {head_flags[1], head_flags[1] && head_flags[0]}) ||
         (pkt_ready && !view_pkt) ||
         drain_last != (phase_count == 5'(HOLD_DELAY - 1)) ||
         release_wait != (phase_count != 5'(RELEASE_IDLE)) ||
         release_done != (release_sets == 2'd2) ||
         idle_run != (unit == U_IDLE && mode == M_RUN) ||
         idle_set != (unit == U_IDLE && mode == M_RELEASE && phase_count == 5'(RELEASE_IDLE) &&
                      release_sets != 2'd2) ||
         skp_one != (skp_left == 3'd1)))
      $error("framer_tx: registered take view differs from the live state");
  end
`endif

  // Decide the next column
  // Each action of a take is a flat term of registers. An idle unit reads
  // its mode from the registered state flags, and the kinds exclude each
  // other (a packet, marker, DLLP or other head), so the actions never
  // overlap and the next unit and kind are ORs of them.
  logic [3:0]  next_kind;
  logic        next_tap;
  logic [1:0]  next_mode, next_unit, unit_stays;
  logic        next_com, next_fwd;
  logic [4:0]  next_phase_count;
  logic [1:0]  next_release_sets;
  logic        take_pop;
  logic        underrun, one_skp;
  logic        in_pkt, in_skip, run, own_due_packet, own_due_idle;
  logic        body, cut, send_set, send_marker, send_dllp, send_start, drop_other;
  logic        start_more, start_end;

  assign in_pkt  = (unit == U_PKT);
  assign in_skip = (unit == U_SKIP);
  assign run     = idle_run && !drain;

  // Insert an own set when the next unit would end past the interval
  // A ready packet reads the packet test, and any other head (a DLLP, a
  // marker, another kind or none) the idle test.
  assign own_due_packet = marker_expected ? own_packet_late : own_packet;
  assign own_due_idle   = marker_expected ? own_idle_late : own_idle;

  // Packet body: carry byte on lane 0, seven new bytes behind it
  assign body = in_pkt && view_body;
  assign cut  = in_pkt && !view_body;

  // Send a release, forwarded marker or own set
  assign send_marker = run && view_marker;
  assign send_set    = !drain && (idle_set || (idle_run && (pkt_ready ? own_due_packet
                                                                     : view_marker || own_due_idle)));

  // Send a unit from the head unless an own set is due
  assign send_dllp  = run && view_dllp && !own_due_idle;
  assign send_start = run && pkt_ready && !own_due_packet;
  assign drop_other = run && view_other && !own_due_idle;
  assign start_more = send_start && !view_last;
  assign start_end  = send_start && view_last && !view_end_half;

  // Keep the unit of a body that goes on or ends on a full column, or of a set with SKPs left
  assign unit_stays = {(in_pkt && view_body_end) || (in_skip && !skp_one),
                       (in_pkt && view_body_more) || (in_skip && !skp_one)};

  assign next_unit[1] = unit_stays[1] || send_set || start_end;
  assign next_unit[0] = unit_stays[0] || send_set || start_more;

  assign next_kind = ({4{body && !view_end_half}}       & C_BODY) |
                     ({4{body && view_end_half}}        & C_BODY_HALF) |
                     ({4{cut}}                          & C_CUT) |
                     ({4{unit == U_END}}                & C_END) |
                     ({4{in_skip}}                      & C_SKP) |
                     ({4{send_set}}                     & C_COM) |
                     ({4{send_dllp}}                    & C_DLLP) |
                     ({4{send_start && view_end_half}}  & C_STP_HALF) |
                     ({4{send_start && !view_end_half}} & C_STP);

  assign take_pop = body || send_marker || send_dllp || send_start || drop_other;
  assign next_tap = send_dllp && head_acknak;
  assign next_com = send_set;
  assign next_fwd = send_marker;
  assign one_skp  = send_marker && head_one && backlog;
  assign underrun = cut && !drain;

  // Step the mode and the phase and set counts of an idle unit
  always_comb begin
    next_mode = mode;
    next_phase_count = phase_count;
    next_release_sets = release_sets;
    if (unit == U_IDLE) begin
      case (mode)
        M_HOLD: ;

        M_DRAIN: begin
          next_phase_count = phase_count + 5'd1;
          if (drain_last) next_mode = M_HOLD;
        end

        M_RELEASE: begin
          if (drain) begin
            next_mode = M_DRAIN;
            next_phase_count = '0;
          end else if (release_done) begin
            next_mode = M_RUN;
          end else if (release_wait) begin
            next_phase_count = phase_count + 5'd1;
          end else begin
            next_phase_count = '0;
            next_release_sets = release_sets + 2'd1;
          end
        end

        default: begin
          if (drain) begin
            next_mode = M_DRAIN;
            next_phase_count = '0;
          end
        end
      endcase
    end
  end

  // Drop beats that belong to no unit, and everything while held
  assign discard = head_valid && (mode == M_HOLD || (unit == U_IDLE && !head_start));

  logic col_tap;
  logic [13:0] col_tap_data;

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) begin
      mode <= M_HOLD;
      unit <= U_IDLE;
      tx_hold <= 1'b1;
      pop_pending <= 1'b0;
      column_due <= 1'b0;
      column_kind <= C_IDLE;
      col_tap <= 1'b0;
      room <= '0;
      room_late <= '0;
      room_less <= -14'sd1;
      room_late_less <= -14'sd1;
      since_fwd <= '1;
      since_fwd_more <= '1;
      wait_count <= '0;
      phase_count <= '0;
      release_sets <= '0;
    end else begin
      tx_hold <= (mode == M_HOLD);
      pop_pending <= next_pop;
      column_due <= col_take;
      // Leave the hold without waiting for a take, the port may stop taking while static
      if (mode == M_HOLD && !drain) begin
        mode <= M_RELEASE;
        phase_count <= '0;
        release_sets <= '0;
      end else if (col_take) begin
        mode <= next_mode;
        phase_count <= next_phase_count;
        release_sets <= next_release_sets;
      end
      if (col_take) begin
        column_kind <= next_kind;
        col_tap <= next_tap;
        unit <= next_unit;
        skp_taken <= skp_choice;
        fwd_taken  <= next_fwd;
        wait_step  <= run && view_pkt && !pkt_ready && !own_due_idle;
      end
      room      <= room_next;
      room_late <= room_late_next;
      since_fwd <= since_fwd_next;
      // Step each next count from its own register, so the take's select comes last
      if (count_due) begin
        room_less      <= com_reload ? interval_less_2 :
                          (room_less == 14'sh2000) ? room_less : room_less - 14'sd1;
        room_late_less <= com_reload ? interval_late_2 :
                          (room_late_less == 14'sh2000) ? room_late_less : room_late_less - 14'sd1;
        since_fwd_more <= fwd_taken ? 12'd2 :
                          (since_fwd_more == 12'hFFF) ? since_fwd_more : since_fwd_more + 12'd1;
      end
      wait_count <= wait_next;
    end
  end

  (* keep *) always_ff @(posedge tx_clk) if (!tx_rst_local && col_take) com_taken <= next_com;
  (* keep *) always_ff @(posedge tx_clk) if (!tx_rst_local && col_take) com_reload <= next_com;

  // Copy the prefetch count and the pop for each group of entry bits
  // Each copy is written on its own, because Yosys drops the keep inside a
  // generate loop. The count itself is kept too, or one copy merges with it.
  assign next_pop = col_take ? take_pop || discard : discard;

  (* keep *) always_ff @(posedge tx_clk) {group_count[0], group_pop[0]} <= tx_rst_local ? 3'd0 : {next_count, next_pop};
  (* keep *) always_ff @(posedge tx_clk) {group_count[1], group_pop[1]} <= tx_rst_local ? 3'd0 : {next_count, next_pop};
  (* keep *) always_ff @(posedge tx_clk) {group_count[2], group_pop[2]} <= tx_rst_local ? 3'd0 : {next_count, next_pop};
  (* keep *) always_ff @(posedge tx_clk) {group_count[3], group_pop[3]} <= tx_rst_local ? 3'd0 : {next_count, next_pop};

  // Build the decided column in the cycle after its take
  // The next take is at least two cycles away, so the wide column mux gets a
  // cycle of its own. The beat it reads is the one the decision took, still
  // at the front of the prefetch.
  logic [71:0] taken, next_col;
  logic [7:0]  taken_end;

  assign taken     = prefetch_entry[0][71:0];
  assign taken_end = taken[B_ABORT] ? K_EDB : K_END;

  // Keep the tap fields of the taken beat for the take that sends its column
  always_ff @(posedge tx_clk) begin
    if (column_due)
      col_tap_data <= {taken[7:0] == DLLP_NAK, !taken[B_ABORT] && !taken[B_CRCBAD], taken[11:8], taken[23:16]};
  end

  always_comb begin
    case (column_kind)
      C_BODY:      next_col = make_column(8'b0000_0000, {taken[55:0], carry});
      C_BODY_HALF: next_col = make_column(8'b1110_0000, {K_IDL, K_IDL, taken_end, taken[31:0], carry});
      C_CUT:       next_col = make_column(8'b1111_1110, {{6{K_IDL}}, K_EDB, carry});
      C_END:       next_col = make_column(8'b1111_1110, {{6{K_IDL}}, end_edb ? K_EDB : K_END, carry});
      C_SKP:       next_col = {8{1'b1, K_SKP}};
      C_COM:       next_col = {8{1'b1, K_COM}};
      C_DLLP:      next_col = make_column(8'b1000_0001, {taken_end, taken[47:0], K_SDP});
      C_STP_HALF:  next_col = make_column(8'b1110_0001, {K_IDL, K_IDL, taken_end, taken[31:0], K_STP});
      C_STP:       next_col = make_column(8'b0000_0001, {taken[55:0], K_STP});
      default:     next_col = IDLE_COLUMN;
    endcase
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst_local) begin
      col_sym  <= IDLE_COLUMN;
      skp_left <= '0;
      skp_one  <= 1'b0;
      last_one <= 1'b0;
    end else if (column_due) begin
      col_sym <= next_col;
      if (column_kind == C_COM) begin
        skp_left <= skp_taken;
        skp_one  <= (skp_taken == 3'd1);
        last_one <= (skp_taken == 3'd1);
      end
      if (column_kind == C_SKP) begin
        skp_left <= skp_left - 3'd1;
        skp_one  <= (skp_left == 3'd2);
      end
    end
    if (column_due && (column_kind == C_BODY || column_kind == C_STP)) begin
      carry   <= taken[63:56];
      end_edb <= taken[B_ABORT];
    end
    if (column_due && (column_kind == C_STP || column_kind == C_STP_HALF)) begin
      unit_seq   <= {taken[3:0], taken[15:8]};
      unit_beats <= 8'd1;
    end else if (column_due && (column_kind == C_BODY || column_kind == C_BODY_HALF)) begin
      unit_beats <= unit_beats + 8'd1;
    end
  end

  // Report ACKs and NAKs as they leave

  logic        tap_wr_ready, tap_wr_open;
  logic        tap_valid;
  logic [13:0] tap_data;
  logic [4:0]  tap_wr_level, tap_rd_level;
  logic        unused_tap;

  // A tap entry is dropped only while core is in reset
  assign unused_tap = ^{tap_wr_ready, tap_wr_open, tap_wr_level, tap_rd_level};

  async_fifo #(.WIDTH(14), .DEPTH_LOG2(4)) u_tap (
    .wr_clk   (tx_clk),
    .wr_rst   (tx_rst),
    .wr_valid (col_take && col_tap),
    .wr_ready (tap_wr_ready),
    .wr_open  (tap_wr_open),
    .wr_data  (col_tap_data),
    .wr_level (tap_wr_level),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst),
    .rd_valid (tap_valid),
    .rd_ready (1'b1),
    .rd_data  (tap_data),
    .rd_level (tap_rd_level)
  );

  assign ack_tap_valid  = tap_valid;
  assign ack_tap_nak    = tap_data[13];
  assign ack_tap_crc_ok = tap_data[12];
  assign ack_tap_seq    = tap_data[11:0];

  // Report status and events to core
  // The rule engines decide on tx_static in logic that the transmit reset does not clear,
  // so it takes the reset as a level through two flip-flops, and a core request of the
  // reset from the first edge after it. The reset synchronizer's output asserts between
  // core edges and only resets the event logic below.
  logic tx_rst_core, tx_rst_level, hold_core, reset_requested;

  reset_sync u_tx_rst_core (.clk(core_clk), .rst_async_in(tx_rst), .rst_out(tx_rst_core));
  cdc_level #(.W(2)) u_static (.clk(core_clk), .d({tx_rst, tx_hold}), .q({tx_rst_level, hold_core}));

  always_ff @(posedge core_clk) reset_requested <= tx_reset_request;

  assign tx_static = reset_requested | tx_rst_level | hold_core;

  // Hold each event's fields in tx until the next event of its kind
  logic        underrun_pulse, one_skp_pulse;
  logic [11:0] underrun_seq;
  logic [7:0]  underrun_beats;
  logic [8:0]  one_skp_level;

  always_ff @(posedge tx_clk) begin
    underrun_pulse <= col_take && underrun;
    one_skp_pulse  <= col_take && one_skp;
    if (col_take && underrun) begin
      underrun_seq <= unit_seq;
      underrun_beats <= unit_beats;
    end
    if (col_take && one_skp) one_skp_level <= level;
  end

  logic underrun_core, one_skp_core;

  cdc_pulse u_underrun (.src_clk(tx_clk), .src_rst(tx_rst_local), .src_pulse(underrun_pulse),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(underrun_core));
  cdc_pulse u_one_skp  (.src_clk(tx_clk), .src_rst(tx_rst_local), .src_pulse(one_skp_pulse),
                        .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(one_skp_core));

  // Ignore pulses until a while after a transmit reset, which flips the source toggle
  logic [2:0] quiet;

  always_ff @(posedge core_clk) begin
    if (core_rst || tx_rst_core) quiet <= '1;
    else if (quiet != 3'd0)      quiet <= quiet - 3'd1;
  end

  // Sample the held fields once the pulse has crossed
  logic pend_underrun, pend_one_skp;

  always_ff @(posedge core_clk) begin
    if (core_rst || quiet != 3'd0) begin
      pend_underrun <= 1'b0;
      pend_one_skp <= 1'b0;
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= pend_underrun || pend_one_skp;
      if (pend_underrun) begin
        ev_code <= EV_TX_UNDERRUN;
        ev_seq <= underrun_seq;
        ev_info <= {24'd0, underrun_beats};
      end else if (pend_one_skp) begin
        ev_code <= EV_ONE_SKP;
        ev_seq <= '0;
        ev_info <= {23'd0, one_skp_level};
      end
      if (underrun_core)     pend_underrun <= 1'b1;
      else if (pend_underrun) pend_underrun <= 1'b0;
      if (one_skp_core)                       pend_one_skp <= 1'b1;
      else if (pend_one_skp && !pend_underrun) pend_one_skp <= 1'b0;
    end
  end

endmodule
