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
  // Beats that may still reach the output FIFO after a column is read
  localparam int IN_FLIGHT  = 8;

  // Abort and framing reasons in ev_info[31:28]
  localparam logic [3:0] WHY_EDB       = 4'd1;
  localparam logic [3:0] WHY_LINK      = 4'd2;
  localparam logic [3:0] WHY_DESKEW    = 4'd3;
  localparam logic [3:0] WHY_LENGTH    = 4'd4;
  localparam logic [3:0] WHY_NO_END    = 4'd5;
  localparam logic [3:0] WHY_CONTROL   = 4'd6;
  localparam logic [3:0] WHY_UNEXPECTED= 4'd7;
  localparam logic [3:0] WHY_DLLP      = 4'd8;

  localparam logic [1:0] ST_IDLE = 2'd0;
  localparam logic [1:0] ST_PKT  = 2'd1;
  localparam logic [1:0] ST_SKIP = 2'd2;

  // Event slots, one per code
  localparam int EV_SLOTS  = 7;
  localparam int SL_CODE   = 0;
  localparam int SL_CRC    = 1;
  localparam int SL_DCRC   = 2;
  localparam int SL_ABORT  = 3;
  localparam int SL_FRAME  = 4;
  localparam int SL_DESKEW = 5;
  localparam int SL_OVER   = 6;

  function automatic logic [71:0] make_beat(input logic [63:0] data, input logic start,
                                            input logic last, input logic [1:0] kind,
                                            input logic half, input logic codeerr,
                                            input logic abort);
    return {abort, codeerr, 1'b0, half, kind, last, start, data};
  endfunction

  // ---------------------------------------------------------------- read and deskew

  logic [7:0] head_com;
  logic       all_present, all_aligned, found, out_room, col_read, lose_deskew;
  logic [7:0] search_pop;
  logic [5:0] skew_count;
  logic       waiting, moving;

  always_comb begin
    for (int i = 0; i < 8; i++)
      head_com[i] = !lane_sym[10*i+9] && lane_sym[10*i+8] && lane_sym[10*i +: 8] == K_COM;
  end

  assign all_present = (lane_empty == 8'h00);
  assign all_aligned = (lane_aligned == 8'hFF);
  assign found       = all_present && (head_com == 8'hFF);

  // Pop every lane up to its COM, then hold it there until all eight show COM
  always_comb begin
    search_pop = ~lane_empty & ~head_com;
    if (skew_count == 6'(SKEW_LIMIT - 1)) search_pop = ~lane_empty;
  end

  assign waiting  = |(head_com & ~lane_empty);
  assign moving   = |(search_pop & ~head_com);
  assign col_read = deskewed && all_present && out_room && !rx_flush;

  always_comb begin
    if (rx_flush)                   lane_read = 8'h00;
    else if (deskewed)              lane_read = {8{col_read}};
    else if (all_aligned && !found) lane_read = search_pop;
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

  // Register the column
  logic        col_valid;
  logic [79:0] col;

  always_ff @(posedge core_clk) begin
    if (core_rst) col_valid <= 1'b0;
    else          col_valid <= col_read && !lose_deskew;
    if (col_read) col <= lane_sym;
  end

  // ---------------------------------------------------------------- column parse

  logic [7:0]  l_err, l_ctl, is_com, is_skp, is_end, is_edb, is_idl;
  logic        is_stp, is_sdp;
  logic [63:0] col_bytes;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      l_err[i] = col[10*i+9];
      l_ctl[i] = col[10*i+8] && !col[10*i+9];
      col_bytes[8*i +: 8] = col[10*i +: 8];
      is_com[i] = l_ctl[i] && col[10*i +: 8] == K_COM;
      is_skp[i] = l_ctl[i] && col[10*i +: 8] == K_SKP;
      is_end[i] = l_ctl[i] && col[10*i +: 8] == K_END;
      is_edb[i] = l_ctl[i] && col[10*i +: 8] == K_EDB;
      is_idl[i] = l_ctl[i] && col[10*i +: 8] == K_IDL;
    end
  end

  logic col_com, col_skp, col_idle, com_split, recognized;

  assign is_stp = l_ctl[0] && col[7:0] == K_STP;
  assign is_sdp = l_ctl[0] && col[7:0] == K_SDP;

  assign col_com    = (&(is_com | l_err)) && (|is_com);
  assign col_skp    = (&(is_skp | l_err)) && (|is_skp);
  assign col_idle   = &(is_idl | l_err);
  assign com_split  = (|is_com) && !(&(is_com | l_err));
  assign recognized = col_com || is_stp || is_sdp || col_idle;

  // Parser state
  logic [1:0]  state;
  logic        hunting;
  logic [55:0] carry;
  logic [9:0]  pos;
  logic [9:0]  to_limit;
  logic        len_ok;
  logic        first;
  logic [11:0] pkt_seq;
  logic [7:0]  pkt_len;
  logic [7:0]  unit_err;
  logic [2:0]  skp_count;
  logic        deferred_valid;
  logic [71:0] deferred_beat;
  logic [11:0] deferred_seq;

  // Parser outputs
  logic        p_valid;
  logic [71:0] p_beat;
  logic [11:0] p_seq;

  // Next state and the beats and events of this column
  logic [1:0]  n_state;
  logic        n_hunting, n_len_ok, n_first;
  logic [55:0] n_carry;
  logic [9:0]  n_pos, n_to_limit;
  logic [11:0] n_pkt_seq;
  logic [7:0]  n_pkt_len, n_unit_err;
  logic [2:0]  n_skp_count;

  logic [1:0]  pre_count;
  logic [71:0] pre0, pre1;
  logic        idle_pass, idle_valid;
  logic [71:0] idle_beat;
  logic [11:0] idle_seq;

  logic        req_code, req_frame, req_abort, req_deskew;
  logic [11:0] req_code_seq, req_frame_seq, req_abort_seq;
  logic [31:0] req_code_info, req_frame_info, req_abort_info, req_deskew_info;

  // Stop lane inside a packet column: first control symbol or the length limit
  logic [7:0] stop_at;
  logic       any_stop;
  logic [2:0] stop_lane;
  logic       limit_here;
  logic       good_end;
  logic [7:0] before_stop, through_stop;
  logic [63:0] tail_bytes;

  assign limit_here = (to_limit[9:3] == 7'd0);

  // Mark the lanes ahead of the stop with a prefix OR, to keep carry chains out
  always_comb begin
    logic clear;
    for (int j = 0; j < 8; j++)
      stop_at[j] = l_ctl[j] || (limit_here && to_limit[2:0] == 3'(j));
    any_stop  = |stop_at;
    stop_lane = 3'd0;
    for (int j = 7; j >= 0; j--)
      if (stop_at[j]) stop_lane = 3'(j);
    good_end = any_stop && is_end[stop_lane] && len_ok && limit_here && to_limit[2:0] == stop_lane;
    clear = 1'b1;
    for (int j = 0; j < 8; j++) begin
      before_stop[j] = clear;
      clear = clear && !stop_at[j];
    end
    through_stop = before_stop;
    tail_bytes = '0;
    for (int j = 1; j < 8; j++)
      if (before_stop[j] && !stop_at[j]) tail_bytes[8*(j-1) +: 8] = col_bytes[8*j +: 8];
  end

  // Control symbol among lanes 1..7 of a start column
  logic [7:0] start_stop, before_start;
  logic [2:0] start_lane;
  logic [63:0] start_bytes;

  always_comb begin
    logic clear;
    start_stop = {l_ctl[7:1], 1'b0};
    start_lane = 3'd0;
    for (int j = 7; j >= 1; j--)
      if (start_stop[j]) start_lane = 3'(j);
    clear = 1'b1;
    for (int j = 0; j < 8; j++) begin
      clear = clear && !start_stop[j];
      before_start[j] = clear;
    end
    start_bytes = '0;
    for (int j = 1; j < 8; j++)
      if (before_start[j]) start_bytes[8*(j-1) +: 8] = col_bytes[8*j +: 8];
  end

  logic [7:0]  hdr_len;
  logic        hdr_len_ok;
  logic [9:0]  hdr_limit;
  logic [11:0] hdr_seq, dllp_seq;
  logic        dllp_clean, dllp_good;

  assign hdr_seq    = {col_bytes[11:8], col_bytes[23:16]};
  assign hdr_len    = col_bytes[31:24];
  assign hdr_len_ok = (hdr_len >= 8'd3) && (hdr_len <= 8'd128);
  assign hdr_limit  = hdr_len_ok ? {hdr_len, 2'b00} : 10'd512;
  assign dllp_seq   = {col_bytes[19:16], col_bytes[31:24]};
  assign dllp_clean = !(|l_ctl[6:1]);
  assign dllp_good  = dllp_clean && is_end[7];

  logic loss;
  logic [3:0] loss_why;

  always_comb begin
    lose_deskew = deskewed && (!all_aligned || (col_valid && com_split));
    loss = rx_flush || lose_deskew || !link_up;
    loss_why = !link_up ? WHY_LINK : WHY_DESKEW;
  end

  always_comb begin
    n_state     = state;
    n_hunting   = hunting;
    n_carry     = carry;
    n_pos       = pos;
    n_to_limit  = to_limit;
    n_len_ok    = len_ok;
    n_first     = first;
    n_pkt_seq   = pkt_seq;
    n_pkt_len   = pkt_len;
    n_unit_err  = unit_err;
    n_skp_count = skp_count;

    pre_count = 2'd0;
    pre0 = '0;
    pre1 = '0;
    idle_pass = 1'b0;
    idle_valid = 1'b0;
    idle_beat = '0;
    idle_seq = '0;

    req_code = 1'b0;   req_code_seq = '0;  req_code_info = '0;
    req_frame = 1'b0;  req_frame_seq = '0; req_frame_info = '0;
    req_abort = 1'b0;  req_abort_seq = '0; req_abort_info = '0;
    req_deskew = 1'b0;
    req_deskew_info = {24'd0, is_com};

    if (lose_deskew) req_deskew = 1'b1;

    if (loss) begin
      // Close an open packet with what has arrived
      if (state == ST_PKT) begin
        pre_count = 2'd1;
        pre0 = make_beat({8'h00, carry}, first, 1'b1, KIND_PKT, 1'b0, |unit_err, 1'b1);
        req_abort = 1'b1;
        req_abort_seq = pkt_seq;
        req_abort_info = {loss_why, 18'd0, pos};
        if (|unit_err) begin
          req_code = 1'b1;
          req_code_seq = pkt_seq;
          req_code_info = {22'd0, KIND_PKT, unit_err};
        end
      end
      n_state = ST_IDLE;
      n_hunting = 1'b1;
    end else if (col_valid) begin
      case (state)
        ST_PKT: begin
          if (!any_stop) begin
            pre_count = 2'd1;
            pre0 = make_beat({col_bytes[7:0], carry}, first, 1'b0, KIND_PKT, 1'b0, 1'b0, 1'b0);
            n_carry = col_bytes[63:8];
            n_pos = pos + 10'd8;
            n_to_limit = to_limit - 10'd8;
            n_first = 1'b0;
            n_unit_err = unit_err | l_err;
          end else begin
            n_unit_err = unit_err | (l_err & through_stop);
            if (stop_lane == 3'd0) begin
              pre_count = 2'd1;
              pre0 = make_beat({8'h00, carry}, first, 1'b1, KIND_PKT, 1'b0, |n_unit_err, 1'b1);
            end else if (stop_lane == 3'd1) begin
              pre_count = 2'd1;
              pre0 = make_beat({col_bytes[7:0], carry}, first, 1'b1, KIND_PKT, 1'b0,
                               |n_unit_err, !good_end);
            end else begin
              pre_count = 2'd2;
              pre0 = make_beat({col_bytes[7:0], carry}, first, 1'b0, KIND_PKT, 1'b0, 1'b0, 1'b0);
              pre1 = make_beat(tail_bytes, 1'b0, 1'b1, KIND_PKT, stop_lane <= 3'd5,
                               |n_unit_err, !good_end);
            end

            if (!good_end && is_edb[stop_lane]) begin
              req_abort = 1'b1;
              req_abort_seq = pkt_seq;
              req_abort_info = {WHY_EDB, 18'd0, pos + 10'(stop_lane)};
            end else if (!good_end) begin
              req_frame = 1'b1;
              req_frame_seq = pkt_seq;
              req_frame_info = {(is_end[stop_lane] ? WHY_LENGTH : l_ctl[stop_lane] ? WHY_CONTROL : WHY_NO_END),
                                4'd0, pkt_len, 6'd0, pos + 10'(stop_lane)};
            end
            if (|n_unit_err) begin
              req_code = 1'b1;
              req_code_seq = pkt_seq;
              req_code_info = {22'd0, KIND_PKT, n_unit_err};
            end

            n_state = ST_IDLE;
            n_hunting = !good_end && !is_edb[stop_lane];
            // A start symbol on lane 0 begins the next unit in this column
            if (stop_lane == 3'd0 && recognized) idle_pass = 1'b1;
          end
        end

        ST_SKIP: begin
          if (col_skp) begin
            if (skp_count != 3'd6) n_skp_count = skp_count + 3'd1;
            n_unit_err = unit_err | l_err;
          end else begin
            pre_count = 2'd1;
            pre0 = make_beat({56'd0, 5'd0, (skp_count == 3'd6) ? 3'd7 : skp_count}, 1'b1, 1'b1,
                             KIND_MARKER, 1'b0, |unit_err, 1'b0);
            if (|unit_err) begin
              req_code = 1'b1;
              req_code_info = {22'd0, KIND_MARKER, unit_err};
            end
            n_state = ST_IDLE;
            idle_pass = 1'b1;
          end
        end

        default: idle_pass = 1'b1;
      endcase

      // Column between units
      if (idle_pass) begin
        n_state = ST_IDLE;
        if (col_com) begin
          n_state = ST_SKIP;
          n_skp_count = 3'd0;
          n_unit_err = l_err;
          n_hunting = 1'b0;
        end else if (is_stp) begin
          n_hunting = 1'b0;
          if (|start_stop) begin
            idle_valid = 1'b1;
            idle_beat = make_beat(start_bytes, 1'b1, 1'b1, KIND_PKT, start_lane <= 3'd5,
                                  |(l_err & before_start), 1'b1);
            idle_seq = hdr_seq;
            if (!req_frame) begin
              req_frame = 1'b1;
              req_frame_seq = hdr_seq;
              req_frame_info = {WHY_CONTROL, 4'd0, hdr_len, 6'd0, 7'd0, start_lane - 3'd1};
            end
            n_hunting = 1'b1;
          end else begin
            n_state = ST_PKT;
            n_carry = col_bytes[63:8];
            n_pos = 10'd7;
            n_to_limit = hdr_limit - 10'd7;
            n_len_ok = hdr_len_ok;
            n_first = 1'b1;
            n_pkt_seq = hdr_seq;
            n_pkt_len = hdr_len;
            n_unit_err = l_err;
          end
        end else if (is_sdp) begin
          idle_valid = 1'b1;
          idle_beat = make_beat({16'd0, col_bytes[55:8]}, 1'b1, 1'b1, KIND_DLLP, 1'b0,
                                |l_err, !dllp_good);
          idle_seq = dllp_seq;
          n_hunting = !dllp_good && !(dllp_clean && is_edb[7]);
          if (!dllp_good && dllp_clean && is_edb[7]) begin
            if (!req_abort) begin
              req_abort = 1'b1;
              req_abort_seq = dllp_seq;
              req_abort_info = {WHY_EDB, 28'd6};
            end
          end else if (!dllp_good && !req_frame) begin
            req_frame = 1'b1;
            req_frame_seq = dllp_seq;
            req_frame_info = {WHY_DLLP, 28'd0};
          end
          if (|l_err && !req_code) begin
            req_code = 1'b1;
            req_code_seq = dllp_seq;
            req_code_info = {22'd0, KIND_DLLP, l_err};
          end
        end else if (col_idle) begin
          n_hunting = 1'b0;
          if (|l_err && !req_code) begin
            req_code = 1'b1;
            req_code_info = {22'd0, 2'd3, l_err};
          end
        end else begin
          if (!hunting && !req_frame) begin
            req_frame = 1'b1;
            req_frame_info = {WHY_UNEXPECTED, 28'd0};
          end
          if (|l_err && !req_code && !hunting) begin
            req_code = 1'b1;
            req_code_info = {22'd0, 2'd3, l_err};
          end
          n_hunting = 1'b1;
        end
      end
    end
  end

  // Hand out at most one beat a cycle; a second beat of the same column waits one cycle
  logic [1:0]  new_count;
  logic [71:0] new0, new1;
  logic [11:0] new0_seq, new1_seq;

  always_comb begin
    new_count = pre_count + {1'b0, idle_valid};
    new0 = (pre_count != 2'd0) ? pre0 : idle_beat;
    new0_seq = (pre_count != 2'd0) ? pkt_seq : idle_seq;
    new1 = (pre_count == 2'd2) ? pre1 : idle_beat;
    new1_seq = (pre_count == 2'd2) ? pkt_seq : idle_seq;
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
      p_valid <= 1'b0;
    end else begin
      state <= n_state;
      hunting <= n_hunting;
      first <= n_first;
      len_ok <= n_len_ok;
      unit_err <= n_unit_err;
      skp_count <= n_skp_count;
      if (deferred_valid) begin
        p_valid <= 1'b1;
        deferred_valid <= (new_count != 2'd0);
      end else begin
        p_valid <= (new_count != 2'd0);
        deferred_valid <= (new_count == 2'd2);
      end
    end
    carry <= n_carry;
    pos <= n_pos;
    to_limit <= n_to_limit;
    pkt_seq <= n_pkt_seq;
    pkt_len <= n_pkt_len;
    if (deferred_valid) begin
      p_beat <= deferred_beat;
      p_seq <= deferred_seq;
      deferred_beat <= new0;
      deferred_seq <= new0_seq;
    end else begin
      p_beat <= new0;
      p_seq <= new0_seq;
      deferred_beat <= new1;
      deferred_seq <= new1_seq;
    end
  end

  // ---------------------------------------------------------------- CRC check

  logic [31:0] crc_state, crc_base, crc_next;
  logic [15:0] crc16_next;
  logic        p_pkt, p_dllp, p_last, p_half, p_abort;

  assign p_pkt   = p_beat[B_KIND_LO +: 2] == KIND_PKT;
  assign p_dllp  = p_beat[B_KIND_LO +: 2] == KIND_DLLP;
  assign p_last  = p_beat[B_LAST];
  assign p_half  = p_beat[B_HALF];
  assign p_abort = p_beat[B_ABORT];
  assign crc_base = p_beat[B_START] ? 32'hFFFF_FFFF : crc_state;

  crc32_d64 u_crc32 (
    .crc_in  (crc_base),
    .data    (p_beat[63:0]),
    .half    (p_last),
    .crc_out (crc_next)
  );

  crc16_d32 u_crc16 (
    .crc_in  (16'hFFFF),
    .data    (p_beat[31:0]),
    .crc_out (crc16_next)
  );

  // Replace the received CRC by the syndrome
  logic        c_valid;
  logic [71:0] c_beat;
  logic [11:0] c_seq;
  logic [1:0]  c_check;   // 0 none, 1 packet low word, 2 packet high word, 3 DLLP

  always_ff @(posedge core_clk) begin
    if (core_rst) c_valid <= 1'b0;
    else          c_valid <= p_valid;
    if (p_valid && p_pkt && !p_last) crc_state <= crc_next;
    c_beat <= p_beat;
    c_seq <= p_seq;
    c_check <= 2'd0;
    if (p_pkt && p_last && !p_abort) begin
      if (p_half) begin
        c_beat[31:0] <= p_beat[31:0] ^ ~crc_base;
        c_check <= 2'd1;
      end else begin
        c_beat[63:32] <= p_beat[63:32] ^ ~crc_next;
        c_check <= 2'd2;
      end
    end else if (p_dllp && !p_abort) begin
      c_beat[47:32] <= p_beat[47:32] ^ ~crc16_next;
      c_check <= 2'd3;
    end
  end

  // Flag a non-zero syndrome
  logic        d_bad;
  logic [71:0] d_beat;
  logic [31:0] d_syndrome;

  always_comb begin
    case (c_check)
      2'd1:    d_syndrome = c_beat[31:0];
      2'd2:    d_syndrome = c_beat[63:32];
      2'd3:    d_syndrome = {16'd0, c_beat[47:32]};
      default: d_syndrome = '0;
    endcase
    d_bad = (d_syndrome != 32'd0);
    d_beat = c_beat;
    d_beat[B_CRCBAD] = d_bad;
  end

  // ---------------------------------------------------------------- output FIFO

  logic [71:0] out_mem [OUT_DEPTH];
  logic [3:0]  out_wr, out_rd;
  logic [4:0]  out_count;
  logic        out_pop;

  assign out_pop  = rx_valid && rx_ready;
  assign rx_valid = (out_count != 5'd0);
  assign rx_beat  = out_mem[out_rd];
  assign out_room = (out_count <= 5'(OUT_DEPTH - IN_FLIGHT));

  always_ff @(posedge core_clk) begin
    if (c_valid) out_mem[out_wr] <= d_beat;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_wr <= '0;
      out_rd <= '0;
      out_count <= '0;
    end else begin
      if (c_valid) out_wr <= out_wr + 4'd1;
      if (out_pop) out_rd <= out_rd + 4'd1;
      out_count <= out_count + {4'd0, c_valid} - {4'd0, out_pop};
    end
  end

  // ---------------------------------------------------------------- events

  // Register the parser's requests to keep the slot logic off the parse path
  logic        q_code, q_frame, q_abort, q_deskew;
  logic [11:0] q_code_seq, q_frame_seq, q_abort_seq;
  logic [31:0] q_code_info, q_frame_info, q_abort_info, q_deskew_info;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      q_code <= 1'b0;
      q_frame <= 1'b0;
      q_abort <= 1'b0;
      q_deskew <= 1'b0;
    end else begin
      q_code <= req_code;
      q_frame <= req_frame;
      q_abort <= req_abort;
      q_deskew <= req_deskew;
    end
    q_code_seq <= req_code_seq;
    q_code_info <= req_code_info;
    q_frame_seq <= req_frame_seq;
    q_frame_info <= req_frame_info;
    q_abort_seq <= req_abort_seq;
    q_abort_info <= req_abort_info;
    q_deskew_info <= req_deskew_info;
  end

  logic [EV_SLOTS-1:0] ev_req, ev_pend, ev_grant;
  logic [11:0]         req_seq  [EV_SLOTS];
  logic [31:0]         req_info [EV_SLOTS];
  logic [11:0]         pend_seq [EV_SLOTS];
  logic [31:0]         pend_info[EV_SLOTS];
  logic [7:0]          slot_code[EV_SLOTS];

  always_comb begin
    ev_req = '0;
    ev_req[SL_CODE]   = q_code;
    ev_req[SL_CRC]    = c_valid && d_bad && c_check != 2'd3;
    ev_req[SL_DCRC]   = c_valid && d_bad && c_check == 2'd3;
    ev_req[SL_ABORT]  = q_abort;
    ev_req[SL_FRAME]  = q_frame;
    ev_req[SL_DESKEW] = q_deskew;
    ev_req[SL_OVER]   = lane_overflow;

    req_seq[SL_CODE]    = q_code_seq;      req_info[SL_CODE]   = q_code_info;
    req_seq[SL_CRC]     = c_seq;           req_info[SL_CRC]    = d_syndrome;
    req_seq[SL_DCRC]    = c_seq;           req_info[SL_DCRC]   = {c_beat[7:0], 8'd0, d_syndrome[15:0]};
    req_seq[SL_ABORT]   = q_abort_seq;     req_info[SL_ABORT]  = q_abort_info;
    req_seq[SL_FRAME]   = q_frame_seq;     req_info[SL_FRAME]  = q_frame_info;
    req_seq[SL_DESKEW]  = '0;              req_info[SL_DESKEW] = q_deskew_info;
    req_seq[SL_OVER]    = '0;              req_info[SL_OVER]   = '0;

    slot_code[SL_CODE]   = EV_CODE_ERROR;
    slot_code[SL_CRC]    = EV_CRC_ERROR;
    slot_code[SL_DCRC]   = EV_DLLP_CRC_ERROR;
    slot_code[SL_ABORT]  = EV_ABORTED;
    slot_code[SL_FRAME]  = EV_FRAMING_ERROR;
    slot_code[SL_DESKEW] = EV_DESKEW_LOST;
    slot_code[SL_OVER]   = EV_ELASTIC_OVERRUN;

    // Grant the lowest pending slot
    ev_grant = ev_pend & (~ev_pend + 1'b1);
  end

  // Hold each request until its slot is granted; a request to a busy slot is merged into it
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ev_pend <= '0;
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= |ev_pend;
      for (int s = 0; s < EV_SLOTS; s++) begin
        if (ev_req[s] && (!ev_pend[s] || ev_grant[s])) ev_pend[s] <= 1'b1;
        else if (ev_grant[s])                          ev_pend[s] <= 1'b0;
      end
    end
    for (int s = 0; s < EV_SLOTS; s++) begin
      if (ev_req[s] && (!ev_pend[s] || ev_grant[s])) begin
        pend_seq[s]  <= req_seq[s];
        pend_info[s] <= req_info[s];
      end
      if (ev_grant[s]) begin
        ev_code <= slot_code[s];
        ev_seq  <= pend_seq[s];
        ev_info <= pend_info[s];
      end
    end
  end

endmodule
