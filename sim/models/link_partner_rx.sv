// Link partner lane receiver and pin monitor
`timescale 1ps/1fs
module link_partner_rx #(
  parameter        PORT       = "A",
  parameter        DIR        = "out",
  parameter bit    ELASTIC    = 1'b1,
  parameter bit    CHECK_SKIP = 1'b1
) (
  input logic       clk,
  input logic [7:0] data
);
  import link_partner_pkg::*;

  localparam int UNIT_IDLE = 0;
  localparam int UNIT_PKT  = 1;
  localparam int UNIT_DLLP = 2;
  localparam int UNIT_SKIP = 3;
  localparam int UNIT_JUNK = 4;

  // settings
  int      skip_limit      = 1538;
  int      elastic_target  = 8;
  int      elastic_limit   = 48;
  realtime loss_timeout    = 40000.0;
  bit      log_units       = 1'b1;
  bit      halted          = 1'b0;

  // observation counters
  int errors        = 0;
  int units_seen    = 0;
  int skip_sets     = 0;
  int code_errors   = 0;
  int realigns      = 0;
  int max_skip_gap  = 0;
  int one_skp_sets  = 0;

  // lane state
  logic [9:0] shift   [8];
  int         count   [8];
  bit         aligned [8];
  bit         rd      [8];
  int         lane_errors [8];
  logic [9:0] lane_q0 [$];
  logic [9:0] lane_q1 [$];
  logic [9:0] lane_q2 [$];
  logic [9:0] lane_q3 [$];
  logic [9:0] lane_q4 [$];
  logic [9:0] lane_q5 [$];
  logic [9:0] lane_q6 [$];
  logic [9:0] lane_q7 [$];
  realtime    lane0_time [$];
  bit         deskewed = 0;
  bit         link_up  = 0;
  realtime    last_edge = 0;

  // parser state
  int          state = UNIT_IDLE;
  realtime     unit_time;
  byte unsigned unit_bytes [$];
  bit          unit_code_err;
  int          unit_nskp;
  int          cols_since_com = 0;
  bit          com_seen = 0;
  int          last_nskp = 0;

  // elastic buffer, one entry per unit or run of idle columns
  int          e_kind    [$];
  int          e_arrived [$];
  int          e_read    [$];
  bit          e_done    [$];
  int          e_inserted [$];
  int          level = 0;
  bit          reading = 0;
  bit          underflow_seen = 0;
  bit          drop_current = 0;

  // units handed to the link layer
  int          u_kind [$];
  int          u_end  [$];
  bit          u_code_err [$];
  int          u_len  [$];
  int          u_nskp [$];
  realtime     u_time [$];
  byte unsigned u_data [$];
  int          e_end  [$];
  bit          e_code_err [$];
  int          e_len  [$];
  int          e_nskp [$];
  realtime     e_time [$];
  byte unsigned e_data [$];

  localparam int END_END = 0;
  localparam int END_EDB = 1;
  localparam int END_CUT = 2;

  initial build_tables();

  function automatic string end_name(input int e);
    return e == END_END ? "END" : (e == END_EDB ? "EDB" : "cut");
  endfunction

  function automatic string kind_name(input int k);
    case (k)
      UNIT_PKT:  return "pkt";
      UNIT_DLLP: return "dllp";
      UNIT_SKIP: return "skip";
      default:   return "junk";
    endcase
  endfunction

  // Report a partner observation to the trace and the log
  function automatic void observe(input string what, input bit is_error, input string extra);
    string line;
    if (is_error) errors++;
    line = $sformatf("{\"t\":%0d,\"type\":\"partner\",\"port\":\"%s\",\"dir\":\"%s\",\"what\":\"%s\",\"error\":%s%s}",
                     longint'($realtime), PORT, DIR, what, is_error ? "true" : "false", extra);
    trace_line(line);
    if (is_error) $display("TB-PARTNER-ERROR %0t port %s %s: %s%s", $realtime, PORT, DIR, what, extra);
  endfunction

  // Lane queue access
  function automatic int lane_size(input int lane);
    case (lane)
      0: return lane_q0.size();
      1: return lane_q1.size();
      2: return lane_q2.size();
      3: return lane_q3.size();
      4: return lane_q4.size();
      5: return lane_q5.size();
      6: return lane_q6.size();
      default: return lane_q7.size();
    endcase
  endfunction

  function automatic logic [9:0] lane_head(input int lane);
    case (lane)
      0: return lane_q0[0];
      1: return lane_q1[0];
      2: return lane_q2[0];
      3: return lane_q3[0];
      4: return lane_q4[0];
      5: return lane_q5[0];
      6: return lane_q6[0];
      default: return lane_q7[0];
    endcase
  endfunction

  function automatic void lane_pop(input int lane);
    case (lane)
      0: begin void'(lane_q0.pop_front()); void'(lane0_time.pop_front()); end
      1: void'(lane_q1.pop_front());
      2: void'(lane_q2.pop_front());
      3: void'(lane_q3.pop_front());
      4: void'(lane_q4.pop_front());
      5: void'(lane_q5.pop_front());
      6: void'(lane_q6.pop_front());
      default: void'(lane_q7.pop_front());
    endcase
  endfunction

  function automatic void lane_push(input int lane, input logic [9:0] sym);
    case (lane)
      0: begin lane_q0.push_back(sym); lane0_time.push_back($realtime); end
      1: lane_q1.push_back(sym);
      2: lane_q2.push_back(sym);
      3: lane_q3.push_back(sym);
      4: lane_q4.push_back(sym);
      5: lane_q5.push_back(sym);
      6: lane_q6.push_back(sym);
      default: lane_q7.push_back(sym);
    endcase
  endfunction

  function automatic void lanes_clear();
    lane_q0.delete(); lane_q1.delete(); lane_q2.delete(); lane_q3.delete();
    lane_q4.delete(); lane_q5.delete(); lane_q6.delete(); lane_q7.delete();
    lane0_time.delete();
  endfunction

  function automatic bit sym_is(input logic [9:0] sym, input byte unsigned value);
    return !sym[9] && sym[8] && sym[7:0] == value;
  endfunction

  // Write one finished unit to the trace
  task automatic log_unit(input int kind, input int end_kind);
    string line;
    string hex;
    hex = "";
    foreach (unit_bytes[i]) hex = {hex, $sformatf("%02x", unit_bytes[i])};
    units_seen++;
    if (!log_units) return;
    line = $sformatf("{\"t\":%0d,\"type\":\"wire\",\"port\":\"%s\",\"dir\":\"%s\",\"kind\":\"%s\",\"bytes\":\"%s\",\"end\":\"%s\",\"code_err\":%s,\"nskp\":%0d}",
                     longint'(unit_time), PORT, DIR, kind_name(kind), hex, end_name(end_kind),
                     unit_code_err ? "true" : "false", kind == UNIT_SKIP ? unit_nskp : 0);
    trace_line(line);
  endtask

  // Elastic write side
  function automatic void elastic_open(input int kind);
    if (!ELASTIC || halted) return;
    drop_current = 1'b0;
    e_kind.push_back(kind);
    e_arrived.push_back(0);
    e_read.push_back(0);
    e_done.push_back(1'b0);
    e_inserted.push_back(0);
    e_end.push_back(END_END);
    e_code_err.push_back(1'b0);
    e_len.push_back(0);
    e_nskp.push_back(0);
    e_time.push_back(unit_time);
  endfunction

  function automatic void elastic_count(input bit idle);
    int last;
    if (!ELASTIC || halted || drop_current) return;
    last = e_kind.size() - 1;
    if (idle && (last < 0 || e_kind[last] != UNIT_IDLE)) begin
      elastic_open(UNIT_IDLE);
      last++;
      e_done[last] = 1'b1;
    end
    if (last < 0) return;
    e_arrived[last]++;
    level++;
    if (level > elastic_limit) begin
      observe("elastic_overflow", 1'b1, $sformatf(",\"level\":%0d", level));
      elastic_flush();
    end
  endfunction

  function automatic void elastic_finish(input int end_kind);
    int last;
    if (!ELASTIC || halted || drop_current) return;
    last = e_kind.size() - 1;
    if (last < 0) return;
    e_done[last] = 1'b1;
    e_end[last] = end_kind;
    e_code_err[last] = unit_code_err;
    e_len[last] = unit_bytes.size();
    e_nskp[last] = unit_nskp;
    foreach (unit_bytes[i]) e_data.push_back(unit_bytes[i]);
  endfunction

  function automatic void elastic_flush();
    e_kind.delete(); e_arrived.delete(); e_read.delete(); e_done.delete(); e_inserted.delete();
    e_end.delete(); e_code_err.delete(); e_len.delete(); e_nskp.delete(); e_time.delete();
    e_data.delete();
    level = 0;
    reading = 0;
    drop_current = (state != UNIT_IDLE);
  endfunction

  // Elastic read side, one column per symbol time of the partner
  task automatic elastic_tick();
    int n;
    if (!ELASTIC || halted) return;
    if (!reading) begin
      if (level < elastic_target) return;
      reading = 1'b1;
      underflow_seen = 1'b0;
    end
    if (level == 0) begin
      if (!underflow_seen) observe("elastic_underflow", 1'b1, "");
      underflow_seen = 1'b1;
      return;
    end

    // insert one SKP when running low, at the end of a complete skip set
    if (e_kind[0] == UNIT_SKIP && e_done[0] && e_read[0] == e_arrived[0] - 1 &&
        e_read[0] > 1 && level < elastic_target - 1 && e_inserted[0] == 0) begin
      e_inserted[0] = 1;
      return;
    end

    e_read[0]++;
    level--;

    // remove one SKP when running high, keeping at least one
    if (e_kind[0] == UNIT_SKIP && e_read[0] == 1 && e_arrived[0] >= 3 &&
        level > elastic_target + 1) begin
      e_read[0]++;
      level--;
    end

    if (e_done[0] && e_read[0] >= e_arrived[0]) begin
      n = e_len[0];
      if (e_kind[0] != UNIT_IDLE) begin
        u_kind.push_back(e_kind[0]);
        u_end.push_back(e_end[0]);
        u_code_err.push_back(e_code_err[0]);
        u_len.push_back(n);
        u_nskp.push_back(e_nskp[0]);
        u_time.push_back(e_time[0]);
        repeat (n) u_data.push_back(e_data.pop_front());
      end
      void'(e_kind.pop_front()); void'(e_arrived.pop_front()); void'(e_read.pop_front());
      void'(e_done.pop_front()); void'(e_inserted.pop_front()); void'(e_end.pop_front());
      void'(e_code_err.pop_front()); void'(e_len.pop_front()); void'(e_nskp.pop_front());
      void'(e_time.pop_front());
    end
  endtask

  // Close the open unit
  task automatic finish_unit(input int end_kind);
    if (state == UNIT_SKIP) begin
      skip_sets++;
      if (CHECK_SKIP && unit_nskp == 1) begin
        one_skp_sets++;
        if (last_nskp == 1) observe("one_skp_twice", 1'b1, "");
      end
      last_nskp = unit_nskp;
    end
    if (state != UNIT_IDLE) begin
      log_unit(state, end_kind);
      elastic_finish(end_kind);
    end
    state = UNIT_IDLE;
  endtask

  task automatic start_unit(input int kind, input realtime when);
    state = kind;
    unit_time = when;
    unit_bytes.delete();
    unit_code_err = 1'b0;
    unit_nskp = 0;
    elastic_open(kind);
  endtask

  // Parse one deskewed column
  task automatic column(input logic [79:0] col, input realtime when);
    bit all_com, all_skp;
    bit owned;

    all_com = 1; all_skp = 1;
    for (int i = 0; i < 8; i++) begin
      if (!sym_is(col[10 * i +: 10], SYM_COM)) all_com = 0;
      if (!sym_is(col[10 * i +: 10], SYM_SKP)) all_skp = 0;
      if (col[10 * i + 9]) code_errors++;
    end

    // skip interval check
    cols_since_com++;
    if (all_com) begin
      if (com_seen && cols_since_com > max_skip_gap) max_skip_gap = cols_since_com;
      if (CHECK_SKIP && com_seen && cols_since_com > skip_limit)
        observe("skip_gap", 1'b1, $sformatf(",\"columns\":%0d", cols_since_com));
      com_seen = 1;
      cols_since_com = 0;
    end

    if (state == UNIT_SKIP) begin
      if (all_skp) begin
        unit_nskp++;
        elastic_count(1'b0);
        return;
      end
      finish_unit(END_END);
    end
    if (state == UNIT_IDLE) drop_current = 1'b0;

    if (all_com) begin
      if (state != UNIT_IDLE) finish_unit(END_CUT);
      start_unit(UNIT_SKIP, when);
      elastic_count(1'b0);
      return;
    end

    owned = (state != UNIT_IDLE);
    for (int i = 0; i < 8; i++) begin
      logic [9:0] sym;
      sym = col[10 * i +: 10];
      if (state == UNIT_IDLE) begin
        if (sym_is(sym, SYM_IDL)) continue;
        if (i == 0 && sym_is(sym, SYM_STP)) begin
          start_unit(UNIT_PKT, when);
        end else if (i == 0 && sym_is(sym, SYM_SDP)) begin
          start_unit(UNIT_DLLP, when);
        end else begin
          start_unit(UNIT_JUNK, when);
          unit_bytes.push_back(sym[7:0]);
          unit_code_err = sym[9];
        end
        owned = 1;
      end else if (sym[8] && !sym[9]) begin
        if (sym[7:0] == SYM_END) finish_unit(END_END);
        else if (sym[7:0] == SYM_EDB) finish_unit(END_EDB);
        else begin
          finish_unit(END_CUT);
          if (i == 0 && sym_is(sym, SYM_STP)) start_unit(UNIT_PKT, when);
          else if (i == 0 && sym_is(sym, SYM_SDP)) start_unit(UNIT_DLLP, when);
        end
      end else begin
        unit_bytes.push_back(sym[7:0]);
        if (sym[9]) unit_code_err = 1;
      end
    end
    elastic_count(!owned);
  endtask

  // Take columns once every lane has a symbol
  task automatic deskew();
    logic [79:0] col;
    bit any_com, all_com;
    int fill;
    forever begin
      for (int i = 0; i < 8; i++) if (lane_size(i) == 0) return;
      any_com = 0; all_com = 1;
      for (int i = 0; i < 8; i++) begin
        col[10 * i +: 10] = lane_head(i);
        if (sym_is(col[10 * i +: 10], SYM_COM)) any_com = 1;
        else all_com = 0;
      end
      if (!deskewed) begin
        if (all_com) begin
          deskewed = 1;
          observe("deskewed", 1'b0, "");
        end else begin
          for (int i = 0; i < 8; i++)
            if (!any_com || !sym_is(col[10 * i +: 10], SYM_COM)) lane_pop(i);
          continue;
        end
      end else if (any_com && !all_com) begin
        observe("deskew_lost", 1'b0, "");
        deskewed = 0;
        continue;
      end
      column(col, lane0_time[0]);
      for (int i = 0; i < 8; i++) lane_pop(i);
    end
  endtask

  // Lose the link: drop alignment and close any open unit
  task automatic lose_link();
    link_up = 0;
    deskewed = 0;
    for (int i = 0; i < 8; i++) begin
      aligned[i] = 0;
      count[i] = 0;
    end
    lanes_clear();
    if (state != UNIT_IDLE) finish_unit(END_CUT);
    com_seen = 0;
    last_nskp = 0;
    elastic_flush();
    drop_current = 0;
    observe("link_down", 1'b0, "");
  endtask

  // Sample every edge of the forwarded clock
  always @(clk) begin
    logic [9:0] sym;
    bit rd_now;
    bit pushed;
    last_edge = $realtime;
    if (!link_up && $realtime > 0.0) begin
      link_up = 1;
      observe("clock_seen", 1'b0, "");
    end
    pushed = 0;
    for (int i = 0; i < 8; i++) begin
      shift[i] = {data[i], shift[i][9:1]};
      count[i]++;
      // Lock the alignment once deskewed, so a bit error that forms a comma
      // at another offset cannot move a lane; repeated code errors unlock it.
      if (is_comma(shift[i]) && (!aligned[i] || (count[i] != 10 && !deskewed))) begin
        if (aligned[i]) begin
          realigns++;
          observe("realign", 1'b0, $sformatf(",\"lane\":%0d", i));
        end
        aligned[i] = 1;
        lane_errors[i] = 0;
        count[i] = 10;
        rd[i] = (shift[i] == 10'b0101111100) ? 1'b0 : 1'b1;
      end
      if (aligned[i] && count[i] >= 10) begin
        count[i] = 0;
        {rd_now, sym} = decode(shift[i], rd[i]);
        rd[i] = rd_now;
        if (sym[9]) lane_errors[i] += 16;
        else if (lane_errors[i] > 0) lane_errors[i]--;
        if (lane_errors[i] > 64) begin
          aligned[i] = 0;
          deskewed = 0;
          lane_errors[i] = 0;
          observe("lane_unlocked", 1'b0, $sformatf(",\"lane\":%0d", i));
        end
        lane_push(i, sym);
        pushed = 1;
        if (lane_size(i) > 64) begin
          deskewed = 0;
          lanes_clear();
        end
      end
    end
    if (pushed) deskew();
  end

  // Detect a stopped forwarded clock
  initial begin
    forever begin
      #20000;
      if (link_up && $realtime - last_edge > loss_timeout) lose_link();
    end
  end

  // Drop buffered units while halted
  always @(halted) begin
    elastic_flush();
    u_kind.delete(); u_end.delete(); u_code_err.delete(); u_len.delete();
    u_nskp.delete(); u_time.delete(); u_data.delete();
  end

endmodule
