// Link control lane limit testbench
`timescale 1ps/1fs
module tb_link_ctl;

  import lle_pkg::*;

  localparam realtime US         = 1.0e6;
  localparam realtime SET_PERIOD = 1538 * 20000.0;
  localparam int      LIMIT_US   = 80;

  // Core clock and microsecond tick
  logic core_clk = 0, rst = 1, tick_us = 0;
  int   tick_count = 0;

  always #6250 core_clk = ~core_clk;

  always @(posedge core_clk) begin
    tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
    tick_us    <= (tick_count == 79);
  end

  // Divided receive clock, toggling every 64 ns while the partner runs
  logic clock_on = 0, rx_divided = 0;

  always #64000 if (clock_on) rx_divided = ~rx_divided;

  // Device under test
  logic        rx_hold, eclk_stop, div_reset, rx_flush, link_up, rx_lost;
  logic [7:0]  lane_aligned;
  logic        deskewed = 0;
  logic        rx_soft_reset = 0;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;
  logic        reg_valid = 0, reg_write = 0, reg_ready;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;

  link_ctl u_link (
    .clk(core_clk), .rst(rst), .tick_us(tick_us),
    .rx_divided(rx_divided), .rx_hold(rx_hold), .rx_soft_reset(rx_soft_reset), .eclk_stop(eclk_stop),
    .div_reset(div_reset), .rx_flush(rx_flush),
    .lane_aligned(lane_aligned), .lane_overflow(1'b0), .lane_level(11'd0), .lane_errors(32'd0),
    .deskewed(deskewed), .link_up(link_up), .rx_lost(rx_lost),
    .ev_valid(ev_valid), .ev_code(ev_code), .ev_seq(ev_seq), .ev_info(ev_info),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_sel(1'b1), .reg_ready(reg_ready), .reg_rdata(reg_rdata)
  );

  // Lanes: each one aligns on the COM of a set unless it is stuck or held
  logic [7:0] aligned = 0, stuck = 0, skip_next = 0;

  assign lane_aligned = rx_hold ? 8'h00 : aligned;

  always @(posedge core_clk) if (rx_hold) aligned <= 8'h00;

  initial begin : sets
    #(5.0 * US);
    forever begin
      for (int lane = 0; lane < 8; lane++) begin
        if (clock_on && !rx_hold && !stuck[lane] && !skip_next[lane]) aligned[lane] = 1'b1;
        #(20000.0);
      end
      skip_next = 8'h00;
      #(SET_PERIOD - 8 * 20000.0);
    end
  end

  // Framer: deskew a few cycles after every lane is aligned, lose it with any lane
  always @(posedge core_clk) begin
    if (rx_flush || lane_aligned != 8'hFF) deskewed <= 1'b0;
    else if (lane_aligned == 8'hFF)       deskewed <= 1'b1;
  end

  // Receive reset: every lane loses its alignment
  task automatic receive_reset();
    @(posedge core_clk);
    aligned = 8'h00;
  endtask

  // Record events
  int      errors = 0;
  realtime ev_time [$];
  int      ev_codes [$];
  int      ev_infos [$];

  always @(posedge core_clk) if (!rst && ev_valid) begin
    ev_time.push_back($realtime);
    ev_codes.push_back(int'(ev_code));
    ev_infos.push_back(int'(ev_info));
    $display("- %0.3f us: event 0x%02x info 0x%08x", $realtime / US, ev_code, ev_info);
  end

  // Watch rx_lost while the port is down for its lanes
  bit      watch_lost = 0;
  int      lost_glitches = 0;

  always @(posedge core_clk) if (watch_lost && !rx_lost) lost_glitches++;

  // Count re-arms
  int rearms = 0;

  always @(posedge rx_hold) rearms++;

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s", text);
  endtask

  // Register access through the port window
  task automatic reg_access(input bit write, input logic [7:0] offset, input logic [31:0] data,
                            output logic [31:0] value);
    @(posedge core_clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= {8'h10, offset};
    reg_wdata <= data;
    do @(posedge core_clk); while (!reg_ready);
    value = reg_rdata;
    reg_valid <= 1'b0;
  endtask

  // Wait for an event of a code from some time on, up to a deadline
  task automatic expect_event(input int code, input realtime from, input realtime lo, input realtime hi,
                              input int info_mask, input int info, input string what);
    int found = -1;
    wait ($realtime > hi);
    foreach (ev_codes[i]) if (found < 0 && ev_codes[i] == code && ev_time[i] >= from) found = i;
    if (found < 0) begin
      fail($sformatf("%s: no event 0x%02x", what, code));
      return;
    end
    if (ev_time[found] < lo || ev_time[found] > hi)
      fail($sformatf("%s: event 0x%02x at %0.3f us, outside %0.3f to %0.3f us", what, code,
                     ev_time[found] / US, lo / US, hi / US));
    else if ((ev_infos[found] & info_mask) != info)
      fail($sformatf("%s: event 0x%02x info 0x%08x, expected 0x%08x under 0x%08x", what, code,
                     ev_infos[found], info, info_mask));
    else
      $display("ok  %s: event 0x%02x at %0.3f us, info 0x%08x", what, code, ev_time[found] / US,
               ev_infos[found]);
  endtask

  function automatic int count_events(input int code, input realtime from, input realtime to);
    int n = 0;
    foreach (ev_codes[i]) if (ev_codes[i] == code && ev_time[i] >= from && ev_time[i] <= to) n++;
    return n;
  endfunction

  // Wait for the link, up to a time limit
  task automatic wait_link(input bit value, input realtime limit, input string what, output realtime at);
    realtime deadline = $realtime + limit;
    while (link_up !== value && $realtime < deadline) @(posedge core_clk);
    at = $realtime;
    if (link_up !== value) fail($sformatf("%s: link_up not %0d within %0.1f us", what, value, limit / US));
  endtask

  realtime t_start, t_down, t_up, t_release;
  logic [31:0] value;
  int rearms_before;
  int reads_in_reset;

  initial begin
    // bring the link up after the core reset
    #(200000.0);
    rst = 1'b0;
    clock_on = 1'b1;
    $display("== first link up");
    wait_link(1'b1, 60 * US, "first link up", t_up);
    reg_access(1'b0, 8'h1C, 0, value);
    if (value !== 32'(LIMIT_US)) fail($sformatf("ALIGN_LIMIT reads 0x%08x after reset", value));
    else $display("ok  ALIGN_LIMIT reads %0d after reset", value);
    if (count_events(EV_LANE_NOT_ALIGNED, 0, $realtime) != 0) fail("lane event on a healthy link up");

    // a receive reset that leaves lane 5 stuck takes the port down at the limit
    #(10 * US);
    $display("== receive reset with lane 5 stuck");
    stuck = 8'h20;
    t_start = $realtime;
    receive_reset();
    expect_event(EV_LANE_NOT_ALIGNED, t_start, t_start + (LIMIT_US - 1) * US,
                 t_start + (LIMIT_US + 0.2) * US, 'hFFFF_FFFF, 'h20, "lane 5 after a receive reset");
    if (link_up !== 1'b0 || rx_lost !== 1'b1) fail("port not down after the lane event");
    reg_access(1'b0, 8'h00, 0, value);
    if (value[17] !== 1'b1 || value[1] !== 1'b1 || value[0] !== 1'b0)
      fail($sformatf("LINK_STATUS 0x%08x while the lanes are down", value));
    else $display("ok  LINK_STATUS 0x%08x while the lanes are down", value);

    // the lanes keep being retried, and the port comes back on the first set after the lane does
    watch_lost = 1'b1;
    rearms_before = rearms;
    #(70 * US);
    if (rearms - rearms_before < 2) fail($sformatf("%0d re-arms in 70 us while down", rearms - rearms_before));
    else $display("ok  %0d re-arms in 70 us while down", rearms - rearms_before);
    stuck = 8'h00;
    t_release = $realtime;
    $display("== lane 5 recovers");
    wait_link(1'b1, 40 * US, "return after lane 5", t_up);
    watch_lost = 1'b0;
    if (t_up - t_release > SET_PERIOD + 1 * US)
      fail($sformatf("link back %0.3f us after the lane", (t_up - t_release) / US));
    else $display("ok  link back %0.3f us after the lane", (t_up - t_release) / US);
    @(posedge core_clk);
    if (rx_lost !== 1'b0) fail("rx_lost still set after the link came back");
    if (lost_glitches != 0) fail($sformatf("rx_lost fell %0d times while the lanes were down", lost_glitches));
    expect_event(EV_LINK_UP, t_release, t_release, t_up + 0.1 * US, 'h0, 'h0, "link up after lane 5");
    if (count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime) != 1)
      fail($sformatf("%0d lane events in one wait", count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime)));

    // a clock return with lane 3 stuck: the limit counts from the receive release
    #(10 * US);
    $display("== clock stop, return with lane 3 stuck");
    t_start = $realtime;
    clock_on = 1'b0;
    expect_event(EV_LINK_DOWN, t_start, t_start, t_start + 1 * US, 'h0, 'h0, "clock loss");
    stuck = 8'h08;
    #(20 * US);
    clock_on = 1'b1;
    wait (rx_hold == 1'b0);
    #1;
    t_release = $realtime;
    if (rx_lost !== 1'b0) fail("rx_lost still set at the receive release");
    expect_event(EV_LANE_NOT_ALIGNED, t_release, t_release + (LIMIT_US - 1) * US,
                 t_release + (LIMIT_US + 0.2) * US, 'hFFFF_FFFF, 'h08, "lane 3 after a clock return");
    if (rx_lost !== 1'b1) fail("rx_lost not set after the lane event");
    #(20 * US);
    stuck = 8'h00;
    t_release = $realtime;
    wait_link(1'b1, 40 * US, "return after lane 3", t_up);
    expect_event(EV_LINK_UP, t_release, t_release, t_up + 0.1 * US, 'h0, 'h0, "link up after lane 3");

    // a limit of zero turns the wait off, and the limit written back applies at once
    #(10 * US);
    $display("== limit turned off during a wait");
    stuck = 8'h40;
    t_start = $realtime;
    receive_reset();
    #(20 * US);
    reg_access(1'b1, 8'h1C, 0, value);
    #(80 * US);
    if (count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime) != 0) fail("lane event with the limit off");
    else $display("ok  no lane event in 100 us with the limit off");
    reg_access(1'b1, 8'h1C, LIMIT_US, value);
    t_release = $realtime;
    expect_event(EV_LANE_NOT_ALIGNED, t_start, t_release - 0.5 * US, t_release + 0.2 * US, 'hFFFF_FFFF, 'h40,
                 "limit written back below the time waited");
    stuck = 8'h00;
    wait_link(1'b1, 40 * US, "return after lane 6", t_up);

    // a limit written during a wait applies at once, and one written while down waits for the next
    #(10 * US);
    $display("== limit written while link control waits");
    stuck = 8'h01;
    t_start = $realtime;
    receive_reset();
    #(40 * US);
    reg_access(1'b1, 8'h1C, 30, value);
    t_release = $realtime;
    expect_event(EV_LANE_NOT_ALIGNED, t_start, t_release - 0.5 * US, t_release + 0.2 * US, 'hFFFF_FFFF, 'h01,
                 "limit lowered below the time waited");
    reg_access(1'b1, 8'h1C, 200, value);
    reg_access(1'b0, 8'h1C, 0, value);
    if (value !== 32'd200) fail($sformatf("ALIGN_LIMIT reads %0d after writing 200", value));
    #(20 * US);
    if (count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime) != 1)
      fail($sformatf("%0d lane events around the writes, expected one",
                     count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime)));
    stuck = 8'h00;
    wait_link(1'b1, 40 * US, "return after lane 0", t_up);
    reg_access(1'b1, 8'h1C, LIMIT_US, value);

    // a receive release inside the skew of a set needs two sets and stays under the limit
    #(10 * US);
    $display("== slow healthy return over two sets");
    t_start = $realtime;
    receive_reset();
    skip_next = 8'hF0;
    repeat (2) @(posedge core_clk);
    while (!(deskewed && lane_aligned == 8'hFF) && $realtime < t_start + 70 * US) @(posedge core_clk);
    t_up = $realtime;
    if (!deskewed || link_up !== 1'b1) fail("two-set return: not back with the link up within 70 us");
    if (count_events(EV_LANE_NOT_ALIGNED, t_start, $realtime) != 0) fail("lane event on a two-set return");
    else $display("ok  two-set return in %0.3f us, no lane event", (t_up - t_start) / US);
    if (t_up - t_start < SET_PERIOD) fail("two-set return came back on one set");

    // a soft reset of the receive domain shows in LINK_STATUS bit 3 for as long as it is requested
    #(5 * US);
    $display("== soft reset of the receive domain, ten reads about ten cycles apart");
    fork
      begin
        @(posedge core_clk);
        rx_soft_reset <= 1'b1;
        receive_reset();
        repeat (82) @(posedge core_clk);
        rx_soft_reset <= 1'b0;
      end
    join_none
    reads_in_reset = 0;
    repeat (10) begin
      repeat (7) @(posedge core_clk);
      reg_access(1'b0, 8'h00, 0, value);
      if (rx_soft_reset === 1'b1 && value[3] === 1'b1) reads_in_reset++;
      else if (rx_soft_reset === 1'b1) fail($sformatf("LINK_STATUS 0x%08x during a soft reset", value));
    end
    repeat (4) @(posedge core_clk);
    reg_access(1'b0, 8'h00, 0, value);
    if (value[3] !== 1'b0) fail($sformatf("LINK_STATUS 0x%08x after the soft reset", value));
    if (reads_in_reset < 7) fail($sformatf("only %0d reads showed the soft reset", reads_in_reset));
    else $display("ok  %0d reads showed bit 3 during the soft reset, 0x%08x after it", reads_in_reset, value);

    #(5 * US);
    if (errors == 0) $display("PASS link control lane limit");
    else $display("FAIL link control lane limit, %0d errors", errors);
    $finish;
  end

  initial begin
    #(1200 * US);
    $display("FAIL link control lane limit: time-out");
    $finish;
  end

endmodule
