// Receive framer against a reference copy
`timescale 1ps / 1ps
module tb_rx_equiv;

  import lle_pkg::*;

  localparam int WHY_EDB        = 1;
  localparam int WHY_LINK       = 2;
  localparam int WHY_DESKEW     = 3;
  localparam int WHY_LENGTH     = 4;
  localparam int WHY_NO_END     = 5;
  localparam int WHY_CONTROL    = 6;
  localparam int WHY_UNEXPECTED = 7;
  localparam int WHY_DLLP       = 8;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty;
  logic [7:0]  lane_aligned = 8'hFF;
  logic        lane_overflow = 1'b0;
  logic        rx_flush = 1'b0;
  logic        link_up = 1'b1;
  logic        rx_ready = 1'b1;

  // Outputs of the design under test and of the reference, side by side
  logic [7:0]  lane_read [2];
  logic        deskewed [2], rx_valid [2], ev_valid [2];
  logic [71:0] rx_beat [2];
  logic [7:0]  ev_code [2];
  logic [11:0] ev_seq [2];
  logic [31:0] ev_info [2];

  framer_rx dut (
    .core_clk(clk), .core_rst(rst),
    .lane_sym, .lane_empty, .lane_read(lane_read[0]), .lane_aligned, .lane_overflow, .rx_flush,
    .link_up, .deskewed(deskewed[0]),
    .rx_valid(rx_valid[0]), .rx_ready, .rx_beat(rx_beat[0]),
    .ev_valid(ev_valid[0]), .ev_code(ev_code[0]), .ev_seq(ev_seq[0]), .ev_info(ev_info[0])
  );

  framer_rx_ref reference (
    .core_clk(clk), .core_rst(rst),
    .lane_sym, .lane_empty, .lane_read(lane_read[1]), .lane_aligned, .lane_overflow, .rx_flush,
    .link_up, .deskewed(deskewed[1]),
    .rx_valid(rx_valid[1]), .rx_ready, .rx_beat(rx_beat[1]),
    .ev_valid(ev_valid[1]), .ev_code(ev_code[1]), .ev_seq(ev_seq[1]), .ev_info(ev_info[1])
  );

  int core_half = 6250;
  int symbol = 20000;
  int seed = 1;
  int cycles = 200000;

  always #(core_half) clk = ~clk;

  // Pick the stimulus mix of each stretch of the run
  // corrupt_ppm: chance per symbol of a random symbol in its place
  // unit_bad_pct: chance that a unit is built wrong (length, end, control inside)
  // upset_ppm: chance per cycle of a link drop, flush, lane misalignment or slip
  int ready_pct = 100;
  int corrupt_ppm = 0;
  int unit_bad_pct = 0;
  int upset_ppm = 0;
  int max_skew = 7;

  task automatic new_mix();
    case ($urandom_range(0, 4))
      0: begin ready_pct = 100; corrupt_ppm = 0;    unit_bad_pct = 0;  end
      1: begin ready_pct = 100; corrupt_ppm = 300;  unit_bad_pct = 10; end
      2: begin ready_pct = 70;  corrupt_ppm = 2000; unit_bad_pct = 25; end
      3: begin ready_pct = 30;  corrupt_ppm = 100;  unit_bad_pct = 5;  end
      default: begin ready_pct = 95; corrupt_ppm = 20000; unit_bad_pct = 50; end
    endcase
    upset_ppm = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(50, 2000);
    max_skew = $urandom_range(0, 1) == 0 ? 7 : 24;
  endtask

  // Build the symbol stream unit by unit, then cut it into columns
  logic [9:0]  stream [$];
  logic [79:0] columns [$];
  int          units [6];
  logic [11:0] next_seq = 12'd0;

  function automatic logic [9:0] ctl(input logic [7:0] code);
    return {2'b01, code};
  endfunction

  function automatic logic [9:0] dat(input logic [7:0] value);
    return {2'b00, value};
  endfunction

  function automatic logic [9:0] any_control();
    case ($urandom_range(0, 6))
      0: return ctl(K_COM);
      1: return ctl(K_SKP);
      2: return ctl(K_STP);
      3: return ctl(K_SDP);
      4: return ctl(K_END);
      5: return ctl(K_EDB);
      default: return ctl(K_IDL);
    endcase
  endfunction

  function automatic logic [9:0] end_symbol(input bit bad);
    if (!bad) return ctl(K_END);
    case ($urandom_range(0, 3))
      0: return ctl(K_EDB);
      1: return dat(8'($urandom));
      2: return any_control();
      default: return {2'b10, 8'($urandom)};
    endcase
  endfunction

  task automatic pad();
    while (stream.size() % 8 != 0) stream.push_back(ctl(K_IDL));
  endtask

  task automatic make_unit();
    int pick, words, length, first;
    bit bad;
    pick = $urandom_range(0, 99);
    bad = $urandom_range(0, 99) < unit_bad_pct;
    first = stream.size();
    if (pick < 45) begin
      // Packet with its length field, now and then wrong, short or long
      words = $urandom_range(0, 4) == 0 ? $urandom_range(0, 255) : $urandom_range(3, 40);
      length = 4 * words;
      if (bad && $urandom_range(0, 1) == 0) length = $urandom_range(1, 520);
      if (length < 4) length = 4;
      next_seq = next_seq + 12'd1;
      stream.push_back(ctl(K_STP));
      stream.push_back(dat({4'($urandom), next_seq[11:8]}));
      stream.push_back(dat(next_seq[7:0]));
      stream.push_back(dat(8'(words)));
      for (int i = 3; i < length; i++) stream.push_back(dat(8'($urandom)));
      stream.push_back(end_symbol(bad && $urandom_range(0, 1) == 0));
      if (bad && $urandom_range(0, 2) == 0)
        stream[first + $urandom_range(1, stream.size() - first - 1)] = any_control();
      units[0]++;
    end else if (pick < 70) begin
      // DLLP, sometimes with a bad end or a control symbol inside
      stream.push_back(ctl(K_SDP));
      for (int i = 0; i < 6; i++) stream.push_back(dat(8'($urandom)));
      stream.push_back(end_symbol(bad && $urandom_range(0, 1) == 0));
      if (bad && $urandom_range(0, 2) == 0) stream[first + $urandom_range(1, 6)] = any_control();
      units[1]++;
    end else if (pick < 80) begin
      // Skip set, sometimes with a COM or SKP column torn
      for (int i = 0; i < 8; i++) stream.push_back(ctl(K_COM));
      words = $urandom_range(0, 8);
      for (int j = 0; j < words; j++)
        for (int i = 0; i < 8; i++) stream.push_back(ctl(K_SKP));
      if (bad) stream[first + $urandom_range(0, 8 * words + 7)] = any_control();
      units[2]++;
    end else if (pick < 92) begin
      for (int i = $urandom_range(1, 4) * 8; i > 0; i--) stream.push_back(ctl(K_IDL));
      units[3]++;
    end else if (pick < 96) begin
      // A column that starts with STP or SDP and stops at once
      stream.push_back($urandom_range(0, 1) ? ctl(K_STP) : ctl(K_SDP));
      for (int i = 1; i < 8; i++) stream.push_back($urandom_range(0, 2) == 0 ? any_control() : dat(8'($urandom)));
      units[4]++;
    end else begin
      for (int i = 0; i < 8; i++) stream.push_back(10'($urandom));
      units[5]++;
    end
    pad();
    while (stream.size() >= 8) begin
      logic [79:0] column;
      for (int i = 0; i < 8; i++) begin
        logic [9:0] sym;
        sym = stream.pop_front();
        if ($urandom_range(0, 999999) < corrupt_ppm) sym = 10'($urandom);
        column[10*i +: 10] = sym;
      end
      columns.push_back(column);
    end
  endtask

  // Deliver a column every symbol time, each lane late by its skew
  localparam int DEPTH = 96;
  logic [9:0]  lane_q [8][$];
  logic [79:0] history [$];
  int          skew [8];
  bit          overflowed = 1'b0;

  initial begin
    for (int i = 0; i < 8; i++) skew[i] = 0;
    #(3000);
    forever begin
      logic [79:0] column;
      #(symbol);
      if (columns.size() < 4) make_unit();
      column = columns.pop_front();
      history.push_front(column);
      if (history.size() > 32) void'(history.pop_back());
      for (int i = 0; i < 8; i++) begin
        if (skew[i] < history.size()) begin
          if (lane_q[i].size() < DEPTH) lane_q[i].push_back(history[skew[i]][10*i +: 10]);
          else overflowed = 1'b1;
        end
      end
    end
  end

  // Pop on the design's reads, upset the link now and then
  int cycle = 0;
  int rst_left = 20;
  int link_left = 0;
  int flush_left = 0;
  int misalign_left = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 20000 == 0) new_mix();
    if (!rst)
      for (int i = 0; i < 8; i++)
        if (lane_read[0][i] && lane_q[i].size() != 0) void'(lane_q[i].pop_front());
    if (rst_left > 0) begin
      rst <= 1'b1;
      rst_left <= rst_left - 1;
    end else begin
      rst <= 1'b0;
      if ($urandom_range(0, 999999) < upset_ppm / 20) rst_left <= $urandom_range(1, 6);
    end
    if ($urandom_range(0, 999999) < upset_ppm) begin
      case ($urandom_range(0, 6))
        0, 6: link_left <= $urandom_range(1, 40);
        1: flush_left <= $urandom_range(1, 4);
        2: misalign_left <= $urandom_range(1, 20);
        3: begin
          // Slip one lane by a symbol, or move a skew
          int lane;
          lane = $urandom_range(0, 7);
          if ($urandom_range(0, 1) == 0 && lane_q[lane].size() != 0) void'(lane_q[lane].pop_front());
          else skew[lane] = $urandom_range(0, max_skew);
        end
        4: lane_overflow <= 1'b1;
        default: for (int i = 0; i < 8; i++) skew[i] = $urandom_range(0, max_skew);
      endcase
    end else begin
      lane_overflow <= overflowed;
      overflowed = 1'b0;
    end
    link_up <= (link_left == 0);
    if (link_left > 0) link_left <= link_left - 1;
    rx_flush <= (flush_left > 0);
    if (flush_left > 0) flush_left <= flush_left - 1;
    lane_aligned <= (misalign_left > 0) ? 8'h7F : 8'hFF;
    if (misalign_left > 0) misalign_left <= misalign_left - 1;
    rx_ready <= $urandom_range(0, 99) < ready_pct;
  end

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      lane_empty[i] = (lane_q[i].size() == 0);
      lane_sym[10*i +: 10] = lane_empty[i] ? 10'h3FF : lane_q[i][0];
    end
  end

  // Compare every output at the falling edge
  int mismatches = 0;
  int beats = 0;
  int events [16];
  int frame_why [16];
  int abort_why [16];
  int code_kind [4];

  function automatic void differ(input string what, input string ours, input string theirs);
    mismatches++;
    if (mismatches <= 10)
      $display("  mismatch %s at %0t ps: %s against %s", what, $time, ours, theirs);
  endfunction

  always @(negedge clk) begin
    if (!rst) begin
      if (lane_read[0] !== lane_read[1])
        differ("lane_read", $sformatf("%h", lane_read[0]), $sformatf("%h", lane_read[1]));
      if (deskewed[0] !== deskewed[1])
        differ("deskewed", $sformatf("%b", deskewed[0]), $sformatf("%b", deskewed[1]));
      if ({rx_valid[0], rx_beat[0]} !== {rx_valid[1], rx_beat[1]})
        differ("rx_beat", $sformatf("%b %h", rx_valid[0], rx_beat[0]), $sformatf("%b %h", rx_valid[1], rx_beat[1]));
      if ({ev_valid[0], ev_code[0], ev_seq[0], ev_info[0]} !== {ev_valid[1], ev_code[1], ev_seq[1], ev_info[1]})
        differ("ev", $sformatf("%b %h %h %h", ev_valid[0], ev_code[0], ev_seq[0], ev_info[0]),
                     $sformatf("%b %h %h %h", ev_valid[1], ev_code[1], ev_seq[1], ev_info[1]));
      if (rx_valid[1] && rx_ready) beats++;
      if (ev_valid[1]) begin
        events[ev_code[1][3:0]]++;
        if (ev_code[1] == EV_FRAMING_ERROR) frame_why[ev_info[1][31:28]]++;
        if (ev_code[1] == EV_ABORTED) abort_why[ev_info[1][31:28]]++;
        if (ev_code[1] == EV_CODE_ERROR) code_kind[ev_info[1][9:8]]++;
      end
    end
  end

  // Run, then report the activity seen and the verdict
  initial begin
    int value;
    bit missing;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("cycles=%d", value)) cycles = value;
    if ($value$plusargs("symbol=%d", value)) symbol = value;
    void'($urandom(seed));
    $display("equiv: seed %0d, %0d core cycles, symbol time %0d ps", seed, cycles, symbol);
    wait (cycle == cycles);
    $display("equiv: %0d beats; events code %0d, crc %0d, dllp crc %0d, abort %0d, overrun %0d, deskew %0d, framing %0d",
             beats, events[EV_CODE_ERROR], events[EV_CRC_ERROR], events[EV_DLLP_CRC_ERROR], events[EV_ABORTED],
             events[EV_ELASTIC_OVERRUN], events[EV_DESKEW_LOST], events[EV_FRAMING_ERROR[3:0]]);
    $display("equiv: framing reasons length %0d, no end %0d, control %0d, unexpected %0d, dllp %0d; aborts edb %0d, link %0d, deskew %0d",
             frame_why[WHY_LENGTH], frame_why[WHY_NO_END], frame_why[WHY_CONTROL], frame_why[WHY_UNEXPECTED],
             frame_why[WHY_DLLP], abort_why[WHY_EDB], abort_why[WHY_LINK], abort_why[WHY_DESKEW]);
    $display("equiv: code errors in packets %0d, DLLPs %0d, skip sets %0d, other columns %0d",
             code_kind[KIND_PKT], code_kind[KIND_DLLP], code_kind[KIND_MARKER], code_kind[3]);
    $display("equiv: units %0d packets, %0d DLLPs, %0d skip sets, %0d idle runs, %0d cut starts, %0d noise",
             units[0], units[1], units[2], units[3], units[4], units[5]);
    missing = beats == 0;
    foreach (events[i])
      if (i inside {EV_CODE_ERROR, EV_CRC_ERROR, EV_DLLP_CRC_ERROR, EV_ABORTED, EV_ELASTIC_OVERRUN, EV_DESKEW_LOST,
                     EV_FRAMING_ERROR[3:0]} && events[i] == 0)
        missing = 1'b1;
    foreach (frame_why[i])
      if (i inside {WHY_LENGTH, WHY_NO_END, WHY_CONTROL, WHY_UNEXPECTED, WHY_DLLP} && frame_why[i] == 0)
        missing = 1'b1;
    if (abort_why[WHY_EDB] == 0 || abort_why[WHY_LINK] == 0 || abort_why[WHY_DESKEW] == 0) missing = 1'b1;
    foreach (code_kind[i]) if (code_kind[i] == 0) missing = 1'b1;
    if (mismatches != 0) $display("FAIL %0d output mismatches", mismatches);
    else if (missing) $display("FAIL the run did not reach every kind of output");
    else $display("PASS outputs identical");
    $finish;
  end

endmodule
