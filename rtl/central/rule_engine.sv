// Rule engine
module rule_engine #(
  parameter int RULES = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_beat,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_beat,

  input  logic [10:0] lane_level,
  input  logic [7:0]  txq_level,
  input  logic        tx_static,
  input  logic [47:0] timestamp,
  input  logic        tick_us,

  input  logic        reg_valid,
  input  logic        reg_sel,
  input  logic        reg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info
);

  import lle_pkg::*;

  localparam int GROUPS        = (RULES + 7) / 8;
  localparam int PADDED        = GROUPS * 8;
  localparam int STAGES        = 8;
  localparam int FIFO_LOG2     = 4;
  localparam int FIFO_DEPTH    = 1 << FIFO_LOG2;
  localparam int WORDS         = RULES * 8;
  localparam int WORD_ADDRESS  = $clog2(WORDS);
  localparam int HOLD_LOG2     = 4;
  localparam int COUNTERS      = 12;

  // Admit backlog up to 1.5 us less the measured latency at zero backlog, the swing of the
  // backlog and one own skip set. Measured with the output slice in the path, which the
  // latency less the backlog already contains.
  localparam logic [11:0] ADMIT_DEFAULT = 12'd42;
  localparam logic [11:0] FLOOR_DEFAULT = 12'd8;

  localparam logic [2:0] ACTION_NONE      = 3'd0;
  localparam logic [2:0] ACTION_SEQUENCE  = 3'd1;
  localparam logic [2:0] ACTION_CRC       = 3'd2;
  localparam logic [2:0] ACTION_DROP      = 3'd3;
  localparam logic [2:0] ACTION_DUPLICATE = 3'd4;
  localparam logic [2:0] ACTION_HOLD      = 3'd5;

  localparam logic [3:0] REFUSE_LIMIT  = 4'd1;
  localparam logic [3:0] REFUSE_SLOT   = 4'd2;
  localparam logic [3:0] REFUSE_ABORT  = 4'd3;
  localparam logic [3:0] REFUSE_QUEUE  = 4'd4;
  localparam logic [3:0] REFUSE_LENGTH = 4'd5;

  localparam logic [1:0] MODE_BOUNDARY = 2'd0;
  localparam logic [1:0] MODE_FORWARD  = 2'd1;
  localparam logic [1:0] MODE_COPY     = 2'd2;

  localparam logic [1:0] LOAD_IDLE  = 2'd0;
  localparam logic [1:0] LOAD_FETCH = 2'd1;
  localparam logic [1:0] LOAD_APPLY = 2'd2;
  localparam logic [1:0] LOAD_WALK  = 2'd3;

  localparam int C_UNITS           = 0;
  localparam int C_FIRED           = 1;
  localparam int C_DROPPED         = 2;
  localparam int C_DUPLICATED      = 3;
  localparam int C_DUP_REFUSED     = 4;
  localparam int C_HELD            = 5;
  localparam int C_MERGED          = 6;
  localparam int C_RELEASED        = 7;
  localparam int C_RELEASE_REFUSED = 8;
  localparam int C_HOLD_FULL       = 9;
  localparam int C_DUP_LONG        = 10;
  localparam int C_EVENTS_LOST     = 11;

  localparam logic [127:0] RULE_MASK = (128'd1 << RULES) - 128'd1;

  // ---------------------------------------------------------------------------
  // Count microseconds

  logic [23:0] now_us;

  always_ff @(posedge clk) begin
    if (rst)
      now_us <= '0;
    else if (tick_us)
      now_us <= now_us + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Shift beats through the stages

  logic [STAGES-1:0] stage_valid;
  logic [71:0]       stage_beat [STAGES];

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], in_valid && in_ready};
    stage_beat[0] <= in_beat;
    for (int k = 1; k < STAGES; k++)
      stage_beat[k] <= stage_beat[k-1];
  end

  // Classify first beat for lookup
  logic [71:0] beat0;
  logic        kind0_packet;
  logic        kind0_dllp;
  logic        lookup0;
  logic [11:0] seq0;

  assign beat0        = stage_beat[0];
  assign kind0_packet = beat0[B_KIND_LO+1:B_KIND_LO] == KIND_PKT;
  assign kind0_dllp   = beat0[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP;
  assign lookup0      = stage_valid[0] && beat0[B_START] &&
                        (kind0_packet || (kind0_dllp && !beat0[B_ABORT]));
  assign seq0         = kind0_dllp ? {beat0[11:8], beat0[23:16]} : {beat0[3:0], beat0[15:8]};

  logic              lookup1;
  logic [GROUPS-1:0] lookup2;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup1 <= 1'b0;
      lookup2 <= '0;
    end else begin
      lookup1 <= lookup0;
      lookup2 <= {GROUPS{lookup1}};
    end
  end

  // ---------------------------------------------------------------------------
  // Look up the match tables

  logic [8:0]       walk_read_address;
  logic [8:0]       walk_write_address;
  logic             walk_write;
  logic [8:0]       table_address [8];
  logic [RULES-1:0] table_data [8];
  logic [RULES-1:0] table_write_data [8];
  logic [RULES-1:0] table_hit2;

  for (genvar f = 0; f < 8; f++) begin : g_table
    assign table_address[f] = lookup0 ? {kind0_dllp, beat0[8*f +: 8]} : walk_read_address;

    match_table #(
      .WIDTH (RULES)
    ) u_table (
      .clk           (clk),
      .read_address  (table_address[f]),
      .read_data     (table_data[f]),
      .write_enable  (walk_write),
      .write_address (walk_write_address),
      .write_data    (table_write_data[f])
    );
  end

  // Declare the sequence range lookup
  logic [RULES-1:0] seq_data;
  logic             seq_write;
  logic [12:0]      seq_pointer;
  logic             seq_bit;

  // AND the eight field words and the range
  always_ff @(posedge clk) begin
    table_hit2 <= table_data[0] & table_data[1] & table_data[2] & table_data[3] &
                  table_data[4] & table_data[5] & table_data[6] & table_data[7] & seq_data;
  end

  // ---------------------------------------------------------------------------
  // Check range and qualifier per rule

  logic [RULES-1:0] enable_active;
  logic [RULES-1:0] busy_mask;
  logic [RULES-1:0] enable_effective;
  logic [RULES-1:0] slot_load;
  logic [RULES-1:0] fire4;
  logic [11:0]      load_seq_low;
  logic [11:0]      load_seq_high;
  logic [1:0]       load_phase;
  logic [13:0]      load_stage;
  logic             load_unlimited;

  assign enable_effective = enable_active & ~busy_mask;

  for (genvar r = 0; r < RULES; r++) begin : g_rule
    rule_slot u_slot (
      .clk           (clk),
      .rst           (rst),
      .load          (slot_load[r]),
      .load_phase    (load_phase),
      .load_value    (load_stage),
      .load_unlimited(load_unlimited),
      .lookup        (lookup2[r / 8]),
      .table_hit     (table_hit2[r]),
      .enable        (enable_effective[r]),
      .fire          (fire4[r])
    );
  end

  // ---------------------------------------------------------------------------
  // Find the lowest firing rule

  logic [PADDED-1:0] fire_padded;
  logic [GROUPS-1:0] group_any5;
  logic [2:0]        group_index5 [GROUPS];
  logic              hit6;
  logic [6:0]        rule6;

  assign fire_padded = {{(PADDED-RULES){1'b0}}, fire4};

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    lowest_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (bits[i])
        lowest_of_eight = 3'(i);
  endfunction

  // Encode each group of eight
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any5[g]   <= |fire_padded[8*g +: 8];
      group_index5[g] <= lowest_of_eight(fire_padded[8*g +: 8]);
    end
  end

  // Pick the lowest group
  always_ff @(posedge clk) begin
    if (rst) begin
      hit6  <= 1'b0;
      rule6 <= '0;
    end else begin
      hit6  <= |group_any5;
      rule6 <= '0;
      for (int g = GROUPS - 1; g >= 0; g--)
        if (group_any5[g])
          rule6 <= 7'(g * 8) | {4'd0, group_index5[g]};
    end
  end

  // Read the winner's action
  (* ram_style = "distributed" *)
  logic [34:0] action_memory [RULES];
  logic        action_write;
  logic [6:0]  load_rule;
  logic [2:0]  load_action;
  logic [31:0] load_param;
  logic [34:0] action_word;
  logic [2:0]  action6;
  logic [23:0] release6;
  logic        hit7;
  logic [6:0]  rule7;
  logic [2:0]  action7;
  logic        duplicate7;
  logic [31:0] param7;
  logic [23:0] release7;

  always_ff @(posedge clk) begin
    if (action_write)
      action_memory[load_rule[$clog2(RULES)-1:0]] <= {load_action, load_param};
  end

  assign action_word = action_memory[rule6[$clog2(RULES)-1:0]];
  assign action6     = (hit6 && action_word[34:32] <= ACTION_HOLD) ? action_word[34:32] : ACTION_NONE;
  assign release6    = now_us + {4'd0, action_word[19:0]} + 24'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit7       <= 1'b0;
      rule7      <= '0;
      action7    <= ACTION_NONE;
      duplicate7 <= 1'b0;
      param7     <= '0;
      release7   <= '0;
    end else begin
      hit7       <= hit6;
      rule7      <= rule6;
      action7    <= action6;
      duplicate7 <= action6 == ACTION_DUPLICATE;
      param7     <= action_word[31:0];
      release7   <= release6;
    end
  end

  // ---------------------------------------------------------------------------
  // Apply the action

  logic [71:0] beat7;
  logic        valid7;
  logic        start7;
  logic        last7;
  logic        dllp7;
  logic        half7;
  logic        abort7;
  logic        acknak7;
  logic        acknak_beat7;
  logic [11:0] seq7;
  logic [1:0]  class7;
  logic [2:0]  start_action;

  // Classify the stage-6 beat as an ACK or NAK a cycle ahead
  always_ff @(posedge clk)
    acknak_beat7 <= stage_beat[6][B_START] &&
                    stage_beat[6][B_KIND_LO+1:B_KIND_LO] == KIND_DLLP && !stage_beat[6][B_ABORT] &&
                    (stage_beat[6][7:0] == DLLP_ACK || stage_beat[6][7:0] == DLLP_NAK);

  assign beat7   = stage_beat[7];
  assign valid7  = stage_valid[7];
  assign start7  = valid7 && beat7[B_START];
  assign last7   = valid7 && beat7[B_LAST];
  assign dllp7   = beat7[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP;
  assign half7   = beat7[B_HALF];
  assign abort7  = beat7[B_ABORT];
  assign acknak7 = valid7 && acknak_beat7;
  assign seq7    = dllp7 ? {beat7[11:8], beat7[23:16]} : {beat7[3:0], beat7[15:8]};
  assign class7  = !dllp7 ? 2'd0 : (beat7[7:0] == DLLP_NAK) ? 2'd2 : 2'd1;
  assign start_action = action7;

  // Hold the decision for the rest of the unit
  logic [2:0]  unit_action;
  logic [31:0] unit_param;
  logic [6:0]  unit_rule;
  logic [11:0] unit_seq;
  logic        unit_capture;
  logic [6:0]  unit_index;
  logic [6:0]  unit_plus_one;
  logic [6:0]  unit_plus_two;
  logic [2:0]  action;
  logic [31:0] param;
  logic [6:0]  rule;
  logic [11:0] unit_seq_now;
  logic [6:0]  index;

  assign action       = start7 ? start_action : unit_action;
  assign param        = start7 ? param7 : unit_param;
  assign rule         = start7 ? rule7 : unit_rule;
  assign unit_seq_now = start7 ? seq7 : unit_seq;
  assign index        = start7 ? 7'd0 : unit_index;

  // Modify header and syndrome
  logic [71:0] modified;

  always_comb begin
    modified = beat7;
    if (action == ACTION_SEQUENCE && start7) begin
      if (dllp7) begin
        modified[11:8]  = beat7[11:8] ^ param[11:8];
        modified[23:16] = beat7[23:16] ^ param[7:0];
      end else begin
        modified[3:0]   = beat7[3:0] ^ param[11:8];
        modified[15:8]  = beat7[15:8] ^ param[7:0];
      end
    end
    if (action == ACTION_CRC && last7) begin
      if (dllp7) begin
        modified[47:32]    = beat7[47:32] ^ param[15:0];
        modified[B_CRCBAD] = |(beat7[47:32] ^ param[15:0]);
      end else if (half7) begin
        modified[31:0]     = beat7[31:0] ^ param;
        modified[B_CRCBAD] = |(beat7[31:0] ^ param);
      end else begin
        modified[63:32]    = beat7[63:32] ^ param;
        modified[B_CRCBAD] = |(beat7[63:32] ^ param);
      end
    end
  end

  // Declare admission state
  logic [11:0] backlog;
  logic [11:0] headroom;
  logic [11:0] admit_limit;
  logic [11:0] drain_floor;
  logic [11:0] insert_backlog;
  logic        insert_busy;
  logic        long_active;
  logic        admit_recent;

  // Capture and admit duplicates
  logic        hold_busy;
  logic        dup_slot_free;
  logic        dup_start;
  logic        dup_queue_busy;
  logic        dup_no_slot;
  logic        capture_begin;
  logic        capturing;
  logic        capture_overflow;
  logic        capture_write;
  logic        dup_decide;
  logic [6:0]  dup_symbols;
  logic        dup_fits;
  logic        dup_long_ok;
  logic        dup_admit;
  logic        dup_long_admit;
  logic        dup_refuse;
  logic [3:0]  dup_reason;

  // Compare every length the copy can have with the headroom ahead of the stage-7 beat
  logic        fits_one;
  logic        fits_two;
  logic        fits_plus_one;
  logic        fits_plus_two;

  assign fits_one      = 12'd1 < headroom;
  assign fits_two      = 12'd2 < headroom;
  assign fits_plus_one = {5'd0, unit_plus_one} < headroom;
  assign fits_plus_two = {5'd0, unit_plus_two} < headroom;

  assign dup_start        = start7 && duplicate7;
  assign dup_queue_busy   = dup_start && acknak7 && hold_busy;
  assign dup_no_slot      = dup_start && !dup_queue_busy && !dup_slot_free;
  assign capture_begin    = dup_start && !dup_queue_busy && dup_slot_free;
  assign capturing        = start7 ? capture_begin : unit_capture;
  assign capture_overflow = index[6];
  assign capture_write    = valid7 && capturing && !capture_overflow;
  assign dup_decide       = last7 && capturing;
  assign dup_symbols      = dllp7 ? 7'd1 :
                            start7 ? (half7 ? 7'd1 : 7'd2) :
                            half7 ? unit_plus_one : unit_plus_two;
  assign dup_fits         = !admit_recent &&
                            (dllp7 ? fits_one :
                             start7 ? (half7 ? fits_one : fits_two) :
                             half7 ? fits_plus_one : fits_plus_two);
  assign dup_long_ok      = insert_backlog == '0 && !insert_busy && !long_active &&
                            headroom != '0;
  assign dup_admit        = dup_decide && !abort7 && !capture_overflow && (dup_fits || dup_long_ok);
  assign dup_long_admit   = dup_admit && !dup_fits;
  assign dup_refuse       = dup_queue_busy || dup_no_slot || (dup_decide && !dup_admit);
  assign dup_reason       = dup_queue_busy ? REFUSE_QUEUE :
                            dup_no_slot ? REFUSE_SLOT :
                            abort7 ? REFUSE_ABORT :
                            capture_overflow ? REFUSE_LENGTH : REFUSE_LIMIT;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_action  <= ACTION_NONE;
      unit_capture <= 1'b0;
      unit_index    <= '0;
      unit_plus_one <= '0;
      unit_plus_two <= '0;
      unit_param   <= '0;
      unit_rule    <= '0;
      unit_seq     <= '0;
    end else if (valid7) begin
      if (last7) begin
        unit_action  <= ACTION_NONE;
        unit_capture <= 1'b0;
        unit_index   <= '0;
      end else begin
        if (start7) begin
          unit_action  <= start_action;
          unit_capture <= capture_begin;
          unit_param   <= param7;
          unit_rule    <= rule7;
          unit_seq     <= seq7;
        end
        if (!index[6]) begin
          unit_index    <= index + 7'd1;
          unit_plus_one <= index + 7'd2;
          unit_plus_two <= index + 7'd3;
        end
      end
    end
  end

  // Queue ACK and NAK behind a held one
  logic        enqueue;
  logic [23:0] own_release;
  logic        hold_merged;
  logic        hold_stored;
  logic        hold_dropped;

  assign enqueue     = acknak7 && action != ACTION_DROP &&
                       (action == ACTION_HOLD || hold_busy);
  assign own_release = (action == ACTION_HOLD) ? release7 : now_us;

  // Write forwarded beats
  logic fifo_write;

  assign fifo_write = valid7 && action != ACTION_DROP && !enqueue;

  // ---------------------------------------------------------------------------
  // Queue held DLLPs and capture duplicates

  logic [HOLD_LOG2:0] hold_count;
  logic               head_ready;
  logic [47:0]        head_dllp;
  logic               head_crc_bad;
  logic               head_code_error;
  logic [3:0]         head_merges;
  logic [23:0]        head_release;
  logic               hold_pop;

  logic               push;
  logic [47:0]        push_dllp;
  logic               push_crc_bad;
  logic               push_code_error;
  logic               push_ack;
  logic [23:0]        push_release;

  logic               hold_stays;
  logic               hold_single;
  logic [11:0]        hold_staged_seq;
  logic [7:0]         hold_staged_type;
  logic               hold_staged_crc_bad;

  // Register the push
  always_ff @(posedge clk) begin
    if (rst)
      push <= 1'b0;
    else
      push <= enqueue;
    push_dllp       <= modified[47:0];
    push_crc_bad    <= modified[B_CRCBAD];
    push_code_error <= modified[B_CODEERR];
    push_ack        <= beat7[7:0] == DLLP_ACK;
    push_release    <= own_release;
  end

  // Judge the queue busy a cycle ahead
  // A push counts as queued from the cycle after its action stage, in this register and in
  // the queue's own input stage. A single entry that is popped now leaves the queue empty,
  // since a head that can be popped is never merged into.
  always_ff @(posedge clk) begin
    if (rst)
      hold_busy <= 1'b0;
    else
      hold_busy <= enqueue || push || hold_stays || (hold_single && !hold_pop);
  end

  hold_queue #(
    .DEPTH_LOG2 (HOLD_LOG2)
  ) u_hold (
    .clk               (clk),
    .rst               (rst),
    .now_us            (now_us),
    .arrive            (push),
    .arrive_dllp       (push_dllp),
    .arrive_crc_bad    (push_crc_bad),
    .arrive_code_error (push_code_error),
    .arrive_ack        (push_ack),
    .arrive_release    (push_release),
    .push_merged       (hold_merged),
    .push_stored       (hold_stored),
    .push_dropped      (hold_dropped),
    .staged_seq        (hold_staged_seq),
    .staged_type       (hold_staged_type),
    .staged_crc_bad    (hold_staged_crc_bad),
    .stays             (hold_stays),
    .single            (hold_single),
    .count             (hold_count),
    .head_ready        (head_ready),
    .head_dllp         (head_dllp),
    .head_crc_bad      (head_crc_bad),
    .head_code_error   (head_code_error),
    .head_merges       (head_merges),
    .head_release      (head_release),
    .pop               (hold_pop)
  );

  logic        copy_valid;
  logic [71:0] copy_beat;
  logic        copy_take;

  logic [5:0]  capture_index;
  logic [6:0]  capture_length;

  assign capture_index  = index[5:0];
  assign capture_length = start7 ? 7'd1 : unit_plus_one;

  dup_buffer #(
    .SLOTS_LOG2 (3)
  ) u_dup (
    .clk            (clk),
    .rst            (rst),
    .slot_free      (dup_slot_free),
    .capture_write  (capture_write),
    .capture_index  (capture_index),
    .capture_beat   (beat7),
    .capture_commit (dup_admit),
    .capture_length (capture_length),
    .play_valid     (copy_valid),
    .play_beat      (copy_beat),
    .play_take      (copy_take)
  );

  // ---------------------------------------------------------------------------
  // Buffer the output and insert units

  logic [72:0]        fifo_head;
  logic               fifo_valid;
  logic               fifo_read;
  logic [FIFO_LOG2:0] fifo_count;

  logic [72:0]        fifo_data;

  assign fifo_data = {dup_admit, modified};

  rule_fifo #(
    .WIDTH      (73),
    .DEPTH_LOG2 (FIFO_LOG2)
  ) u_out_fifo (
    .clk          (clk),
    .rst          (rst),
    .write_enable (fifo_write),
    .write_data   (fifo_data),
    .read_enable  (fifo_read),
    .read_data    (fifo_head),
    .not_empty    (fifo_valid),
    .count        (fifo_count)
  );

  // Keep room for every beat in flight
  logic [4:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int k = 0; k < STAGES; k++)
      in_flight = in_flight + {4'd0, stage_valid[k]};
  end

  logic in_room;

  always_ff @(posedge clk) begin
    if (rst)
      in_room <= 1'b0;
    else
      in_room <= {1'b0, fifo_count} + {1'b0, in_flight} + {5'd0, in_valid && in_ready} + 6'd1
                 <= 6'(FIFO_DEPTH);
  end

  // Take and offer nothing during reset, including its first cycle
  logic [1:0] gap_hold;

  assign in_ready = in_room && !rst && gap_hold == '0;

  // Count ACK and NAK units still ahead in the FIFO
  logic [FIFO_LOG2:0] acks_ahead;
  logic               head_acknak;

  assign head_acknak = fifo_head[B_START] && fifo_head[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP &&
                       !fifo_head[B_ABORT] &&
                       (fifo_head[7:0] == DLLP_ACK || fifo_head[7:0] == DLLP_NAK);

  always_ff @(posedge clk) begin
    if (rst)
      acks_ahead <= '0;
    else
      acks_ahead <= acks_ahead + {{FIFO_LOG2{1'b0}}, fifo_write && acknak7}
                               - {{FIFO_LOG2{1'b0}}, fifo_read && head_acknak};
  end

  // Choose the next output beat
  localparam int BEAT_GROUPS = 9;

  logic                   out_full;
  logic [1:0]             out_mode;
  logic                   out_take;
  logic                   release_fits;
  logic                   release_pick;
  logic                   release_go;
  logic                   release_blocked;
  logic                   release_refused_once;
  logic [71:0]            release_beat;
  logic                   fifo_pick;
  logic                   copy_pick;
  logic                   beat_pick;
  logic [71:0]            beat_next;
  logic                   out_full_next;
  logic [BEAT_GROUPS-1:0] beat_full;
  logic                   copy_out;
  logic                   copy_last_full;

  assign out_take        = !out_full || out_ready;
  assign out_valid       = out_full && !rst;
  assign release_blocked = out_mode == MODE_BOUNDARY && head_ready && !tx_static && acks_ahead == '0;
  assign release_pick    = release_blocked && release_fits && !admit_recent && !dup_decide;
  assign release_go      = out_take && release_pick;
  assign hold_pop        = release_go;
  assign fifo_pick       = fifo_valid &&
                           (out_mode == MODE_FORWARD || (out_mode == MODE_BOUNDARY && !release_pick));
  assign fifo_read       = out_take && fifo_pick;
  assign copy_pick       = copy_valid && out_mode == MODE_COPY;
  assign copy_take       = out_take && copy_pick;
  assign copy_out        = copy_take;
  assign copy_last_full  = copy_beat[B_LAST] && !copy_beat[B_HALF] &&
                           copy_beat[B_KIND_LO+1:B_KIND_LO] == KIND_PKT;

  assign release_beat = {1'b0, head_code_error, head_crc_bad, 1'b0, KIND_DLLP, 1'b1, 1'b1,
                         16'd0, head_dllp};

  // Select the beat without the output's ready
  // The source is picked whether or not the output takes a beat, so out_take only enables the
  // beat register. Each byte group has its own copy of out_full for that enable.
  assign beat_pick     = release_pick || fifo_pick || copy_pick;
  assign beat_next     = out_mode == MODE_COPY ? copy_beat :
                         release_pick ? release_beat : fifo_head[71:0];
  assign out_full_next = !rst && (out_take ? beat_pick : out_full);

  rule_copy #(
    .WIDTH (BEAT_GROUPS)
  ) u_beat_full (
    .clk (clk),
    .d   ({BEAT_GROUPS{out_full_next}}),
    .q   (beat_full)
  );

  always_ff @(posedge clk) begin
    for (int g = 0; g < BEAT_GROUPS; g++) begin
      if (rst)
        out_beat[8*g +: 8] <= '0;
      else if ((!beat_full[g] || out_ready) && beat_pick)
        out_beat[8*g +: 8] <= beat_next[8*g +: 8];
    end
  end

  always_ff @(posedge clk) begin
    out_full <= out_full_next;
    if (rst)
      out_mode <= MODE_BOUNDARY;
    else if (fifo_read)
      out_mode <= !fifo_head[B_LAST] ? MODE_FORWARD : fifo_head[72] ? MODE_COPY : MODE_BOUNDARY;
    else if (copy_take && copy_beat[B_LAST])
      out_mode <= MODE_BOUNDARY;
  end

  // ---------------------------------------------------------------------------
  // Track backlog and admission

  // Count the symbol times a beat needs beyond its own column
  // A full last beat pushes END into a column of its own. A marker leaves as COM and its SKPs,
  // counted as two SKPs, the most framer_tx sends once its level reaches 12 beats.
  function automatic logic [1:0] extra_symbols(input logic [71:0] beat);
    extra_symbols = 2'd0;
    if (beat[B_KIND_LO+1:B_KIND_LO] == KIND_MARKER)
      extra_symbols = 2'd2;
    else if (beat[B_KIND_LO+1:B_KIND_LO] == KIND_PKT && beat[B_LAST] && !beat[B_HALF])
      extra_symbols = 2'd1;
  endfunction

  logic [11:0] copies_queued;
  logic [3:0]  settle;
  logic [11:0] backlog_excess;
  logic [7:0]  insert_added;
  logic [12:0] insert_sum;
  logic [6:0]  long_rule;
  logic [11:0] long_seq;
  logic [47:0] long_start;
  logic        long_end;
  logic        admit_held;
  logic [6:0]  admit_symbols;
  logic        release_held;
  logic        gap_start;
  logic        gap_held;
  logic [2:0]  admit_shadow;

  // Book insertions a cycle late, which settle covers
  logic        long_admit_held;
  logic [6:0]  admit_rule;
  logic [11:0] admit_seq;
  logic [47:0] admit_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_held      <= 1'b0;
      release_held    <= 1'b0;
      gap_held        <= 1'b0;
      long_admit_held <= 1'b0;
    end else begin
      admit_held      <= dup_admit;
      release_held    <= release_go;
      gap_held        <= gap_start;
      long_admit_held <= dup_long_admit;
    end
    admit_symbols <= dup_symbols;
    admit_rule    <= rule;
    admit_seq     <= unit_seq_now;
    admit_time    <= timestamp;
  end

`ifndef SYNTHESIS
  // Check that a long duplicate booked a cycle late changes no decision
  // In the cycle after its admission no long duplicate is running and the settle count of
  // that admission holds insert_busy, so none can start or end as it would have done with
  // long_active already set.
  always_ff @(posedge clk) begin
    if (!rst && long_admit_held && (long_active || !insert_busy))
      $error("rule_engine: long duplicate booked while another could start or end");
  end
`endif

  // Hold off further insertions until the headroom includes the last one
  // An admission reaches the headroom register four cycles later, so a second decision in
  // between would see the backlog without it. The hold is registered with the shift.
  logic admit_new;

  assign admit_new = dup_admit || release_go || gap_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      admit_shadow <= '0;
      admit_recent <= 1'b0;
    end else begin
      admit_shadow <= {admit_shadow[1:0], admit_new};
      admit_recent <= admit_shadow != '0 || admit_new;
    end
  end

  // Count extra symbol times in the output FIFO
  logic [5:0] fifo_extra;

  always_ff @(posedge clk) begin
    if (rst)
      fifo_extra <= '0;
    else
      fifo_extra <= fifo_extra + (fifo_write ? {4'd0, extra_symbols(modified)} : 6'd0)
                                - (fifo_read ? {4'd0, extra_symbols(fifo_head[71:0])} : 6'd0);
  end

  // Mirror the extra symbol times of every beat in the transmit FIFO
  // The head of that FIFO is the beat count sent less txq_level. The drain pointer follows it
  // one beat per cycle, faster than the line drains, and overcounts while it lags.
  (* ram_style = "distributed" *)
  logic [1:0] sent_extra [128];
  logic       out_move;
  logic [7:0] sent_count;
  logic [7:0] drain_count;
  // txq_level reaches the engine through a register, so it is compared with the count of
  // beats sent one cycle earlier.
  logic [7:0] sent_late;
  logic [7:0] queue_head;
  logic [8:0] txq_extra;
  logic [1:0] out_extra;
  logic [1:0] moved_extra;
  logic       drain_step;

  assign out_move   = out_full && out_ready && !rst;
  assign out_extra  = extra_symbols(out_beat);
  assign queue_head = sent_late - txq_level;
  // Step only while the head is ahead; a level that runs ahead of the late count waits.
  logic [7:0] head_lead;

  assign head_lead  = queue_head - drain_count;
  assign drain_step = head_lead != 8'd0 && !head_lead[7];

  always_ff @(posedge clk) begin
    if (out_move)
      sent_extra[sent_count[6:0]] <= out_extra;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_count  <= '0;
      sent_late   <= '0;
      drain_count <= '0;
      txq_extra   <= '0;
      moved_extra <= '0;
    end else begin
      sent_count  <= sent_count + {7'd0, out_move};
      sent_late   <= sent_count;
      moved_extra <= out_move ? out_extra : 2'd0;
      // The beat moved last cycle is not in the late level yet, so keep its extras
      if (txq_level == '0) begin
        drain_count <= sent_late;
        txq_extra   <= {7'd0, moved_extra} + (out_move ? {7'd0, out_extra} : 9'd0);
      end else begin
        txq_extra <= txq_extra + (out_move ? {7'd0, out_extra} : 9'd0)
                               - (drain_step ? {7'd0, sent_extra[drain_count[6:0]]} : 9'd0);
        if (drain_step)
          drain_count <= drain_count + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Check that the extra count stays within what 128 beats can carry
  always_ff @(posedge clk) begin
    if (!rst && txq_extra > 9'd256)
      $error("rule_engine: transmit FIFO extra count %0d exceeds 128 beats", txq_extra);
  end
`endif

  // Estimate symbol times held up in framer_rx while the input is stalled
  // The line brings at most five eighths of a column per core cycle. While the input takes a
  // beat every cycle the hidden part shrinks by at least three eighths, and it is gone once
  // framer_rx has nothing to offer. Beyond the cap the elastic level shows the rest.
  localparam logic [7:0] UPSTREAM_CAP = 8'd192;

  logic [7:0] upstream_eighths;
  logic [5:0] upstream_symbols;

  always_ff @(posedge clk) begin
    if (rst || !in_valid)
      upstream_eighths <= '0;
    else if (!in_ready)
      upstream_eighths <= upstream_eighths >= UPSTREAM_CAP - 8'd5 ? UPSTREAM_CAP : upstream_eighths + 8'd5;
    else
      upstream_eighths <= upstream_eighths > 8'd3 ? upstream_eighths - 8'd3 : 8'd0;
  end

  assign upstream_symbols = 6'((9'(upstream_eighths) + 9'd7) >> 3);

  // Add the backlog in two steps
  logic [11:0] backlog_receive;
  logic [11:0] backlog_engine;
  logic [11:0] backlog_transmit;
  logic [11:0] headroom_next;

  assign headroom_next = admit_limit > backlog ? admit_limit - backlog : 12'd0;

  assign insert_busy    = copies_queued != '0 || out_mode == MODE_COPY || settle != '0;
  assign backlog_excess = backlog > drain_floor ? backlog - drain_floor : 12'd0;
  assign insert_added   = (admit_held ? {1'b0, admit_symbols} : 8'd0) + {7'd0, release_held} +
                          {6'd0, gap_held, 1'b0};
  assign insert_sum     = {1'b0, insert_backlog} + {5'd0, insert_added};
  assign long_end       = long_active && !insert_busy && insert_backlog == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      backlog_receive  <= '0;
      backlog_engine   <= '0;
      backlog_transmit <= '0;
      backlog          <= '0;
      headroom         <= '0;
      release_fits     <= 1'b0;
      copies_queued    <= '0;
      settle           <= '0;
      insert_backlog   <= '0;
      long_active      <= 1'b0;
      long_rule        <= '0;
      long_seq         <= '0;
      long_start       <= '0;
    end else begin
      backlog_receive  <= {1'b0, lane_level} + {6'd0, upstream_symbols};
      backlog_engine   <= {7'd0, fifo_count} + {6'd0, fifo_extra} + copies_queued +
                          (out_full ? {10'd0, out_extra} + 12'd1 : 12'd0);
      backlog_transmit <= {4'd0, txq_level} + {3'd0, txq_extra};
      backlog          <= backlog_receive + backlog_engine + backlog_transmit;
      headroom         <= headroom_next;
      release_fits     <= headroom_next[11:1] != '0;

      copies_queued <= copies_queued + (admit_held ? {5'd0, admit_symbols} : 12'd0)
                       - (copy_out ? 12'd1 + {11'd0, copy_last_full} : 12'd0);

      if (dup_admit || copy_out || release_go || gap_start)
        settle <= 4'd15;
      else if (settle != '0)
        settle <= settle - 1'b1;

      // Count inserted symbol times until the backlog has drained them
      if (insert_added != '0)
        insert_backlog <= insert_sum[12] ? 12'hFFF : insert_sum[11:0];
      else if (!insert_busy && insert_backlog > backlog_excess)
        insert_backlog <= backlog_excess;

      if (long_admit_held) begin
        long_active <= 1'b1;
        long_rule   <= admit_rule;
        long_seq    <= admit_seq;
        long_start  <= admit_time;
      end else if (long_end) begin
        long_active <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Load rules and rewrite columns

  logic        reg_answer;
  logic        request_pending;
  logic        request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  logic        request_issued;
  logic        request_rule_area;
  logic        request_rule_valid;
  logic [6:0]  request_rule;
  logic [5:0]  request_register;

  logic [1:0]              load_state;
  logic [3:0]              fetch_word;
  logic                    fetch_pending;
  logic [2:0]              fetch_index;
  logic                    host_rule_read;
  logic                    fetch_read;
  logic [WORD_ADDRESS-1:0] rule_read_address;
  logic [WORD_ADDRESS-1:0] rule_write_address;
  logic                    rule_write;
  logic [31:0]             rule_read_data;
  logic [63:0]             load_value;
  logic [63:0]             load_mask;
  logic [7:0]              load_length_low;
  logic [7:0]              load_length_high;
  logic [2:0]              load_class;
  logic [31:0]             load_qual;
  logic                    walk_pending;
  logic                    walk_read;
  logic                    walk_done;
  logic                    walk_collision;
  logic [RULES-1:0]        column_bit_mask;
  logic [7:0]              column_bit;
  logic                    load_start;
  logic [6:0]              load_request;

  // Hold rule words for host readback and loading
  (* no_rw_check *)
  logic [31:0] rule_memory [WORDS];

  always_ff @(posedge clk) begin
    if (rule_write)
      rule_memory[rule_write_address] <= request_data;
    rule_read_data <= rule_memory[rule_read_address];
  end

  // Fetch words, apply, then rewrite the column
  assign fetch_read = load_state == LOAD_FETCH && !fetch_word[3] && !host_rule_read;

  logic [WORD_ADDRESS-1:0] fetch_address;
  logic [WORD_ADDRESS-1:0] request_word_address;
  logic [7:0] field;

  assign fetch_address     = WORD_ADDRESS'({load_rule, fetch_word[2:0]});
  assign rule_read_address = host_rule_read ? request_word_address : fetch_address;
  assign field             = walk_write_address[7:0];

  logic [7:0] ternary;
  logic       class_fit;
  logic       length_fit;

  // Build one column bit per table
  for (genvar f = 0; f < 8; f++) begin : g_ternary
    assign ternary[f] = ((field ^ load_value[8*f +: 8]) & load_mask[8*f +: 8]) == 8'd0;
  end

  assign class_fit  = walk_write_address[8] ?
                      ((load_class[1] && field == DLLP_ACK) || (load_class[2] && field == DLLP_NAK)) :
                      (load_class[0] && load_action != ACTION_HOLD);
  assign length_fit = walk_write_address[8] || (field >= load_length_low && field <= load_length_high);
  assign column_bit = {ternary[7:3], ternary[2] && length_fit, ternary[1], ternary[0] && class_fit};

  assign walk_read      = load_state == LOAD_WALK && !walk_done && !lookup0;
  assign walk_write     = walk_pending && !walk_collision;

  // Predict from the accepted input beat whether next cycle's lookup hits the word written then
  logic       next_lookup;
  logic [7:0] next_same;

  assign next_lookup = in_valid && in_ready && in_beat[B_START] &&
                       (in_beat[B_KIND_LO+1:B_KIND_LO] == KIND_PKT ||
                        (in_beat[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP && !in_beat[B_ABORT]));

  for (genvar f = 0; f < 8; f++) begin : g_same
    assign next_same[f] = {in_beat[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP, in_beat[8*f +: 8]} ==
                          walk_read_address;
  end

  always_ff @(posedge clk) begin
    if (rst)
      walk_collision <= 1'b0;
    else
      walk_collision <= walk_read && next_lookup && |next_same;
  end
  assign column_bit_mask = busy_mask;

  for (genvar f = 0; f < 8; f++) begin : g_column
    assign table_write_data[f] = (table_data[f] & ~column_bit_mask) |
                                 (column_bit[f] ? column_bit_mask : '0);
  end

  // Derive counter loads from the rule words, each less one and complemented for the slots
  logic [13:0] period_value;
  logic [13:0] stage_value;
  logic [1:0]  stage_phase;

  assign period_value = {6'd0, load_qual[19:12] == 8'd0 ? 8'd1 : load_qual[19:12]};
  assign stage_phase  = load_state == LOAD_APPLY ? load_phase + 2'd1 : 2'd0;

  always_comb begin
    case (stage_phase)
      2'd0:    stage_value = {2'd0, load_qual[31:20]} - 14'd1;
      2'd1:    stage_value = {2'd0, load_qual[11:0]} + period_value - 14'd2;
      default: stage_value = period_value - 14'd2;
    endcase
  end

  // Register the shared load bus, which fans out to every rule
  always_ff @(posedge clk) begin
    load_stage     <= ~stage_value;
    load_unlimited <= load_qual[31:20] == 12'hFFF;
  end

  // Walk the sequence column one number a cycle
  // A write waits a cycle when the next lookup reads the same number, because a read of a
  // word that the other port writes on the same edge is undefined for every column in it.
  logic [11:0] seq_span;
  logic [11:0] seq_offset;
  logic [12:0] seq_pointer_next;
  logic [11:0] next_seq;
  logic        seq_meets;
  logic        match_finished;

  assign seq_pointer_next = seq_pointer + {12'd0, seq_write};
  assign next_seq         = in_beat[B_KIND_LO+1:B_KIND_LO] == KIND_DLLP ?
                            {in_beat[11:8], in_beat[23:16]} : {in_beat[3:0], in_beat[15:8]};
  assign seq_meets        = next_lookup && next_seq == seq_pointer_next[11:0];
  assign seq_bit          = seq_offset <= seq_span;

  // Look up the sequence range
  rule_seq_table #(
    .COLUMNS (RULES)
  ) u_seq (
    .clk          (clk),
    .read_seq     (seq0),
    .read_data    (seq_data),
    .write_enable (seq_write),
    .write_column (load_rule),
    .write_seq    (seq_pointer[11:0]),
    .write_data   (seq_bit)
  );

  always_ff @(posedge clk) begin
    seq_span <= load_seq_high - load_seq_low;
    if (rst)
      seq_write <= 1'b0;
    else
      seq_write <= load_state == LOAD_WALK && !seq_pointer_next[12] && !seq_meets;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_state         <= LOAD_IDLE;
      busy_mask          <= '0;
      slot_load          <= '0;
      load_phase         <= '0;
      action_write       <= 1'b0;
      fetch_word         <= '0;
      fetch_pending      <= 1'b0;
      fetch_index        <= '0;
      walk_pending       <= 1'b0;
      walk_done          <= 1'b0;
      walk_read_address  <= '0;
      walk_write_address <= '0;
      load_rule          <= '0;
      match_finished     <= 1'b0;
      seq_pointer        <= '0;
      seq_offset         <= '0;
    end else begin
      slot_load     <= '0;
      action_write  <= 1'b0;
      fetch_pending <= fetch_read;
      fetch_index   <= fetch_word[2:0];

      // Latch fetched words
      if (fetch_pending) begin
        case (fetch_index)
          3'd0: load_value[31:0]  <= rule_read_data;
          3'd1: load_value[63:32] <= rule_read_data;
          3'd2: load_mask[31:0]   <= rule_read_data;
          3'd3: load_mask[63:32]  <= rule_read_data;
          3'd4: begin
            load_seq_low  <= rule_read_data[11:0];
            load_seq_high <= rule_read_data[27:16];
          end
          3'd5: begin
            load_length_low  <= rule_read_data[7:0];
            load_length_high <= rule_read_data[15:8];
            load_class       <= rule_read_data[18:16];
            load_action      <= rule_read_data[22:20];
          end
          3'd6: load_qual  <= rule_read_data;
          default: load_param <= rule_read_data;
        endcase
      end

      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_rule  <= load_request;
            busy_mask  <= RULES'(1) << load_request;
            fetch_word <= '0;
            load_state <= LOAD_FETCH;
          end
        end

        LOAD_FETCH: begin
          if (fetch_read)
            fetch_word <= fetch_word + 1'b1;
          if (fetch_word[3] && !fetch_pending) begin
            slot_load  <= busy_mask;
            load_phase <= 2'd0;
            load_state <= LOAD_APPLY;
          end
        end

        // Load flops once packets matched under the old rule have left stage 7
        LOAD_APPLY: begin
          if (load_phase != 2'd2) begin
            slot_load  <= busy_mask;
            load_phase <= load_phase + 1'b1;
          end else begin
            action_write      <= 1'b1;
            walk_read_address <= '0;
            walk_done         <= 1'b0;
            walk_pending      <= 1'b0;
            match_finished    <= 1'b0;
            seq_pointer       <= '0;
            seq_offset        <= 12'd0 - load_seq_low;
            load_state        <= LOAD_WALK;
          end
        end

        default: begin
          walk_pending <= walk_read;
          if (walk_read) begin
            walk_write_address <= walk_read_address;
            walk_read_address  <= walk_read_address + 1'b1;
            if (walk_read_address == 9'd511)
              walk_done <= 1'b1;
          end else if (walk_pending && walk_collision) begin
            walk_read_address <= walk_write_address;
            walk_done         <= 1'b0;
          end
          if (walk_write && walk_write_address == 9'd511)
            match_finished <= 1'b1;
          if (seq_write) begin
            seq_pointer <= seq_pointer_next;
            seq_offset  <= seq_offset + 1'b1;
          end

          // Clear busy in the cycle after the last range write. A lookup meets the enable two
          // cycles after it reads the tables, so the lookup made with the last write is the
          // first to see the rule, and every earlier one sees it disabled.
          if (match_finished && seq_pointer[12]) begin
            busy_mask  <= '0;
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // Force a gap in the input for a column that lookups hold up
  // A match word that every unit reads needs two cycles in a row without a lookup, which a run
  // of ACKs at line rate never leaves. After 64 cycles of a column without a write, the input
  // is held for two cycles at a unit boundary, admitted and booked like an insertion of two
  // symbol times because at full load the lost cycles stay in the backlog.
  localparam int GAP_AFTER = 64;

  logic [6:0] match_waits;
  logic [6:0] range_waits;
  logic       input_open;
  logic       input_open_next;

  assign input_open_next = (in_valid && in_ready) ? !in_beat[B_LAST] : input_open;
  assign gap_start       = (match_waits == 7'(GAP_AFTER) || range_waits == 7'(GAP_AFTER)) &&
                           gap_hold == '0 && !input_open_next && 12'd2 < headroom &&
                           !admit_recent && !dup_decide && !release_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_waits <= '0;
      range_waits <= '0;
      input_open  <= 1'b0;
      gap_hold    <= '0;
    end else begin
      input_open <= input_open_next;

      if (load_state != LOAD_WALK || walk_write || match_finished)
        match_waits <= '0;
      else if (match_waits != 7'(GAP_AFTER))
        match_waits <= match_waits + 1'b1;

      if (load_state != LOAD_WALK || seq_write || seq_pointer[12])
        range_waits <= '0;
      else if (range_waits != 7'(GAP_AFTER))
        range_waits <= range_waits + 1'b1;

      if (gap_start)
        gap_hold <= 2'd2;
      else if (gap_hold != '0)
        gap_hold <= gap_hold - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Serve the register bus

  logic [31:0] status_read_data;
  logic [31:0] counter_read_data;
  logic [31:0] status_read;
  logic [31:0] counter_read;
  logic [31:0] rule_read;
  logic [1:0]  read_source;
  logic        read_staged;
  logic [RULES-1:0] enable_next;
  logic        commit_pending;
  logic        unit_open2;
  logic [31:0] counters [COUNTERS];
  logic [COUNTERS-1:0] counter_step;
  logic        counters_clear;

  assign reg_ready          = reg_answer && !rst;
  assign request_rule_area  = !request_address[12];
  assign request_rule       = request_address[11:5];
  assign request_rule_valid = {1'b0, request_rule} < 8'(RULES);
  assign request_register   = request_address[7:2];
  assign host_rule_read     = request_pending && !request_write && request_rule_area &&
                              request_rule_valid && !request_issued;
  assign rule_write         = request_pending && request_write && request_rule_area &&
                              request_rule_valid;
  assign rule_write_address = request_word_address;
  assign request_word_address = WORD_ADDRESS'({request_rule, request_address[4:2]});
  assign load_request       = request_data[6:0];
  assign load_start         = request_pending && request_write && !request_rule_area &&
                              request_address[11:0] == 12'h004 && load_state == LOAD_IDLE &&
                              {1'b0, request_data[6:0]} < 8'(RULES) && request_data[31:7] == '0;

  logic [127:0] enable_wide;
  logic [127:0] next_wide;
  logic [127:0] next_written;

  assign enable_wide = 128'(enable_active);
  assign next_wide   = 128'(enable_next);

  // Merge one written word into the staged mask
  always_comb begin
    next_written = next_wide;
    next_written[32*request_register[1:0] +: 32] = request_data;
    next_written = next_written & RULE_MASK;
  end

  // Select the status register and the counter that a read names
  always_comb begin
    case (request_register[3:0])
      4'h0:    status_read_data = {8'd0, 8'd8, 8'(1 << HOLD_LOG2), 8'(RULES)};
      4'h1:    status_read_data = {load_state != LOAD_IDLE, 24'd0, load_rule};
      4'h2:    status_read_data = {31'd0, commit_pending};
      4'h4:    status_read_data = next_wide[31:0];
      4'h5:    status_read_data = next_wide[63:32];
      4'h6:    status_read_data = next_wide[95:64];
      4'h7:    status_read_data = next_wide[127:96];
      4'h8:    status_read_data = enable_wide[31:0];
      4'h9:    status_read_data = enable_wide[63:32];
      4'hA:    status_read_data = enable_wide[95:64];
      4'hB:    status_read_data = enable_wide[127:96];
      4'hC:    status_read_data = {20'd0, admit_limit};
      4'hD:    status_read_data = {20'd0, drain_floor};
      4'hE:    status_read_data = {4'd0, insert_backlog, 4'd0, backlog};
      4'hF:    status_read_data = {21'd0, out_mode, long_active || long_admit_held, 3'd0, hold_count};
      default: status_read_data = '0;
    endcase
  end

  assign counter_read_data = request_register[3:0] < 4'(COUNTERS) ?
                             counters[request_register[3:0]] : '0;

  // Register the read data near its sources, then choose among them
  // The read multiplexer is split in two register stages, so a read is answered a cycle
  // later than a write, which the host port's 16-cycle answer budget leaves room for.
  localparam logic [1:0] READ_ZERO    = 2'd0;
  localparam logic [1:0] READ_STATUS  = 2'd1;
  localparam logic [1:0] READ_COUNTER = 2'd2;
  localparam logic [1:0] READ_RULE    = 2'd3;

  always_ff @(posedge clk) begin
    status_read  <= status_read_data;
    counter_read <= counter_read_data;
    rule_read    <= rule_read_data;
    if (request_rule_area)
      read_source <= request_rule_valid ? READ_RULE : READ_ZERO;
    else if (request_address[11:8] != 4'h0)
      read_source <= READ_ZERO;
    else if (request_register < 6'h10)
      read_source <= READ_STATUS;
    else if (request_register < 6'h20)
      read_source <= READ_COUNTER;
    else
      read_source <= READ_ZERO;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      request_issued  <= 1'b0;
      reg_answer      <= 1'b0;
      reg_rdata       <= '0;
      read_staged     <= 1'b0;
      enable_next     <= '0;
      enable_active   <= '0;
      commit_pending  <= 1'b0;
      admit_limit     <= ADMIT_DEFAULT;
      drain_floor     <= FLOOR_DEFAULT;
      counters_clear  <= 1'b0;
    end else begin
      reg_answer     <= 1'b0;
      read_staged    <= 1'b0;
      counters_clear <= 1'b0;

      // Take a request once, since the host may hold reg_valid until it sees reg_ready
      if (!request_pending) begin
        if (reg_valid && reg_sel && !reg_answer && !read_staged) begin
          request_pending <= 1'b1;
          request_write   <= reg_write;
          request_address <= reg_addr[12:0];
          request_data    <= reg_wdata;
          request_issued  <= 1'b0;
        end
      end else if (host_rule_read) begin
        request_issued <= 1'b1;
      end else begin
        request_pending <= 1'b0;
        if (!request_write) begin
          read_staged <= 1'b1;
        end else begin
          reg_answer <= 1'b1;
          reg_rdata  <= '0;
          if (!request_rule_area && request_address[11:8] == 4'h0) begin
            case (request_register)
              6'h02: commit_pending <= 1'b1;
              6'h03: counters_clear <= 1'b1;
              6'h04, 6'h05, 6'h06, 6'h07: enable_next <= next_written[RULES-1:0];
              6'h0C: admit_limit <= request_data[11:0];
              6'h0D: drain_floor <= request_data[11:0];
              default: ;
            endcase
          end
        end
      end

      // Answer a read from its staged data
      if (read_staged) begin
        reg_answer <= 1'b1;
        case (read_source)
          READ_STATUS:  reg_rdata <= status_read;
          READ_COUNTER: reg_rdata <= counter_read;
          READ_RULE:    reg_rdata <= rule_read;
          default:      reg_rdata <= '0;
        endcase
      end

      // Commit the enable mask between two units
      if (commit_pending && !unit_open2) begin
        enable_active  <= enable_next;
        commit_pending <= 1'b0;
      end
    end
  end

  // Track units at the match stage
  always_ff @(posedge clk) begin
    if (rst)
      unit_open2 <= 1'b0;
    else if (stage_valid[2])
      unit_open2 <= !stage_beat[2][B_LAST];
  end

  // ---------------------------------------------------------------------------
  // Emit events

  localparam int EVENT_W = 8 + 12 + 32;

  logic               fired_push;
  logic               fired_write;
  logic [EVENT_W-1:0] fired_event;
  logic               fired_valid;
  logic               fired_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]         fired_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               fired_pop;
  logic [EVENT_W-1:0] fired_head;
  logic [3:0]         pending_valid;
  logic [EVENT_W-1:0] pending_event [4];
  logic [3:0]         event_new;
  logic [EVENT_W-1:0] event_data [4];
  logic [3:0]         event_drain;
  logic [2:0]         events_lost;
  logic [15:0]        release_lateness;
  logic [23:0]        release_overdue;
  logic [23:0]        long_duration;
  logic [47:0]        long_elapsed;
  logic               release_refuse_event;
  logic               event_out;

  assign ev_valid = event_out && !rst;

  assign fired_push  = start7 && hit7;
  assign fired_event = {EV_RULE_FIRED, seq7, 18'd0, class7, 1'b0, action7, 1'b0, rule7};

  assign fired_write = fired_push && !fired_full;

  rule_fifo #(
    .WIDTH      (EVENT_W),
    .DEPTH_LOG2 (4)
  ) u_fired (
    .clk          (clk),
    .rst          (rst),
    .write_enable (fired_write),
    .write_data   (fired_event),
    .read_enable  (fired_pop),
    .read_data    (fired_head),
    .not_empty    (fired_valid),
    .count        (fired_count)
  );

  assign fired_full = fired_count[4];

  assign release_overdue      = now_us - head_release;
  assign release_lateness     = |release_overdue[23:16] ? 16'hFFFF : release_overdue[15:0];
  assign long_elapsed         = timestamp - long_start;
  assign long_duration        = |long_elapsed[47:24] ? 24'hFF_FFFF : long_elapsed[23:0];
  assign release_refuse_event = out_take && release_blocked && !release_fits && !release_refused_once;

  // Report duplicate refusals and long duplicates
  assign event_new[0]  = dup_refuse || dup_long_admit;
  assign event_data[0] = dup_refuse ?
      {EV_DUP_REFUSED, unit_seq_now, 4'd0, backlog, 4'd0, dup_reason, 1'b0, rule} :
      {EV_DUP_LONG_START, unit_seq_now, 4'd0, backlog, 1'b0, dup_symbols, 1'b0, rule};

  // Report releases
  assign event_new[1]  = release_go || release_refuse_event;
  assign event_data[1] = release_go ?
      {EV_HOLD_RELEASED, head_dllp[11:8], head_dllp[23:16], release_lateness, 3'd0, head_crc_bad,
       head_merges, head_dllp[7:0]} :
      {EV_RELEASE_REFUSED, head_dllp[11:8], head_dllp[23:16], 4'd0, backlog, 8'd0, head_dllp[7:0]};

  // Report a full hold queue
  assign event_new[2]  = hold_dropped;
  assign event_data[2] = {EV_HOLD_FULL, hold_staged_seq, 23'd0, hold_staged_crc_bad,
                          hold_staged_type};

  // Report the end of a long duplicate
  assign event_new[3]  = long_end;
  assign event_data[3] = {EV_DUP_LONG_END, long_seq, long_duration, 1'b0, long_rule};

  // Register every source before arbitration
  logic [3:0]         event_held;
  logic [EVENT_W-1:0] event_stage [4];

  always_ff @(posedge clk) begin
    if (rst)
      event_held <= '0;
    else
      event_held <= event_new;
    for (int s = 0; s < 4; s++)
      event_stage[s] <= event_data[s];
  end

  always_comb begin
    event_drain = '0;
    fired_pop   = 1'b0;
    if (pending_valid[3])
      event_drain[3] = 1'b1;
    else if (pending_valid[2])
      event_drain[2] = 1'b1;
    else if (pending_valid[1])
      event_drain[1] = 1'b1;
    else if (pending_valid[0])
      event_drain[0] = 1'b1;
    else
      fired_pop = fired_valid;
  end

  always_comb begin
    events_lost = {2'd0, fired_push && fired_full};
    for (int s = 0; s < 4; s++)
      events_lost = events_lost + {2'd0, event_held[s] && pending_valid[s] && !event_drain[s]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid        <= '0;
      event_out            <= 1'b0;
      ev_code              <= '0;
      ev_seq               <= '0;
      ev_info              <= '0;
      release_refused_once <= 1'b0;
    end else begin
      event_out <= |event_drain || fired_pop;
      for (int s = 0; s < 4; s++) begin
        if (event_drain[s])
          {ev_code, ev_seq, ev_info} <= pending_event[s];
        if (event_held[s] && (!pending_valid[s] || event_drain[s])) begin
          pending_valid[s] <= 1'b1;
          pending_event[s] <= event_stage[s];
        end else if (event_drain[s]) begin
          pending_valid[s] <= 1'b0;
        end
      end
      if (fired_pop)
        {ev_code, ev_seq, ev_info} <= fired_head;

      if (release_go)
        release_refused_once <= 1'b0;
      else if (release_refuse_event)
        release_refused_once <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Count statistics

  assign counter_step[C_UNITS]           = start7;
  assign counter_step[C_FIRED]           = start7 && hit7;
  assign counter_step[C_DROPPED]         = start7 && start_action == ACTION_DROP;
  assign counter_step[C_DUPLICATED]      = dup_admit;
  assign counter_step[C_DUP_REFUSED]     = dup_refuse;
  assign counter_step[C_HELD]            = hold_stored;
  assign counter_step[C_MERGED]          = hold_merged;
  assign counter_step[C_RELEASED]        = release_go;
  assign counter_step[C_RELEASE_REFUSED] = release_refuse_event;
  assign counter_step[C_HOLD_FULL]       = hold_dropped;
  assign counter_step[C_DUP_LONG]        = dup_long_admit;
  assign counter_step[C_EVENTS_LOST]     = events_lost != '0;

  logic [COUNTERS-1:0] counter_held;

  always_ff @(posedge clk) begin
    if (rst)
      counter_held <= '0;
    else
      counter_held <= counter_step;
    for (int c = 0; c < COUNTERS; c++) begin
      if (rst || counters_clear)
        counters[c] <= '0;
      else if (counter_held[c])
        counters[c] <= counters[c] + 1'b1;
    end
  end

endmodule
