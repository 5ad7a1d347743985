// Port loopback testbench
`timescale 1ps/1fs
module tb_port_loop;

  import lle_pkg::*;

  localparam int SKIP_INTERVAL = 1538;
  localparam real TX_PPM = 200.0;

  // Clocks and board reset
  logic osc = 0, core_clk = 0, rst_async = 1, core_rst_req = 1, core_rst;
  realtime osc_half;
  initial osc_half = 4000.0 / (1.0 + TX_PPM * 1.0e-6);
  always #(osc_half) osc = ~osc;
  always #6250 core_clk = ~core_clk;

  reset_sync u_core_rst (.clk(core_clk), .rst_async_in(core_rst_req), .rst_out(core_rst));

  logic tick_us;
  int   tick_count = 0;
  always @(posedge core_clk) begin
    tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
    tick_us    <= (tick_count == 79);
  end

  // Transmit PLL, 250 MHz from the oscillator
  logic pll_clk, pll_lock, pll_reset = 0;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) u_pll (
    .CLKI(osc), .CLKFB(pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(rst_async | pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  // Transmitter
  logic        tx_clk, tx_rst, col_take, tx_hold = 0, clocks_ready;
  logic [71:0] col_sym;
  logic        tx_clk_pad;
  logic [7:0]  tx_data_pad;

  port_tx u_tx (
    .rst_async(rst_async), .pll_clk(pll_clk), .pll_lock(pll_lock),
    .ctl_clk(core_clk), .clocks_ready(clocks_ready),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .col_take(col_take), .col_sym(col_sym), .tx_hold(tx_hold),
    .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad)
  );

  // Wires with lane skew, and a clock that can be stopped while low
  localparam int SKEW_BITS [8] = '{0, 3, 7, 1, 5, 2, 6, 4};
  localparam int SKEW_FINE [8] = '{0, 150, -120, 80, -60, 200, -180, 40};
  localparam real WIRE_DELAY = 3000.0;

  logic       clock_run = 1, clock_gated = 0, rx_clk_pad = 0;
  logic [7:0] wire_out = 0, inject = 0, rx_data_pad;

  assign rx_data_pad = wire_out ^ inject;

  // Give every edge its own process so that none is lost on a long wire
  always @(negedge tx_clk_pad) clock_gated <= clock_run;
  always @(tx_clk_pad) begin
    fork
      automatic logic value = tx_clk_pad & clock_gated;
      begin
        #(WIRE_DELAY);
        rx_clk_pad = value;
      end
    join_none
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_wire
    realtime delay;
    initial delay = WIRE_DELAY + SKEW_BITS[lane] * 2000.0 + SKEW_FINE[lane];
    always @(tx_data_pad[lane]) begin
      fork
        automatic logic value = tx_data_pad[lane];
        begin
          #(delay);
          wire_out[lane] = value;
        end
      join_none
    end
  end

  // Receiver and link control
  logic        rx_clk, rx_rst, rx_divided, rx_hold, eclk_stop, div_reset, rx_flush;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty, lane_read, lane_aligned;
  logic [10:0] lane_level;
  logic        lane_overflow;
  logic [31:0] lane_errors;
  logic        deskewed, link_up, rx_lost;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;
  logic        reg_valid = 0, reg_write = 0, reg_ready;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;

  port_rx u_rx (
    .board_rst(rst_async), .rst_async(rst_async), .rx_clk_pad(rx_clk_pad), .rx_data_pad(rx_data_pad),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_divided(rx_divided),
    .core_clk(core_clk), .core_rst(core_rst), .rx_hold(rx_hold), .eclk_stop(eclk_stop),
    .div_reset(div_reset), .rx_flush(rx_flush),
    .lane_sym(lane_sym), .lane_empty(lane_empty), .lane_read(lane_read), .lane_level(lane_level),
    .lane_overflow(lane_overflow), .lane_aligned(lane_aligned), .lane_errors(lane_errors)
  );

  link_ctl u_link (
    .clk(core_clk), .rst(core_rst), .tick_us(tick_us),
    .rx_divided(rx_divided), .rx_hold(rx_hold), .rx_soft_reset(1'b0), .eclk_stop(eclk_stop),
    .div_reset(div_reset),
    .rx_flush(rx_flush), .lane_aligned(lane_aligned), .lane_overflow(lane_overflow),
    .lane_level(lane_level), .lane_errors(lane_errors), .deskewed(deskewed),
    .link_up(link_up), .rx_lost(rx_lost),
    .ev_valid(ev_valid), .ev_code(ev_code), .ev_seq(ev_seq), .ev_info(ev_info),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_sel(1'b1), .reg_ready(reg_ready), .reg_rdata(reg_rdata)
  );

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("  ERROR at %0t: %s", $time, what);
  endtask

  // Send numbered symbols with a skip ordered set every SKIP_INTERVAL
  // Symbol n of lane l carries (n + 37 l) mod 256.
  int unsigned sent = 0;
  realtime     com_take_time [$];

  function automatic logic [8:0] symbol_of(input int unsigned n, input int lane);
    int unsigned position;
    position = n % SKIP_INTERVAL;
    if (position == 0)                    return {1'b1, K_COM};
    if (position == 1 || position == 2)   return {1'b1, K_SKP};
    return {1'b0, 8'(n + 37 * lane)};
  endfunction

  always_comb
    for (int lane = 0; lane < 8; lane++) col_sym[9*lane +: 9] = symbol_of(sent, lane);

  always @(posedge tx_clk) begin
    if (col_take) begin
      if (sent % SKIP_INTERVAL == 0) com_take_time.push_back($realtime);
      sent <= sent + 1;
    end
  end

  // Read every lane with random stalls and check the order
  // A lane starts at its first COM; the data of position 3 gives the count.
  int  position [8];
  int  number [8];
  bit  started [8];
  bit  number_known [8];
  int  received [8];
  int  code_errors_seen [8];
  int  mismatches [8];
  bit  check_lane [8];
  int  stall_percent = 25;
  bit  com_seen_all;
  realtime latency_sum = 0;
  int      latency_count = 0;

  assign deskewed = com_seen_all;

  always @(posedge core_clk) begin
    lane_read <= '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (rx_hold) begin
        started[lane] = 0;
        number_known[lane] = 0;
      end else if (lane_read[lane] && !lane_empty[lane]) begin
        logic [9:0] symbol;
        logic [8:0] expected;
        symbol = lane_sym[10*lane +: 10];
        received[lane]++;
        if (symbol[9]) code_errors_seen[lane]++;
        if (!started[lane]) begin
          if (symbol[8:0] != {1'b1, K_COM})
            fail($sformatf("lane %0d starts with %03x, not COM", lane, symbol));
          started[lane] = 1;
          position[lane] = 0;
        end else if (check_lane[lane]) begin
          position[lane] = (position[lane] + 1) % SKIP_INTERVAL;
          number[lane] = number[lane] + 1;
          if (position[lane] == 3 && !number_known[lane]) begin
            number[lane] = int'(symbol[7:0]) - 37 * lane;
            number_known[lane] = 1;
          end
          if (position[lane] == 0)                             expected = {1'b1, K_COM};
          else if (position[lane] == 1 || position[lane] == 2) expected = {1'b1, K_SKP};
          else if (!number_known[lane])                        expected = symbol[8:0];
          else                                                 expected = {1'b0, 8'(number[lane] + 37 * lane)};
          if (symbol != {1'b0, expected}) mismatches[lane]++;
          if (symbol != {1'b0, expected})
            fail($sformatf("lane %0d position %0d: got %03x, expected %03x",
                           lane, position[lane], symbol, {1'b0, expected}));
        end
      end
    end
    com_seen_all <= started[0] & started[1] & started[2] & started[3] &
                    started[4] & started[5] & started[6] & started[7];
    for (int lane = 0; lane < 8; lane++)
      lane_read[lane] <= ($urandom_range(99) >= stall_percent);
  end

  // Measure the latency of each COM on lane 0 from its column take to the buffer head
  logic was_empty = 1;
  always @(posedge core_clk) begin
    if (!lane_empty[0] && was_empty && lane_sym[8:0] == {1'b1, K_COM} && !rx_hold) begin
      while (com_take_time.size() > 0 && $realtime - com_take_time[0] > 2000000.0)
        void'(com_take_time.pop_front());
      if (com_take_time.size() > 0) begin
        latency_sum += $realtime - com_take_time[0];
        latency_count++;
        void'(com_take_time.pop_front());
      end
    end
    was_empty <= lane_empty[0] | lane_read[0];
  end

  // Record events
  int      link_up_events = 0, link_down_events = 0;
  logic [31:0] last_up_info;
  always @(posedge core_clk) begin
    if (ev_valid) begin
      $display("  event %s at %0t, info %08x",
               ev_code == EV_LINK_UP ? "LINK_UP" : ev_code == EV_LINK_DOWN ? "LINK_DOWN" : "other",
               $time, ev_info);
      if (ev_code == EV_LINK_UP) begin
        link_up_events++;
        last_up_info = ev_info;
      end else if (ev_code == EV_LINK_DOWN) link_down_events++;
      else fail("unexpected event code");
    end
  end

  // Overflow must never happen in this test
  always @(posedge core_clk) if (lane_overflow) fail("elastic buffer overflow");

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    @(posedge core_clk);
    reg_valid <= 1;
    reg_write <= 0;
    reg_addr  <= address;
    @(posedge core_clk);
    reg_valid <= 0;
    while (!reg_ready) @(posedge core_clk);
    value = reg_rdata;
  endtask

  // Wait for the link, with a limit
  task automatic wait_link_up(input realtime limit, output realtime taken);
    realtime start;
    start = $realtime;
    while (!link_up && $realtime - start < limit) @(posedge core_clk);
    taken = $realtime - start;
  endtask

  // Stop the clock one way or the other, then measure the recovery
  task automatic outage(input bit use_hold, input realtime length);
    realtime restart, taken;
    int      ups_before;
    string   what;
    ups_before = link_up_events;
    if (use_hold) begin
      @(posedge tx_clk);
      tx_hold <= 1;
      #(2000000.0);
      check_static();
      #(length - 2000000.0);
      @(posedge tx_clk);
      tx_hold <= 0;
    end else begin
      clock_run = 0;
      #(length);
      clock_run = 1;
    end
    if (link_up) fail("link still up after the clock stopped");
    if (!rx_lost || !rx_hold) fail("rx_lost or the receive reset missing during the outage");
    if (lane_empty != 8'hFF) fail("elastic buffers not empty during the outage");
    @(posedge rx_clk_pad);
    restart = $realtime;

    // Qualification and the edge clock sequence take 8 us and 1 us
    wait (!rx_hold);
    $display("  receive reset released %0.2f us after the clock returned", ($realtime - restart) / 1.0e6);
    if ($realtime - restart < 9000000.0 || $realtime - restart > 9600000.0)
      fail("qualification and clock sequence not 9 to 9.6 us");
    wait_link_up(150000000.0, taken);
    taken = $realtime - restart;
    if (!link_up) fail("link did not come back");
    what = use_hold ? "tx_hold" : "clock stop";
    $display("  %s outage of %0.1f us: recovery %0.2f us from clock return to link up",
             what, length / 1.0e6, taken / 1.0e6);
    if (taken > 100000000.0) fail("recovery over 100 us");
    #(100);
    if (link_up_events != ups_before + 1) fail("no LINK_UP event");
    else if (last_up_info[11:0] > 12'd100 || last_up_info[11:0] + 12'd2 < 12'(int'(taken / 1.0e6)))
      fail($sformatf("LINK_UP recovery field %0d us does not match", last_up_info[11:0]));
  endtask

  // Count output pin changes over a while
  int pin_change_count;

  task automatic count_changes(input realtime span, output int changes);
    pin_change_count = 0;
    fork
      begin
        forever begin
          @(tx_clk_pad or tx_data_pad);
          pin_change_count++;
        end
      end
      #(span);
    join_any
    disable fork;
    changes = pin_change_count;
  endtask

  // All pins must sit low while held
  task automatic check_static();
    int changes;
    count_changes(1000000.0, changes);
    if (changes != 0 || tx_clk_pad !== 1'b0 || tx_data_pad !== 8'h00)
      fail($sformatf("outputs not static low under tx_hold (%0d changes)", changes));
    else
      $display("  tx_hold: clock and lanes static low for 1 us");
  endtask

  initial begin
    realtime taken;
    logic [31:0] value;
    int changes;
    $timeformat(-9, 1, " ns", 0);
    for (int lane = 0; lane < 8; lane++) begin
      check_lane[lane] = 1;
      received[lane] = 0;
      mismatches[lane] = 0;
      code_errors_seen[lane] = 0;
    end
    $display("port loopback: tx at +%0.0f ppm, skip interval %0d, lane skew up to 7 bits",
             TX_PPM, SKIP_INTERVAL);
    #(200000);
    rst_async = 0;
    core_rst_req = 0;

    // Bring the link up from reset
    wait_link_up(150000000.0, taken);
    if (!link_up) fail("link never came up");
    $display("  link up %0.2f us after reset", taken / 1.0e6);
    if (lane_aligned != 8'hFF) fail("not all lanes aligned");

    // Run traffic and check every lane
    #(100000000.0);
    for (int lane = 0; lane < 8; lane++)
      if (received[lane] < 4000) fail($sformatf("lane %0d received only %0d symbols", lane, received[lane]));
    $display("  traffic: %0d symbols per lane, latency COM take to lane 0 head %0.1f ns (%0d COMs)",
             received[0], latency_sum / latency_count / 1000.0, latency_count);

    // Stop the forwarded clock and bring it back
    outage(0, 20000000.0);
    #(40000000.0);
    outage(1, 15000000.0);
    #(40000000.0);

    // Reset the core alone in mid-traffic; the transmitter must keep running
    begin
      realtime start;
      int tx_resets;
      tx_resets = 0;
      fork
        begin
          forever begin
            @(posedge tx_rst);
            tx_resets++;
          end
        end
        begin
          core_rst_req = 1;
          #(500000);
          core_rst_req = 0;
          start = $realtime;
          @(posedge core_clk);
          if (link_up || !rx_hold) fail("link up or receive domain running in the first cycle after core reset");
          wait_link_up(150000000.0, taken);
        end
      join_any
      disable fork;
      if (!link_up) fail("link not back after a core reset");
      if (tx_resets != 0) fail("core reset reached the transmit domain");
      $display("  core reset alone: link back %0.2f us after release, transmitter untouched",
               taken / 1.0e6);
    end
    #(20000000.0);

    // Lose the transmit PLL lock, which resets the transmit domain alone
    @(posedge core_clk);
    pll_reset = 1;
    #(1000000.0);
    if (!tx_rst) fail("transmit domain not in reset after PLL lock loss");
    count_changes(1000000.0, changes);
    if (changes != 0) fail($sformatf("outputs changed %0d times in transmit reset", changes));
    pll_reset = 0;
    wait (!tx_rst);
    @(posedge tx_clk);
    if (!col_take) fail("no column taken in the first cycle after transmit reset");
    wait_link_up(150000000.0, taken);
    if (!link_up) fail("link not back after a transmit reset");
    $display("  transmit reset alone: link back %0.2f us after the transmitter restarted",
             taken / 1.0e6);
    #(20000000.0);

    // Check the registers after the outages
    reg_read(16'h0000, value);
    if (value[0] !== 1'b1 || value[15:8] !== 8'hFF) fail($sformatf("status register %08x", value));
    reg_read(16'h0004, value);
    $display("  registers: status ok, %0d loss and %0d link ups since the core reset",
             value[15:0], value[31:16]);
    if (value[15:0] != 16'd1 || value[31:16] != 16'd2) fail("loss or link-up count wrong");
    reg_read(16'h000C, value);
    $display("  registers: last recovery %0d us", value);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(16'h0020 + 16'(4 * lane), value);
      if (value != 0) fail($sformatf("lane %0d counted %0d code errors on a clean line", lane, value));
    end

    // Flip one sampled bit on lane 5 and expect its counter alone to move
    check_lane[5] = 0;
    @(posedge u_rx.eclk);
    #(1000);
    inject[5] = 1;
    #(2000);
    inject[5] = 0;
    #(2000000);
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(16'h0020 + 16'(4 * lane), value);
      if (lane == 5 ? value == 0 : value != 0)
        fail($sformatf("lane %0d has %0d code errors after a flip on lane 5", lane, value));
      if (lane == 5) $display("  bit flip on lane 5: %0d code errors counted, other lanes clean", value);
    end

    for (int lane = 0; lane < 8; lane++)
      if (mismatches[lane] != 0) $display("  lane %0d: %0d symbols out of order", lane, mismatches[lane]);
    if (link_down_events != 3) fail($sformatf("%0d LINK_DOWN events, expected 3", link_down_events));
    if (link_up_events != 5) fail($sformatf("%0d LINK_UP events, expected 5", link_up_events));
    if (errors == 0) $display("PASS port loopback");
    else             $display("FAIL port loopback: %0d errors", errors);
    $finish;
  end

endmodule
