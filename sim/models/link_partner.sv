// Link partner device model
`timescale 1ps/1fs
module link_partner #(
  parameter PORT = "A"
) (
  output logic       tx_clk,
  output logic [7:0] tx_data,
  input  logic       rx_clk,
  input  logic [7:0] rx_data
);
  import link_partner_pkg::*;

  localparam int RING = 64;
  localparam int UNIT_PKT  = 1;
  localparam int UNIT_DLLP = 2;
  localparam int UNIT_SKIP = 3;
  localparam int UNIT_JUNK = 4;
  localparam int END_END = 0;
  localparam int END_EDB = 1;
  localparam int END_CUT = 2;
  localparam byte unsigned DLLP_ACK_TYPE = 8'h00;
  localparam byte unsigned DLLP_NAK_TYPE = 8'h10;

  // clocking and lanes
  real     ppm            = 0.0;
  realtime lane_skew [8];
  realtime clock_skew     = 0.0;

  // link settings
  int  skip_interval   = 1538;
  int  skip_count      = 3;
  int  seed            = 1;
  int  peer_seed       = 2;
  int  load_permille   = 1000;
  int  len_min         = 12;
  int  len_max         = 512;
  int  len_alt         = 512;
  int  len_alt_permille = 0;
  int  packet_type     = -1;
  int  packet_limit    = -1;
  int  replay_timer_ns = 20000;
  int  ack_interval_ns = 200;
  int  ack_every       = 8;
  bit  ack_enable      = 1'b1;
  int  ack_delay_ns    = 0;
  bit  nak_enable      = 1'b1;
  bit  verify_payload  = 1'b1;
  bit  traffic         = 1'b0;
  bit  started         = 1'b0;

  // sender faults
  int  bug_wrong_replay   = 0;   // 1: every replay carries a changed byte
  int  bug_skip_seq       = -1;  // first transmission skips this number
  int  bug_window_overrun = 0;   // ignore the 2,048 window
  int  bug_no_replay      = 0;   // timer expiry starts no replay
  int  bug_timer_permille = 1000;

  // lanes held without a comma: 0 drives them low, 1 alternates their bits
  logic [7:0] stuck_lanes   = 8'h00;
  int         stuck_pattern = 0;

  // storm options, off by default
  bit  replay_to_end   = 1'b0;   // finish a replay even when an ACK retires its packets
  int  crc_error_period = 0;     // new packets per period, 0 for none
  int  crc_error_burst  = 0;     // every second new packet among the first of each period

  // injected wire errors
  string   inj_unit  [$];
  int      inj_seq   [$];
  int      inj_copy  [$];
  string   inj_where [$];
  int      inj_kind  [$];
  int      inj_arg   [$];

  // transmit ring, one entry per symbol time
  logic [9:0] ring_code [8][RING];
  realtime    ring_time [RING];
  realtime    ring_bit  [RING];
  longint     written   = 0;
  longint     restart_symbol = 0;
  bit         stopped   = 1'b0;
  realtime    stop_time = 0.0;
  bit         tx_rd [8];

  // unit being sent
  logic [8:0] cur_sym [$];
  int         cur_err [$];
  int         cur_arg [$];
  int         cols_since_skip = 0;
  bit         skip_now = 1'b0;
  real        credit = 0.0;

  // sender state
  int  next_seq = 0;
  int  acked    = 4095;
  int  rb_len  [4096];
  int  rb_type [4096];
  int  tx_copies [4096];
  bit  replay_active = 1'b0;
  int  replay_next = 0;
  int  replay_stop = 0;
  bit  timer_running = 1'b0;
  int  timer_left = 0;
  int  dllp_count = 0;

  // receiver state
  byte unsigned bytes [$];
  int  expected = 0;
  bit  nak_scheduled = 1'b0;
  bit  ack_pending = 1'b0;
  int  ack_timer = 0;
  int  ack_count = 0;
  bit  dllp_valid = 1'b0;
  byte unsigned dllp_type = 0;
  int  dllp_seq = 0;

  // ACKs and NAKs on their way through the sender's receive pipeline
  typedef struct {
    realtime due;
    bit      nak;
    int      seq;
  } held_dllp_t;

  held_dllp_t held [$];

  // statistics
  int  new_sent = 0;
  int  replayed = 0;
  int  replays_started = 0;
  int  timer_expiries = 0;
  int  acks_seen = 0;
  int  naks_seen = 0;
  int  accepted = 0;
  int  duplicates = 0;
  int  bad_packets = 0;
  int  gaps = 0;
  int  naks_sent = 0;
  int  acks_sent = 0;
  int  nullified = 0;
  int  cut_units = 0;
  int  dllp_crc_bad = 0;
  int  errors = 0;
  int  transmissions_seen = 0;

  // receiver of the card's output and monitor of this partner's own output
  link_partner_rx #(.PORT(PORT), .DIR("out"), .ELASTIC(1'b1), .CHECK_SKIP(1'b1)) rx (
    .clk(rx_clk), .data(rx_data));
  link_partner_rx #(.PORT(PORT), .DIR("in"), .ELASTIC(1'b0), .CHECK_SKIP(1'b0)) monitor (
    .clk(tx_clk), .data(tx_data));

  initial begin
    string option;
    real value;
    build_tables();
    for (int i = 0; i < 8; i++) begin
      lane_skew[i] = 0.0;
      tx_rd[i] = 1'b0;
    end

    // take the clock offset from +partner_<port>_ppm=<value> as well
    option = $sformatf("partner_%s_ppm=%%f", PORT);
    if ($value$plusargs(option, value)) ppm = value;
  end

  function automatic realtime bit_period();
    return 2000.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic int wrap(input int value);
    return value & 12'hFFF;
  endfunction

  function automatic int outstanding();
    return wrap(next_seq - acked - 1);
  endfunction

  function automatic int ticks(input int ns);
    return (ns + 19) / 20;
  endfunction

  function automatic void observe(input string what, input bit is_error, input string extra);
    string line;
    if (is_error) errors++;
    line = $sformatf("{\"t\":%0d,\"type\":\"partner\",\"port\":\"%s\",\"dir\":\"link\",\"what\":\"%s\",\"error\":%s%s}",
                     longint'($realtime), PORT, what, is_error ? "true" : "false", extra);
    trace_line(line);
    if (is_error) $display("TB-PARTNER-ERROR %0t port %s: %s%s", $realtime, PORT, what, extra);
  endfunction

  // Settings by name, used by the scenario sequencer
  task automatic set_param(input string key, input real value);
    int v;
    v = int'(value);
    if      (key == "ppm")                ppm = value;
    else if (key == "clock_skew")         clock_skew = value;
    else if (key == "skip_interval")      skip_interval = v;
    else if (key == "skip_count")         skip_count = v;
    else if (key == "seed")               seed = v;
    else if (key == "peer_seed")          peer_seed = v;
    else if (key == "load_permille")      load_permille = v;
    else if (key == "len_min")            len_min = v;
    else if (key == "len_max")            len_max = v;
    else if (key == "len_alt")            len_alt = v;
    else if (key == "len_alt_permille")   len_alt_permille = v;
    else if (key == "packet_type")        packet_type = v;
    else if (key == "packet_limit")       packet_limit = v;
    else if (key == "replay_timer_ns")    replay_timer_ns = v;
    else if (key == "ack_interval_ns")    ack_interval_ns = v;
    else if (key == "ack_every")          ack_every = v;
    else if (key == "ack_enable")         ack_enable = (v != 0);
    else if (key == "ack_delay_ns")       ack_delay_ns = v;
    else if (key == "nak_enable")         nak_enable = (v != 0);
    else if (key == "verify_payload")     verify_payload = (v != 0);
    else if (key == "traffic")            traffic = (v != 0);
    else if (key == "next_seq")           begin next_seq = wrap(v); acked = wrap(v - 1); end
    else if (key == "expected")           expected = wrap(v);
    else if (key == "bug_wrong_replay")   bug_wrong_replay = v;
    else if (key == "bug_skip_seq")       bug_skip_seq = v;
    else if (key == "bug_window_overrun") bug_window_overrun = v;
    else if (key == "bug_no_replay")      bug_no_replay = v;
    else if (key == "bug_timer_permille") bug_timer_permille = v;
    else if (key == "replay_to_end")      replay_to_end = (v != 0);
    else if (key == "crc_error_period")   crc_error_period = v;
    else if (key == "crc_error_burst")    crc_error_burst = v;
    else if (key == "skip_limit")         rx.skip_limit = v;
    else if (key == "stuck_lanes")        stuck_lanes = 8'(v);
    else if (key == "stuck_pattern")      stuck_pattern = v;
    else if (key.len() == 6 && key.substr(0, 4) == "skew_" && key[5] >= "0" && key[5] <= "7")
      lane_skew[key[5] - "0"] = value;
    else begin
      $display("TB-ERROR unknown partner setting %s", key);
      errors++;
    end
  endtask

  task automatic add_inject(input string unit, input int seq, input int copy,
                            input string where, input string kind, input int arg);
    int k;
    if      (kind == "bit")  k = ERR_BIT;
    else if (kind == "wire") k = ERR_WIRE;
    else if (kind == "code") k = ERR_CODE;
    else if (kind == "edb")  k = ERR_EDB;
    else begin
      $display("TB-ERROR unknown error kind %s", kind);
      errors++;
      return;
    end
    inj_unit.push_back(unit);
    inj_seq.push_back(seq);
    inj_copy.push_back(copy);
    inj_where.push_back(where);
    inj_kind.push_back(k);
    inj_arg.push_back(arg);
  endtask

  // Symbol index of a named place in a unit of len bytes, STP or SDP at 0
  function automatic int place(input string unit, input string where, input int len, input int arg);
    if (where == "stp" || where == "sdp") return 0;
    if (where == "sym") return arg;
    if (unit == "dllp") begin
      if (where == "type") return 1;
      if (where == "seq")  return 3;
      if (where == "crc")  return 5;
      if (where == "end")  return 7;
      return -1;
    end
    if (where == "seq_hi") return 1;
    if (where == "seq")    return 2;
    if (where == "len")    return 3;
    if (where == "type")   return 4;
    if (where == "body")   return 5 + (len - 8) / 2;
    if (where == "crc")    return len - 3;
    if (where == "end")    return len + 1;
    return -1;
  endfunction

  // Apply injected errors that match this transmission
  function automatic void apply_injections(input string unit, input int key, input int copy, input int len);
    int i = 0;
    int index;
    while (i < inj_unit.size()) begin
      if (inj_unit[i] == unit && inj_seq[i] == key && (inj_copy[i] < 0 || inj_copy[i] == copy)) begin
        index = place(unit, inj_where[i], len, inj_arg[i]);
        if (index >= 0 && index < cur_sym.size()) begin
          cur_err[index] = inj_kind[i];
          cur_arg[index] = (inj_where[i] == "sym") ? 1 : inj_arg[i];
          if (inj_kind[i] == ERR_EDB) cur_sym[index] = {1'b1, SYM_EDB};
          observe("inject", 1'b0, $sformatf(",\"unit\":\"%s\",\"seq\":%0d,\"copy\":%0d,\"where\":\"%s\",\"kind\":%0d,\"index\":%0d",
                  unit, key, copy, inj_where[i], inj_kind[i], index));
        end
        if (inj_copy[i] >= 0) begin
          inj_unit.delete(i); inj_seq.delete(i); inj_copy.delete(i);
          inj_where.delete(i); inj_kind.delete(i); inj_arg.delete(i);
          continue;
        end
      end
      i++;
    end
  endfunction

  function automatic void push_sym(input bit k, input byte unsigned value);
    cur_sym.push_back({k, value});
    cur_err.push_back(ERR_NONE);
    cur_arg.push_back(0);
  endfunction

  // Packet length and type are functions of the sequence number
  function automatic int choose_len(input int seq);
    int words_min = len_min / 4;
    int words_max = len_max / 4;
    logic [31:0] h = mix32(32'(seed) * 32'h2545F491 ^ 32'(seq));
    if (int'(mix32(h)[15:0] % 16'd1000) < len_alt_permille) return len_alt;
    if (words_max <= words_min) return words_min * 4;
    return (words_min + int'(h % 32'(words_max - words_min + 1))) * 4;
  endfunction

  function automatic int choose_type(input int seq);
    logic [31:0] h = mix32(32'(seed) * 32'h6C8E9CF5 ^ 32'(seq));
    return packet_type >= 0 ? packet_type : int'(h[7:0]);
  endfunction

  task automatic build_packet(input int seq, input int copy);
    logic [31:0] crc;
    byte unsigned b;
    int len = rb_len[seq];
    cur_sym.delete(); cur_err.delete(); cur_arg.delete();
    crc = 32'hFFFFFFFF;
    push_sym(1'b1, SYM_STP);
    for (int i = 0; i < len - 4; i++) begin
      case (i)
        0: b = {4'b0, 4'(seq >> 8)};
        1: b = seq[7:0];
        2: b = 8'(len / 4);
        3: b = 8'(rb_type[seq]);
        default: b = payload_byte(seed, seq, i);
      endcase
      if (copy > 0 && bug_wrong_replay != 0 && i == len / 2) b = b ^ 8'h5A;
      crc = crc32_byte(crc, b);
      push_sym(1'b0, b);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) push_sym(1'b0, crc[8 * i +: 8]);
    push_sym(1'b1, SYM_END);
    apply_injections("pkt", seq, copy, len);
    transmissions_seen++;
    trace_line($sformatf("{\"t\":%0d,\"type\":\"stim\",\"what\":\"send\",\"port\":\"%s\",\"seq\":%0d,\"copy\":%0d,\"len\":%0d}",
               longint'($realtime), PORT, seq, copy, len));
  endtask

  task automatic build_dllp(input byte unsigned kind, input int seq);
    logic [15:0] crc;
    byte unsigned fields [4];
    fields = '{kind, {4'b0, 4'(seq >> 8)}, 8'(seq), 8'h00};
    cur_sym.delete(); cur_err.delete(); cur_arg.delete();
    crc = 16'hFFFF;
    push_sym(1'b1, SYM_SDP);
    foreach (fields[i]) begin
      crc = crc16_byte(crc, fields[i]);
      push_sym(1'b0, fields[i]);
    end
    crc = ~crc;
    push_sym(1'b0, crc[7:0]);
    push_sym(1'b0, crc[15:8]);
    push_sym(1'b1, SYM_END);
    apply_injections("dllp", dllp_count, 0, 4);
    dllp_count++;
  endtask

  task automatic build_skip();
    cur_sym.delete(); cur_err.delete(); cur_arg.delete();
    repeat (8) push_sym(1'b1, SYM_COM);
    repeat (8 * skip_count) push_sym(1'b1, SYM_SKP);
    cols_since_skip = 0;
    skip_now = 1'b0;
  endtask

  // Replay timer
  function automatic int timer_ticks();
    return ticks(int'(longint'(replay_timer_ns) * bug_timer_permille / 1000));
  endfunction

  function automatic void timer_restart();
    timer_running = (outstanding() > 0);
    timer_left = timer_ticks();
  endfunction

  task automatic start_replay(input string reason);
    if (outstanding() == 0) return;
    replay_active = 1'b1;
    replay_next = wrap(acked + 1);
    replay_stop = next_seq;
    replays_started++;
    timer_restart();
    observe("replay_start", 1'b0, $sformatf(",\"reason\":\"%s\",\"from\":%0d,\"to\":%0d",
            reason, replay_next, wrap(next_seq - 1)));
  endtask

  // ACK or NAK from the far receiver
  task automatic sender_dllp(input bit nak, input int seq);
    int fresh;
    int out;
    fresh = wrap(seq - acked);
    out = outstanding();
    if (nak) naks_seen++; else acks_seen++;
    if (fresh != 0 && fresh <= out) begin
      acked = seq;
      timer_restart();
    end else if (fresh != 0 && fresh < 2048) begin
      observe("ack_beyond", 1'b1, $sformatf(",\"seq\":%0d,\"acked\":%0d,\"next\":%0d", seq, acked, next_seq));
      return;
    end else if (fresh != 0) begin
      // a direct link never delivers an older acknowledgement after a newer one
      observe("ack_backwards", 1'b1, $sformatf(",\"seq\":%0d,\"acked\":%0d", seq, acked));
      return;
    end
    if (nak) start_replay("nak");
  endtask

  // Packet from the far sender
  task automatic receive_packet(input int len, input bit code_err, input int end_kind);
    logic [31:0] crc;
    int seq, distance;
    bit good;
    if (end_kind == END_EDB) begin
      nullified++;
      return;
    end
    if (end_kind == END_CUT) begin
      cut_units++;
      return;
    end

    crc = 32'hFFFFFFFF;
    for (int i = 0; i < len - 4; i++) crc = crc32_byte(crc, bytes[i]);
    crc = ~crc;
    good = !code_err && len >= 12 && len <= 512 && (len % 4) == 0 &&
           crc == {bytes[len - 1], bytes[len - 2], bytes[len - 3], bytes[len - 4]} &&
           bytes[0] < 16 && int'(bytes[2]) * 4 == len;
    if (!good) begin
      bad_packets++;
      schedule_nak("bad_packet");
      return;
    end

    seq = int'(bytes[0]) * 256 + int'(bytes[1]);
    distance = wrap(seq - expected);
    if (distance == 0) begin
      accepted++;
      expected = wrap(expected + 1);
      nak_scheduled = 1'b0;
      if (verify_payload) begin
        for (int i = 4; i < len - 4; i++) begin
          if (bytes[i] != payload_byte(peer_seed, seq, i)) begin
            observe("payload_mismatch", 1'b1, $sformatf(",\"seq\":%0d,\"index\":%0d", seq, i));
            break;
          end
        end
      end
      ack_count++;
      if (!ack_pending) begin
        ack_pending = 1'b1;
        ack_timer = ticks(ack_interval_ns);
      end
    end else if (distance < 2048) begin
      gaps++;
      schedule_nak("gap");
    end else begin
      duplicates++;
      if (ack_enable) queue_dllp(DLLP_ACK_TYPE, wrap(expected - 1));
    end
  endtask

  function automatic void queue_dllp(input byte unsigned kind, input int seq);
    dllp_valid = 1'b1;
    dllp_type = kind;
    dllp_seq = seq;
  endfunction

  task automatic schedule_nak(input string why);
    if (nak_scheduled || !nak_enable) return;
    nak_scheduled = 1'b1;
    queue_dllp(DLLP_NAK_TYPE, wrap(expected - 1));
    observe("nak", 1'b0, $sformatf(",\"reason\":\"%s\",\"seq\":%0d", why, wrap(expected - 1)));
    ack_pending = 1'b0;
    ack_count = 0;
  endtask

  task automatic receive_dllp(input int len, input bit code_err, input int end_kind);
    logic [15:0] crc;
    bit          is_nak;
    int          number;
    if (end_kind != END_END || code_err || len != 6) begin
      dllp_crc_bad++;
      return;
    end
    crc = 16'hFFFF;
    for (int i = 0; i < 4; i++) crc = crc16_byte(crc, bytes[i]);
    crc = ~crc;
    if (crc != {bytes[5], bytes[4]}) begin
      dllp_crc_bad++;
      return;
    end
    if (bytes[0] != DLLP_ACK_TYPE && bytes[0] != DLLP_NAK_TYPE) return;
    is_nak = bytes[0] == DLLP_NAK_TYPE;
    number = (int'(bytes[1]) * 256 + int'(bytes[2])) & 12'hFFF;

    // Act at once unless a delay is set
    if (ack_delay_ns == 0) sender_dllp(is_nak, number);
    else                   held.push_back('{$realtime + 1000.0 * ack_delay_ns, is_nak, number});
  endtask

  // Take finished units out of the receiver
  task automatic take_units();
    int kind, len, end_kind;
    bit code_err;
    while (rx.u_kind.size() > 0) begin
      kind = rx.u_kind.pop_front();
      len = rx.u_len.pop_front();
      end_kind = rx.u_end.pop_front();
      code_err = rx.u_code_err.pop_front();
      void'(rx.u_nskp.pop_front());
      void'(rx.u_time.pop_front());
      bytes.delete();
      repeat (len) bytes.push_back(rx.u_data.pop_front());
      if (kind == UNIT_PKT) receive_packet(len, code_err, end_kind);
      else if (kind == UNIT_DLLP) receive_dllp(len, code_err, end_kind);
      else if (kind == UNIT_JUNK) begin
        bad_packets++;
        schedule_nak("junk");
      end
    end
  endtask

  // Pick the next unit at a column boundary
  task automatic next_unit();
    int len, cols;

    // drop replay entries acknowledged meanwhile
    if (replay_active && !replay_to_end) begin
      if (replay_next == next_seq) replay_active = 1'b0;
      else if (wrap(replay_next - acked - 1) >= outstanding()) replay_next = wrap(acked + 1);
      if (outstanding() == 0) replay_active = 1'b0;
    end

    // skip set first if the next unit would cross the interval
    if (dllp_valid) cols = 1;
    else if (replay_active) cols = (rb_len[replay_next] + 9) / 8;
    else cols = 1;
    if (skip_now || cols_since_skip + cols > skip_interval) begin
      build_skip();
      return;
    end

    if (dllp_valid) begin
      build_dllp(dllp_type, dllp_seq);
      if (dllp_type == DLLP_NAK_TYPE) naks_sent++; else acks_sent++;
      dllp_valid = 1'b0;
      return;
    end

    if (replay_active) begin
      tx_copies[replay_next]++;
      replayed++;
      build_packet(replay_next, tx_copies[replay_next]);
      replay_next = wrap(replay_next + 1);
      if (replay_next == next_seq || (replay_to_end && replay_next == replay_stop)) replay_active = 1'b0;
      return;
    end

    if (!traffic || load_permille <= 0 || credit < 0.0 || (packet_limit >= 0 && new_sent >= packet_limit)) return;
    if (outstanding() >= (bug_window_overrun != 0 ? 4000 : 2048)) return;

    // sender fault: leave a number out of the first transmission
    if (next_seq == bug_skip_seq) begin
      rb_len[next_seq] = choose_len(next_seq);
      rb_type[next_seq] = choose_type(next_seq);
      tx_copies[next_seq] = 0;
      observe("bug_skip_seq", 1'b0, $sformatf(",\"seq\":%0d", next_seq));
      next_seq = wrap(next_seq + 1);
      bug_skip_seq = -1;
    end

    len = choose_len(next_seq);
    cols = (len + 9) / 8;
    if (cols_since_skip + cols > skip_interval) begin
      build_skip();
      return;
    end
    rb_len[next_seq] = len;
    rb_type[next_seq] = choose_type(next_seq);
    tx_copies[next_seq] = 0;
    next_seq = wrap(next_seq + 1);
    build_packet(wrap(next_seq - 1), 0);

    // Flip a bit of the last CRC byte, so the card sees a receive error and the
    // first good replay fills the slot
    if (crc_error_period > 0 && new_sent % crc_error_period < crc_error_burst && new_sent % 2 == 1) begin
      cur_err[cur_sym.size() - 2] = ERR_BIT;
      cur_arg[cur_sym.size() - 2] = 1;
    end
    new_sent++;
    credit -= real'(cols);
    if (!timer_running) timer_restart();
  endtask

  // One symbol time of the partner clock
  task automatic tick();
    logic [8:0] col [8];
    int err [8];
    int arg [8];
    int slot;
    bit rd;
    logic [9:0] code;

    rx.elastic_tick();
    take_units();

    // act on the ACKs and NAKs whose delay has passed
    while (held.size() > 0 && held[0].due <= $realtime) begin
      sender_dllp(held[0].nak, held[0].seq);
      void'(held.pop_front());
    end

    // acknowledgement coalescing
    if (ack_pending) begin
      if (ack_timer > 0) ack_timer--;
      if ((ack_timer == 0 || ack_count >= ack_every) && ack_enable) begin
        queue_dllp(DLLP_ACK_TYPE, wrap(expected - 1));
        ack_pending = 1'b0;
        ack_count = 0;
      end
    end

    // replay timer
    if (timer_running) begin
      if (outstanding() == 0) timer_running = 1'b0;
      else if (timer_left > 0) timer_left--;
      else begin
        timer_expiries++;
        observe("timer_expired", 1'b0, $sformatf(",\"acked\":%0d,\"next\":%0d", acked, next_seq));
        if (bug_no_replay != 0) timer_restart();
        else start_replay("timer");
      end
    end

    // load credit, kept small so a pause gives no burst afterwards
    if (traffic) credit += real'(load_permille) / 1000.0;
    if (credit > 1.0) credit = 1.0;

    // fill one column
    if (cur_sym.size() == 0) next_unit();
    cols_since_skip++;
    for (int i = 0; i < 8; i++) begin
      if (cur_sym.size() > 0) begin
        col[i] = cur_sym.pop_front();
        err[i] = cur_err.pop_front();
        arg[i] = cur_arg.pop_front();
      end else begin
        col[i] = {1'b1, SYM_IDL};
        err[i] = ERR_NONE;
        arg[i] = 0;
      end
    end

    // encode into the ring
    slot = int'(written % RING);
    for (int i = 0; i < 8; i++) begin
      if (err[i] == ERR_BIT) {rd, code} = encode(col[i][7:0] ^ 8'(arg[i] == 0 ? 1 : arg[i]), col[i][8], tx_rd[i]);
      else {rd, code} = encode(col[i][7:0], col[i][8], tx_rd[i]);
      tx_rd[i] = rd;
      if (err[i] == ERR_WIRE) code[arg[i] % 10] = ~code[arg[i] % 10];
      if (err[i] == ERR_CODE) code = 10'b1010110000;
      ring_code[i][slot] = code;
    end
  endtask

  // Symbol scheduler on the partner clock
  initial begin : scheduler
    realtime next_time;
    wait (started);
    next_time = $realtime;
    skip_now = 1'b1;
    forever begin
      if (stopped) begin
        wait (!stopped);
        cur_sym.delete(); cur_err.delete(); cur_arg.delete();
        skip_now = 1'b1;
        restart_symbol = written;
        next_time = $realtime;
      end
      if (next_time > $realtime) #(next_time - $realtime);
      if (stopped) continue;
      tick();
      ring_time[written % RING] = next_time + 1000.0;
      ring_bit[written % RING] = bit_period();
      written++;
      next_time += 10.0 * bit_period();
    end
  end

  // Serialize one lane, first bit of each code group first
  task automatic lane_driver(input int lane);
    longint index;
    realtime when;
    int slot;
    logic [9:0] code;
    bit halt;
    tx_data[lane] = 1'b0;
    index = 0;
    forever begin
      wait (written > index || stopped);
      halt = stopped && written <= index;
      if (!halt) begin
        slot = int'(index % RING);
        code = ring_code[lane][slot];
        for (int b = 0; b < 10 && !halt; b++) begin
          when = ring_time[slot] + b * ring_bit[slot] + lane_skew[lane];
          if (stopped && when >= stop_time + lane_skew[lane]) halt = 1;
          else begin
            if (when > $realtime) #(when - $realtime);
            if (!stuck_lanes[lane])     tx_data[lane] = code[b];
            else if (stuck_pattern > 0) tx_data[lane] = b[0];
            else                        tx_data[lane] = 1'b0;
          end
        end
        index++;
      end
      if (halt) begin
        if (stop_time + lane_skew[lane] > $realtime) #(stop_time + lane_skew[lane] - $realtime);
        tx_data[lane] = 1'b0;
        wait (!stopped);
        index = restart_symbol;
      end
    end
  endtask

  // Forwarded clock, edges in the middle of each bit
  task automatic clock_driver();
    longint index;
    realtime when;
    int slot;
    bit halt;
    tx_clk = 1'b0;
    index = 0;
    forever begin
      wait (written > index || stopped);
      halt = stopped && written <= index;
      if (!halt) begin
        slot = int'(index % RING);
        for (int b = 0; b < 10 && !halt; b++) begin
          when = ring_time[slot] + (b + 0.5) * ring_bit[slot] + clock_skew;
          if (stopped && when >= stop_time + clock_skew) halt = 1;
          else begin
            if (when > $realtime) #(when - $realtime);
            tx_clk = ~tx_clk;
          end
        end
        index++;
      end
      if (halt) begin
        if (stop_time + clock_skew > $realtime) #(stop_time + clock_skew - $realtime);
        tx_clk = 1'b0;
        wait (!stopped);
        index = restart_symbol;
      end
    end
  endtask

  initial clock_driver();
  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    initial lane_driver(lane);
  end

  // Stop and restart the partner clock
  task automatic clock_stop();
    stop_time = $realtime;
    stopped = 1'b1;
    rx.halted = 1'b1;
    observe("clock_stop", 1'b0, "");
  endtask

  task automatic clock_start();
    rx.halted = 1'b0;
    stopped = 1'b0;
    observe("clock_start", 1'b0, "");
  endtask

  task automatic start();
    started = 1'b1;
  endtask

  // End-of-run report
  task automatic report(input bit expect_drained);
    string line;
    if (expect_drained && outstanding() != 0)
      observe("not_drained", 1'b1, $sformatf(",\"outstanding\":%0d", outstanding()));
    line = $sformatf("{\"t\":%0d,\"type\":\"partner\",\"port\":\"%s\",\"dir\":\"link\",\"what\":\"summary\",\"error\":false",
                     longint'($realtime), PORT);
    line = {line, $sformatf(",\"new_sent\":%0d,\"replayed\":%0d,\"replays\":%0d,\"timer_expiries\":%0d",
                            new_sent, replayed, replays_started, timer_expiries)};
    line = {line, $sformatf(",\"acks_seen\":%0d,\"naks_seen\":%0d,\"accepted\":%0d,\"duplicates\":%0d",
                            acks_seen, naks_seen, accepted, duplicates)};
    line = {line, $sformatf(",\"bad_packets\":%0d,\"gaps\":%0d,\"acks_sent\":%0d,\"naks_sent\":%0d",
                            bad_packets, gaps, acks_sent, naks_sent)};
    line = {line, $sformatf(",\"nullified\":%0d,\"cut\":%0d,\"dllp_crc_bad\":%0d,\"outstanding\":%0d",
                            nullified, cut_units, dllp_crc_bad, outstanding())};
    line = {line, $sformatf(",\"next_seq\":%0d,\"expected\":%0d,\"skip_sets\":%0d,\"one_skp_sets\":%0d",
                            next_seq, expected, rx.skip_sets, rx.one_skp_sets)};
    line = {line, $sformatf(",\"max_skip_gap\":%0d,\"errors\":%0d}", rx.max_skip_gap, errors + rx.errors)};
    trace_line(line);
    $display("TB-SUMMARY port %s sent %0d replayed %0d (%0d replays, %0d timer) accepted %0d dup %0d bad %0d gaps %0d acks %0d/%0d naks %0d/%0d outstanding %0d errors %0d",
             PORT, new_sent, replayed, replays_started, timer_expiries, accepted, duplicates, bad_packets, gaps,
             acks_sent, acks_seen, naks_sent, naks_seen, outstanding(), errors + rx.errors);
  endtask

endmodule
