// Receive reset boundary testbench
`timescale 1ps/1fs

// One port: the partner's transmitter, the wires, the card's receiver and link control
module rx_port #(
  parameter string NAME   = "rx_a",
  parameter real   PPM    = 200.0,
  parameter int    PERIOD = 6
) (
  input logic core_clk,
  input logic board_rst,
  input logic soft_rst,
  input logic tick_us
);

  import lle_pkg::*;

  localparam logic [9:0] COM_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COM_POSITIVE = 10'b1010000011;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("  ERROR %s at %0.1f ns: %s", NAME, $realtime / 1000.0, what);
  endtask

  // Partner oscillator, PLL and transmitter
  logic    osc = 1'b0;
  realtime osc_half;

  initial osc_half = 4000.0 / (1.0 + PPM * 1.0e-6);
  always #(osc_half) osc = ~osc;

  logic pll_clk, pll_lock;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) u_pll (
    .CLKI(osc), .CLKFB(pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(board_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  logic        tx_clk, tx_rst, col_take, clocks_ready, tx_clk_pad;
  logic [71:0] col_sym;
  logic [7:0]  tx_data_pad;

  port_tx u_tx (
    .rst_async(board_rst), .pll_clk, .pll_lock, .ctl_clk(core_clk), .clocks_ready,
    .tx_clk, .tx_rst, .col_take, .col_sym, .tx_hold(1'b0), .tx_clk_pad, .tx_data_pad
  );

  // Send a COM every PERIOD symbols, then its number, then numbered data
  int unsigned sent = 0;
  realtime     com_taken [$];

  function automatic logic [8:0] symbol_of(input int unsigned n, input int lane);
    if (n % PERIOD == 0) return {1'b1, K_COM};
    if (n % PERIOD == 1) return {1'b0, 8'(n / PERIOD)};
    return {1'b0, 8'(n + 37 * lane)};
  endfunction

  always_comb
    for (int lane = 0; lane < 8; lane++) col_sym[9*lane +: 9] = symbol_of(sent, lane);

  always @(posedge tx_clk) begin
    if (col_take) begin
      if (sent % PERIOD == 0) com_taken.push_back($realtime);
      sent <= sent + 1;
    end
  end

  // Send one symbol as a code that no 8b/10b table holds
  // The code replaces the encoder's output in the partner's lane, with a
  // 6-bit block of zeros, and leaves the running disparity alone.
  int unsigned error_at = 0;
  int          error_lane = -1;

  for (genvar lane = 0; lane < 8; lane++) begin : g_inject
    always @(posedge tx_clk) begin
      if (col_take && !tx_rst && error_lane == lane && sent == error_at) begin
        fork
          begin
            @(posedge tx_clk);
            #1;
            force u_tx.g_lane[lane].u_lane.encoded_negative = 10'b1010_000000;
            force u_tx.g_lane[lane].u_lane.encoded_positive = 10'b1010_000000;
            force u_tx.g_lane[lane].u_lane.encoded_flips = 1'b0;
            @(posedge tx_clk);
            #1;
            release u_tx.g_lane[lane].u_lane.encoded_negative;
            release u_tx.g_lane[lane].u_lane.encoded_positive;
            release u_tx.g_lane[lane].u_lane.encoded_flips;
          end
        join_none
      end
    end
  end

  // Wires with lane skew
  localparam int SKEW_BITS [8] = '{0, 3, 7, 1, 5, 2, 6, 4};
  localparam int SKEW_FINE [8] = '{0, 150, -120, 80, -60, 200, -180, 40};
  localparam real WIRE_DELAY = 3000.0;

  logic       rx_clk_pad = 1'b0;
  logic [7:0] rx_data_pad = '0;

  always @(tx_clk_pad) begin
    fork
      automatic logic value = tx_clk_pad;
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
          rx_data_pad[lane] = value;
        end
      join_none
    end
  end

  // Card receiver and link control, wired as in the top level
  logic        rx_clk, rx_rst, rx_divided, rx_hold, eclk_stop, div_reset, rx_flush;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty, lane_read, lane_aligned;
  logic [10:0] lane_level;
  logic        lane_overflow, deskewed, link_up, rx_lost;
  logic [31:0] lane_errors, reg_rdata, ev_info;
  logic        ev_valid, reg_ready;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;

  port_rx u_rx (
    .board_rst, .rst_async(board_rst | soft_rst), .rx_clk_pad, .rx_data_pad, .rx_clk, .rx_rst, .rx_divided,
    .core_clk, .core_rst(board_rst), .rx_hold, .eclk_stop, .div_reset, .rx_flush,
    .lane_sym, .lane_empty, .lane_read, .lane_level, .lane_overflow, .lane_aligned, .lane_errors
  );

  // The receive framer is not here, so deskew stands for all lanes aligned
  always @(posedge core_clk) deskewed <= &lane_aligned;

  link_ctl u_link (
    .clk(core_clk), .rst(board_rst), .tick_us, .rx_divided, .rx_hold, .rx_soft_reset(soft_rst), .eclk_stop,
    .div_reset, .rx_flush, .lane_aligned, .lane_overflow, .lane_level, .lane_errors, .deskewed, .link_up, .rx_lost,
    .ev_valid, .ev_code, .ev_seq, .ev_info,
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0), .reg_sel(1'b0),
    .reg_ready, .reg_rdata
  );

  // Watch each lane's pins as the capture cells see them
  // Every clock edge samples one bit, oldest in bit 0. A COM is dated by the
  // edge that sampled its first bit and numbered by the last COM column taken
  // before it reached the pins.
  realtime edge_time [10];
  int      arrival_k [8][$];
  realtime arrival_at [8][$];
  realtime pin_latency = 0;

  always @(rx_clk_pad) begin
    for (int i = 9; i > 0; i--) edge_time[i] = edge_time[i - 1];
    edge_time[0] = $realtime;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_pins
    logic [9:0] bits = '0;
    always @(rx_clk_pad) begin
      bits = {rx_data_pad[lane], bits[9:1]};
      if (bits == COM_NEGATIVE || bits == COM_POSITIVE) begin
        int k;
        k = com_taken.size() - 1;
        while (k > 0 && com_taken[k] >= edge_time[9]) k--;
        arrival_k[lane].push_back(k);
        arrival_at[lane].push_back(edge_time[9]);
        if (lane == 0) pin_latency = edge_time[9] - com_taken[k];
      end
    end
  end

  // Read every lane whenever the reader is not stalled
  bit stall = 1'b0;

  assign lane_read = {8{!stall}};

  // Check the order of every lane's symbols from its first COM
  // After a reset a lane must start with the first COM that reached its pins
  // at or after the edge that ended the reset.
  bit          checking = 1'b0;
  bit          started [8];
  bit          expect_first [8];
  bit          learning [8];
  int          position [8];
  int unsigned number [8];
  realtime     released_at = 0;
  int          resets = 0, first_cycle_cases = 0, straddle_cases = 0, straddle_taken = 0;
  int          errors_flagged = 0;
  realtime     lane0_phase;
  int          lane0_k, lane0_expected;

  // The first COM whose first bit was sampled at or after the release
  // The capture cells start from bits sampled at the release edge. A COM that
  // began one or two bits earlier can still be found, because the cleared
  // history supplies zeros in place of its first bits, which are zero in the
  // negative-disparity form. That COM may be taken instead.
  // The invalid code and the three symbols after it, whose disparity it may upset
  int flagged [8];

  function automatic bit near_error(input int lane, input int unsigned n);
    int unsigned offset;
    offset = (n + 256 * PERIOD - error_at % (256 * PERIOD)) % (256 * PERIOD);
    return lane == error_lane && offset < 4;
  endfunction

  function automatic int first_arrival(input int lane, input realtime after, output int earlier);
    earlier = -1;
    for (int i = 0; i < arrival_at[lane].size(); i++) begin
      if (arrival_at[lane][i] >= after) return arrival_k[lane][i];
      if (arrival_at[lane][i] >= after - 5000.0) earlier = arrival_k[lane][i];
    end
    return -1;
  endfunction

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (checking && lane_read[lane] && !lane_empty[lane]) begin
        logic [9:0] symbol;
        logic [8:0] expected;
        symbol = lane_sym[10*lane +: 10];
        if (rx_rst) fail($sformatf("lane %0d read while the receive domain is in reset", lane));
        if (symbol[9]) flagged[lane]++;
        if (symbol[9] && !learning[lane] && !near_error(lane, number[lane] + 1))
          fail($sformatf("lane %0d code error", lane));
        if (!started[lane] && learning[lane]) begin
          started[lane] = (symbol[8:0] == {1'b1, K_COM});
          position[lane] = 0;
        end else if (!started[lane]) begin
          if (symbol[8:0] != {1'b1, K_COM})
            fail($sformatf("lane %0d starts with %03x, not COM", lane, symbol));
          started[lane] = 1'b1;
          position[lane] = 0;
        end else begin
          position[lane] = (position[lane] + 1) % PERIOD;
          if (position[lane] == 1 && learning[lane]) begin
            learning[lane] = 1'b0;
            number[lane] = int'(symbol[7:0]) * PERIOD + 1;
          end else if (position[lane] == 1 && expect_first[lane]) begin
            int wanted, earlier;
            expect_first[lane] = 1'b0;
            number[lane] = int'(symbol[7:0]) * PERIOD + 1;
            wanted = first_arrival(lane, released_at, earlier);
            if (earlier >= 0 && 8'(earlier) == symbol[7:0]) begin
              if (lane == 0) straddle_taken++;
            end else if (wanted < 0 || 8'(wanted) != symbol[7:0]) begin
              fail($sformatf("lane %0d aligned on COM %0d, but COM %0d was the first at its pins after the release",
                             lane, symbol[7:0], wanted % 256));
            end
            if (lane == 0) begin
              lane0_k = int'(symbol[7:0]);
              lane0_expected = wanted;
            end
          end else begin
            number[lane]++;
            if (position[lane] == 0)      expected = {1'b1, K_COM};
            else if (position[lane] == 1) expected = {1'b0, 8'(number[lane] / PERIOD)};
            else                          expected = {1'b0, 8'(number[lane] + 37 * lane)};
            if (lane == error_lane && number[lane] == error_at % (256 * PERIOD)) begin
              if (!symbol[9]) fail($sformatf("lane %0d: the symbol sent with an invalid code was not flagged", lane));
              errors_flagged++;
            end else if (symbol[9] && near_error(lane, number[lane])) begin
              // the running disparity may flag the next symbol too
            end else if (symbol != {1'b0, expected})
              fail($sformatf("lane %0d position %0d: got %03x, expected %03x", lane, position[lane], symbol, expected));
          end
        end
      end
    end
  end

  // Start checking once the link is up, learning each lane's numbers
  task automatic start_checking();
    for (int lane = 0; lane < 8; lane++) begin
      started[lane] = 1'b0;
      expect_first[lane] = 1'b0;
      learning[lane] = 1'b1;
    end
    checking = 1'b1;
  endtask

  // Restart the order check when the domain reset starts
  always @(posedge rx_rst) begin
    for (int lane = 0; lane < 8; lane++) begin
      started[lane] = 1'b0;
      expect_first[lane] = 1'b1;
    end
  end

  // Time the elastic buffer's write side from the release
  int rx_edges = 0, ready_at = -1, write_at = -1;
  int least_margin = 1000;

  always @(negedge rx_rst) begin
    released_at = $realtime;
    rx_edges = 0;
    ready_at = -1;
    write_at = -1;
  end

  always @(posedge rx_clk) begin
    rx_edges++;
    if (ready_at < 0 && u_rx.g_lane[0].u_lane.wr_ready) ready_at = rx_edges;
    if (write_at < 0 && u_rx.g_lane[0].u_lane.wr_valid) write_at = rx_edges;
  end

  // Symbols in flight when a reset starts are flushed; after the release none may be lost
  for (genvar lane = 0; lane < 8; lane++) begin : g_drop
    always @(posedge rx_clk)
      if (!rx_rst && !u_rx.g_lane[lane].u_lane.lane_rst &&
          u_rx.g_lane[lane].u_lane.wr_valid && !u_rx.g_lane[lane].u_lane.wr_ready)
        fail($sformatf("lane %0d symbol dropped by its elastic buffer after the release", lane));
  end

  // Keep the link up through every receive reset
  bit watch_link = 1'b0;

  always @(posedge core_clk) begin
    if (watch_link && !link_up) begin
      fail("link dropped during a receive reset");
      watch_link = 1'b0;
    end
    if (lane_overflow) fail("elastic buffer overflow");
  end

  // Send one code error on a lane and follow its count into the core
  // The lane's four-bit count must step by the symbols flagged, one or two.
  // Link control's total for the lane must grow by the same, across receive
  // resets too, since CODE_ERRORS counts errors only.
  int errors_sent [8];
  int errors_counted_at_start [8];

  task automatic note_error_totals();
    for (int lane = 0; lane < 8; lane++) errors_counted_at_start[lane] = int'(u_link.errors_total[lane]);
  endtask

  task automatic send_code_error(input int lane);
    logic [3:0] count_before;
    int         flagged_before;
    count_before = lane_errors[4*lane +: 4];
    flagged_before = flagged[lane];
    @(posedge tx_clk);
    error_lane = lane;
    error_at = sent + 40 + (PERIOD - (sent + 40) % PERIOD) + 3;
    #(1500000);
    errors_sent[lane] += flagged[lane] - flagged_before;
    if (flagged[lane] == flagged_before) fail($sformatf("lane %0d: no code error read back", lane));
    if (lane_errors[4*lane +: 4] !== count_before + 4'(flagged[lane] - flagged_before))
      fail($sformatf("lane %0d error count went from %0d to %0d for %0d flagged symbols", lane, count_before,
                     lane_errors[4*lane +: 4], flagged[lane] - flagged_before));
    error_lane = -1;
  endtask

  task automatic check_error_totals();
    for (int lane = 0; lane < 8; lane++)
      if (int'(u_link.errors_total[lane]) != errors_counted_at_start[lane] + errors_sent[lane])
        fail($sformatf("link control counts %0d code errors on lane %0d, %0d before the test and %0d flagged since",
                       u_link.errors_total[lane], lane, errors_counted_at_start[lane], errors_sent[lane]));
  endtask

  // Report one reset of this port after its lanes have started again
  task automatic settle(input int number_of_reset);
    realtime phase;
    wait (started[0] && !expect_first[0]);
    resets++;
    phase = arrival_at[0][0];
    for (int i = 0; i < arrival_at[0].size(); i++)
      if (arrival_k[0][i] == lane0_expected) phase = arrival_at[0][i];
    lane0_phase = phase - released_at;
    if (lane0_phase < 8000.0) first_cycle_cases++;
    for (int i = 0; i < arrival_at[0].size(); i++)
      if (arrival_at[0][i] < released_at && arrival_at[0][i] > released_at - 20000.0) straddle_cases++;
    if (write_at >= 0 && ready_at >= 0 && write_at - ready_at < least_margin) least_margin = write_at - ready_at;
    $display("  %s reset %0d: first bit of COM %0d at the pins %0.1f ns after the release, aligned on COM %0d, buffer ready at rx edge %0d, first write at %0d",
             NAME, number_of_reset, lane0_expected % 256, lane0_phase / 1000.0, lane0_k, ready_at, write_at);
  endtask

endmodule

module tb_reset_rx;

  // Card clocks
  logic clk_osc = 1'b0;
  logic tx_a_fast, tx_b_fast, core_clk, mem_clk, mem_clk_sram, eth_tx_clk, eth_tx_clk90;
  logic tx_a_locked, tx_b_locked, core_locked;

  always #4000 clk_osc = ~clk_osc;

  clock_gen u_clocks (.*);

  logic tick_us = 1'b0;
  int   tick_count = 0;

  always @(posedge core_clk) begin
    tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
    tick_us    <= (tick_count == 79);
  end

  logic board_rst = 1'b1, soft_a = 1'b0, soft_b = 1'b0;

  rx_port #(.NAME("rx_a"), .PPM(200.0))  port_a (.core_clk, .board_rst, .soft_rst(soft_a), .tick_us);
  rx_port #(.NAME("rx_b"), .PPM(-200.0)) port_b (.core_clk, .board_rst, .soft_rst(soft_b), .tick_us);

  tb_reset_assert u_assert ();

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("  ERROR at %0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  // Reset one receive domain in mid-traffic
  // The reader stalls first so that the buffers hold symbols when the reset
  // starts. The start moves by 8.25 ns each round, so the release falls at
  // every phase of the COM period, once with a COM in its first cycle.
  task automatic rx_reset(input int number, input realtime length);
    bit b_side = number[0];
    if (number % 4 < 2) begin
      if (b_side) port_b.send_code_error((number / 4) % 8);
      else        port_a.send_code_error((number / 4) % 8);
    end
    if (b_side) port_b.stall = 1'b1;
    else        port_a.stall = 1'b1;
    #(300000);
    if (b_side) wait (port_b.col_take && port_b.sent % 6 == 0);
    else        wait (port_a.col_take && port_a.sent % 6 == 0);
    #(10000 + 8250 * (number / 2));
    if (b_side) soft_b = 1'b1;
    else        soft_a = 1'b1;
    #(length);
    if (b_side) begin soft_b = 1'b0; port_b.stall = 1'b0; end
    else        begin soft_a = 1'b0; port_a.stall = 1'b0; end
    if (b_side) port_b.settle(number / 2);
    else        port_a.settle(number / 2);
    #(500000);
    if (error_totals) begin
      port_a.check_error_totals();
      port_b.check_error_totals();
    end
  endtask

  bit error_totals;

  initial begin
    bit long_reset;
    long_reset = $test$plusargs("long_reset");
    error_totals = $test$plusargs("error_totals");
    $display("receive reset boundary%s%s", long_reset ? ", with a reset as long as a SOFT_RESET write" : "",
             error_totals ? ", with link control's code error totals" : "");
    #(400000);
    board_rst = 1'b0;
    wait (port_a.link_up && port_b.link_up);
    $display("  links up at %0.1f us, COM pin latency %0.1f ns", $realtime / 1.0e6, port_a.pin_latency / 1000.0);
    if (port_a.pin_latency <= 0 || port_a.pin_latency > 100000.0)
      fail("COM latency from take to pins outside the range the numbering needs");
    port_a.watch_link = 1'b1;
    port_b.watch_link = 1'b1;
    port_a.start_checking();
    port_b.start_checking();
    #(2000000);

    // Take the totals once the counts of the link's start have reached them
    port_a.note_error_totals();
    port_b.note_error_totals();

    // A SOFT_RESET write holds the domain for 80 core cycles
    if (long_reset) begin
      rx_reset(0, 1000000.0);
      rx_reset(1, 1000000.0);
    end else begin
      for (int n = 0; n < 34; n++) rx_reset(n, 100000.0);
      for (int side = 0; side < 2; side++) begin
        int cycles, straddles, margin;
        cycles    = side ? port_b.first_cycle_cases : port_a.first_cycle_cases;
        straddles = side ? port_b.straddle_cases : port_a.straddle_cases;
        margin    = side ? port_b.least_margin : port_a.least_margin;
        $display("  %s: %0d code errors sent and flagged", side ? "rx_b" : "rx_a", side ? port_b.errors_flagged : port_a.errors_flagged);
        $display("  %s: %0d resets with a COM in the first cycle, %0d with a COM across the release (%0d of them taken), write %0d rx cycles after ready at least",
                 side ? "rx_b" : "rx_a", cycles, straddles, side ? port_b.straddle_taken : port_a.straddle_taken, margin);
        if (cycles == 0 || straddles == 0) fail("the releases did not meet a COM in the first cycle and across the release");
      end
    end
    #(2000000);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + port_a.errors + port_b.errors + reset_assert_pkg::violations;
    if (total == 0) $display("PASS receive reset boundary");
    else            $display("FAIL receive reset boundary: %0d errors", total);
    $finish;
  endtask

endmodule
