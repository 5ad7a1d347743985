// Link return inside the lane skew
`timescale 1ps/1fs
module tb_link_return #(
  parameter int SKEW_LAST = 21
);

  import lle_pkg::*;

  localparam int  SKIP_INTERVAL = 1538;
  localparam real SYMBOL        = 20000.0;
  localparam real WIRE_DELAY    = 3000.0;

  // Lane l arrives 3 l symbol times late, lane 7 SKEW_LAST, up to the framer's 32
  localparam int  SKEW_SYMBOLS [8] = '{0, 3, 6, 9, 12, 15, 18, SKEW_LAST};
  localparam int  SKEW_FINE    [8] = '{0, 150, -120, 80, -60, 200, -180, 40};

  // Clocks and board reset
  logic osc = 0, core_clk = 0, rst_async = 1, core_rst_req = 1, core_rst;
  always #4000 osc = ~osc;
  always #6250 core_clk = ~core_clk;

  reset_sync u_core_rst (.clk(core_clk), .rst_async_in(core_rst_req), .rst_out(core_rst));

  logic tick_us;
  int   tick_count = 0;
  always @(posedge core_clk) begin
    tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
    tick_us    <= (tick_count == 79);
  end

  // Transmit PLL, 250 MHz from the oscillator
  logic pll_clk, pll_lock;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1)) u_pll (
    .CLKI(osc), .CLKFB(pll_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(rst_async),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_clk), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
    .CLKINTFB()
  );

  // Partner transmitter
  logic        tx_clk, tx_rst, col_take, clocks_ready;
  logic [71:0] col_sym;
  logic        tx_clk_pad;
  logic [7:0]  tx_data_pad;

  port_tx u_tx (
    .rst_async(rst_async), .pll_clk(pll_clk), .pll_lock(pll_lock),
    .ctl_clk(core_clk), .clocks_ready(clocks_ready),
    .tx_clk(tx_clk), .tx_rst(tx_rst), .col_take(col_take), .col_sym(col_sym), .tx_hold(1'b0),
    .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad)
  );

  // Wires with lane skew, and a clock that can be stopped while low
  logic       clock_run = 1, clock_gated = 0, rx_clk_pad = 0;
  logic [7:0] rx_data_pad = 0;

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
    initial delay = WIRE_DELAY + SKEW_SYMBOLS[lane] * SYMBOL + SKEW_FINE[lane];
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

  // Receiver, link control and framer as lle_top connects them
  logic        rx_clk, rx_rst, rx_divided, rx_hold, eclk_stop, div_reset, rx_flush;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty, lane_read, lane_aligned;
  logic [10:0] lane_level;
  logic        lane_overflow;
  logic [31:0] lane_errors;
  logic        deskewed, link_up, rx_lost;
  logic        link_ev_valid, framer_ev_valid;
  logic [7:0]  link_ev_code, framer_ev_code;
  logic [11:0] link_ev_seq, framer_ev_seq;
  logic [31:0] link_ev_info, framer_ev_info;
  logic        rx_valid;
  logic [71:0] rx_beat;
  logic        reg_ready;
  logic [31:0] reg_rdata;

  logic rx_soft_reset = 0;

  port_rx u_rx (
    .board_rst(rst_async), .rst_async(rst_async | rx_soft_reset), .rx_clk_pad(rx_clk_pad), .rx_data_pad(rx_data_pad),
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_divided(rx_divided),
    .core_clk(core_clk), .core_rst(core_rst), .rx_hold(rx_hold), .eclk_stop(eclk_stop),
    .div_reset(div_reset), .rx_flush(rx_flush),
    .lane_sym(lane_sym), .lane_empty(lane_empty), .lane_read(lane_read), .lane_level(lane_level),
    .lane_overflow(lane_overflow), .lane_aligned(lane_aligned), .lane_errors(lane_errors)
  );

  link_ctl u_link (
    .clk(core_clk), .rst(core_rst), .tick_us(tick_us),
    .rx_divided(rx_divided), .rx_hold(rx_hold), .rx_soft_reset(rx_soft_reset), .eclk_stop(eclk_stop),
    .div_reset(div_reset),
    .rx_flush(rx_flush), .lane_aligned(lane_aligned), .lane_overflow(lane_overflow),
    .lane_level(lane_level), .lane_errors(lane_errors), .deskewed(deskewed),
    .link_up(link_up), .rx_lost(rx_lost),
    .ev_valid(link_ev_valid), .ev_code(link_ev_code), .ev_seq(link_ev_seq), .ev_info(link_ev_info),
    .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_sel(1'b1), .reg_ready(reg_ready), .reg_rdata(reg_rdata)
  );

  framer_rx u_framer (
    .core_clk(core_clk), .core_rst(core_rst), .lane_sym(lane_sym), .lane_empty(lane_empty),
    .lane_read(lane_read), .lane_aligned(lane_aligned), .lane_overflow(lane_overflow),
    .rx_flush(rx_flush), .link_up(link_up), .deskewed(deskewed),
    .rx_valid(rx_valid), .rx_ready(1'b1), .rx_beat(rx_beat),
    .ev_valid(framer_ev_valid), .ev_code(framer_ev_code), .ev_seq(framer_ev_seq),
    .ev_info(framer_ev_info)
  );

  // Print the first few errors of each return and count the rest
  int errors = 0, return_errors = 0, overflows = 0;
  task automatic fail(input string what);
    errors++;
    return_errors++;
    if (return_errors <= 4) $display("  ERROR at %0t: %s", $time, what);
  endtask

  // CRC-16/X-25 of the four DLLP bytes
  function automatic logic [15:0] crc16(input logic [31:0] bytes);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 0; i < 32; i++) begin
      if (crc[0] ^ bytes[i]) crc = (crc >> 1) ^ 16'h8408;
      else                   crc = crc >> 1;
    end
    return ~crc;
  endfunction

  // Send sets of COM and two SKPs, each followed by one DLLP per symbol time
  // A DLLP carries its set number and position, so the output shows where the
  // link came back and that nothing in between was lost or mixed.
  int unsigned position = 0, set_number = 0;
  bit          jump = 0;
  realtime     com_time [$];
  int unsigned com_set [$];

  always_comb begin
    logic [31:0] bytes;
    logic [15:0] crc;
    bytes = {position[15:0], set_number[15:0]};
    crc   = crc16(bytes);
    if (position == 0)
      for (int lane = 0; lane < 8; lane++) col_sym[9*lane +: 9] = {1'b1, K_COM};
    else if (position < 3)
      for (int lane = 0; lane < 8; lane++) col_sym[9*lane +: 9] = {1'b1, K_SKP};
    else
      col_sym = {{1'b1, K_END}, {1'b0, crc[15:8]}, {1'b0, crc[7:0]}, {1'b0, bytes[31:24]},
                 {1'b0, bytes[23:16]}, {1'b0, bytes[15:8]}, {1'b0, bytes[7:0]}, {1'b1, K_SDP}};
  end

  // Start a new set at once on request, which shortens the current interval
  always @(posedge tx_clk) begin
    if (col_take && position == 0) begin
      com_time.push_back($realtime);
      com_set.push_back(set_number);
    end
    if (jump) begin
      jump = 0;
      position <= 0;
      set_number <= set_number + 1;
    end else if (col_take) begin
      position <= (position == SKIP_INTERVAL - 1) ? 0 : position + 1;
      if (position == SKIP_INTERVAL - 1) set_number <= set_number + 1;
    end
  end

  // Find the set whose COM was taken one lane latency before a time
  function automatic int set_taken_at(input realtime when);
    for (int i = 0; i < com_time.size(); i++)
      if (when - com_time[i] > -40000.0 && when - com_time[i] < 40000.0) return com_set[i];
    return -1;
  endfunction

  // Watch the first receive release after a clock return and each lane's first alignment after it
  bit          armed = 0, released = 0;
  realtime     release_time, rearm_time;
  realtime     align_time [8];
  bit          align_seen [8];
  int          restarts = 0;
  logic [7:0]  aligned_last = 0;

  always @(negedge rx_rst) begin
    if (armed && released) rearm_time = $realtime;
    if (armed && !released) begin
      released = 1;
      release_time = $realtime;
    end
  end

  always @(posedge rx_hold) if (released) restarts++;

  always @(posedge rx_clk) begin
    for (int lane = 0; lane < 8; lane++)
      if (released && u_rx.aligned_rx[lane] && !aligned_last[lane] && !align_seen[lane]) begin
        align_seen[lane] = 1;
        align_time[lane] = $realtime;
      end
    aligned_last <= u_rx.aligned_rx;
  end

  // Check the framer output
  // After every link return and deskew the first unit is a skip marker, and
  // from there every DLLP follows the one before or starts the next set.
  // Beats that leave the framer after a deskew loss are not checked.
  bit          returning = 1, marker_seen = 0;
  int unsigned last_set, last_position;
  int          returned_set = -1;
  realtime     returned_at;
  int          dllps = 0, markers = 0;

  always @(posedge core_clk) begin
    if (!link_up || !deskewed) begin
      returning   <= 1;
      marker_seen <= 0;
    end else if (rx_valid) begin
      logic [1:0]  kind;
      int unsigned beat_set, beat_position;
      kind          = rx_beat[B_KIND_LO +: 2];
      beat_set      = rx_beat[15:0];
      beat_position = rx_beat[31:16];
      if (rx_beat[B_CODEERR] || rx_beat[B_ABORT] || rx_beat[B_CRCBAD])
        fail($sformatf("beat %018x flagged bad", rx_beat));
      if (kind == KIND_MARKER) begin
        markers++;
        if (rx_beat[7:0] != 8'd2) fail($sformatf("marker counts %0d SKPs, not 2", rx_beat[7:0]));
        marker_seen <= 1;
      end else if (kind == KIND_DLLP) begin
        dllps++;
        if (returning) begin
          if (!marker_seen) fail("first unit after the link return is not a skip marker");
          if (beat_position != 3) fail($sformatf("first DLLP after the return at position %0d", beat_position));
          returned_set = beat_set;
          returned_at  = $realtime;
        end else if (marker_seen) begin
          if (beat_set != last_set + 1 || beat_position != 3)
            fail($sformatf("set %0d position %0d after set %0d", beat_set, beat_position, last_set));
        end else if (beat_set != last_set || beat_position != last_position + 1) begin
          fail($sformatf("set %0d position %0d after set %0d position %0d", beat_set, beat_position,
                         last_set, last_position));
        end
        returning     <= 0;
        marker_seen   <= 0;
        last_set      <= beat_set;
        last_position <= beat_position;
      end else begin
        fail($sformatf("unexpected beat %018x", rx_beat));
      end
    end
  end

  // No framer event is expected but the deskew loss of a receive reset, nor an overflow
  int link_ups = 0, link_downs = 0, deskew_losses = 0;
  bit in_receive_reset = 0;
  always @(posedge core_clk) begin
    if (framer_ev_valid && framer_ev_code == EV_ELASTIC_OVERRUN) begin
      overflows++;
      if (overflows == 1) fail("elastic buffer overflow (EV_ELASTIC_OVERRUN)");
    end else if (framer_ev_valid && framer_ev_code == EV_DESKEW_LOST && in_receive_reset) begin
      deskew_losses++;
    end else if (framer_ev_valid) begin
      fail($sformatf("framer event %02x, info %08x", framer_ev_code, framer_ev_info));
    end
    if (link_ev_valid) begin
      if (link_ev_code == EV_LINK_UP)        link_ups++;
      else if (link_ev_code == EV_LINK_DOWN) link_downs++;
      else fail($sformatf("link control event %02x", link_ev_code));
    end
  end

  // Lane latency from column take to alignment, measured at the first link up
  realtime lane_latency [8];

  // Follow one release to the link return and check which set it came back on
  // The set is the first that every lane received after the release, the
  // latest of the lanes' first sets.
  int straddles = 0;

  // With the link kept up through a receive reset, the return is the first
  // unit forwarded after the release.
  task automatic follow_return(input string name, input realtime start, input bit measure,
                               input bit kept_up = 0);
    int      first_set [8];
    int      earliest, latest;
    string   seen;
    realtime up_time;
    while (!link_up && $realtime - start < 100000000.0) @(posedge core_clk);
    up_time = $realtime;
    if (!link_up) begin
      fail($sformatf("%s: link not back within 100 us", name));
      return;
    end
    if (kept_up) begin
      while (returned_set < 0 && $realtime - start < 100000000.0) @(posedge core_clk);
      up_time = returned_at;
      if (returned_set < 0) begin
        fail($sformatf("%s: nothing forwarded within 100 us", name));
        return;
      end
    end
    while (returned_set < 0 && $realtime - up_time < 1000000.0) @(posedge core_clk);
    earliest = 1 << 30;
    latest   = -1;
    seen     = "";
    for (int lane = 0; lane < 8; lane++) begin
      if (!align_seen[lane]) begin
        fail($sformatf("%s: lane %0d never aligned", name, lane));
        return;
      end
      if (measure) begin
        first_set[lane] = -1;
        for (int i = com_time.size() - 1; i >= 0 && first_set[lane] < 0; i--)
          if (com_time[i] < align_time[lane]) begin
            first_set[lane] = com_set[i];
            lane_latency[lane] = align_time[lane] - com_time[i];
          end
      end else begin
        first_set[lane] = set_taken_at(align_time[lane] - lane_latency[lane]);
      end
      if (first_set[lane] < 0) fail($sformatf("%s: lane %0d aligned on no COM sent", name, lane));
      if (first_set[lane] < earliest) earliest = first_set[lane];
      if (first_set[lane] > latest)   latest = first_set[lane];
    end
    for (int lane = 0; lane < 8; lane++)
      seen = {seen, (first_set[lane] == earliest) ? "x" : "."};
    if (earliest != latest) straddles++;
    if (earliest == latest && restarts != 0)
      fail($sformatf("%s: every lane caught set %0d, yet the lanes were released again", name, earliest));
    if (restarts > 0) begin
      realtime first_align;
      first_align = align_time[0];
      for (int lane = 1; lane < 8; lane++) if (align_time[lane] < first_align) first_align = align_time[lane];
      $display("  %s: lanes released again %0.0f ns after the first lane aligned", name,
               (rearm_time - first_align) / 1000.0);
    end
    $display("  %s: lanes %s caught set %0d first, %s on set %0d %0.2f us after the release (%0.2f us after the start), %0d restarts",
             name, seen, earliest, kept_up ? "forwarding back" : "link back", returned_set,
             (up_time - release_time) / 1.0e6,
             (up_time - start) / 1.0e6, restarts);
    if (returned_set != latest)
      fail($sformatf("%s: link came back on set %0d, not on set %0d, the first that every lane received",
                     name, returned_set, latest));
    if (up_time - release_time > (SKIP_INTERVAL + 64) * SYMBOL)
      fail($sformatf("%s: link back %0.2f us after the release, later than the next set", name,
                     (up_time - release_time) / 1.0e6));
  endtask

  // Arm the watch for the next release
  task automatic arm();
    for (int lane = 0; lane < 8; lane++) align_seen[lane] = 0;
    released     = 0;
    restarts     = 0;
    returned_set  = -1;
    return_errors = 0;
    overflows     = 0;
    armed         = 1;
  endtask

  // Stop the clock, bring it back and start a set at a chosen time before the release
  // The release comes 60 core cycles (750 ns) after the divider reset starts.
  task automatic outage(input int step, input bit move, input realtime lead);
    realtime restart;
    string   name;
    clock_run = 0;
    #(2000000.0);
    clock_run = 1;
    if (link_up) fail("link still up after the clock stopped");
    @(posedge rx_clk_pad);
    restart = $realtime;
    arm();
    if (move) begin
      @(posedge div_reset);
      #(750000.0 - lead);
      jump = 1;
      name = $sformatf("return %0d, COM %0.0f ns before release", step, lead / 1000.0);
    end else begin
      name = $sformatf("return %0d, sets as they come", step);
    end
    follow_return(name, restart, 0);
    #(4000000.0);
    if (return_errors > 0)
      $display("  %s: %0d errors, %0d overflow events", name, return_errors, overflows);
  endtask

  // Hold the receive domain in reset for 1 us, as a SOFT_RESET write does, with a set started at a chosen lead
  // The link must stay up, and forwarding must come back on the first set
  // that every lane received after the release.
  task automatic receive_reset(input int step, input realtime lead);
    realtime start;
    string   name;
    int      downs;
    name  = $sformatf("receive reset %0d, COM %0.0f ns before release", step, lead / 1000.0);
    downs = link_downs;
    arm();
    in_receive_reset = 1;
    start = $realtime;
    fork
      begin
        rx_soft_reset = 1;
        #(1000000.0);
        rx_soft_reset = 0;
      end
      begin
        #(1000000.0 - lead);
        jump = 1;
      end
    join
    follow_return(name, start, 0, 1);
    #(4000000.0);
    if (link_downs != downs || !link_up) fail($sformatf("%s: link dropped", name));
    in_receive_reset = 0;
    if (return_errors > 0)
      $display("  %s: %0d errors, %0d overflow events", name, return_errors, overflows);
  endtask

  initial begin
    int straddles_lost;
    $timeformat(-9, 1, " ns", 0);
    $display("link return: skip interval %0d, lane skew 0 to 18 symbol times in steps of 3, lane 7 %0d",
             SKIP_INTERVAL, SKEW_LAST);
    arm();
    #(200000);
    rst_async = 0;
    core_rst_req = 0;

    // Measure the lane latencies on the first link up
    follow_return("reset", 0.0, 1);
    for (int lane = 0; lane < 8; lane++)
      $display("  lane %0d: %0.1f ns from column take to alignment", lane, lane_latency[lane] / 1000.0);
    #(4000000.0);
    if (return_errors > 0)
      $display("  reset: %0d errors, %0d overflow events", return_errors, overflows);

    // Sweep the set across the release, 60 ns (one lane step) apart
    outage(1, 0, 0.0);
    for (int step = 0; step <= 12; step++)
      outage(step + 2, 1, -100000.0 + step * 60000.0);

    straddles_lost = straddles;

    // Sweep the set across the release of a receive reset the same way
    for (int step = 0; step <= 12; step++)
      receive_reset(step + 1, -100000.0 + step * 60000.0);

    $display("  %0d DLLPs and %0d markers checked, %0d clock returns and %0d receive resets inside the lane skew",
             dllps, markers, straddles_lost, straddles - straddles_lost);
    if (straddles_lost < 4) fail($sformatf("only %0d releases fell inside the lane skew", straddles_lost));
    if (straddles - straddles_lost < 4)
      fail($sformatf("only %0d receive reset releases fell inside the lane skew", straddles - straddles_lost));
    if (deskew_losses != 13) fail($sformatf("%0d deskew losses in 13 receive resets", deskew_losses));
    if (link_downs != 14) fail($sformatf("%0d LINK_DOWN events, expected 14", link_downs));
    if (link_ups != 15)   fail($sformatf("%0d LINK_UP events, expected 15", link_ups));
    if (errors == 0) $display("PASS link return");
    else             $display("FAIL link return: %0d errors", errors);
    $finish;
  end

endmodule
