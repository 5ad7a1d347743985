// Transmit framer against a reference copy
`timescale 1ps / 1ps
module tb_tx_equiv;

  import lle_pkg::*;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        tx_rst = 1'b1;
  logic        tx_valid = 1'b0;
  logic [71:0] tx_beat = '0;
  logic        tx_drain_hold = 1'b0;
  logic [10:0] skip_interval = 11'd1538;
  logic [7:0]  skp_level_4 = 8'd2;
  logic [7:0]  skp_level_3 = 8'd4;
  logic [7:0]  skp_level_2 = 8'd12;
  logic [7:0]  skp_level_1 = 8'd24;
  logic        col_take = 1'b0;

  // Outputs of the design under test and of the reference, side by side
  logic        tx_ready [2], tx_static [2], tx_hold [2];
  logic [7:0]  txq_level [2];
  logic        ack_tap_valid [2], ack_tap_nak [2], ack_tap_crc_ok [2];
  logic [11:0] ack_tap_seq [2];
  logic        ev_valid [2];
  logic [7:0]  ev_code [2];
  logic [11:0] ev_seq [2];
  logic [31:0] ev_info [2];
  logic [71:0] col_sym [2];

  framer_tx dut (
    .core_clk, .core_rst, .tx_clk, .tx_rst,
    .tx_valid, .tx_ready(tx_ready[0]), .tx_beat, .txq_level(txq_level[0]),
    .tx_drain_hold, .tx_static(tx_static[0]), .skip_interval,
    .skp_level_4, .skp_level_3, .skp_level_2, .skp_level_1,
    .ack_tap_valid(ack_tap_valid[0]), .ack_tap_nak(ack_tap_nak[0]), .ack_tap_seq(ack_tap_seq[0]),
    .ack_tap_crc_ok(ack_tap_crc_ok[0]),
    .ev_valid(ev_valid[0]), .ev_code(ev_code[0]), .ev_seq(ev_seq[0]), .ev_info(ev_info[0]),
    .col_take, .col_sym(col_sym[0]), .tx_hold(tx_hold[0])
  );

  framer_tx_ref reference (
    .core_clk, .core_rst, .tx_clk, .tx_rst,
    .tx_valid, .tx_ready(tx_ready[1]), .tx_beat, .txq_level(txq_level[1]),
    .tx_drain_hold, .tx_static(tx_static[1]), .skip_interval,
    .skp_level_4, .skp_level_3, .skp_level_2, .skp_level_1,
    .ack_tap_valid(ack_tap_valid[1]), .ack_tap_nak(ack_tap_nak[1]), .ack_tap_seq(ack_tap_seq[1]),
    .ack_tap_crc_ok(ack_tap_crc_ok[1]),
    .ev_valid(ev_valid[1]), .ev_code(ev_code[1]), .ev_seq(ev_seq[1]), .ev_info(ev_info[1]),
    .col_take, .col_sym(col_sym[1]), .tx_hold(tx_hold[1])
  );

  // Clocks, the transmit clock starting at an offset
  int core_half = 6250;
  int tx_half = 4000;
  int seed = 1;
  int cycles = 200000;

  always #(core_half) core_clk = ~core_clk;
  initial begin
    #(1700);
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  // Pick the stimulus mix of each stretch of the run
  // take_pct: chance of a take once two cycles have passed since the last one
  // send_pct: chance of a beat offered in a core cycle
  // reset_ppm, drain_ppm: chance per cycle of a transmit or core reset, of a drain toggle
  int take_pct = 100;
  int send_pct = 100;
  int reset_ppm = 0;
  int drain_ppm = 0;

  task automatic new_mix();
    case ($urandom_range(0, 5))
      0: begin take_pct = 100; send_pct = 100; end
      1: begin take_pct = 100; send_pct = 30; end
      2: begin take_pct = 60;  send_pct = 90; end
      3: begin take_pct = 100; send_pct = 5; end
      4: begin take_pct = 30;  send_pct = 60; end
      default: begin take_pct = 85; send_pct = 45; end
    endcase
    reset_ppm = $urandom_range(0, 3) == 0 ? 0 : $urandom_range(20, 400);
    drain_ppm = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(50, 2000);
  endtask

  // Drive the transmit side: takes at least two cycles apart, resets now and then
  int tx_cycle = 0;
  int since_take = 9;
  int tx_rst_left = 20;

  always @(posedge tx_clk) begin
    logic take;
    tx_cycle <= tx_cycle + 1;
    take = since_take >= 2 && $urandom_range(0, 99) < take_pct;
    col_take <= take;
    since_take <= take ? 1 : since_take + 1;
    if (tx_rst_left > 0) begin
      tx_rst <= 1'b1;
      tx_rst_left <= tx_rst_left - 1;
    end else begin
      tx_rst <= 1'b0;
      if ($urandom_range(0, 999999) < reset_ppm) tx_rst_left <= $urandom_range(1, 12);
    end
  end

  // Build beats of packets, DLLPs, markers, other kinds, stray beats and noise
  logic [71:0] queue [$];
  int          units [8];

  function automatic logic [71:0] beat(input logic start, input logic last, input logic [1:0] kind,
                                       input logic half);
    logic [71:0] b;
    b = {$urandom, $urandom, $urandom};
    b[B_START] = start;
    b[B_LAST] = last;
    b[B_KIND_LO +: 2] = kind;
    b[B_HALF] = half;
    b[B_ABORT] = $urandom_range(0, 15) == 0;
    b[B_CRCBAD] = $urandom_range(0, 7) == 0;
    return b;
  endfunction

  task automatic make_unit();
    int pick, words, beats;
    logic [71:0] b;
    pick = $urandom_range(0, 99);
    if (pick < 45) begin
      // Packet, its length field mostly true and sometimes out of range
      words = $urandom_range(0, 3) == 0 ? $urandom_range(1, 255) : $urandom_range(3, 40);
      beats = $urandom_range(0, 7) == 0 ? $urandom_range(1, 6) : (words + 1) / 2;
      for (int i = 0; i < beats; i++) begin
        b = beat(i == 0, i == beats - 1, i == 0 ? KIND_PKT : 2'($urandom), words % 2 == 1);
        if (i == 0) b[23:16] = 8'(words);
        queue.push_back(b);
      end
      units[0]++;
    end else if (pick < 60) begin
      b = beat(1'b1, 1'b1, KIND_DLLP, 1'b0);
      case ($urandom_range(0, 2))
        0: b[7:0] = DLLP_ACK;
        1: b[7:0] = DLLP_NAK;
        default: ;
      endcase
      queue.push_back(b);
      units[1]++;
    end else if (pick < 70) begin
      b = beat(1'b1, 1'b1, KIND_MARKER, 1'b0);
      if ($urandom_range(0, 1) == 0) b[7:0] = 8'd1;
      queue.push_back(b);
      units[2]++;
    end else if (pick < 75) begin
      queue.push_back(beat(1'b1, 1'($urandom), 2'd3, 1'($urandom)));
      units[3]++;
    end else if (pick < 85) begin
      queue.push_back(beat(1'b0, 1'($urandom), 2'($urandom), 1'($urandom)));
      units[4]++;
    end else begin
      queue.push_back({$urandom, $urandom, $urandom});
      units[5]++;
    end
  endtask

  // Drive the core side and the settings
  int core_cycle = 0;
  int core_rst_left = 20;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle % 20000 == 0) new_mix();
    if (core_rst_left > 0) begin
      core_rst <= 1'b1;
      core_rst_left <= core_rst_left - 1;
    end else begin
      core_rst <= 1'b0;
      if ($urandom_range(0, 999999) < reset_ppm / 2) core_rst_left <= $urandom_range(1, 12);
    end
    if ($urandom_range(0, 999999) < drain_ppm) tx_drain_hold <= !tx_drain_hold;
    if ($urandom_range(0, 29999) == 0) begin
      skip_interval <= 11'($urandom_range(12, 400));
      skp_level_4 <= 8'($urandom_range(0, 6));
      skp_level_3 <= 8'($urandom_range(4, 12));
      skp_level_2 <= 8'($urandom_range(8, 40));
      skp_level_1 <= 8'($urandom_range(20, 130));
    end
    // Offer the next beat, keeping it until it is taken
    if (tx_valid && tx_ready[0]) void'(queue.pop_front());
    if (queue.size() < 2) make_unit();
    if (!tx_valid || tx_ready[0]) begin
      tx_valid <= $urandom_range(0, 99) < send_pct;
      tx_beat <= queue[0];
    end
  end

  // Compare every output at the falling edge of its clock
  int mismatches = 0;
  int takes = 0;
  int starts = 0;
  int sets = 0;
  int cuts = 0;
  int taps = 0;
  int events = 0;

  function automatic void differ(input string what, input string ours, input string theirs);
    mismatches++;
    if (mismatches <= 10)
      $display("  mismatch %s at %0t ps: %s against %s", what, $time, ours, theirs);
  endfunction

  always @(negedge tx_clk) begin
    if (col_sym[0] !== col_sym[1]) differ("col_sym", $sformatf("%h", col_sym[0]), $sformatf("%h", col_sym[1]));
    if (tx_hold[0] !== tx_hold[1]) differ("tx_hold", $sformatf("%b", tx_hold[0]), $sformatf("%b", tx_hold[1]));
    if (col_take) begin
      takes++;
      if (col_sym[1][7:0] == K_STP) starts++;
      if (col_sym[1][7:0] == K_COM) sets++;
      if (col_sym[1][17:9] == {1'b1, K_EDB}) cuts++;
    end
  end

  always @(negedge core_clk) begin
    if (tx_ready[0] !== tx_ready[1]) differ("tx_ready", $sformatf("%b", tx_ready[0]), $sformatf("%b", tx_ready[1]));
    if (txq_level[0] !== txq_level[1]) differ("txq_level", $sformatf("%0d", txq_level[0]), $sformatf("%0d", txq_level[1]));
    if (tx_static[0] !== tx_static[1]) differ("tx_static", $sformatf("%b", tx_static[0]), $sformatf("%b", tx_static[1]));
    if ({ack_tap_valid[0], ack_tap_nak[0], ack_tap_seq[0], ack_tap_crc_ok[0]} !==
        {ack_tap_valid[1], ack_tap_nak[1], ack_tap_seq[1], ack_tap_crc_ok[1]})
      differ("ack_tap", $sformatf("%b %b %h %b", ack_tap_valid[0], ack_tap_nak[0], ack_tap_seq[0], ack_tap_crc_ok[0]),
                        $sformatf("%b %b %h %b", ack_tap_valid[1], ack_tap_nak[1], ack_tap_seq[1], ack_tap_crc_ok[1]));
    if ({ev_valid[0], ev_code[0], ev_seq[0], ev_info[0]} !== {ev_valid[1], ev_code[1], ev_seq[1], ev_info[1]})
      differ("ev", $sformatf("%b %h %h %h", ev_valid[0], ev_code[0], ev_seq[0], ev_info[0]),
                   $sformatf("%b %h %h %h", ev_valid[1], ev_code[1], ev_seq[1], ev_info[1]));
    if (ack_tap_valid[1]) taps++;
    if (ev_valid[1]) events++;
  end

  // Run, then report the activity seen and the verdict
  initial begin
    int value;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("cycles=%d", value)) cycles = value;
    if ($value$plusargs("tx_half=%d", value)) tx_half = value;
    void'($urandom(seed));
    $display("equiv: seed %0d, %0d core cycles, transmit half period %0d ps", seed, cycles, tx_half);
    wait (core_cycle == cycles);
    $display("equiv: %0d takes, %0d packet starts, %0d sets, %0d EDB cuts, %0d taps, %0d events",
             takes, starts, sets, cuts, taps, events);
    $display("equiv: units offered %0d packets, %0d DLLPs, %0d markers, %0d other, %0d stray, %0d noise",
             units[0], units[1], units[2], units[3], units[4], units[5]);
    if (mismatches != 0) $display("FAIL %0d output mismatches", mismatches);
    else if (starts == 0 || sets == 0 || taps == 0 || events == 0) $display("FAIL the run did not reach every kind of output");
    else $display("PASS outputs identical");
    $finish;
  end

endmodule
