// Receive framer
module framer_rx (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic [79:0] lane_sym,
  input  logic [7:0]  lane_empty,
  output logic [7:0]  lane_read,
  input  logic [7:0]  lane_aligned,
  input  logic        lane_overflow,
  input  logic        rx_flush,
  input  logic        link_up,
  output logic        deskewed,

  output logic        rx_valid,
  input  logic        rx_ready,
  output logic [71:0] rx_beat,

  output logic        ev_valid,
  output logic [7:0]  ev_code,
  output logic [11:0] ev_seq,
  output logic [31:0] ev_info
);

  import lle_pkg::*;

  // Skew search gives up on a lone COM after this many symbols on the other lanes
  localparam int SKEW_LIMIT = 32;
  localparam int OUT_DEPTH  = 16;
  // Keep room for the beats still in flight when a column is read
  localparam int IN_FLIGHT  = 8;

  // Encode abort and framing reasons for ev_info[31:28]
  localparam logic [3:0] WHY_EDB       = 4'd1;
  localparam logic [3:0] WHY_LINK      = 4'd2;
  localparam logic [3:0] WHY_DESKEW    = 4'd3;
  localparam logic [3:0] WHY_LENGTH    = 4'd4;
  localparam logic [3:0] WHY_NO_END    = 4'd5;
  localparam logic [3:0] WHY_CONTROL   = 4'd6;
  localparam logic [3:0] WHY_UNEXPECTED= 4'd7;
  localparam logic [3:0] WHY_DLLP      = 4'd8;

  // Name the source of a framing error's fields
  localparam logic [1:0] FROM_NONE  = 2'd0;
  localparam logic [1:0] FROM_PKT   = 2'd1;
  localparam logic [1:0] FROM_START = 2'd2;
  localparam logic [1:0] FROM_DLLP  = 2'd3;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_PKT  = 2'd1;
  localparam logic [1:0] ST_SKIP = 2'd2;

  // Give each event code its own slot
  localparam int EV_SLOTS  = 7;
  localparam int SLOT_CODE   = 0;
  localparam int SLOT_CRC    = 1;
  localparam int SLOT_DLLP_CRC   = 2;
  localparam int SLOT_ABORT  = 3;
  localparam int SLOT_FRAME  = 4;
  localparam int SLOT_DESKEW = 5;
  localparam int SLOT_OVERRUN   = 6;

  function automatic logic [71:0] make_beat(input logic [63:0] data, input logic start,
                                            input logic last, input logic [1:0] kind,
                                            input logic half, input logic codeerr,
                                            input logic abort);
    return {abort, codeerr, 1'b0, half, kind, last, start, data};
  endfunction

  // Read and deskew the lanes

  logic [7:0] head_com;
  logic       all_present, all_aligned, found, out_room, col_read, lose_deskew;
  logic [7:0] search_pop, search_read;
  logic [5:0] skew_count;
  logic       waiting, moving;

  always_comb begin
    for (int i = 0; i < 8; i++)
      head_com[i] = !lane_sym[10*i+9] && lane_sym[10*i+8] && lane_sym[10*i +: 8] == K_COM;
  end

  assign all_present = (lane_empty == 8'h00);

  // Register the alignment, a quasi-static level that comes through synchronizers anyway
  always_ff @(posedge core_clk) begin
    if (core_rst) all_aligned <= 1'b0;
    else          all_aligned <= (lane_aligned == 8'hFF);
  end
  assign found       = all_present && (head_com == 8'hFF);

  // Pop every lane up to its COM, then hold it there until all eight show COM
  // A lane at COM stops by itself, so the all-COM test is needed only at the
  // skew limit, which keeps it off the common read path.
  always_comb begin
    search_pop = ~lane_empty & ~head_com;
    if (skew_count == 6'(SKEW_LIMIT - 1)) search_pop = ~lane_empty;
    search_read = ~lane_empty & (~head_com | {8{skew_count == 6'(SKEW_LIMIT - 1) && !found}});
  end

  assign waiting  = |(head_com & ~lane_empty);
  assign moving   = |(search_pop & ~head_com);
  assign col_read = deskewed && all_present && out_room && !rx_flush;

  always_comb begin
    if (rx_flush)                   lane_read = 8'h00;
    else if (deskewed)              lane_read = {8{col_read}};
    else if (all_aligned)           lane_read = search_read;
    else                            lane_read = 8'h00;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_flush || deskewed || !all_aligned) skew_count <= '0;
    else if (skew_count == 6'(SKEW_LIMIT - 1))           skew_count <= '0;
    else if (waiting && moving)                          skew_count <= skew_count + 6'd1;
    else if (!waiting)                                   skew_count <= '0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || rx_flush || lose_deskew) deskewed <= 1'b0;
    else if (!deskewed && all_aligned && found) deskewed <= 1'b1;
  end

  // Classify the column as it is read
  // The symbol kinds, the start symbol's stop and the header fields depend on
  // the column alone, so they are registered with it and the parser starts
  // from flip-flops. They load in every cycle and count only with col_valid,
  // which keeps col_read off some two hundred enables. The COM mask alone is
  // held, since a deskew loss reports the last column read.
  logic [7:0]  read_ctl, read_err, read_com, read_skp, read_end, read_edb, read_idl, read_start_stop;
  logic [7:0]  read_before_start;
  logic [2:0]  read_start_lane;
  logic [63:0] read_bytes, read_start_bytes;
  logic [7:0]  read_len, read_limit_at;
  logic        read_len_ok;
  logic [9:0]  read_limit;

  always_comb begin
    logic clear;
    for (int i = 0; i < 8; i++) begin
      read_err[i] = lane_sym[10*i+9];
      read_ctl[i] = lane_sym[10*i+8] && !lane_sym[10*i+9];
      read_bytes[8*i +: 8] = lane_sym[10*i +: 8];
      read_com[i] = read_ctl[i] && lane_sym[10*i +: 8] == K_COM;
      read_skp[i] = read_ctl[i] && lane_sym[10*i +: 8] == K_SKP;
      read_end[i] = read_ctl[i] && lane_sym[10*i +: 8] == K_END;
      read_edb[i] = read_ctl[i] && lane_sym[10*i +: 8] == K_EDB;
      read_idl[i] = read_ctl[i] && lane_sym[10*i +: 8] == K_IDL;
    end

    // Find a control symbol behind a start symbol
    read_start_stop = {read_ctl[7:1], 1'b0};
    read_start_lane = 3'd0;
    for (int j = 7; j >= 1; j--)
      if (read_start_stop[j]) read_start_lane = 3'(j);
    clear = 1'b1;
    for (int j = 0; j < 8; j++) begin
      clear = clear && !read_start_stop[j];
      read_before_start[j] = clear;
    end
    read_start_bytes = '0;
    for (int j = 1; j < 8; j++)
      if (read_before_start[j]) read_start_bytes[8*(j-1) +: 8] = read_bytes[8*j +: 8];

    read_len    = read_bytes[31:24];
    read_len_ok = (read_len >= 8'd3) && (read_len <= 8'd128);
    read_limit  = (read_len_ok ? {read_len, 2'b00} : 10'd512) - 10'd7;
    read_limit_at = (read_limit[9:3] == 7'd0) ? 8'd1 << read_limit[2:0] : 8'd0;
  end

  // Register the column
  logic        col_valid;
  logic [79:0] col;
  logic [7:0]  lane_err, lane_ctl, is_com, is_end, is_edb;
  logic        is_stp, is_sdp;
  logic [63:0] col_bytes;
  logic        col_com, col_skp, col_idle, com_split, recognized;
  logic [7:0]  start_stop, before_start;
  logic [2:0]  start_lane;
  logic [63:0] start_bytes;
  logic [7:0]  header_len, start_limit_at;
  logic        header_len_ok;
  logic [9:0]  start_to_limit;
  logic [11:0] header_seq, dllp_seq;
  logic        dllp_clean, dllp_good;

  always_ff @(posedge core_clk) begin
    if (core_rst) col_valid <= 1'b0;
    else          col_valid <= col_read && !lose_deskew;
    if (col_read) is_com <= read_com;
    col             <= lane_sym;
    is_end          <= read_end;
    is_edb          <= read_edb;
    is_stp          <= read_ctl[0] && read_bytes[7:0] == K_STP;
    is_sdp          <= read_ctl[0] && read_bytes[7:0] == K_SDP;
    col_com         <= (&(read_com | read_err)) && (|read_com);
    col_skp         <= (&(read_skp | read_err)) && (|read_skp);
    col_idle        <= &(read_idl | read_err);
    com_split       <= (|read_com) && !(&(read_com | read_err));
    recognized      <= ((&(read_com | read_err)) && (|read_com)) || &(read_idl | read_err) ||
                       (read_ctl[0] && (read_bytes[7:0] == K_STP || read_bytes[7:0] == K_SDP));
    start_stop      <= read_start_stop;
    start_lane      <= read_start_lane;
    before_start    <= read_before_start;
    start_bytes     <= read_start_bytes;
    header_len      <= read_len;
    header_len_ok   <= read_len_ok;
    start_to_limit  <= read_limit;
    start_limit_at  <= read_limit_at;
    header_seq      <= {read_bytes[11:8], read_bytes[23:16]};
    dllp_seq        <= {read_bytes[19:16], read_bytes[31:24]};
    dllp_clean      <= !(|read_ctl[6:1]);
    dllp_good       <= !(|read_ctl[6:1]) && read_end[7];
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_err[i] = col[10*i+9];
      lane_ctl[i] = col[10*i+8] && !col[10*i+9];
      col_bytes[8*i +: 8] = col[10*i +: 8];
    end
  end

  // Hold the parser state
  logic [1:0]  state;
  logic        hunting;
  logic [55:0] carry;
  logic [9:0]  pos;
  logic [9:0]  to_limit;
  logic [7:0]  limit_at;
  logic        len_ok;
  logic        first;
  logic [11:0] pkt_seq;
  logic [7:0]  pkt_len;
  logic [7:0]  unit_err;
  logic [2:0]  skp_count;
  logic        deferred_valid;
  logic [71:0] deferred_beat;
  logic [11:0] deferred_seq;

  // Pass beats to the CRC stage
  logic        parse_valid;
  logic [71:0] parse_beat;
  logic [11:0] parse_seq;

  // Compute the next state, beats and events
  logic [1:0]  next_state;
  logic        next_hunting, next_len_ok, next_first;
  logic [55:0] next_carry;
  logic [9:0]  next_pos, next_to_limit;
  logic [7:0]  next_limit_at;
  logic [11:0] next_pkt_seq;
  logic [7:0]  next_pkt_len, next_unit_err;
  logic [2:0]  next_skp_count;

  logic [1:0]  close_count;
  logic [71:0] close0, close1;
  logic        idle_pass, idle_valid;
  logic [71:0] idle_beat;
  logic [11:0] idle_seq;

  logic        req_code, req_frame, req_abort, req_deskew, req_abort_dllp;
  logic [1:0]  req_code_kind, req_frame_from;
  logic [31:0] req_deskew_info;

  // Find where a packet stops: first control symbol or the length limit
  // limit_at marks the lane of the length limit when it falls in this column.
  // It is kept with to_limit so that the stop needs no compare.
  logic [7:0] stop_at, first_stop;
  logic       any_stop;
  logic [2:0] stop_lane;
  logic       good_end, stop_end, stop_edb, stop_ctl;
  logic [7:0] before_stop, through_stop;
  logic [63:0] tail_bytes;

  // Mark the lanes ahead of the stop with a prefix OR, to keep carry chains out
  always_comb begin
    logic clear;
    stop_at  = lane_ctl | limit_at;
    any_stop = |stop_at;
    clear = 1'b1;
    for (int j = 0; j < 8; j++) begin
      before_stop[j] = clear;
      clear = clear && !stop_at[j];
    end
    first_stop = stop_at & before_stop;
    stop_lane = 3'd0;
    for (int j = 7; j >= 0; j--)
      if (stop_at[j]) stop_lane = 3'(j);
    stop_end = |(first_stop & is_end);
    stop_edb = |(first_stop & is_edb);
    stop_ctl = |(first_stop & lane_ctl);
    good_end = len_ok && |(first_stop & limit_at & is_end);
    through_stop = before_stop;
    tail_bytes = '0;
    for (int j = 1; j < 8; j++)
      if (before_stop[j] && !stop_at[j]) tail_bytes[8*(j-1) +: 8] = col_bytes[8*j +: 8];
  end

  logic loss;
  logic [3:0] loss_why;

  always_comb begin
    lose_deskew = deskewed && (!all_aligned || (col_valid && com_split));
    loss = rx_flush || lose_deskew || !link_up;
    loss_why = !link_up ? WHY_LINK : WHY_DESKEW;
  end

  always_comb begin
    next_state     = state;
    next_hunting   = hunting;
    next_carry     = carry;
    next_pos       = pos;
    next_to_limit  = to_limit;
    next_limit_at  = limit_at;
    next_len_ok    = len_ok;
    next_first     = first;
    next_pkt_seq   = pkt_seq;
    next_pkt_len   = pkt_len;
    next_unit_err  = unit_err;
    next_skp_count = skp_count;

    close_count = 2'd0;
    close0 = '0;
    close1 = '0;
    idle_pass = 1'b0;
    idle_valid = 1'b0;
    idle_beat = '0;
    idle_seq = '0;

    req_code = 1'b0;   req_code_kind = KIND_PKT;
    req_frame = 1'b0;  req_frame_from = FROM_NONE;
    req_abort = 1'b0;  req_abort_dllp = 1'b0;
    req_deskew = 1'b0;
    req_deskew_info = {24'd0, is_com};

    if (lose_deskew) req_deskew = 1'b1;

    if (loss) begin
      // Close an open packet with what has arrived
      if (state == ST_PKT) begin
        close_count = 2'd1;
        close0 = make_beat({8'h00, carry}, first, 1'b1, KIND_PKT, 1'b0, |unit_err, 1'b1);
        req_abort = 1'b1;
        if (|unit_err) req_code = 1'b1;
      end
      next_state = ST_IDLE;
      next_hunting = 1'b1;
    end else if (col_valid) begin
      case (state)
        ST_PKT: begin
          if (!any_stop) begin
            close_count = 2'd1;
            close0 = make_beat({col_bytes[7:0], carry}, first, 1'b0, KIND_PKT, 1'b0, 1'b0, 1'b0);
            next_carry = col_bytes[63:8];
            next_pos = pos + 10'd8;
            next_to_limit = to_limit - 10'd8;
            next_limit_at = (to_limit[9:3] == 7'd1) ? 8'd1 << to_limit[2:0] : 8'd0;
            next_first = 1'b0;
            next_unit_err = unit_err | lane_err;
          end else begin
            next_unit_err = unit_err | (lane_err & through_stop);
            if (first_stop[0]) begin
              close_count = 2'd1;
              close0 = make_beat({8'h00, carry}, first, 1'b1, KIND_PKT, 1'b0, |next_unit_err, 1'b1);
            end else if (first_stop[1]) begin
              close_count = 2'd1;
              close0 = make_beat({col_bytes[7:0], carry}, first, 1'b1, KIND_PKT, 1'b0,
                               |next_unit_err, !good_end);
            end else begin
              close_count = 2'd2;
              close0 = make_beat({col_bytes[7:0], carry}, first, 1'b0, KIND_PKT, 1'b0, 1'b0, 1'b0);
              close1 = make_beat(tail_bytes, 1'b0, 1'b1, KIND_PKT, |first_stop[5:0],
                               |next_unit_err, !good_end);
            end

            if (!good_end && stop_edb) begin
              req_abort = 1'b1;
            end else if (!good_end) begin
              req_frame = 1'b1;
              req_frame_from = FROM_PKT;
            end
            if (|next_unit_err) req_code = 1'b1;

            next_state = ST_IDLE;
            next_hunting = !good_end && !stop_edb;
            // A start symbol on lane 0 begins the next unit in this column
            if (first_stop[0] && recognized) idle_pass = 1'b1;
          end
        end

        ST_SKIP: begin
          if (col_skp) begin
            if (skp_count != 3'd6) next_skp_count = skp_count + 3'd1;
            next_unit_err = unit_err | lane_err;
          end else begin
            close_count = 2'd1;
            close0 = make_beat({56'd0, 5'd0, (skp_count == 3'd6) ? 3'd7 : skp_count}, 1'b1, 1'b1,
                             KIND_MARKER, 1'b0, |unit_err, 1'b0);
            if (|unit_err) begin
              req_code = 1'b1;
              req_code_kind = KIND_MARKER;
            end
            next_state = ST_IDLE;
            idle_pass = 1'b1;
          end
        end

        default: idle_pass = 1'b1;
      endcase

      // Parse a column between units
      if (idle_pass) begin
        next_state = ST_IDLE;
        if (col_com) begin
          next_state = ST_SKIP;
          next_skp_count = 3'd0;
          next_unit_err = lane_err;
          next_hunting = 1'b0;
        end else if (is_stp) begin
          next_hunting = 1'b0;
          if (|start_stop) begin
            idle_valid = 1'b1;
            idle_beat = make_beat(start_bytes, 1'b1, 1'b1, KIND_PKT, start_lane <= 3'd5,
                                  |(lane_err & before_start), 1'b1);
            idle_seq = header_seq;
            if (!req_frame) begin
              req_frame = 1'b1;
              req_frame_from = FROM_START;
            end
            next_hunting = 1'b1;
          end else begin
            next_state = ST_PKT;
            next_carry = col_bytes[63:8];
            next_pos = 10'd7;
            next_to_limit = start_to_limit;
            next_limit_at = start_limit_at;
            next_len_ok = header_len_ok;
            next_first = 1'b1;
            next_pkt_seq = header_seq;
            next_pkt_len = header_len;
            next_unit_err = lane_err;
          end
        end else if (is_sdp) begin
          idle_valid = 1'b1;
          idle_beat = make_beat({16'd0, col_bytes[55:8]}, 1'b1, 1'b1, KIND_DLLP, 1'b0,
                                |lane_err, !dllp_good);
          idle_seq = dllp_seq;
          next_hunting = !dllp_good && !(dllp_clean && is_edb[7]);
          if (!dllp_good && dllp_clean && is_edb[7]) begin
            if (!req_abort) begin
              req_abort = 1'b1;
              req_abort_dllp = 1'b1;
            end
          end else if (!dllp_good && !req_frame) begin
            req_frame = 1'b1;
            req_frame_from = FROM_DLLP;
          end
          if (|lane_err && !req_code) begin
            req_code = 1'b1;
            req_code_kind = KIND_DLLP;
          end
        end else if (col_idle) begin
          next_hunting = 1'b0;
          if (|lane_err && !req_code) begin
            req_code = 1'b1;
            req_code_kind = 2'd3;
          end
        end else begin
          if (!hunting && !req_frame) req_frame = 1'b1;
          if (|lane_err && !req_code && !hunting) begin
            req_code = 1'b1;
            req_code_kind = 2'd3;
          end
          next_hunting = 1'b1;
        end
      end
    end
  end

  // Hand out at most one beat a cycle; a second beat of the same column waits one cycle
  logic [1:0]  new_count;
  logic [71:0] new0, new1;
  logic [11:0] new0_seq, new1_seq;

  always_comb begin
    new_count = close_count + {1'b0, idle_valid};
    new0 = (close_count != 2'd0) ? close0 : idle_beat;
    new0_seq = (close_count != 2'd0) ? pkt_seq : idle_seq;
    new1 = (close_count == 2'd2) ? close1 : idle_beat;
    new1_seq = (close_count == 2'd2) ? pkt_seq : idle_seq;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= ST_IDLE;
      hunting <= 1'b1;
      first <= 1'b0;
      len_ok <= 1'b0;
      unit_err <= '0;
      skp_count <= '0;
      deferred_valid <= 1'b0;
      parse_valid <= 1'b0;
    end else begin
      state <= next_state;
      hunting <= next_hunting;
      first <= next_first;
      len_ok <= next_len_ok;
      unit_err <= next_unit_err;
      skp_count <= next_skp_count;
      if (deferred_valid) begin
        parse_valid <= 1'b1;
        deferred_valid <= (new_count != 2'd0);
      end else begin
        parse_valid <= (new_count != 2'd0);
        deferred_valid <= (new_count == 2'd2);
      end
    end
    carry <= next_carry;
    pos <= next_pos;
    to_limit <= next_to_limit;
    limit_at <= next_limit_at;
    pkt_seq <= next_pkt_seq;
    pkt_len <= next_pkt_len;
    if (deferred_valid) begin
      parse_beat <= deferred_beat;
      parse_seq <= deferred_seq;
    end else begin
      parse_beat <= new0;
      parse_seq <= new0_seq;
    end
    // A column that gives two beats leaves the parser idle, and an idle column
    // gives at most one, so the parser is idle whenever a beat waits. new0 and
    // new1 are then the same beat, and the deferred beat needs no select.
    deferred_beat <= new1;
    deferred_seq <= new1_seq;
  end

`ifndef SYNTHESIS
  // Check that the parser is idle while a beat waits
  always_ff @(posedge core_clk) begin
    if (!core_rst && deferred_valid && state != ST_IDLE)
      $error("framer_rx: a beat waits while the parser is not idle");
  end
`endif

  // Check the CRCs

  logic [31:0] crc_state, crc_base, crc_next;
  logic [15:0] crc16_next;
  logic        parse_pkt, parse_dllp, parse_last, parse_half, parse_abort;

  assign parse_pkt   = parse_beat[B_KIND_LO +: 2] == KIND_PKT;
  assign parse_dllp  = parse_beat[B_KIND_LO +: 2] == KIND_DLLP;
  assign parse_last  = parse_beat[B_LAST];
  assign parse_half  = parse_beat[B_HALF];
  assign parse_abort = parse_beat[B_ABORT];
  assign crc_base = parse_beat[B_START] ? 32'hFFFF_FFFF : crc_state;

  crc32_d64 u_crc32 (
    .crc_in  (crc_base),
    .data    (parse_beat[63:0]),
    .half    (parse_last),
    .crc_out (crc_next)
  );

  crc16_d32 u_crc16 (
    .crc_in  (16'hFFFF),
    .data    (parse_beat[31:0]),
    .crc_out (crc16_next)
  );

  // Replace the received CRC by the syndrome
  logic        check_valid;
  logic [71:0] check_beat;
  logic [11:0] check_seq;
  logic [1:0]  check_field;   // 0 none, 1 packet low word, 2 packet high word, 3 DLLP

  always_ff @(posedge core_clk) begin
    if (core_rst) check_valid <= 1'b0;
    else          check_valid <= parse_valid;
    if (parse_valid && parse_pkt && !parse_last) crc_state <= crc_next;
    check_beat <= parse_beat;
    check_seq <= parse_seq;
    check_field <= 2'd0;
    if (parse_pkt && parse_last && !parse_abort) begin
      if (parse_half) begin
        check_beat[31:0] <= parse_beat[31:0] ^ ~crc_base;
        check_field <= 2'd1;
      end else begin
        check_beat[63:32] <= parse_beat[63:32] ^ ~crc_next;
        check_field <= 2'd2;
      end
    end else if (parse_dllp && !parse_abort) begin
      check_beat[47:32] <= parse_beat[47:32] ^ ~crc16_next;
      check_field <= 2'd3;
    end
  end

  // Flag a non-zero syndrome
  logic        syndrome_bad;
  logic [71:0] checked_beat;
  logic [31:0] syndrome;

  always_comb begin
    case (check_field)
      2'd1:    syndrome = check_beat[31:0];
      2'd2:    syndrome = check_beat[63:32];
      2'd3:    syndrome = {16'd0, check_beat[47:32]};
      default: syndrome = '0;
    endcase
    syndrome_bad = (syndrome != 32'd0);
    checked_beat = check_beat;
    checked_beat[B_CRCBAD] = syndrome_bad;
  end

  // Queue beats for the core

  logic [71:0] out_mem [OUT_DEPTH];
  logic [3:0]  out_wr, out_rd;
  logic [4:0]  out_count;
  logic        out_pop;

  assign out_pop  = rx_valid && rx_ready;
  assign rx_valid = (out_count != 5'd0);
  assign rx_beat  = out_mem[out_rd];
  assign out_room = (out_count <= 5'(OUT_DEPTH - IN_FLIGHT));

  always_ff @(posedge core_clk) begin
    if (check_valid) out_mem[out_wr] <= checked_beat;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_wr <= '0;
      out_rd <= '0;
      out_count <= '0;
    end else begin
      if (check_valid) out_wr <= out_wr + 4'd1;
      if (out_pop) out_rd <= out_rd + 4'd1;
      out_count <= out_count + {4'd0, check_valid} - {4'd0, out_pop};
    end
  end

  // Report events

  // Register the parser's requests to keep the slot logic off the parse path
  // The parse decides only the request bits and a small source select. The
  // candidate fields load in every cycle beside them and the fields are formed
  // after the register, so the wide parse drives nine flip-flops in place of
  // the field muxes.
  logic        staged_code, staged_frame, staged_abort, staged_deskew, staged_abort_dllp;
  logic [1:0]  staged_code_kind, staged_frame_from;
  logic [31:0] staged_deskew_info;
  logic [11:0] staged_pkt_seq, staged_header_seq, staged_dllp_seq;
  logic [7:0]  staged_pkt_len, staged_header_len, staged_unit_err, staged_lane_err;
  logic [9:0]  staged_stop_pos;
  logic [2:0]  staged_start_lane;
  logic [3:0]  staged_pkt_why, staged_abort_why;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      staged_code <= 1'b0;
      staged_frame <= 1'b0;
      staged_abort <= 1'b0;
      staged_deskew <= 1'b0;
    end else begin
      staged_code <= req_code;
      staged_frame <= req_frame;
      staged_abort <= req_abort;
      staged_deskew <= req_deskew;
    end
    staged_code_kind <= req_code_kind;
    staged_frame_from <= req_frame_from;
    staged_abort_dllp <= req_abort_dllp;
    staged_deskew_info <= req_deskew_info;
  end

  // Load the candidate fields
  // A loss reports the position of the open packet, a stop the position of its
  // stop lane. The error mask of a packet adds the lanes up to the stop.
  always_ff @(posedge core_clk) begin
    staged_pkt_seq    <= pkt_seq;
    staged_header_seq <= header_seq;
    staged_dllp_seq   <= dllp_seq;
    staged_pkt_len    <= pkt_len;
    staged_header_len <= header_len;
    staged_stop_pos   <= pos + 10'(loss ? 3'd0 : stop_lane);
    staged_start_lane <= start_lane - 3'd1;
    staged_pkt_why    <= stop_end ? WHY_LENGTH : stop_ctl ? WHY_CONTROL : WHY_NO_END;
    staged_abort_why  <= loss ? loss_why : WHY_EDB;
    staged_unit_err   <= unit_err | (lane_err & through_stop & {8{state == ST_PKT && !loss}});
    staged_lane_err   <= lane_err;
  end

  // Form the fields of each request
  logic [11:0] code_seq, frame_seq, abort_seq;
  logic [31:0] code_info, frame_info, abort_info;
  logic [3:0]  frame_why;
  logic [7:0]  frame_len;
  logic [9:0]  frame_pos;

  always_comb begin
    case (staged_code_kind)
      KIND_PKT:  code_seq = staged_pkt_seq;
      KIND_DLLP: code_seq = staged_dllp_seq;
      default:   code_seq = '0;
    endcase
    code_info = {22'd0, staged_code_kind, staged_code_kind[0] ? staged_lane_err : staged_unit_err};

    case (staged_frame_from)
      FROM_PKT: begin
        frame_seq = staged_pkt_seq;
        frame_why = staged_pkt_why;
        frame_len = staged_pkt_len;
        frame_pos = staged_stop_pos;
      end
      FROM_START: begin
        frame_seq = staged_header_seq;
        frame_why = WHY_CONTROL;
        frame_len = staged_header_len;
        frame_pos = {7'd0, staged_start_lane};
      end
      FROM_DLLP: begin
        frame_seq = staged_dllp_seq;
        frame_why = WHY_DLLP;
        frame_len = '0;
        frame_pos = '0;
      end
      default: begin
        frame_seq = '0;
        frame_why = WHY_UNEXPECTED;
        frame_len = '0;
        frame_pos = '0;
      end
    endcase
    frame_info = {frame_why, 4'd0, frame_len, 6'd0, frame_pos};

    abort_seq  = staged_abort_dllp ? staged_dllp_seq : staged_pkt_seq;
    abort_info = {staged_abort_why, 18'd0, staged_abort_dllp ? 10'd6 : staged_stop_pos};
  end

  logic [EV_SLOTS-1:0] ev_req, ev_pending, ev_grant;
  logic [11:0]         req_seq  [EV_SLOTS];
  logic [31:0]         req_info [EV_SLOTS];
  logic [11:0]         pending_seq [EV_SLOTS];
  logic [31:0]         pending_info[EV_SLOTS];
  logic [7:0]          slot_code[EV_SLOTS];

  always_comb begin
    ev_req = '0;
    ev_req[SLOT_CODE]   = staged_code;
    ev_req[SLOT_CRC]    = check_valid && syndrome_bad && check_field != 2'd3;
    ev_req[SLOT_DLLP_CRC]   = check_valid && syndrome_bad && check_field == 2'd3;
    ev_req[SLOT_ABORT]  = staged_abort;
    ev_req[SLOT_FRAME]  = staged_frame;
    ev_req[SLOT_DESKEW] = staged_deskew;
    ev_req[SLOT_OVERRUN]   = lane_overflow;

    req_seq[SLOT_CODE]    = code_seq;            req_info[SLOT_CODE]   = code_info;
    req_seq[SLOT_CRC]     = check_seq;           req_info[SLOT_CRC]    = syndrome;
    req_seq[SLOT_DLLP_CRC]    = check_seq;           req_info[SLOT_DLLP_CRC]   = {check_beat[7:0], 8'd0, syndrome[15:0]};
    req_seq[SLOT_ABORT]   = abort_seq;           req_info[SLOT_ABORT]  = abort_info;
    req_seq[SLOT_FRAME]   = frame_seq;           req_info[SLOT_FRAME]  = frame_info;
    req_seq[SLOT_DESKEW]  = '0;              req_info[SLOT_DESKEW] = staged_deskew_info;
    req_seq[SLOT_OVERRUN]    = '0;              req_info[SLOT_OVERRUN]   = '0;

    slot_code[SLOT_CODE]   = EV_CODE_ERROR;
    slot_code[SLOT_CRC]    = EV_CRC_ERROR;
    slot_code[SLOT_DLLP_CRC]   = EV_DLLP_CRC_ERROR;
    slot_code[SLOT_ABORT]  = EV_ABORTED;
    slot_code[SLOT_FRAME]  = EV_FRAMING_ERROR;
    slot_code[SLOT_DESKEW] = EV_DESKEW_LOST;
    slot_code[SLOT_OVERRUN]   = EV_ELASTIC_OVERRUN;

    // Grant the lowest pending slot
    ev_grant = ev_pending & (~ev_pending + 1'b1);
  end

  // Hold each request until its slot is granted; a request to a busy slot is merged into it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_pending <= '0;
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= |ev_pending;
      for (int s = 0; s < EV_SLOTS; s++) begin
        if (ev_req[s] && (!ev_pending[s] || ev_grant[s])) ev_pending[s] <= 1'b1;
        else if (ev_grant[s])                          ev_pending[s] <= 1'b0;
      end
    end
    for (int s = 0; s < EV_SLOTS; s++) begin
      if (ev_req[s] && (!ev_pending[s] || ev_grant[s])) begin
        pending_seq[s]  <= req_seq[s];
        pending_info[s] <= req_info[s];
      end
      if (ev_grant[s]) begin
        ev_code <= slot_code[s];
        ev_seq  <= pending_seq[s];
        ev_info <= pending_info[s];
      end
    end
  end

endmodule
