// Transmit reset boundary testbench
`timescale 1ps/1fs

// One port: the transmit framer fed in the core domain, and the port transmitter
module tx_port #(
  parameter string NAME = "tx_a"
) (
  input logic core_clk,
  input logic core_rst,
  input logic board_rst,
  input logic soft_rst,
  input logic pll_clk,
  input logic pll_lock
);

  import lle_pkg::*;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("  ERROR %s at %0.1f ns: %s", NAME, $realtime / 1000.0, what);
  endtask

  // Framer and transmitter, wired as in the top level
  logic        tx_valid = 1'b0, tx_ready, tx_static, tx_hold, col_take;
  logic [71:0] tx_beat = '0, col_sym;
  logic [7:0]  txq_level;
  logic        ack_tap_valid, ack_tap_nak, ack_tap_crc_ok;
  logic [11:0] ack_tap_seq;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;
  logic        tx_clk, tx_rst, clocks_ready, tx_clk_pad;
  logic [7:0]  tx_data_pad;

  // The soft reset request is a core register, and the transmit domain takes it a core cycle later
  logic soft_late = 1'b0;

  always @(posedge core_clk) soft_late <= soft_rst;

  framer_tx u_framer (
    .core_clk, .core_rst, .tx_clk, .tx_rst, .tx_valid, .tx_ready, .tx_beat, .txq_level,
    .tx_drain_hold(1'b0), .tx_reset_request(soft_rst), .tx_static, .skip_interval(11'd1530),
    .ack_tap_valid, .ack_tap_nak, .ack_tap_seq, .ack_tap_crc_ok,
    .ev_valid, .ev_code, .ev_seq, .ev_info, .col_take, .col_sym, .tx_hold
  );

  port_tx u_tx (
    .rst_async(board_rst | soft_late), .pll_clk, .pll_lock, .ctl_clk(core_clk), .clocks_ready,
    .tx_clk, .tx_rst, .col_take, .col_sym, .tx_hold, .tx_clk_pad, .tx_data_pad
  );

  // Link CRCs: CRC-32 as zlib, CRC-16/X-25
  function automatic logic [31:0] crc32(input logic [7:0] bytes [$], input int count);
    logic [31:0] c = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      c = c ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    end
    return ~c;
  endfunction

  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    logic [15:0] c = 16'hFFFF;
    for (int i = 0; i < 4; i++) begin
      c = c ^ 16'(bytes[i]);
      for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ 16'h8408) : (c >> 1);
    end
    return ~c;
  endfunction

  // Units offered to the framer, each as its bytes on the wire
  // A packet of f words carries its number and f in the header; its last four
  // bytes are the syndrome, zero, which the framer turns into the CRC. A DLLP
  // is an ACK with its number and a zero CRC-16 syndrome.
  typedef struct {
    bit          dllp;
    int          words;
    logic [11:0] seq;
    logic [7:0]  bytes [$];
    realtime     taken_at;
    bit          may_be_lost;
  } unit_t;

  unit_t       sent_units [$];
  unit_t       current;
  logic [71:0] beats [$];
  int unsigned next_seq = 0;
  int          load_percent = 60;
  bit          pause = 1'b0;
  int          units_sent = 0, units_seen = 0, units_lost = 0;

  function automatic void make_unit(input bit dllp, output unit_t unit, ref logic [71:0] out [$]);
    unit.dllp = dllp;
    unit.seq = 12'(next_seq);
    next_seq++;
    unit.bytes.delete();
    unit.may_be_lost = 1'b0;
    out.delete();
    if (dllp) begin
      unit.words = 0;
      unit.bytes = '{DLLP_ACK, {4'd0, unit.seq[11:8]}, unit.seq[7:0], 8'h00, 8'h00, 8'h00};
      out.push_back({8'd0, 64'(unit.bytes[5]) << 40 | 64'(unit.bytes[4]) << 32 | 64'(unit.bytes[3]) << 24 |
                     64'(unit.bytes[2]) << 16 | 64'(unit.bytes[1]) << 8 | 64'(unit.bytes[0])});
      out[0][B_START] = 1'b1;
      out[0][B_LAST] = 1'b1;
      out[0][B_KIND_LO +: 2] = KIND_DLLP;
    end else begin
      int f;
      f = $urandom_range(3, 16);
      unit.words = f;
      unit.bytes.push_back({4'd0, unit.seq[11:8]});
      unit.bytes.push_back(unit.seq[7:0]);
      unit.bytes.push_back(8'(f));
      unit.bytes.push_back(8'h00);
      for (int i = 4; i < 4 * f - 4; i++) unit.bytes.push_back(8'($urandom));
      for (int i = 0; i < 4; i++) unit.bytes.push_back(8'h00);
      for (int b = 0; b < (f + 1) / 2; b++) begin
        logic [71:0] beat;
        beat = '0;
        for (int i = 0; i < 8 && 8 * b + i < 4 * f; i++) beat[8*i +: 8] = unit.bytes[8 * b + i];
        beat[B_START] = (b == 0);
        beat[B_LAST] = (b == (f + 1) / 2 - 1);
        beat[B_HALF] = beat[B_LAST] && f[0];
        beat[B_KIND_LO +: 2] = KIND_PKT;
        out.push_back(beat);
      end
    end
  endfunction

  // Offer beats back to back inside a unit, with gaps between units
  logic [71:0] pending [$];
  unit_t       pending_unit;

  always @(posedge core_clk) begin
    if (tx_valid && tx_ready) begin
      if (tx_beat[B_START]) begin
        pending_unit.taken_at = $realtime;
        sent_units.push_back(pending_unit);
        units_sent++;
      end
      void'(pending.pop_front());
      tx_valid <= 1'b0;
    end
    if (!(tx_valid && !tx_ready)) begin
      if (pending.size() == 0 && !pause && !core_rst && $urandom_range(99) < load_percent)
        make_unit($urandom_range(99) < 30, pending_unit, pending);
      if (pending.size() != 0) begin
        tx_valid <= 1'b1;
        tx_beat  <= pending[0];
      end
    end
  end

  // Starve a packet after five of its eight beats once the FIFO is empty
  // The framer starts it after four beats, cuts it with EDB when the sixth is
  // missing and reports EV_TX_UNDERRUN with the packet's number and the five
  // beats sent. The rest arrives without a start and is dropped.
  int          underruns = 0;
  logic [11:0] underrun_seq;
  logic [71:0] held_back [$];

  task automatic starve_packet();
    pause = 1'b1;
    wait (pending.size() == 0 && !tx_valid);
    wait (txq_level == 0);
    #(2000000);
    make_unit(1'b0, pending_unit, held_back);
    while (pending_unit.words != 16) make_unit(1'b0, pending_unit, held_back);
    pending_unit.may_be_lost = 1'b1;
    underrun_seq = pending_unit.seq;
    for (int i = 0; i < 5; i++) pending.push_back(held_back.pop_front());
    wait (pending.size() == 0 && !tx_valid);
    repeat (60) @(posedge core_clk);
    while (held_back.size() != 0) pending.push_back(held_back.pop_front());
    wait (pending.size() == 0 && !tx_valid);
    #(1000000);
    if (underruns != 1) fail($sformatf("%0d underrun events for one starved packet", underruns));
    pause = 1'b0;
  endtask

  always @(posedge core_clk) begin
    if (ev_valid && !core_rst) begin
      if (ev_code == EV_TX_UNDERRUN && ev_seq == underrun_seq && ev_info[7:0] == 8'd5) underruns++;
      else fail($sformatf("event %02h seq %0d info %08h", ev_code, ev_seq, ev_info));
    end
  end

  // Offer a unit at once, outside the clock, for the boundary
  task automatic offer_now(input bit dllp);
    make_unit(dllp, pending_unit, pending);
    tx_valid = 1'b1;
    tx_beat  = pending[0];
  endtask

  // Decode the columns the transmitter takes, as the lanes will send them
  // After a release the transmitter must send 16 IDL columns, a skip ordered
  // set, 16 IDL columns and another set before any unit.
  logic [7:0]  column_bytes [$];
  bit          in_unit = 1'b0, unit_is_dllp;
  int          sets_since_release = 2, idle_run = 0;
  realtime     released_at = 0, reset_started_at = 0;
  int          acks_left [$];
  realtime     acks_left_at [$];
  logic [11:0] boundary_seq;
  bit          boundary_left = 1'b0;

  always @(posedge tx_clk) begin
    if (col_take && !tx_rst && !tx_hold) begin
      for (int lane = 0; lane < 8; lane++) begin
        logic       k;
        logic [7:0] value;
        {k, value} = col_sym[9*lane +: 9];
        if (!k) begin
          if (in_unit) column_bytes.push_back(value);
        end else if (value == K_STP || value == K_SDP) begin
          if (sets_since_release < 2) fail("a unit left before the release sequence ended");
          in_unit = 1'b1;
          unit_is_dllp = (value == K_SDP);
          column_bytes.delete();
        end else if (value == K_END || value == K_EDB) begin
          if (in_unit) unit_seen(value == K_EDB);
          in_unit = 1'b0;
        end else if (value == K_COM && lane == 0) begin
          if (sets_since_release < 2) begin
            if (idle_run < 16)
              fail($sformatf("release sequence: %0d IDL columns before skip ordered set %0d", idle_run,
                             sets_since_release + 1));
            sets_since_release++;
          end
        end
      end
      if (col_sym == {8{1'b1, K_IDL}}) idle_run++;
      else                             idle_run = 0;
    end
  end

  always @(posedge tx_rst) reset_started_at = $realtime;

  always @(negedge tx_rst) begin
    released_at = $realtime;
    sets_since_release = 0;
    idle_run = 0;
    in_unit = 1'b0;
  end

  // Match each unit on the wire with the oldest unit offered
  // Units taken before a transmit reset may be lost to it; every other unit
  // must leave whole, in order, with the right CRC.
  task automatic unit_seen(input bit edb);
    unit_t expected;
    logic [7:0] want [$];
    units_seen++;
    forever begin
      if (sent_units.size() == 0) begin
        fail("a unit left that was never offered");
        return;
      end
      expected = sent_units[0];
      want = expected.bytes;
      if (expected.dllp) begin
        logic [15:0] c;
        c = crc16(want);
        want[4] = c[7:0];
        want[5] = c[15:8];
      end else begin
        logic [31:0] c;
        c = crc32(want, 4 * expected.words - 4);
        for (int i = 0; i < 4; i++) want[4 * expected.words - 4 + i] = c[8*i +: 8];
      end
      if (!edb && unit_is_dllp == expected.dllp && column_bytes == want) break;
      if (!expected.may_be_lost) begin
        fail($sformatf("unit %0d (%s) left %s", expected.seq, expected.dllp ? "DLLP" : "packet",
                       edb ? "with EDB" : "changed"));
        void'(sent_units.pop_front());
        return;
      end
      units_lost++;
      void'(sent_units.pop_front());
      if (edb) return;
    end
    void'(sent_units.pop_front());
    if (expected.seq == boundary_seq) boundary_left = 1'b1;
    if (expected.dllp) begin
      acks_left.push_back(int'(expected.seq));
      acks_left_at.push_back($realtime);
    end
  endtask

  // Mark what the transmit reset may take with it
  // The core side of the tap still reports at the first two core edges that see the reset,
  // so the ACKs not reported by then are dropped after the second.
  int      ack_flush = 0;
  realtime ack_flush_from = 0;

  always @(posedge tx_rst) begin
    for (int i = 0; i < sent_units.size(); i++) sent_units[i].may_be_lost = 1'b1;
    ack_flush = 2;
    ack_flush_from = $realtime;
  end

  // A reported ACK must have left on the wire, in order
  int reports = 0;

  always @(posedge core_clk) begin
    if (ack_tap_valid) begin
      reports++;
      if (acks_left.size() == 0) fail($sformatf("ACK %0d reported but never sent", ack_tap_seq));
      else begin
        if (ack_tap_seq !== 12'(acks_left[0]) || ack_tap_nak || !ack_tap_crc_ok)
          fail($sformatf("ACK %0d reported, %0d sent", ack_tap_seq, acks_left[0]));
        void'(acks_left.pop_front());
        void'(acks_left_at.pop_front());
      end
    end
    if (acks_left_at.size() != 0 && $realtime - acks_left_at[0] > 500000.0) begin
      fail($sformatf("ACK %0d sent but not reported", acks_left[0]));
      void'(acks_left.pop_front());
      void'(acks_left_at.pop_front());
    end
    if (ack_flush != 0 && ack_flush_from < $realtime) begin
      ack_flush--;
      if (ack_flush == 0) begin
        acks_left.delete();
        acks_left_at.delete();
      end
    end
  end

  // Take columns two and three transmit cycles apart, from a fixed phase after each release
  int since_take = 0, last_gap = 0, first_take = -1;

  always @(posedge tx_clk) begin
    since_take++;
    if (tx_rst) begin
      since_take = 0;
      last_gap = 0;
    end else if (col_take) begin
      if (last_gap == 0) begin
        if (first_take >= 0 && since_take != first_take)
          fail($sformatf("first column take %0d cycles after the release, before %0d", since_take, first_take));
        first_take = since_take;
        since_take = 3;
      end else if (!(since_take == 2 && last_gap == 3) && !(since_take == 3 && last_gap == 2)) begin
        fail($sformatf("column takes %0d and %0d cycles apart", last_gap, since_take));
      end
      last_gap = since_take;
      since_take = 0;
    end
  end

  // The core sees the transmitter static while it is in reset
  always @(posedge core_clk) begin
    if (tx_rst && !core_rst && released_at > 0 && !tx_static && $realtime - reset_started_at > 50000.0)
      fail("transmitter not static in reset");
  end

  // Stop taking units at the first core edge after a reset request
  // From then on tx_ready is low and tx_static high, and the transmit reset starts at that
  // edge, so no unit is taken while the transmit domain is in reset.
  bit      request_seen = 1'b0;
  realtime tx_rst_rose = -1.0;
  int      taken_in_reset = 0;

  always @(posedge tx_rst) tx_rst_rose = $realtime;

  always @(posedge core_clk) begin
    request_seen <= soft_rst;
    if (tx_valid && tx_ready && tx_rst === 1'b1 && tx_rst_rose < $realtime) begin
      taken_in_reset++;
      fail("unit beat taken while the transmit domain is in reset");
    end
  end

  always @(negedge core_clk) begin
    if (request_seen && !core_rst && (tx_ready || !tx_static))
      fail($sformatf("tx_ready %b, tx_static %b in a core cycle after the reset request", tx_ready, tx_static));
  end

  // The core side changes only at core edges, also where the transmit reset starts between them
  // A change between edges would reach the rule engine's decision and the beat stage at
  // different times in the netlist, so some of their flip-flops would take it and others not.
  realtime core_edge_at = -1.0;
  int      off_edge = 0;

  always @(posedge core_clk) core_edge_at = $realtime;

  always @(tx_static or tx_ready) begin
    if (released_at > 0 && $realtime != core_edge_at) begin
      off_edge++;
      fail($sformatf("tx_static %b, tx_ready %b changed %0.1f ns after a core edge", tx_static, tx_ready,
                     ($realtime - core_edge_at) / 1000.0));
    end
  end

  // Offer a unit at the release and follow it
  // A waiting unit was offered before the reset and held through it; a fresh
  // one is offered at the instant the framer's transmit reset ends.
  int core_edges = 0, ready_at = -1;
  bit counting = 1'b0;

  always @(posedge core_clk) begin
    if (counting) begin
      core_edges++;
      if (tx_ready) begin
        ready_at = core_edges;
        counting = 1'b0;
      end
    end
  end

  task automatic at_release(input int number, input int kind);
    @(negedge tx_rst);
    if (kind == 1) offer_now(number[1]);
    else if (kind == 0 && !tx_valid) fail("no unit waiting through the reset");
    boundary_seq = pending_unit.seq;
    boundary_left = 1'b0;
    core_edges = 0;
    ready_at = -1;
    counting = 1'b1;
    pause = 1'b0;
    #(4000000);
    if (ready_at < 2) fail($sformatf("transmit FIFO ready at core edge %0d after the release", ready_at));
    if (kind != 2 && !boundary_left) fail($sformatf("unit %0d offered at the release never left", boundary_seq));
    $display("  %s reset %0d: %s %s offered at the release, FIFO ready at core edge %0d, %0d units lost so far",
             NAME, number, kind == 0 ? "waiting" : kind == 1 ? "fresh" : "cut packet, then",
             pending_unit.dllp ? "ACK" : "packet", ready_at, units_lost);
  endtask

endmodule

module tb_reset_tx;

  // Card clocks
  logic clk_osc = 1'b0;
  logic tx_a_fast, tx_b_fast, core_clk, mem_clk, mem_clk_sram, eth_tx_clk, eth_tx_clk90;
  logic tx_a_locked, tx_b_locked, core_locked;

  always #4000 clk_osc = ~clk_osc;

  clock_gen u_clocks (.*);

  logic       board_rst = 1'b1, soft_a = 1'b0, soft_b = 1'b0;
  logic       rst_req_core, core_rst;
  logic [1:0] core_rst_copy;

  assign rst_req_core = board_rst | ~core_locked;

  reset_sync u_rst_core (.clk(core_clk), .rst_async_in(rst_req_core), .rst_out(core_rst));
  reset_copy #(.N(2)) u_core_copy (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_copy));

  tx_port #(.NAME("tx_a")) port_a (
    .core_clk, .core_rst(core_rst_copy[0]), .board_rst, .soft_rst(soft_a), .pll_clk(tx_a_fast), .pll_lock(tx_a_locked));
  tx_port #(.NAME("tx_b")) port_b (
    .core_clk, .core_rst(core_rst_copy[1]), .board_rst, .soft_rst(soft_b), .pll_clk(tx_b_fast), .pll_lock(tx_b_locked));

  tb_reset_assert u_assert ();

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("  ERROR at %0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  // Reset one transmit domain in mid-traffic
  // Kind 0 stops new units two cycles before the reset and offers one that
  // waits through it, kind 1 offers a fresh unit at the release, and kind 2
  // resets in the middle of a packet, whose rest then arrives without a start.
  task automatic tx_reset(input int number, input realtime length);
    bit b_side = number[0];
    int kind = (number / 2) % 3;
    if (kind != 2) begin
      if (b_side) port_b.pause = 1'b1;
      else        port_a.pause = 1'b1;
      if (b_side) wait (port_b.pending.size() == 0);
      else        wait (port_a.pending.size() == 0);
      repeat (2) @(posedge core_clk);
    end else begin
      if (b_side) wait (port_b.tx_valid && !port_b.tx_beat[64] && port_b.pending.size() > 1);
      else        wait (port_a.tx_valid && !port_a.tx_beat[64] && port_a.pending.size() > 1);
    end
    #(1000 + 1300 * number);
    // Change the request between core edges, where a core register's output settles
    @(negedge core_clk);
    if (b_side) soft_b = 1'b1;
    else        soft_a = 1'b1;
    if (kind == 0) begin
      #(length / 2);
      if (b_side) port_b.offer_now(number[1]);
      else        port_a.offer_now(number[1]);
      #(length / 2);
    end else begin
      #(length);
    end
    @(negedge core_clk);
    if (b_side) soft_b = 1'b0;
    else        soft_a = 1'b0;
    if (b_side) port_b.at_release(number / 2, kind);
    else        port_a.at_release(number / 2, kind);
  endtask

  initial begin
    $display("transmit reset boundary");
    #(400000);
    board_rst = 1'b0;
    wait (port_a.tx_rst === 1'b1 && port_b.tx_rst === 1'b1);
    wait (port_a.tx_rst === 1'b0 && port_b.tx_rst === 1'b0 && core_rst_copy === 2'b00);
    wait (port_a.sets_since_release == 2 && port_b.sets_since_release == 2);
    $display("  transmitters running at %0.1f us", $realtime / 1.0e6);
    #(5000000);
    for (int n = 0; n < 12; n++) tx_reset(n, 1000000.0);
    fork
      port_a.starve_packet();
      port_b.starve_packet();
    join

    // Let both FIFOs drain; every unit offered must have left or been lost
    port_a.pause = 1'b1;
    port_b.pause = 1'b1;
    #(5000000);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + port_a.errors + port_b.errors + reset_assert_pkg::violations;
    $display("  tx_a: %0d units offered, %0d left, %0d lost to resets or cut, %0d ACKs reported, first take %0d tx cycles after each release",
             port_a.units_sent, port_a.units_seen, port_a.units_lost, port_a.reports, port_a.first_take);
    $display("  tx_b: %0d units offered, %0d left, %0d lost to resets or cut, %0d ACKs reported, first take %0d tx cycles after each release",
             port_b.units_sent, port_b.units_seen, port_b.units_lost, port_b.reports, port_b.first_take);
    $display("  core side: %0d and %0d changes of tx_static or tx_ready between core edges, %0d and %0d beats taken in reset",
             port_a.off_edge, port_b.off_edge, port_a.taken_in_reset, port_b.taken_in_reset);
    if (port_a.sent_units.size() != 0 || port_b.sent_units.size() != 0)
      fail($sformatf("%0d and %0d units offered never left", port_a.sent_units.size(), port_b.sent_units.size()));
    if (total == 0) $display("PASS transmit reset boundary");
    else            $display("FAIL transmit reset boundary: %0d errors", total);
    $finish;
  endtask

endmodule
