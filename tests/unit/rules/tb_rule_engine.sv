// Rule engine unit testbench
`timescale 1ns / 1ps

module tb_rule_engine;
  import lle_pkg::*;

  parameter int RULES = 64;

  localparam int WINDOW      = 'h4000;
  localparam int R_LOAD      = 'h1004;
  localparam int R_COMMIT    = 'h1008;
  localparam int R_CLEAR     = 'h100C;
  localparam int R_ENABLE_NX = 'h1010;
  localparam int R_ENABLE    = 'h1020;
  localparam int R_LIMIT     = 'h1030;
  localparam int R_BACKLOG   = 'h1038;
  localparam int R_STATUS    = 'h103C;
  localparam int R_COUNTER   = 'h1040;

  localparam int C_DUPLICATED      = 3;
  localparam int C_DUP_REFUSED     = 4;
  localparam int C_MERGED          = 6;
  localparam int C_RELEASE_REFUSED = 8;
  localparam int C_HOLD_FULL       = 9;
  localparam int C_DUP_LONG        = 10;

  localparam logic [2:0] A_NONE = 0, A_SEQ = 1, A_CRC = 2, A_DROP = 3, A_DUP = 4, A_HOLD = 5;
  localparam logic [2:0] CL_PKT = 3'b001, CL_ACK = 3'b010, CL_NAK = 3'b100;

  // ---------------------------------------------------------------------------
  // Drive clock and reset into the engine

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [71:0] in_beat = '0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [71:0] out_beat;
  logic [10:0] lane_level = '0;
  logic [7:0]  txq_level = '0;
  logic        tx_static = 1'b0;
  logic [47:0] timestamp = '0;
  logic        tick_us = 1'b0;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;

  always #6.25 clk = ~clk;

  rule_engine #(
    .RULES (RULES)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_beat   (in_beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_beat  (out_beat),
    .lane_level(lane_level),
    .txq_level (txq_level),
    .tx_static (tx_static),
    .timestamp (timestamp),
    .tick_us   (tick_us),
    .reg_valid (reg_valid),
    .reg_sel   (reg_valid),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ready (reg_ready),
    .reg_rdata (reg_rdata),
    .ev_valid  (ev_valid),
    .ev_code   (ev_code),
    .ev_seq    (ev_seq),
    .ev_info   (ev_info)
  );

  // Count cycles and microseconds
  longint cycle = 0;
  int     tick_phase = 0;

  always @(posedge clk) begin
    cycle     <= cycle + 1;
    timestamp <= timestamp + 1'b1;
    tick_phase <= (tick_phase == 79) ? 0 : tick_phase + 1;
    tick_us   <= tick_phase == 79;
  end

  // ---------------------------------------------------------------------------
  // Send stimulus and capture outputs

  logic [71:0] send_queue [$];
  longint      send_times [$];
  logic [71:0] expect_queue [$];
  logic [71:0] unit [$];
  logic [71:0] out_beats [$];
  longint      out_times [$];
  logic [51:0] events [$];
  longint      event_times [$];
  bit          line_pace = 0;
  bit          mirror_txq = 0;
  int          pace_credit = 0;
  int          stall_percent = 0;
  int          input_stalls = 0;
  longint      first_send = -1;
  longint      last_send = -1;

  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      send_times.push_back(cycle);
      if (first_send < 0)
        first_send = cycle;
      last_send = cycle;
    end
    if (in_valid && !in_ready && out_ready)
      input_stalls++;
    if (line_pace)
      pace_credit = (pace_credit + 5 > 16) ? 16 : pace_credit + 5;
    if (!in_valid || in_ready) begin
      if (send_queue.size() > 0 && (!line_pace || pace_credit >= 8)) begin
        in_beat  <= send_queue.pop_front();
        in_valid <= 1'b1;
        if (line_pace)
          pace_credit -= 8;
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      out_beats.push_back(out_beat);
      out_times.push_back(cycle);
      if (mirror_txq)
        txq_level <= txq_level + 1'b1;
    end
    out_ready <= ($urandom_range(99) >= stall_percent);
    if (ev_valid) begin
      events.push_back({ev_code, ev_seq, ev_info});
      event_times.push_back(cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Build units

  function automatic logic [71:0] beat_of(input logic [63:0] bytes, input bit start, input bit last,
                                          input logic [1:0] kind, input bit half);
    logic [71:0] b;
    b = {8'd0, bytes};
    b[B_START] = start;
    b[B_LAST]  = last;
    b[B_KIND_LO +: 2] = kind;
    b[B_HALF]  = half;
    return b;
  endfunction

  logic [7:0] data [];

  // Build a packet of 12..512 bytes, header to CRC, into unit
  task automatic build_packet(input int seq, input int length, input logic [7:0] ptype,
                              input logic [31:0] syndrome = 0, input bit abort = 0,
                              input bit code_error = 0);
    logic [63:0] bytes;
    int beats;
    data = new[length];
    data[0] = {4'd0, 4'(seq >> 8)};
    data[1] = 8'(seq);
    data[2] = 8'(length / 4);
    data[3] = ptype;
    for (int i = 4; i < length - 4; i++)
      data[i] = 8'(i * 7 + seq);
    for (int i = 0; i < 4; i++)
      data[length - 4 + i] = syndrome[8*i +: 8];
    beats = (length + 7) / 8;
    unit.delete();
    for (int k = 0; k < beats; k++) begin
      for (int i = 0; i < 8; i++)
        bytes[8*i +: 8] = (8*k + i < length) ? data[8*k + i] : 8'd0;
      unit.push_back(beat_of(bytes, k == 0, k == beats - 1, KIND_PKT,
                             (k == beats - 1) && (length % 8 == 4)));
    end
    begin
      logic [71:0] b;
      b = unit[beats-1];
      b[B_CRCBAD]  = syndrome != 0;
      b[B_ABORT]   = abort;
      b[B_CODEERR] = code_error;
      unit[beats-1] = b;
    end
  endtask

  task automatic build_dllp(input logic [7:0] dtype, input int seq, input logic [15:0] syndrome = 0,
                            input bit abort = 0);
    logic [63:0] bytes;
    bytes = {16'd0, syndrome, 8'd0, 8'(seq), 4'd0, 4'(seq >> 8), dtype};
    unit.delete();
    unit.push_back(beat_of(bytes, 1, 1, KIND_DLLP, 0));
    begin
      logic [71:0] b;
      b = unit[0];
      b[B_CRCBAD] = syndrome != 0;
      b[B_ABORT]  = abort;
      unit[0] = b;
    end
  endtask

  task automatic build_marker(input int skips);
    logic [63:0] bytes;
    bytes = {56'd0, 8'(skips)};
    unit.delete();
    unit.push_back(beat_of(bytes, 1, 1, KIND_MARKER, 0));
  endtask

  task automatic send_unit();
    foreach (unit[i])
      send_queue.push_back(unit[i]);
  endtask

  task automatic expect_unit();
    foreach (unit[i])
      expect_queue.push_back(unit[i]);
  endtask

  task automatic both_unit();
    send_unit();
    expect_unit();
  endtask

  // Apply the engine's modifications to the unit being built
  task automatic xor_seq(input logic [11:0] pattern);
    logic [71:0] b;
    b = unit[0];
    if (b[B_KIND_LO +: 2] == KIND_DLLP) begin
      b[11:8]  = b[11:8] ^ pattern[11:8];
      b[23:16] = b[23:16] ^ pattern[7:0];
    end else begin
      b[3:0]   = b[3:0] ^ pattern[11:8];
      b[15:8]  = b[15:8] ^ pattern[7:0];
    end
    unit[0] = b;
  endtask

  task automatic xor_crc(input logic [31:0] pattern);
    int l;
    logic [71:0] b;
    l = unit.size() - 1;
    b = unit[l];
    if (b[B_KIND_LO +: 2] == KIND_DLLP) begin
      b[47:32] = b[47:32] ^ pattern[15:0];
      b[B_CRCBAD] = b[47:32] != 0;
    end else if (b[B_HALF]) begin
      b[31:0] = b[31:0] ^ pattern;
      b[B_CRCBAD] = b[31:0] != 0;
    end else begin
      b[63:32] = b[63:32] ^ pattern;
      b[B_CRCBAD] = b[63:32] != 0;
    end
    unit[l] = b;
  endtask

  // ---------------------------------------------------------------------------
  // Access registers

  int errors = 0;

  task automatic error(input string message);
    $display("  ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic reg_access(input bit write, input int offset, input logic [31:0] data,
                            output logic [31:0] result);
    int wait_cycles;
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= 16'(WINDOW + offset);
    reg_wdata <= data;

    // Hold the request until reg_ready, as the host port does
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!reg_ready && wait_cycles <= 16);
    reg_valid <= 1'b0;
    if (!reg_ready)
      error($sformatf("no reg_ready for offset %h", offset));
    result = reg_rdata;

    // Expect exactly one answer per request
    repeat (3) begin
      @(posedge clk);
      if (reg_ready)
        error($sformatf("second reg_ready for offset %h", offset));
    end
  endtask

  task automatic reg_wr(input int offset, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, offset, data, unused);
  endtask

  task automatic reg_rd(input int offset, output logic [31:0] data);
    reg_access(0, offset, 0, data);
  endtask

  longint load_begin;
  longint load_end;

  // Write a rule's words and load it
  task automatic rule_set(input int r, input logic [2:0] classes, input logic [2:0] action,
                          input logic [31:0] param = 0,
                          input logic [63:0] value = 0, input logic [63:0] mask = 0,
                          input int seq_low = 0, input int seq_high = 4095,
                          input int length_low = 0, input int length_high = 255,
                          input int skip = 0, input int every = 1, input int limit = 'hFFF,
                          input bit wait_done = 1);
    int base;
    base = r * 32;
    reg_wr(base + 0,  value[31:0]);
    reg_wr(base + 4,  value[63:32]);
    reg_wr(base + 8,  mask[31:0]);
    reg_wr(base + 12, mask[63:32]);
    reg_wr(base + 16, {4'd0, 12'(seq_high), 4'd0, 12'(seq_low)});
    reg_wr(base + 20, {9'd0, action, 1'b0, classes, 8'(length_high), 8'(length_low)});
    reg_wr(base + 24, {12'(limit), 8'(every), 12'(skip)});
    reg_wr(base + 28, param);
    reg_wr(R_LOAD, r);
    load_begin = cycle;
    if (wait_done) begin
      poll_load();
      load_end = cycle;
    end
  endtask

  task automatic poll_load();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_rd(R_LOAD, status);
      polls++;
    end while (status[31] && polls < 2000);
    if (status[31])
      error("rule load never finished");
  endtask

  task automatic wait_load();
    poll_load();
    load_end = cycle;
  endtask

  task automatic enable_rules(input logic [127:0] mask);
    logic [31:0] status;
    int polls;
    for (int w = 0; w < 4; w++)
      reg_wr(R_ENABLE_NX + 4*w, mask[32*w +: 32]);
    reg_wr(R_COMMIT, 1);
    polls = 0;
    do begin
      reg_rd(R_COMMIT, status);
      polls++;
    end while (status[0] && polls < 2000);
    if (status[0])
      error("enable commit never took effect");
  endtask

  task automatic counter(input int index, output logic [31:0] value);
    reg_rd(R_COUNTER + 4*index, value);
  endtask

  // ---------------------------------------------------------------------------
  // Reset and compare

  task automatic reset_dut();
    @(posedge clk);
    rst <= 1'b1;
    send_queue.delete();
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    in_valid <= 1'b0;
    lane_level <= '0;
    txq_level <= '0;
    tx_static <= 1'b0;
    stall_percent = 0;
    line_pace = 0;
    mirror_txq = 0;
    repeat (2) @(posedge clk);
    expect_queue.delete();
    out_beats.delete();
    out_times.delete();
    send_times.delete();
    events.delete();
    event_times.delete();
    input_stalls = 0;
    first_send = -1;
    last_send = -1;
  endtask

  // Wait until input is sent and the output has been quiet for a while
  task automatic drain(input int quiet = 300);
    int idle;
    idle = 0;
    while (idle < quiet) begin
      @(posedge clk);
      if (send_queue.size() == 0 && !in_valid && !out_valid)
        idle++;
      else
        idle = 0;
    end
  endtask

  task automatic compare_output(input string what);
    int n;
    n = (out_beats.size() < expect_queue.size()) ? out_beats.size() : expect_queue.size();
    for (int i = 0; i < n; i++) begin
      if (out_beats[i] !== expect_queue[i]) begin
        error($sformatf("%s: beat %0d is %h, expected %h", what, i, out_beats[i], expect_queue[i]));
        return;
      end
    end
    if (out_beats.size() != expect_queue.size())
      error($sformatf("%s: %0d beats out, expected %0d", what, out_beats.size(), expect_queue.size()));
  endtask

  function automatic logic [7:0] event_code(input int i);
    logic [51:0] e;
    e = events[i];
    return e[51:44];
  endfunction

  function automatic logic [11:0] event_seq(input int i);
    logic [51:0] e;
    e = events[i];
    return e[43:32];
  endfunction

  function automatic logic [31:0] event_info(input int i);
    logic [51:0] e;
    e = events[i];
    return e[31:0];
  endfunction

  function automatic int count_events(input logic [7:0] code);
    int n;
    n = 0;
    for (int i = 0; i < events.size(); i++)
      if (event_code(i) == code)
        n++;
    return n;
  endfunction

  function automatic int find_event(input logic [7:0] code, input int from = 0);
    for (int i = from; i < events.size(); i++)
      if (event_code(i) == code)
        return i;
    return -1;
  endfunction

  function automatic bit out_flag(input int i, input int position);
    logic [71:0] b;
    b = out_beats[i];
    return b[position];
  endfunction

  // List the first beat of each output unit
  int unit_starts [$];

  task automatic split_output();
    unit_starts.delete();
    for (int i = 0; i < out_beats.size(); i++)
      if (out_flag(i, B_START))
        unit_starts.push_back(i);
  endtask

  function automatic logic [11:0] seq_of(input logic [71:0] b);
    if (b[B_KIND_LO +: 2] == KIND_DLLP)
      return {b[11:8], b[23:16]};
    return {b[3:0], b[15:8]};
  endfunction

  // ---------------------------------------------------------------------------
  // Run the tests

  task automatic test_pass_through();
    int sizes [6] = '{12, 16, 20, 512, 100, 64};
    reset_dut();
    foreach (sizes[i]) begin
      build_packet(i + 1, sizes[i], 8'h10 + 8'(i));
      both_unit();
      build_dllp(DLLP_ACK, i);
      both_unit();
    end
    build_marker(3);
    both_unit();
    build_dllp(8'h20, 5);
    both_unit();
    build_packet(9, 40, 8'h10, 32'h1234_5678, 0, 1);
    both_unit();
    build_packet(10, 24, 8'h10, 0, 1);
    both_unit();
    drain();
    compare_output("plain traffic");
    if (out_times.size() == 0 || out_times[0] - send_times[0] != 10)
      error("first beat did not leave 10 cycles after it was taken");
    if (input_stalls != 0)
      error($sformatf("input stalled %0d cycles with the output ready", input_stalls));

    // Back-to-back DLLPs, one per cycle
    out_beats.delete();
    expect_queue.delete();
    first_send = -1;
    for (int i = 0; i < 200; i++) begin
      build_dllp((i % 3 == 0) ? DLLP_NAK : DLLP_ACK, i);
      both_unit();
    end
    drain();
    compare_output("back-to-back DLLPs");
    if (last_send - first_send != 199)
      error($sformatf("200 DLLPs took %0d cycles to enter", last_send - first_send + 1));

    // Stall the output at random
    out_beats.delete();
    expect_queue.delete();
    stall_percent = 40;
    for (int i = 0; i < 60; i++) begin
      build_packet(i, 12 + 4 * ((i * 37) % 126), 8'h30);
      both_unit();
      build_dllp(DLLP_ACK, i);
      both_unit();
    end
    drain();
    compare_output("stalled output");
  endtask

  task automatic test_action_sequence();
    reset_dut();
    rule_set(0, CL_PKT, A_SEQ, 32'hA05, {32'd0, 32'h3300_0000}, {32'd0, 32'hFF00_0000});
    rule_set(1, CL_ACK, A_SEQ, 32'h001);
    enable_rules(128'b11);
    build_packet(100, 48, 8'h33);
    send_unit();
    xor_seq(12'hA05);
    expect_unit();
    build_packet(101, 48, 8'h34);
    both_unit();
    build_dllp(DLLP_ACK, 7);
    send_unit();
    xor_seq(12'h001);
    expect_unit();
    build_dllp(DLLP_NAK, 7);
    both_unit();
    drain();
    compare_output("corrupt sequence number");
    if (count_events(EV_RULE_FIRED) != 2)
      error($sformatf("%0d rule events, expected 2", count_events(EV_RULE_FIRED)));
  endtask

  task automatic test_action_crc();
    reset_dut();
    rule_set(0, CL_PKT, A_CRC, 32'hDEAD_BEEF, {32'd0, 32'h4400_0000}, {32'd0, 32'hFF00_0000});
    rule_set(1, CL_NAK, A_CRC, 32'h0101);
    enable_rules(128'b11);
    build_packet(1, 20, 8'h44);
    send_unit();
    xor_crc(32'hDEAD_BEEF);
    expect_unit();
    build_packet(2, 24, 8'h44);
    send_unit();
    xor_crc(32'hDEAD_BEEF);
    expect_unit();
    build_packet(3, 24, 8'h44, 32'hDEAD_BEEF);
    send_unit();
    xor_crc(32'hDEAD_BEEF);
    expect_unit();
    build_packet(4, 24, 8'h45);
    both_unit();
    build_dllp(DLLP_NAK, 9);
    send_unit();
    xor_crc(32'h0101);
    expect_unit();
    drain();
    compare_output("corrupt CRC");
    if (out_beats.size() > 8 && out_flag(8, B_CRCBAD))
      error("a syndrome cancelled by the pattern still shows CRC bad");
  endtask

  task automatic test_action_drop();
    reset_dut();
    rule_set(0, CL_PKT, A_DROP, 0, 0, 0, 200, 200);
    rule_set(1, CL_NAK, A_DROP);
    enable_rules(128'b11);
    for (int s = 199; s <= 201; s++) begin
      build_packet(s, 64, 8'h01);
      send_unit();
      if (s != 200)
        expect_unit();
    end
    build_dllp(DLLP_NAK, 3);
    send_unit();
    build_dllp(DLLP_ACK, 3);
    both_unit();
    drain();
    compare_output("drop");
    if (find_event(EV_RULE_FIRED) < 0 || ((event_info(find_event(EV_RULE_FIRED)) >> 8) & 7) != A_DROP)
      error("no rule event with the drop action");
  endtask

  task automatic test_action_duplicate();
    logic [31:0] value;
    int refused;
    reset_dut();
    rule_set(0, CL_PKT, A_DUP, 0, {32'd0, 32'h5500_0000}, {32'd0, 32'hFF00_0000});
    rule_set(1, CL_ACK, A_DUP);
    enable_rules(128'b11);
    build_packet(1, 64, 8'h10);
    both_unit();
    build_packet(2, 100, 8'h55);
    both_unit();
    expect_unit();
    build_packet(3, 36, 8'h10);
    both_unit();
    build_dllp(DLLP_ACK, 9);
    both_unit();
    expect_unit();
    build_packet(4, 64, 8'h55, 0, 1);
    both_unit();
    build_packet(5, 12, 8'h55);
    both_unit();
    expect_unit();
    drain();
    compare_output("duplicate");
    counter(C_DUPLICATED, value);
    if (value != 3)
      error($sformatf("%0d duplicates counted, expected 3", value));
    refused = find_event(EV_DUP_REFUSED);
    if (refused < 0 || ((event_info(refused) >> 8) & 15) != 3 || event_seq(refused) != 12'd4)
      error("no refusal with reason 3 for the aborted packet");
  endtask

  task automatic test_action_hold();
    int released;
    longint arrival;
    reset_dut();
    rule_set(0, CL_ACK, A_HOLD, 5);
    enable_rules(128'b1);
    build_dllp(DLLP_ACK, 5);
    send_unit();
    line_pace = 1;
    for (int i = 0; i < 20; i++) begin
      build_packet(i, 64, 8'h01);
      both_unit();
    end
    build_dllp(DLLP_ACK, 5);
    expect_unit();
    drain(800);
    compare_output("hold");
    split_output();
    arrival = send_times[0];
    released = unit_starts[unit_starts.size() - 1];
    if (out_times[released] - arrival < 5 * 80 || out_times[released] - arrival > 7 * 80)
      error($sformatf("ACK held %0d cycles, expected 400..560", out_times[released] - arrival));
    if (find_event(EV_HOLD_RELEASED) < 0)
      error("no release event");
  endtask

  task automatic test_priority();
    int fired;
    reset_dut();
    rule_set(3, CL_PKT, A_DUP);
    rule_set(2, CL_PKT, A_SEQ, 32'h100);
    rule_set(1, CL_PKT, A_DROP, 0, {32'd0, 32'h6600_0000}, {32'd0, 32'hFF00_0000});
    enable_rules(128'b1110);
    build_packet(10, 32, 8'h66);
    send_unit();
    build_packet(11, 32, 8'h67);
    send_unit();
    xor_seq(12'h100);
    expect_unit();
    drain();
    compare_output("priority");
    fired = find_event(EV_RULE_FIRED);
    if (fired < 0 || (event_info(fired) & 127) != 1 || find_event(EV_RULE_FIRED, fired + 1) < 0 ||
        (event_info(find_event(EV_RULE_FIRED, fired + 1)) & 127) != 2)
      error("rule events do not name rules 1 and 2");
    if (count_events(EV_RULE_FIRED) != 2)
      error("more than one rule event per packet");
  endtask

  task automatic test_qualifier();
    reset_dut();
    rule_set(0, CL_PKT, A_SEQ, 32'h800, 0, 0, 0, 4095, 0, 255, 2, 3, 2);
    rule_set(1, CL_PKT, A_DROP, 0, 0, 0, 0, 4095, 0, 255, 0, 1, 0);
    enable_rules(128'b11);
    for (int i = 0; i < 12; i++) begin
      build_packet(i, 16, 8'h01);
      send_unit();
      if (i == 4 || i == 7)
        xor_seq(12'h800);
      expect_unit();
    end
    drain();
    compare_output("skip 2, every 3rd, at most 2");
  endtask

  task automatic test_wrap_range();
    reset_dut();
    rule_set(0, CL_PKT | CL_ACK, A_DROP, 0, 0, 0, 4090, 5);
    enable_rules(128'b1);
    for (int s = 4088; s < 4104; s++) begin
      build_packet(s % 4096, 16, 8'h01);
      send_unit();
      if (!((s % 4096) >= 4090 || (s % 4096) <= 5))
        expect_unit();
    end
    build_dllp(DLLP_ACK, 4093);
    send_unit();
    build_dllp(DLLP_ACK, 100);
    both_unit();
    drain();
    compare_output("wrapping range 4090..5");
  endtask

  task automatic test_value_and_length();
    int lengths [6] = '{48, 80, 48, 32, 64, 68};
    logic [7:0] types [6] = '{8'h71, 8'h71, 8'h81, 8'h7F, 8'h7F, 8'h7F};
    reset_dut();
    rule_set(0, CL_PKT, A_DROP, 0, {32'd0, 32'h7000_0000}, {32'd0, 32'hF000_0000}, 0, 4095, 8, 16);
    enable_rules(128'b1);
    foreach (lengths[i]) begin
      build_packet(i, lengths[i], types[i]);
      send_unit();
      if (!(types[i] >> 4 == 4'h7 && lengths[i] / 4 >= 8 && lengths[i] / 4 <= 16))
        expect_unit();
    end
    build_dllp(DLLP_ACK, 12'h070);
    both_unit();
    drain();
    compare_output("value, mask and length range");
  endtask

  // Rewrite a rule under traffic, each packet seeing the old rule, none, or the new one in that order
  task automatic test_rewrite();
    int phase;
    int packets;
    int fate;
    int ok_phases;
    bit seen_old;
    bit seen_new;
    reset_dut();
    rule_set(0, CL_PKT, A_DROP, 0, {32'd0, 32'h1100_0000}, {32'd0, 32'hFF00_0000});
    enable_rules(128'b1);
    packets = 3600;
    line_pace = 1;
    for (int i = 0; i < packets; i++) begin
      build_packet(i % 4096, 16, (i % 2) ? 8'h22 : 8'h11);
      send_unit();
    end
    repeat (200) @(posedge clk);
    rule_set(0, CL_PKT, A_SEQ, 32'h001, {32'd0, 32'h2200_0000}, {32'd0, 32'hFF00_0000},
             0, 4095, 0, 255, 0, 1, 'hFFF, 0);
    wait_load();
    drain();
    if (load_end - load_begin > 4400)
      error($sformatf("column rewrite under traffic took %0d cycles", load_end - load_begin));
    $display("  column rewrite under line-rate traffic took %0d cycles", load_end - load_begin);

    // Classify every input packet by its output
    split_output();
    phase = 0;
    seen_old = 0;
    seen_new = 0;
    begin
      int k;
      k = 0;
      for (int i = 0; i < packets; i++) begin
        logic [71:0] first;
        logic [7:0] ptype;
        ptype = (i % 2) ? 8'h22 : 8'h11;
        first = (k < unit_starts.size()) ? out_beats[unit_starts[k]] : '0;
        if (k < unit_starts.size() && first[31:24] == ptype && seq_of(first) == 12'(i % 4096))
          fate = 1;
        else if (k < unit_starts.size() && first[31:24] == ptype &&
                 seq_of(first) == (12'(i % 4096) ^ 12'h001))
          fate = 2;
        else
          fate = 0;
        if (fate != 0)
          k++;
        // Map fates to phases (0 old, 1 disabled, 2 new)
        if (ptype == 8'h11)
          ok_phases = (fate == 0) ? 3'b001 : (fate == 1) ? 3'b110 : 3'b000;
        else
          ok_phases = (fate == 1) ? 3'b011 : (fate == 2) ? 3'b100 : 3'b000;
        while (phase < 3 && !ok_phases[phase])
          phase++;
        if (phase == 3) begin
          error($sformatf("packet %0d (type %h) seen with fate %0d out of order", i, ptype, fate));
          break;
        end
        if (phase == 0)
          seen_old = 1;
        if (phase == 2)
          seen_new = 1;
      end
      if (k != unit_starts.size())
        error("output holds packets that were never sent");
    end
    if (!seen_old || !seen_new)
      error("traffic did not span the rewrite");
  endtask

  // Watch the commit point against an independent view of the match stage
  bit     commit_watch = 0;
  int     commit_inside = 0;
  bit     stage_open = 0;
  bit     legal_now;
  bit     legal_before = 1;
  logic [RULES-1:0] active_before;

  always @(posedge clk) begin
    legal_now = !stage_open && (!dut.stage_valid[2] || dut.stage_beat[2][B_START]);
    if (commit_watch && dut.enable_active != active_before && !legal_before)
      commit_inside++;
    legal_before  <= legal_now;
    active_before <= dut.enable_active;
    if (dut.stage_valid[2])
      stage_open = !dut.stage_beat[2][B_LAST];
  end

  task automatic test_commit();
    int high;
    int switched;
    int bad;
    reset_dut();
    high = RULES - 1;
    rule_set(5, CL_PKT, A_SEQ, 32'h001, {32'd0, 32'h0500_0000}, {32'd0, 32'hFF00_0000});
    rule_set(high, CL_PKT, A_SEQ, 32'h001, {32'd0, 32'h4000_0000}, {32'd0, 32'hFF00_0000});
    line_pace = 1;
    for (int i = 0; i < 40; i++) begin
      build_packet(i, 512, (i % 2) ? 8'h40 : 8'h05);
      send_unit();
    end
    repeat (700) @(posedge clk);
    commit_watch = 1;
    enable_rules((128'd1 << 5) | (128'd1 << high));
    drain();
    commit_watch = 0;
    split_output();
    switched = -1;
    bad = 0;
    foreach (unit_starts[k]) begin
      bit changed;
      changed = seq_of(out_beats[unit_starts[k]]) != 12'(k);
      if (changed && switched < 0)
        switched = k;
      if (!changed && switched >= 0)
        bad++;
    end
    if (unit_starts.size() != 40)
      error($sformatf("%0d packets out, expected 40", unit_starts.size()));
    if (switched <= 0 || bad != 0)
      error($sformatf("mask did not switch in one step (first changed %0d, %0d unchanged later)",
                      switched, bad));
    if (commit_inside != 0)
      error("enable mask changed while a unit was open at the match stage");
  endtask

  task automatic test_last_rule();
    logic [31:0] word;
    int fired;
    int high;
    reset_dut();
    high = RULES - 1;
    rule_set(high, CL_PKT, A_DROP, 0, {32'd0, 32'h6900_0000}, {32'd0, 32'hFF00_0000});
    enable_rules(128'd1 << high);
    reg_rd(R_ENABLE + 4 * (high / 32), word);
    if (!word[high % 32])
      error("enable bit of the last rule not readable");
    build_packet(1, 16, 8'h69);
    send_unit();
    build_packet(2, 16, 8'h68);
    both_unit();
    drain();
    compare_output("last rule");
    fired = find_event(EV_RULE_FIRED);
    if (fired < 0 || (event_info(fired) & 127) != high)
      error($sformatf("rule event does not name rule %0d", high));
    else
      $display("  rule %0d fired", high);
  endtask

  // Collect output ACK/NAK numbers with their CRC flag
  int out_acks [$];
  int entries [$];

  task automatic collect_dllps();
    out_acks.delete();
    for (int i = 0; i < out_beats.size(); i++) begin
      logic [71:0] b;
      b = out_beats[i];
      if (b[B_START] && b[B_KIND_LO +: 2] == KIND_DLLP)
        out_acks.push_back({18'd0, b[B_CRCBAD], b[7:0] == DLLP_NAK, seq_of(b)});
    end
  endtask

  task automatic test_hold_order();
    logic [31:0] merged;
    int previous;
    bit mismatch;
    reset_dut();

    // Hold every second ACK for 5 us under traffic
    rule_set(0, CL_ACK, A_HOLD, 5, 0, 0, 0, 63, 0, 255, 0, 2);
    enable_rules(128'b1);
    line_pace = 1;
    for (int i = 0; i < 16; i++) begin
      build_dllp(DLLP_ACK, 8 + 2 * i);
      send_unit();
      for (int j = 0; j < 4; j++) begin
        build_packet(j, 64, 8'h01);
        send_unit();
      end
    end
    drain(1000);
    collect_dllps();
    previous = -1;
    foreach (out_acks[i]) begin
      if (out_acks[i] <= previous)
        error($sformatf("ACK %0d sent after ACK %0d", out_acks[i], previous));
      previous = out_acks[i];
    end
    counter(C_MERGED, merged);
    if (merged == 0)
      error("no ACK merged behind a held one");
    $display("  %0d ACKs out of 16, %0d merged", out_acks.size(), merged);
    if (out_acks.size() == 0 || out_acks[out_acks.size() - 1] != 38)
      error("newest ACK 38 not delivered last");

    // Keep a bad-CRC ACK and a NAK apart from merging
    reset_dut();
    rule_set(0, CL_ACK, A_HOLD, 3, 0, 0, 30, 30);
    enable_rules(128'b1);
    build_dllp(DLLP_ACK, 30);
    send_unit();
    build_dllp(DLLP_ACK, 32, 16'h00FF);
    send_unit();
    build_dllp(DLLP_ACK, 34);
    send_unit();
    build_dllp(DLLP_NAK, 34);
    send_unit();
    build_dllp(DLLP_ACK, 36);
    send_unit();
    build_dllp(DLLP_ACK, 38);
    send_unit();
    drain(600);
    collect_dllps();
    entries.delete();
    entries.push_back(30);
    entries.push_back((1 << 13) | 32);
    entries.push_back(34);
    entries.push_back((1 << 12) | 34);
    entries.push_back(38);
    mismatch = out_acks.size() != entries.size();
    for (int i = 0; i < entries.size() && !mismatch; i++)
      mismatch = out_acks[i] != entries[i];
    if (mismatch) begin
      error("bad-CRC and NAK entries merged or reordered");
      foreach (out_acks[i])
        $display("  out %h", out_acks[i]);
    end

    // Make a short hold wait behind a long one
    reset_dut();
    rule_set(0, CL_ACK, A_HOLD, 10, 0, 0, 40, 40);
    rule_set(1, CL_NAK, A_HOLD, 2);
    enable_rules(128'b11);
    build_dllp(DLLP_ACK, 40);
    send_unit();
    build_dllp(DLLP_NAK, 41);
    send_unit();
    drain(1200);
    split_output();
    if (unit_starts.size() != 2 || out_times[1] < out_times[0] || out_times[0] - send_times[0] < 800) begin
      error("NAK with the shorter hold left before the ACK ahead of it");
      for (int i = 0; i < out_beats.size(); i++)
        $display("  out %h at %0d, sent %0d", out_beats[i], out_times[i], send_times[0]);
    end

    // Hold releases while the transmitter is static
    reset_dut();
    rule_set(0, CL_ACK, A_HOLD, 2);
    enable_rules(128'b1);
    build_dllp(DLLP_ACK, 50);
    send_unit();
    repeat (80) @(posedge clk);
    tx_static <= 1'b1;
    repeat (400) @(posedge clk);
    if (out_beats.size() != 0)
      error("release sent while the transmitter was static");
    tx_static <= 1'b0;
    drain();
    if (out_beats.size() != 1 || out_times[0] - send_times[0] < 480) begin
      error("release not sent after the transmitter came back");
      for (int i = 0; i < out_beats.size(); i++)
        $display("  out %h at %0d, sent %0d", out_beats[i], out_times[i], send_times[0]);
    end

    // Fill the queue and drop the next DLLP with an event
    reset_dut();
    rule_set(0, CL_NAK, A_HOLD, 4);
    enable_rules(128'b1);
    for (int i = 0; i < 17; i++) begin
      build_dllp(DLLP_NAK, i);
      send_unit();
    end
    build_packet(40, 64, 8'h01);
    send_unit();
    drain(800);
    collect_dllps();
    if (out_acks.size() != 16 || count_events(EV_HOLD_FULL) != 1)
      error($sformatf("%0d NAKs out and %0d full events, expected 16 and 1", out_acks.size(),
                      count_events(EV_HOLD_FULL)));
    else if (event_seq(find_event(EV_HOLD_FULL)) != 12'd16 ||
             event_info(find_event(EV_HOLD_FULL)) != {24'd0, DLLP_NAK})
      error($sformatf("full event names seq %0d, info %h, expected the dropped NAK 16",
                      event_seq(find_event(EV_HOLD_FULL)), event_info(find_event(EV_HOLD_FULL))));
  endtask

  task automatic test_admission();
    logic [31:0] value;
    int start_event;
    int end_event;
    reset_dut();
    rule_set(0, CL_PKT, A_DUP, 0, {32'd0, 32'h0D00_0000}, {32'd0, 32'hFF00_0000});
    enable_rules(128'b1);

    // Duplicate 512 bytes on an idle link
    build_packet(1, 512, 8'h0D);
    both_unit();
    expect_unit();
    drain();
    compare_output("512-byte duplicate at zero backlog");
    start_event = find_event(EV_DUP_LONG_START);
    end_event = find_event(EV_DUP_LONG_END);
    if (start_event < 0 || end_event < 0 || end_event < start_event)
      error("long duplicate start and end not logged");
    else if (((event_info(start_event) >> 8) & 127) != 65)
      error($sformatf("long duplicate of %0d symbol times, expected 65", (event_info(start_event) >> 8) & 127));

    // Duplicate 200 bytes without the exception
    out_beats.delete();
    expect_queue.delete();
    events.delete();
    build_packet(2, 200, 8'h0D);
    both_unit();
    expect_unit();
    drain();
    compare_output("200-byte duplicate");
    if (count_events(EV_DUP_LONG_START) != 0)
      error("200-byte duplicate taken as a long one");

    // Refuse a second long duplicate while backlog remains
    out_beats.delete();
    expect_queue.delete();
    events.delete();
    build_packet(3, 512, 8'h0D);
    both_unit();
    expect_unit();
    for (int i = 0; i < 2000 && count_events(EV_DUP_LONG_START) == 0; i++)
      @(posedge clk);
    if (count_events(EV_DUP_LONG_START) == 0)
      error("third duplicate not admitted as a long one");
    txq_level <= 8'd40;
    repeat (200) @(posedge clk);
    build_packet(4, 512, 8'h0D);
    both_unit();
    build_packet(5, 64, 8'h0D);
    both_unit();
    repeat (400) @(posedge clk);
    if (count_events(EV_DUP_REFUSED) != 2 || count_events(EV_DUP_LONG_END) != 0)
      error("duplicates admitted while an earlier insertion's backlog remained");
    txq_level <= 8'd0;
    repeat (60) @(posedge clk);
    if (count_events(EV_DUP_LONG_END) != 1)
      error("no end event once the backlog drained");
    build_packet(6, 512, 8'h0D);
    both_unit();
    expect_unit();
    drain();
    compare_output("long duplicates around a standing backlog");
    if (count_events(EV_DUP_LONG_START) != 2)
      error("long duplicate not admitted again after the drain");

    // Refuse a duplicate that does not fit the standing backlog
    out_beats.delete();
    expect_queue.delete();
    events.delete();
    lane_level <= 11'd30;
    repeat (20) @(posedge clk);
    build_packet(7, 64, 8'h0D);
    both_unit();
    expect_unit();
    build_packet(8, 64, 8'h0D);
    both_unit();
    drain();
    compare_output("duplicates over a standing backlog");
    if (count_events(EV_DUP_REFUSED) != 1)
      error("second duplicate over the limit not refused");
    lane_level <= 11'd0;

    // Lower the limit from the host
    reg_wr(R_LIMIT, 12);
    out_beats.delete();
    expect_queue.delete();
    events.delete();
    lane_level <= 11'd12;
    repeat (20) @(posedge clk);
    build_packet(9, 16, 8'h0D);
    both_unit();
    drain();
    compare_output("duplicate under a lowered limit");
    if (count_events(EV_DUP_REFUSED) != 1)
      error("duplicate over the lowered limit not refused");
    lane_level <= 11'd0;
    reg_wr(R_LIMIT, 42);

    // Hold a release back at the limit and log it once
    reset_dut();
    rule_set(0, CL_ACK, A_HOLD, 1);
    enable_rules(128'b1);
    lane_level <= 11'd50;
    build_dllp(DLLP_ACK, 60);
    send_unit();
    repeat (600) @(posedge clk);
    if (out_beats.size() != 0)
      error("release admitted over the limit");
    lane_level <= 11'd0;
    drain();
    counter(C_RELEASE_REFUSED, value);
    if (out_beats.size() != 1 || value != 1 || count_events(EV_RELEASE_REFUSED) != 1)
      error($sformatf("release refused %0d times, %0d beats out", value, out_beats.size()));
  endtask

  // Count symbol times, not beats, and hold off an admission until the last one shows
  task automatic test_admission_symbols();
    logic [31:0] value;
    int sizes [6] = '{16, 16, 12, 16, 12, 16};

    // Keep every beat in a transmit FIFO that does not drain
    reset_dut();
    mirror_txq = 1;
    foreach (sizes[i]) begin
      build_packet(i + 1, sizes[i], 8'h20);
      both_unit();
    end
    build_marker(2);
    both_unit();
    drain();
    compare_output("units into a stopped transmit FIFO");
    repeat (10) @(posedge clk);
    reg_rd(R_BACKLOG, value);
    if (txq_level != 8'd13 || value[11:0] != 12'd19)
      error($sformatf("backlog %0d with %0d beats queued, expected 19 symbol times (13 beats, 4 ENDs, 2 SKPs)",
                      value[11:0], txq_level));
    mirror_txq = 0;
    txq_level <= 8'd0;
    repeat (10) @(posedge clk);
    reg_rd(R_BACKLOG, value);
    if (value[11:0] != 12'd0)
      error($sformatf("backlog %0d after the transmit FIFO emptied", value[11:0]));

    // Duplicate two ACKs back to back with room for one copy
    reset_dut();
    rule_set(0, CL_ACK, A_DUP);
    enable_rules(128'b1);
    lane_level <= 11'd40;
    repeat (20) @(posedge clk);
    build_dllp(DLLP_ACK, 70);
    both_unit();
    expect_unit();
    build_dllp(DLLP_ACK, 71);
    both_unit();
    drain();
    compare_output("two ACKs, one copy");
    counter(C_DUPLICATED, value);
    if (value != 1 || count_events(EV_DUP_REFUSED) != 1)
      error($sformatf("%0d copies admitted and %0d refused, expected 1 and 1", value,
                      count_events(EV_DUP_REFUSED)));
  endtask

  // Reset in mid-traffic, then access a register in the first cycle after it
  task automatic test_reset();
    int accepted;
    int wait_cycles;
    reset_dut();
    rule_set(0, CL_PKT, A_DROP, 0, {32'd0, 32'h7700_0000}, {32'd0, 32'hFF00_0000});
    enable_rules(128'b1);
    for (int i = 0; i < 20; i++) begin
      build_packet(i, 64, 8'h10);
      send_unit();
    end
    repeat (50) @(posedge clk);
    rst <= 1'b1;
    send_queue.delete();
    in_valid <= 1'b0;
    accepted = 0;
    repeat (3) begin
      @(posedge clk);
      if (in_ready)
        accepted++;
    end
    rst <= 1'b0;
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 16'(WINDOW + 'h1000);
    @(posedge clk);
    reg_valid <= 1'b0;
    wait_cycles = 0;
    while (!reg_ready && wait_cycles < 16) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!reg_ready || reg_rdata[7:0] != 8'(RULES))
      error("register read in the first cycle after reset not answered");
    if (accepted != 0)
      error("input ready while in reset");
    repeat (20) @(posedge clk);
    out_beats.delete();
    expect_queue.delete();

    // Pass everything with rules disabled by the reset
    for (int i = 0; i < 4; i++) begin
      build_packet(100 + i, 32, (i == 2) ? 8'h77 : 8'h10);
      both_unit();
    end
    drain();
    compare_output("traffic after reset");

    // Load the rule again from its kept words
    out_beats.delete();
    expect_queue.delete();
    reg_wr(R_LOAD, 0);
    poll_load();
    enable_rules(128'b1);
    build_packet(200, 32, 8'h77);
    send_unit();
    build_packet(201, 32, 8'h10);
    both_unit();
    drain();
    compare_output("rule loaded again after reset");
  endtask

  // Run eight rules at full rate with output stalls
  task automatic test_line_rate();
    reset_dut();
    for (int r = 0; r < 8; r++)
      rule_set(r * (RULES / 8), (r % 2) ? CL_ACK : CL_PKT, A_SEQ, 32'(r + 1), 0, 0,
               r * 512, r * 512 + 511);
    begin
      logic [127:0] mask;
      mask = '0;
      for (int r = 0; r < 8; r++)
        mask[r * (RULES / 8)] = 1'b1;
      enable_rules(mask);
    end
    stall_percent = 20;
    for (int i = 0; i < 400; i++) begin
      if (i % 5 == 0) begin
        build_packet((i * 97) % 4096, 12 + 4 * (i % 20), 8'h01);
        send_unit();
        if (((i * 97) % 4096) / 512 % 2 == 0)
          xor_seq(12'(((i * 97) % 4096) / 512 + 1));
        expect_unit();
      end else begin
        build_dllp(DLLP_ACK, (i * 89) % 4096);
        send_unit();
        if (((i * 89) % 4096) / 512 % 2 == 1)
          xor_seq(12'(((i * 89) % 4096) / 512 + 1));
        expect_unit();
      end
    end
    drain();
    compare_output("mixed traffic through eight rules");
  endtask

  // Tag a one-beat ACK in its reserved bytes so every output can be traced to its input
  task automatic build_tagged_ack(input int seq, input int tag);
    logic [71:0] b;
    build_dllp(DLLP_ACK, seq);
    b = unit[0];
    b[63:48] = 16'(tag);
    unit[0] = b;
  endtask

  function automatic int tag_of(input logic [71:0] b);
    return int'(b[63:48]);
  endfunction

  // Watch for a lookup of the number being written in the cycle before the last range write
  int  race_hits = 0;
  bit  lookup_before = 0;

  longint last_range_write = 0;

  always @(posedge clk) begin
    if (dut.seq_write && dut.seq_pointer == 13'd4095) begin
      last_range_write = cycle;
      if (lookup_before)
        race_hits++;
    end
    lookup_before <= dut.lookup0 && dut.seq0 == 12'd4095;
  end

  // Record the cycle of each tagged lookup and of the last column write, sampled mid-cycle
  longint lookup_cycle [65536];
  longint last_column_write = 0;

  always @(negedge clk) begin
    if (dut.lookup0)
      lookup_cycle[int'(dut.beat0[63:48])] = cycle;
    if (dut.load_state == 2'd3 && (dut.walk_write || dut.seq_write))
      last_column_write = cycle;
  end

  int exact_hits = 0;
  bit burst = 0;

  // Reload rule 0 under ACKs at line rate and check that each ACK saw the old rule, no rule
  // or the new one, in that order. Number 4095 is in the old range only and is looked up in
  // four ACKs of five, so its write often waits and the lookup before it reads the old bit.
  task automatic seq_race_case(input int offset);
    int total;
    int phase;
    int fate;
    int k;
    int seqs [];
    bit seen_old;
    bit seen_new;
    logic [2:0] ok_phases;
    reset_dut();
    rule_set(0, CL_ACK, A_DROP, 0, 0, 0, 4095, 4095);
    enable_rules(128'b1);
    foreach (lookup_cycle[i])
      lookup_cycle[i] = -1;
    total = 4500;
    seqs = new[total];
    for (int i = 0; i < total; i++)
      seqs[i] = (i % 5 == 4) ? (i / 5) % 4095 : 4095;
    line_pace = 1;

    // Feed the ACKs in runs of 200 with free cycles between the runs. Once the match column
    // is done and the range walk nears its end, send them at core rate, so that a lookup is
    // made in every cycle around the last range write.
    burst = 0;
    fork
      for (int i = 0; i < total; i += 200) begin
        for (int j = i; j < i + 200 && j < total; j++) begin
          build_tagged_ack(seqs[j], j);
          send_unit();
        end
        while (send_queue.size() != 0 && !burst)
          @(posedge clk);
        if (!burst)
          repeat (3) @(posedge clk);
      end
      begin
        repeat (200 + offset) @(posedge clk);
        rule_set(0, CL_ACK, A_SEQ, 32'h001, 0, 0, 0, 4094, 0, 255, 0, 1, 'hFFF, 0);
      end
      begin
        longint walk_start;
        while (dut.load_state != 2'd3)
          @(posedge clk);
        walk_start = cycle;
        while (cycle < walk_start + 3900 || !dut.match_finished)
          @(posedge clk);
        burst = 1;
        line_pace = 0;
        while (dut.load_state != 2'd0)
          @(posedge clk);
        line_pace = 1;
      end
    join
    wait_load();
    drain();
    $display("  offset %0d: last range write %0d cycles after the load, last ACK %0d after it",
             offset, last_range_write - load_begin, last_send - load_begin);

    // Classify each input ACK (0 dropped, 1 unchanged, 2 changed by the new rule)
    split_output();
    phase = 0;
    k = 0;
    seen_old = 0;
    seen_new = 0;
    for (int i = 0; i < total; i++) begin
      logic [71:0] first;
      first = (k < unit_starts.size()) ? out_beats[unit_starts[k]] : '0;
      if (k < unit_starts.size() && tag_of(first) == i) begin
        fate = (seq_of(first) == 12'(seqs[i])) ? 1 : (seq_of(first) == (12'(seqs[i]) ^ 12'h001)) ? 2 : 3;
        k++;
      end else begin
        fate = 0;
      end
      if (seqs[i] == 4095)
        ok_phases = (fate == 0) ? 3'b001 : (fate == 1) ? 3'b110 : 3'b000;
      else
        ok_phases = (fate == 1) ? 3'b011 : (fate == 2) ? 3'b100 : 3'b000;
      while (phase < 3 && !ok_phases[phase])
        phase++;
      if (phase == 3) begin
        error($sformatf("offset %0d: ACK %0d (seq %0d) seen with fate %0d, a mixture or out of order",
                        offset, i, seqs[i], fate));
        break;
      end
      if (phase == 0 && seqs[i] == 4095)
        seen_old = 1;
      if (phase == 2 && seqs[i] != 4095)
        seen_new = 1;
    end
    if (k != unit_starts.size())
      error("output holds ACKs that were never sent or came out of order");
    if (!seen_old || !seen_new)
      error($sformatf("offset %0d: traffic did not span the rewrite", offset));

    // Check that the new rule is seen from the lookup made with the last write on
    k = 0;
    for (int i = 0; i < total; i++) begin
      logic [71:0] first;
      bit changed;
      if (seqs[i] == 4095)
        continue;
      while (k < unit_starts.size() && tag_of(out_beats[unit_starts[k]]) < i)
        k++;
      first = (k < unit_starts.size()) ? out_beats[unit_starts[k]] : '0;
      changed = k < unit_starts.size() && tag_of(first) == i && seq_of(first) != 12'(seqs[i]);
      if (lookup_cycle[i] < 0) begin
        error($sformatf("offset %0d: no lookup seen for ACK %0d", offset, i));
        break;
      end
      if (changed != (lookup_cycle[i] >= last_column_write)) begin
        error($sformatf("offset %0d: ACK %0d looked up %0d cycles after the last write %s the new rule",
                        offset, i, lookup_cycle[i] - last_column_write, changed ? "saw" : "missed"));
        break;
      end
      if (lookup_cycle[i] == last_column_write)
        exact_hits++;
    end
  endtask

  task automatic test_seq_race();
    race_hits = 0;
    exact_hits = 0;
    for (int offset = 0; offset < 4; offset++)
      seq_race_case(offset);
    $display("  %0d of 4 loads had a lookup of 4095 in the cycle before its last write", race_hits);
    $display("  %0d of 4 loads had a lookup in the cycle of the last write, each seeing the new rule",
             exact_hits);
    if (race_hits == 0)
      error("no load met the race it is meant to test");
    if (exact_hits != 4)
      error("a load had no lookup in the cycle of its last write");
  endtask

  // Watch the gap between writes of each column during a load, sampled mid-cycle
  bit column_watch = 0;
  int match_since = 0;
  int range_since = 0;
  int match_worst = 0;
  int range_worst = 0;
  int load_gaps = 0;

  always @(negedge clk) begin
    if (column_watch && dut.load_state == 2'd3) begin
      match_since = (dut.walk_write || dut.match_finished) ? 0 : match_since + 1;
      range_since = (dut.seq_write || dut.seq_pointer[12]) ? 0 : range_since + 1;
      if (match_since > match_worst)
        match_worst = match_since;
      if (range_since > range_worst)
        range_worst = range_since;
      if (dut.gap_start)
        load_gaps++;
    end else begin
      match_since = 0;
      range_since = 0;
    end
  end

  // Reload a rule under back-to-back ACKs at one per symbol time, which read match word 0x100
  // in every lookup, and check the load ends within its bound while the ACKs still arrive
  localparam int COLUMN_WAIT_LIMIT = 72;
  localparam int LOAD_LIMIT        = 4096 * COLUMN_WAIT_LIMIT + 20;

  task automatic test_load_bound();
    int total;
    int k;
    int changed;
    bit ordered;
    reset_dut();
    rule_set(0, CL_ACK, A_NONE);
    enable_rules(128'b1);
    total = 12000;
    line_pace = 1;
    for (int i = 0; i < total; i++) begin
      build_tagged_ack(i % 4096, i);
      send_unit();
    end
    match_worst = 0;
    range_worst = 0;
    load_gaps = 0;
    column_watch = 1;
    repeat (300) @(posedge clk);
    rule_set(0, CL_ACK, A_SEQ, 32'h001, 0, 0, 0, 4095, 0, 255, 0, 1, 'hFFF, 0);
    fork
      begin
        while (send_queue.size() != 0)
          @(posedge clk);
      end
      begin
        wait_load();
        $display("  load ended %0d cycles after it began, %0d ACKs still to send",
                 load_end - load_begin, send_queue.size());
      end
    join
    column_watch = 0;
    drain();
    $display("  longest wait for a write: match column %0d cycles, range column %0d, %0d gaps forced",
             match_worst, range_worst, load_gaps);
    if (load_end - load_begin > LOAD_LIMIT)
      error($sformatf("load took %0d cycles, more than %0d", load_end - load_begin, LOAD_LIMIT));
    if (load_end >= last_send)
      error("load did not end while the ACKs were arriving");
    if (match_worst > COLUMN_WAIT_LIMIT || range_worst > COLUMN_WAIT_LIMIT)
      error($sformatf("a column went more than %0d cycles without a write", COLUMN_WAIT_LIMIT));

    // Check that every ACK left once and in order, unchanged and then changed
    split_output();
    if (unit_starts.size() != total)
      error($sformatf("%0d ACKs out, expected %0d", unit_starts.size(), total));
    ordered = 1;
    changed = 0;
    for (k = 0; k < unit_starts.size() && ordered; k++) begin
      logic [71:0] first;
      first = out_beats[unit_starts[k]];
      if (tag_of(first) != k) begin
        error($sformatf("ACK %0d out of order (tag %0d)", k, tag_of(first)));
        ordered = 0;
      end else if (seq_of(first) != 12'(k % 4096)) begin
        changed++;
      end else if (changed != 0) begin
        error($sformatf("ACK %0d unchanged after the new rule took effect", k));
        ordered = 0;
      end
    end
    if (changed == 0)
      error("the new rule never took effect during the traffic");
  endtask

  // Drop ACKs in one range and send every number once
  task automatic range_case(input int low, input int high);
    bit in_range;
    reset_dut();
    rule_set(0, CL_ACK, A_DROP, 0, 0, 0, low, high);
    enable_rules(128'b1);
    for (int s = 0; s < 4096; s++) begin
      build_tagged_ack(s, s);
      send_unit();
      in_range = (low <= high) ? (s >= low && s <= high) : (s >= low || s <= high);
      if (!in_range)
        expect_unit();
    end
    drain();
    compare_output($sformatf("range %0d..%0d over every number", low, high));
  endtask

  task automatic test_seq_limits();
    range_case(4000, 50);
    range_case(4095, 0);
    range_case(77, 77);
    range_case(0, 4095);
    range_case(100, 99);
  endtask

  // Send matching ACKs and expect the qualifier's firings, each changing the number
  task automatic qualifier_case(input int skip, input int every, input int limit, input int count);
    int period;
    int fired;
    int beyond;
    reset_dut();
    rule_set(0, CL_ACK, A_SEQ, 32'h800, 0, 0, 0, 4095, 0, 255, skip, every, limit);
    enable_rules(128'b1);
    period = (every == 0) ? 1 : every;
    fired = 0;
    for (int m = 1; m <= count; m++) begin
      build_tagged_ack(m % 4096, m);
      send_unit();
      beyond = m - skip;
      if (beyond > 0 && beyond % period == 0 && (limit == 'hFFF || fired < limit)) begin
        xor_seq(12'h800);
        fired++;
      end
      expect_unit();
    end
    drain();
    compare_output($sformatf("skip %0d, every %0d, at most %0d over %0d matches", skip, every, limit, count));
  endtask

  task automatic test_qualifier_limits();
    qualifier_case(0, 0, 0, 8);
    qualifier_case(0, 0, 4094, 4100);
    qualifier_case(0, 1, 'hFFF, 4200);
    qualifier_case(4095, 255, 2, 4095 + 3 * 255 + 10);
    qualifier_case(4095, 1, 'hFFF, 4200);
    qualifier_case(0, 255, 'hFFF, 3 * 255 + 5);
  endtask

  // Reload a rule part-way through its period and through its limit
  task automatic test_reload_counting();
    reset_dut();
    rule_set(0, CL_ACK, A_SEQ, 32'h800, 0, 0, 0, 4095, 0, 255, 0, 3, 2);
    enable_rules(128'b1);
    for (int m = 1; m <= 4; m++) begin
      build_tagged_ack(m, m);
      send_unit();
      if (m == 3)
        xor_seq(12'h800);
      expect_unit();
    end
    drain();
    rule_set(0, CL_ACK, A_SEQ, 32'h800, 0, 0, 0, 4095, 0, 255, 1, 2, 2);
    for (int m = 5; m <= 12; m++) begin
      build_tagged_ack(m, m);
      send_unit();
      if (m == 7 || m == 9)
        xor_seq(12'h800);
      expect_unit();
    end
    drain();
    rule_set(0, CL_ACK, A_SEQ, 32'h800, 0, 0, 0, 4095, 0, 255, 0, 1, 1);
    for (int m = 13; m <= 15; m++) begin
      build_tagged_ack(m, m);
      send_unit();
      if (m == 13)
        xor_seq(12'h800);
      expect_unit();
    end
    drain();
    compare_output("reload while counting: old period, new skip and period, fresh limit");
  endtask

  // ---------------------------------------------------------------------------
  // Select and count tests

  string only;
  int    passed = 0;
  int    failed = 0;

  // Find a name in a comma-separated list
  function automatic bit listed(input string list, input string name);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(from, i - 1) == name)
          return 1;
        from = i + 1;
      end
    end
    return 0;
  endfunction

  task automatic run(input string name);
    int errors_before;
    if (only.len() != 0 && !listed(only, name))
      return;

    // Run the long limit sweeps at one size, since they use rule 0 only
    if (RULES != 64 && (name == "seq_limits" || name == "qualifier_limits")) begin
      $display("test %s: run at 64 rules only", name);
      return;
    end
    $display("test %s: running", name);
    errors_before = errors;
    if (name == "pass_through")
      test_pass_through();
    else if (name == "action_sequence")
      test_action_sequence();
    else if (name == "action_crc")
      test_action_crc();
    else if (name == "action_drop")
      test_action_drop();
    else if (name == "action_duplicate")
      test_action_duplicate();
    else if (name == "action_hold")
      test_action_hold();
    else if (name == "priority")
      test_priority();
    else if (name == "qualifier")
      test_qualifier();
    else if (name == "wrap_range")
      test_wrap_range();
    else if (name == "value_length")
      test_value_and_length();
    else if (name == "rewrite")
      test_rewrite();
    else if (name == "commit")
      test_commit();
    else if (name == "last_rule")
      test_last_rule();
    else if (name == "hold_order")
      test_hold_order();
    else if (name == "admission")
      test_admission();
    else if (name == "admission_symbols")
      test_admission_symbols();
    else if (name == "reset")
      test_reset();
    else if (name == "line_rate")
      test_line_rate();
    else if (name == "seq_race")
      test_seq_race();
    else if (name == "load_bound")
      test_load_bound();
    else if (name == "seq_limits")
      test_seq_limits();
    else if (name == "qualifier_limits")
      test_qualifier_limits();
    else if (name == "reload_counting")
      test_reload_counting();
    else
      error("unknown test");
    if (errors == errors_before) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", only))
      only = "";
    $display("rule engine testbench, RULES=%0d", RULES);
    run("pass_through");
    run("action_sequence");
    run("action_crc");
    run("action_drop");
    run("action_duplicate");
    run("action_hold");
    run("priority");
    run("qualifier");
    run("wrap_range");
    run("value_length");
    run("rewrite");
    run("commit");
    run("last_rule");
    run("hold_order");
    run("admission");
    run("admission_symbols");
    run("reset");
    run("line_rate");
    run("seq_race");
    run("load_bound");
    run("seq_limits");
    run("qualifier_limits");
    run("reload_counting");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
