// Replay checker testbench
`timescale 1ps/1ps
module tb_replay_checker;

  import lle_pkg::*;

  // Scenario settings, all plusargs
  string bug = "none";
  int    seed = 1;
  int    packets = 3000;
  int    timeout_us = 6;
  int    grace_us = 2;
  int    window = 2048;
  int    down_delay = 8;
  int    rx_delay = 60;
  int    card_delay = 20;
  int    up_delay = 40;
  int    ack_every = 4;
  int    ack_latency = 100;
  int    error_per_mille = 10;
  int    withhold_per_10k = 3;
  int    withhold_cycles = 900;
  int    withhold_first = 0;
  int    max_words = 128;
  int    beats_per_8 = 5;
  int    gap_max = 0;
  int    mem_reset_at = -1;
  int    mem_reset_cycles = 30;
  string expect_fault = "none";
  string script = "";
  string directed = "";
  int    link_drop_at = -1;
  int    link_down_cycles = 2000;
  bit    bug_after_return = 0;
  int    stuck_line = -1;
  int    stall_cycles = 0;
  int    long_per_mille = 0;
  int    stall_every = 0;
  bit    expect_all_compared = 0;
  bit    expect_overrun = 0;
  bit    stall_on_replay = 0;
  int    stall_left = 0, next_stall = 0, stalls = 0, max_backlog = 0;
  logic [71:0] elastic [$];

  localparam int CORE_HALF = 6250;
  localparam int MEM_HALF  = 5000;

  logic core_clk = 0, mem_clk = 0, mem_clk_sram = 0;
  logic core_rst_req = 0, mem_rst_req = 0;
  logic core_rst, mem_rst;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MEM_HALF)  mem_clk  = ~mem_clk;

  logic sram_clock_run = 0;
  always @(mem_clk) mem_clk_sram <= #(7500) (mem_clk && sram_clock_run);

  reset_sync u_core_rst (.clk(core_clk), .rst_async_in(core_rst_req), .rst_out(core_rst));
  reset_sync u_mem_rst  (.clk(mem_clk),  .rst_async_in(mem_rst_req),  .rst_out(mem_rst));

  // Time
  logic [47:0] timestamp = 0;
  logic        tick_us = 0;
  int          cycle = 0;
  int          tick_count = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst) begin
      timestamp  <= 0;
      tick_count <= 0;
      tick_us    <= 0;
    end else begin
      timestamp  <= timestamp + 1;
      tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
      tick_us    <= (tick_count == 79);
    end
  end

  // Design under test with its SRAM
  logic        pkt_valid = 0;
  logic [71:0] pkt_beat = 0;
  logic        ack_valid = 0, ack_nak = 0, ack_crc_ok = 1;
  logic [11:0] ack_seq = 0;
  logic        link_up = 1, link_up_last = 1, link_return;
  logic        rx_ev_valid = 0;
  logic [7:0]  rx_ev_code = 0;
  logic        cmd_valid, cmd_ready, cmd_write;
  logic [16:0] cmd_addr;
  logic [71:0] cmd_wdata;
  logic        rsp_valid, mem_in_reset, wr_lost;
  logic [71:0] rsp_rdata;
  logic [5:0]  wr_lost_count;
  logic        reg_sel = 0, reg_valid = 0, reg_write = 0, reg_ready;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
  logic [16:0] sram_addr;
  wire  [71:0] sram_dq;

  replay_checker dut (
    .clk(core_clk), .rst(core_rst), .timestamp, .tick_us,
    .pkt_valid, .pkt_beat, .ack_valid, .ack_nak, .ack_seq, .ack_crc_ok,
    .rx_ev_valid, .rx_ev_code, .link_return, .link_up,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata, .rsp_valid, .rsp_rdata,
    .mem_in_reset, .wr_lost, .wr_lost_count,
    .reg_sel, .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_ready, .reg_rdata,
    .ev_valid, .ev_code, .ev_seq, .ev_info
  );

  sram_ctrl u_ctrl (
    .core_clk, .core_rst, .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_rdata, .mem_in_reset, .wr_lost, .wr_lost_count,
    .mem_clk, .mem_clk_sram, .mem_rst,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_addr, .sram_dq
  );

  sram_model #(.NAME("sram")) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n),
    .addr(sram_addr), .dq(sram_dq)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("  ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Collect events
  int event_count [256];
  int first_event [256];
  logic [19:0] event_list [$];
  logic [31:0] start_info [$];

  // Write every event with its cycle when asked, to compare two versions
  string event_log = "";
  int    event_fd = 0;

  always @(posedge core_clk) begin
    if (ev_valid && !core_rst) begin
      if (event_fd != 0) $fdisplay(event_fd, "%0d %02h %0d %08h", cycle, ev_code, ev_seq, ev_info);
      if (event_count[ev_code] == 0) first_event[ev_code] = cycle;
      event_count[ev_code]++;
      event_list.push_back({ev_code, ev_seq});
      if (ev_code == EV_REPLAY_START) start_info.push_back(ev_info);
      if (event_count[ev_code] <= 3)
        $display("  event %02h seq %0d info %08h at cycle %0d", ev_code, ev_seq, ev_info, cycle);
    end
  end

  // Register access
  task automatic access(input logic write, input logic [11:0] offset, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles = 0;
    reg_sel   <= 1;
    reg_valid <= 1;
    reg_write <= write;
    reg_addr  <= {4'h8, offset};
    reg_wdata <= data;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!reg_ready && cycles < 40);
    if (!reg_ready) fail("no reg_ready within 40 cycles");
    if (cycles > 16) fail($sformatf("reg_ready after %0d cycles", cycles));
    rdata = reg_rdata;
    reg_valid <= 0;
    reg_sel   <= 0;
    @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Sender with retry buffer and replay timer
  // ------------------------------------------------------------------
  // DLLPs {due cycle, nak, seq} on their way to the tap and to the sender
  logic [44:0] tap_queue [$];
  logic [44:0] up_queue [$];

  int withhold_until = 0;
  int snd_next = 0;
  int snd_acked = 4095;
  bit snd_replaying = 0;
  int snd_pos = 0;
  int snd_timer = -1;
  bit snd_request = 0;
  int pkt_words [4096];
  bit seen_good [4096];
  int pkt_seed  [4096];
  int sent_new = 0, sent_replay = 0, replays_started = 0, max_out = 0;
  bit bug_done = 0;
  bit alternate_due = 0;
  bit bug_armed = 1;
  bit ignore_expiry = 0;
  int old_acked = 0;

  function automatic int seq_dist(input int a, input int b);
    return (a - b + 4096) % 4096;
  endfunction

  function automatic int sender_out();
    return (seq_dist(snd_next, snd_acked) + 4095) % 4096;
  endfunction

  // Beat stream of the packet on the wire
  logic [71:0] line_beats [$];
  int          beats_left = 0;
  int          tokens = 0;
  int          gap_left = 0;

  function automatic logic [7:0] body_byte(input int s, input int i);
    return 8'((s * 31 + i * 17 + (i >> 3) * 5) ^ (s >> 4));
  endfunction

  // Build the beats of packet p; fault 0 good, 1 bad CRC, 2 code error,
  // 3 aborted, 4 one byte changed, 5 one beat longer (sender bugs)
  task automatic queue_packet(input int p, input int fault);
    int words = pkt_words[p] + (fault == 5 ? 2 : 0);
    int bytes = 4 * words;
    int beats = (bytes + 7) / 8;
    logic [7:0] b [512];
    b[0] = {4'b0000, 4'(p >> 8)};
    b[1] = 8'(p);
    b[2] = 8'(words);
    b[3] = 8'h42;
    for (int i = 4; i < bytes - 4; i++) b[i] = body_byte(pkt_seed[p], i);
    for (int i = bytes - 4; i < bytes; i++) b[i] = 8'h00;
    if (fault == 1) b[bytes - 2] = 8'h5A;
    if (fault == 4) b[bytes > 12 ? 8 : 4] ^= 8'h01;
    for (int k = 0; k < beats; k++) begin
      logic [71:0] beat = '0;
      for (int j = 0; j < 8; j++) if (8 * k + j < bytes) beat[8*j +: 8] = b[8 * k + j];
      beat[B_START] = (k == 0);
      beat[B_LAST]  = (k == beats - 1);
      beat[B_HALF]  = (k == beats - 1) && (words % 2 == 1);
      if (k == beats - 1) begin
        beat[B_CRCBAD]  = (fault == 1);
        beat[B_CODEERR] = (fault == 2);
        beat[B_ABORT]   = (fault == 3);
      end
      line_beats.push_back(beat);
    end
  endtask

  // Send the next packet when the line is free
  bit  stop_sending = 0;
  bit  sending = 0;

  task automatic send_next();
    int p, fault;
    fault = 0;
    if ($urandom_range(999) < error_per_mille) fault = $urandom_range(3, 1);

    if (snd_request && sender_out() > 0 && !snd_replaying) begin
      snd_replaying = 1;
      snd_pos = (snd_acked + 1) % 4096;
      snd_request = 0;
      snd_timer = timeout_us * 80;
      replays_started++;
      if (stall_on_replay && stall_left == 0) begin
        stall_left = stall_cycles;
        stalls++;
      end
      if (bug == "old_replay" && bug_armed && !bug_done) begin
        snd_pos = old_acked;
        bug_done = 1;
        $display("  sender replays from %0d, acknowledged long before, at cycle %0d", old_acked, cycle);
      end
    end

    // a sender off the protocol that follows every new packet with a replay of
    // its oldest one, so the shadow's SRAM turns round twice per two packets
    if (bug == "alternate" && alternate_due && sender_out() > 0 && !snd_replaying) begin
      alternate_due = 0;
      sent_replay++;
      queue_packet((snd_acked + 1) % 4096, 0);
      return;
    end

    if (snd_replaying) begin
      p = snd_pos;
      snd_pos = (snd_pos + 1) % 4096;
      if (snd_pos == snd_next) snd_replaying = 0;
      if (bug == "wrong_data" && bug_armed && !bug_done && seen_good[p] && fault == 0) begin
        fault = 4;
        bug_done = 1;
        $display("  sender changes a byte of its replay of %0d at cycle %0d", p, cycle);
      end
      if (bug == "long_replay" && bug_armed && !bug_done && seen_good[p] && fault == 0 &&
          pkt_words[p] <= 126) begin
        fault = 5;
        bug_done = 1;
        $display("  sender replays %0d one beat longer at cycle %0d", p, cycle);
      end
      sent_replay++;
    end else if (!snd_request && !stop_sending && sent_new < packets &&
                 (sender_out() < window || (bug == "overrun" && !bug_done && sender_out() == window))) begin
      if (bug == "overrun" && sender_out() == window) begin
        bug_done = 1;
        $display("  sender sends packet %0d with %0d outstanding at cycle %0d", snd_next, window, cycle);
      end
      if (bug == "skip" && bug_armed && !bug_done && sent_new == packets / 3) begin
        snd_next = (snd_next + 1) % 4096;
        bug_done = 1;
      end
      p = snd_next;
      if (sender_out() == 0) snd_timer = timeout_us * 80;
      snd_next = (snd_next + 1) % 4096;
      // draw the long packets apart, so that runs without them keep their sequence
      if (long_per_mille > 0 && $urandom_range(999) < long_per_mille) pkt_words[p] = 128;
      else                                                             pkt_words[p] = $urandom_range(max_words, 3);
      seen_good[p] = 0;
      pkt_seed[p]  = $urandom;
      sent_new++;
      alternate_due = sent_new > packets / 4;
      if (sender_out() > max_out) max_out = sender_out();
    end else begin
      return;
    end
    queue_packet(p, fault);
  endtask

  function automatic bit ack_in_flight();
    logic [44:0] d;
    for (int i = 0; i < up_queue.size(); i++) begin
      d = up_queue[i];
      if (seq_dist(d[11:0], snd_acked) >= 1 && seq_dist(d[11:0], snd_acked) <= sender_out()) return 1;
    end
    for (int i = 0; i < tap_queue.size(); i++) begin
      d = tap_queue[i];
      if (seq_dist(d[11:0], snd_acked) >= 1 && seq_dist(d[11:0], snd_acked) <= sender_out()) return 1;
    end
    return 0;
  endfunction

  // Sender timer
  always @(posedge core_clk) begin
    if (!core_rst && snd_timer > 0) begin
      snd_timer--;
      if (snd_timer == 0) begin
        snd_timer = -1;
        // the bug shows only if no acknowledgement is on its way
        if (bug == "no_replay" && bug_armed && !bug_done && !ack_in_flight()) begin
          // keep the receiver quiet too, or its next ACK would hide the bug
          bug_done = 1;
          ignore_expiry = 1;
          withhold_until = cycle + 4 * timeout_us * 80;
          // a receive error would excuse the missing replay
          error_per_mille = 0;
          $display("  sender ignores its timer at cycle %0d", cycle);
        end else begin
          snd_request = 1;
        end
      end
    end
  end

  // Sender takes an ACK or NAK
  task automatic sender_dllp(input bit nak, input int s);
    int out = sender_out();
    int k = seq_dist(s, snd_acked);
    if (k > out) return;
    if (k > 0) begin
      if (snd_replaying && seq_dist(snd_pos, snd_acked) <= k) snd_pos = (s + 1) % 4096;
      snd_acked = s;
      if (sender_out() == 0) begin
        snd_timer = -1;
        snd_replaying = 0;
        snd_request = 0;
      end else begin
        snd_timer = timeout_us * 80;
        if (snd_replaying && snd_pos == snd_next) snd_replaying = 0;
      end
    end
    if (nak && sender_out() > 0) snd_request = 1;
  endtask

  // Beats as the receiver gets them: {due cycle, seq, last beat}
  logic [11:0]  beat_seq_of_packet = 0;
  logic [115:0] receiver_queue [$];

  // Drive the line at most five beats in eight cycles, as eight lanes do
  // While the sender's port is down the card's receiver takes nothing: an open
  // packet is closed with an aborted last beat, and after the return the tap
  // resumes at the next packet start.
  logic [71:0] down_line [$];
  bit          port_down = 0, resync = 0, abort_due = 0, tap_open = 0;
  int          dllps_lost = 0;

  always @(posedge core_clk) begin
    logic [71:0] beat;
    if (!core_rst) begin
      if (tokens < 16) tokens += beats_per_8;
      if (line_beats.size() == 0 && sending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          send_next();
          gap_left = $urandom_range(gap_max);
        end
      end
      if (line_beats.size() != 0 && tokens >= 8) begin
        tokens -= 8;
        elastic.push_back(line_beats.pop_front());
      end

      // hold the tap as the card's own stall holds the receive framer, then
      // let the backlog out at one beat per cycle
      if (stall_left == 0 && stall_every > 0 && cycle >= next_stall) begin
        stall_left = stall_cycles;
        next_stall = cycle + stall_every;
        stalls++;
      end
      if (stall_left > 0) stall_left--;
      if (elastic.size() > max_backlog) max_backlog = elastic.size();
      if (stall_left == 0 && elastic.size() != 0) down_line.push_back(elastic.pop_front());
      else                                        down_line.push_back('0);
    end
    // delay to the tap
    if (down_line.size() > down_delay) begin
      beat = down_line.pop_front();
      if (abort_due) begin
        beat = '0;
        beat[B_LAST]  = 1;
        beat[B_ABORT] = 1;
        abort_due = 0;
      end else if (resync) begin
        if (!port_down && beat != '0 && beat[B_START]) resync = 0;
        else beat = '0;
      end
      if (beat != '0 && beat[B_START]) tap_open = 1;
      if (beat != '0 && beat[B_LAST])  tap_open = 0;
      pkt_valid <= (beat != '0) && !core_rst;
      pkt_beat  <= beat;
      if (beat != '0 && beat[B_LAST]) begin
        receiver_queue.push_back({cycle + rx_delay, beat_seq_of_packet, beat});
        if (!beat[B_CRCBAD] && !beat[B_CODEERR] && !beat[B_ABORT]) seen_good[beat_seq_of_packet] = 1;
      end
      if (beat != '0 && beat[B_START]) beat_seq_of_packet = {beat[3:0], beat[15:8]};
    end else begin
      pkt_valid <= 0;
    end
  end

  // ------------------------------------------------------------------
  // Receiver with ACK coalescing and NAK on error or gap
  // ------------------------------------------------------------------
  int  rcv_expect = 0;
  bit  rcv_nak_sent = 0;
  bit  rcv_ack_due = 0;
  int  rcv_pending = 0;
  int  rcv_first_pending = 0;
  int  acks_sent = 0, naks_sent = 0;

  function automatic int due_receive(input logic [115:0] e);
    return int'(e[115:84]);
  endfunction

  task automatic send_dllp(input bit nak, input int s);
    tap_queue.push_back({32'(cycle + card_delay), nak, 12'(s)});
    if (nak) naks_sent++;
    else     acks_sent++;
  endtask

  always @(posedge core_clk) begin
    logic [115:0] entry;
    logic [71:0]  beat;
    int           s;
    bit           good;

    if (!core_rst && script == "" && directed == "") begin
      while (receiver_queue.size() != 0 && due_receive(receiver_queue[0]) <= cycle) begin
        entry = receiver_queue.pop_front();
        s     = entry[83:72];
        beat  = entry[71:0];
        good  = !beat[B_CRCBAD] && !beat[B_CODEERR] && !beat[B_ABORT];
        if (!good) begin
          if (!rcv_nak_sent) begin
            send_dllp(1, (rcv_expect + 4095) % 4096);
            rcv_nak_sent = 1;
            rcv_ack_due = 0;
            rcv_pending = 0;
          end
        end else if (s == rcv_expect) begin
          rcv_expect = (rcv_expect + 1) % 4096;
          rcv_nak_sent = 0;
          if (rcv_pending == 0) rcv_first_pending = cycle;
          rcv_pending++;
          rcv_ack_due = 1;
        end else if (seq_dist((rcv_expect + 4095) % 4096, s) < window) begin
          rcv_ack_due = 1;
          if (rcv_pending == 0) rcv_first_pending = cycle;
          rcv_pending++;
        end else if (!rcv_nak_sent) begin
          send_dllp(1, (rcv_expect + 4095) % 4096);
          rcv_nak_sent = 1;
          rcv_ack_due = 0;
          rcv_pending = 0;
        end
      end

      // withhold for a while now and then, long enough for the timer
      if (cycle >= withhold_until && $urandom_range(9999) < withhold_per_10k)
        withhold_until = cycle + withhold_cycles;

      if (rcv_ack_due && cycle >= withhold_until &&
          (rcv_pending >= ack_every || cycle - rcv_first_pending >= ack_latency)) begin
        send_dllp(0, (rcv_expect + 4095) % 4096);
        rcv_ack_due = 0;
        rcv_pending = 0;
      end
    end
  end

  function automatic int due_dllp(input logic [44:0] d);
    return int'(d[44:13]);
  endfunction

  // Card sends the DLLP to the sender: tap, then the wire
  always @(posedge core_clk) begin
    logic [44:0] d;
    ack_valid <= 0;
    if (!core_rst && tap_queue.size() != 0 && due_dllp(tap_queue[0]) <= cycle) begin
      d = tap_queue.pop_front();
      ack_valid <= 1;
      ack_nak   <= d[12];
      ack_seq   <= d[11:0];
      if (!port_down) up_queue.push_back({32'(cycle + up_delay), d[12:0]});
      else            dllps_lost++;
    end
    if (!core_rst && up_queue.size() != 0 && due_dllp(up_queue[0]) <= cycle) begin
      d = up_queue.pop_front();
      if (!port_down) sender_dllp(d[12], d[11:0]);
    end
  end

  // Mark the link's return as the top level does
  always @(posedge core_clk) link_up_last <= link_up;
  assign link_return = link_up && !link_up_last;

  // Check the issue stage's registered descriptor against its table entry
  // Its own results reach the table in the cycle after it leaves. Count the
  // advances that take a table write to the next descriptor in the same cycle.
  // The stage's inside flag is checked against the head's beat number on
  // every beat of a whole compare packet.
  int desc_checks = 0, inside_checks = 0;
  int bypass [4] = '{0, 0, 0, 0};
  bit expect_bypass = 0;
  bit left_valid = 0, left_incomplete, left_length_bad;
  int left_id;
  logic [6:0] left_reads;

  // Track the shadow's queue levels
  int max_descs = 0, max_compares = 0, max_beats = 0, descs;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      descs = (int'(dut.u_shadow.desc_wr) - int'(dut.u_shadow.retire_ptr) + 2 * dut.u_shadow.DESCS) %
              (2 * dut.u_shadow.DESCS);
      if (descs > max_descs) max_descs = descs;
      if (6'(dut.u_shadow.cq_wr - dut.u_shadow.cq_rd) > max_compares)
        max_compares = 6'(dut.u_shadow.cq_wr - dut.u_shadow.cq_rd);
      if (int'(dut.u_shadow.fifo_level) > max_beats) max_beats = int'(dut.u_shadow.fifo_level);
    end
  end

  always @(posedge core_clk) begin
    int id;
    if (!core_rst && left_valid &&
        (dut.u_shadow.d_reads[left_id] !== left_reads ||
         left_incomplete && dut.u_shadow.d_incomplete[left_id] !== 1'b1 ||
         left_length_bad && dut.u_shadow.d_length_bad[left_id] !== 1'b1))
      fail($sformatf("results of descriptor %0d left with its last beat did not reach its table entry",
                     left_id));
    left_valid      = !core_rst && dut.u_shadow.left_valid;
    left_id         = dut.u_shadow.left_id;
    left_reads      = dut.u_shadow.left_reads;
    left_incomplete = dut.u_shadow.left_incomplete;
    left_length_bad = dut.u_shadow.left_length_bad;
    if (!core_rst && dut.u_shadow.advance) begin
      if (dut.u_shadow.new_desc && dut.u_shadow.desc_wr % dut.u_shadow.DESCS == dut.u_shadow.iss_ahead) bypass[0]++;
      if (dut.u_shadow.mode_set && dut.u_shadow.cur_id == dut.u_shadow.iss_ahead)       bypass[1]++;
      if (dut.u_shadow.lookup_due && dut.u_shadow.lookup_id == dut.u_shadow.iss_ahead)  bypass[2]++;
      if (dut.u_shadow.commit_tracked && dut.u_shadow.cur_id == dut.u_shadow.iss_ahead) bypass[3]++;
    end
    if (!core_rst && dut.u_shadow.iss_valid) begin
      id = dut.u_shadow.iss_id;
      desc_checks++;
      if (dut.u_shadow.iss_decided !== dut.u_shadow.d_decided[id] ||
          dut.u_shadow.iss_write   !== dut.u_shadow.d_write[id] ||
          dut.u_shadow.iss_compare !== dut.u_shadow.d_compare[id] ||
          dut.u_shadow.iss_closed  !== dut.u_shadow.d_closed[id] ||
          dut.u_shadow.iss_good    !== dut.u_shadow.d_good[id] ||
          dut.u_shadow.iss_whole   !== (dut.u_shadow.d_dropped[id] == 0) ||
          dut.u_shadow.iss_seq     !== dut.u_shadow.d_seq[id] ||
          dut.u_shadow.iss_compare && (dut.u_shadow.iss_stored !== dut.u_shadow.d_stored[id] ||
                                       dut.u_shadow.iss_half !== dut.u_shadow.d_half[id]))
        fail($sformatf("issue descriptor %0d differs from its table entry", id));
    end
    if (!core_rst && dut.u_shadow.fifo_held !== (dut.u_shadow.fifo_wr != dut.u_shadow.fifo_rd))
      fail("beat FIFO occupancy flag differs from its pointers");
    if (!core_rst && dut.u_shadow.iss_valid && dut.u_shadow.iss_decided && dut.u_shadow.iss_has_beat &&
        dut.u_shadow.iss_compare && dut.u_shadow.compare_ok) begin
      inside_checks++;
      if (dut.u_shadow.iss_inside !== ({1'b0, dut.u_shadow.head_index} < dut.u_shadow.iss_stored))
        fail($sformatf("inside flag %0d at beat %0d of %0d stored", dut.u_shadow.iss_inside,
                       dut.u_shadow.head_index, dut.u_shadow.iss_stored));
    end
  end

  // Check that no packet retires with a read still unanswered
  // The retire works from a flag one cycle old, so the counts themselves are
  // compared here in the retiring cycle.
  int retire_checks = 0;

  always @(posedge core_clk) begin
    if (!core_rst && dut.u_shadow.retire) begin
      retire_checks++;
      if (dut.u_shadow.d_answered[dut.u_shadow.ret_id] !== dut.u_shadow.d_reads[dut.u_shadow.ret_id])
        fail($sformatf("descriptor %0d retired with %0d of %0d reads answered", dut.u_shadow.ret_id,
                       dut.u_shadow.d_answered[dut.u_shadow.ret_id],
                       dut.u_shadow.d_reads[dut.u_shadow.ret_id]));
    end
  end

  // Check the window's rewritten compares against their plain forms
  // The DLLP judge, the grace FIFO's age compares and the late NAK credit are
  // built for timing. Each is compared in every cycle with the arithmetic it
  // replaces, and the grace head's age with the bound its 25-bit times need.
  int         judge_checks = 0, reach_checks = 0, grace_checks = 0, credit_checks = 0;
  logic [3:0] credit_plain = 0;

  always @(posedge core_clk) begin
    logic [11:0] nn, la, n, w, k;
    logic [24:0] age;
    if (!core_rst) begin
      nn = dut.u_window.next_new;
      la = dut.u_window.last_ack;
      n  = dut.u_window.dllp_seq;
      w  = dut.u_window.window_size;
      k  = n - la;
      judge_checks++;
      if (dut.u_window.dllp_inside !== (k < 12'(nn - la)) || dut.u_window.k_behind !== (k > 12'd2048))
        fail($sformatf("DLLP judge differs for n %0d, LA %0d, NN %0d", n, la, nn));
      if (w != 0 && dut.u_window.jump_fits !== (12'(dut.u_window.first_seq - la) != 0 &&
                                                12'(dut.u_window.first_seq - la) <= w))
        fail($sformatf("jump test differs for p %0d, LA %0d, W %0d", dut.u_window.first_seq, la, w));
      if (dut.u_shadow.forward_match !== (dut.u_shadow.slot_we &&
                                          dut.u_shadow.slot_waddr == dut.u_shadow.first_seq[10:0]))
        fail("slot forward compare differs from the write address");
      if (w != 0) begin
        reach_checks++;
        if (dut.u_window.seq_in_reach !== (12'(nn - n - 12'd1) <= w))
          fail($sformatf("behind test differs for n %0d, NN %0d, W %0d", n, nn, w));
      end
      if (dut.u_window.grace_wr != dut.u_window.grace_rd) begin
        age = 25'(timestamp) - dut.u_window.grace_head[36:12] - 25'd1;
        grace_checks++;
        if (age >= 25'd65536) fail($sformatf("grace head %0d cycles old", age));
        if (dut.u_window.grace_pop !== (age >= dut.u_window.grace_limit) ||
            dut.u_window.floor_age_pop !== 24'(age + 25'd1))
          fail($sformatf("grace compares differ at age %0d", age));
      end

      // NAK credits applied in the cycle of the NAK
      credit_checks++;
      if ((dut.u_window.credit != 0 || dut.u_window.nak_late) !== (credit_plain != 0))
        fail($sformatf("NAK credit %0d with %0d late, plain count %0d", dut.u_window.credit,
                       dut.u_window.nak_late, credit_plain));
      if (dut.u_window.rst || dut.u_window.clear || !dut.u_window.enable ||
          dut.u_window.commit_good && dut.u_window.eff_sync)
        credit_plain <= 0;
      else if (dut.u_window.nak_counts && !(dut.u_window.commit_good && dut.u_window.eff_credit))
        credit_plain <= (credit_plain == 15) ? 4'd15 : credit_plain + 1;
      else if (!dut.u_window.nak_counts && dut.u_window.commit_good && dut.u_window.eff_credit)
        credit_plain <= credit_plain - 1;
    end
  end

  // ------------------------------------------------------------------
  // Scenario
  // ------------------------------------------------------------------
  logic [31:0] value;
  int          limit;

  initial begin
    void'($value$plusargs("bug=%s", bug));
    void'($value$plusargs("script=%s", script));
    void'($value$plusargs("directed=%s", directed));
    if ($value$plusargs("event_log=%s", event_log)) event_fd = $fopen(event_log, "w");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("grace_us=%d", grace_us));
    void'($value$plusargs("error_per_mille=%d", error_per_mille));
    void'($value$plusargs("withhold_per_10k=%d", withhold_per_10k));
    void'($value$plusargs("withhold_cycles=%d", withhold_cycles));
    void'($value$plusargs("withhold_first=%d", withhold_first));
    void'($value$plusargs("window=%d", window));
    withhold_until = withhold_first;
    void'($value$plusargs("max_words=%d", max_words));
    void'($value$plusargs("beats_per_8=%d", beats_per_8));
    void'($value$plusargs("gap_max=%d", gap_max));
    expect_bypass = $test$plusargs("expect_bypass");
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("long_per_mille=%d", long_per_mille));
    void'($value$plusargs("stall_every=%d", stall_every));
    next_stall = stall_every;
    stall_on_replay = $test$plusargs("stall_on_replay");
    expect_all_compared = $test$plusargs("expect_all_compared");
    expect_overrun = $test$plusargs("expect_overrun");
    void'($value$plusargs("mem_reset_at=%d", mem_reset_at));
    void'($value$plusargs("mem_reset_cycles=%d", mem_reset_cycles));
    void'($value$plusargs("expect=%s", expect_fault));
    void'($value$plusargs("link_drop_at=%d", link_drop_at));
    void'($value$plusargs("link_down_cycles=%d", link_down_cycles));
    if ($test$plusargs("bug_after_return")) begin
      bug_after_return = 1;
      bug_armed = 0;
    end
    void'($urandom(seed));
    if (script == "" && directed == "") begin
      if (bug_after_return)
        $display("phase: sender bug %s after the link returns, %0d packets, timer %0d us, grace %0d us",
                 bug, packets, timeout_us, grace_us);
      else
        $display("phase: sender bug %s, %0d packets, timer %0d us, grace %0d us", bug, packets, timeout_us,
                 grace_us);
    end

    #1;
    core_rst_req = 1;
    mem_rst_req  = 1;
    #50000;
    sram_clock_run = 1;
    #50000;
    core_rst_req = 0;
    mem_rst_req  = 0;
    repeat (20) @(posedge core_clk);

    // set the checker up
    access(1, 12'h004, timeout_us, value);
    access(1, 12'h008, grace_us, value);
    access(1, 12'h00C, window, value);
    access(1, 12'h000, 1, value);

    // start once the slot table has been swept after reset
    do access(0, 12'h014, 0, value); while (value[19]);

    if (script != "" || directed != "") begin
      if (script != "") run_script();
      else              run_directed();
      if (errors == 0) $display("PASS");
      else $display("FAIL (%0d errors)", errors);
      $finish;
    end
    sending = 1;

    // reset the mem domain alone in mid-traffic, and hold the ACKs so that
    // the sender's timer replays the packets whose shadow was lost
    if (mem_reset_at >= 0)
      fork
        begin
          repeat (mem_reset_at) @(posedge core_clk);
          $display("  mem-domain reset at cycle %0d", cycle);
          mem_rst_req = 1;
          withhold_until = cycle + withhold_cycles;
          repeat (mem_reset_cycles) @(posedge core_clk);
          mem_rst_req = 0;
        end
      join_none

    // take the sender's own port down in mid-traffic and bring it back
    if (link_drop_at >= 0)
      fork
        begin
          logic [31:0] state;
          // hold the receiver's ACKs from 3G before the loss until after it, so
          // that a wide acknowledgement is tapped while the port is down
          repeat (link_drop_at - 3 * grace_us * 80) @(posedge core_clk);
          old_acked = snd_acked;
          withhold_until = cycle + 3 * grace_us * 80 + 300;
          repeat (3 * grace_us * 80) @(posedge core_clk);
          $display("  sender's port down at cycle %0d with %0d outstanding", cycle, sender_out());
          port_down = 1;
          resync    = 1;
          abort_due = tap_open;
          rx_ev_valid <= 1;
          rx_ev_code  <= EV_DESKEW_LOST;
          @(posedge core_clk);
          rx_ev_valid <= 0;
          repeat (20) @(posedge core_clk);
          link_up <= 0;
          repeat (link_down_cycles / 2) @(posedge core_clk);
          access(0, 12'h014, 0, state);
          if (!state[20] || !state[21]) fail($sformatf("CHECK_REPLAY %08h during the outage", state));
          repeat (link_down_cycles / 2) @(posedge core_clk);
          link_up   <= 1;
          port_down = 0;
          bug_armed = 1;
          // a sender that goes back to a stale position as soon as its link returns
          if (bug == "old_replay" && bug_after_return) begin
            snd_replaying = 0;
            snd_request   = 1;
          end
          $display("  sender's port up at cycle %0d, %0d DLLPs tapped meanwhile", cycle, dllps_lost);
        end
      join_none

    // a buggy sender need not drain
    limit = cycle + 150 * packets + 20000;
    while (!(sent_new >= packets && sender_out() == 0 && line_beats.size() == 0) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit && bug == "none") fail("the sender did not drain");
    repeat (2000) @(posedge core_clk);

    $display("  %0d new, %0d replayed in %0d replays, %0d ACKs, %0d NAKs sent to the sender, %0d outstanding at most",
             sent_new, sent_replay, replays_started, acks_sent, naks_sent, max_out);
    begin
      string line = "  events:";
      for (int c = 0; c < 256; c++)
        if (event_count[c] != 0) line = {line, $sformatf(" %02h x%0d", 8'(c), event_count[c])};
      $display("%s", line);
    end
    begin
      logic [31:0] written, compared;
      access(0, 12'h020, 0, written);
      access(0, 12'h024, 0, compared);
      $display("  checker: %0d packets written to the shadow, %0d replays compared", written, compared);
      $display("  issue descriptor checked in %0d cycles, advances into a first beat %0d, decision %0d, lookup %0d, commit %0d",
               desc_checks, bypass[0], bypass[1], bypass[2], bypass[3]);
      $display("  window compares checked: judge %0d, behind %0d, grace head %0d, credit %0d cycles",
               judge_checks, reach_checks, grace_checks, credit_checks);
      $display("  compare beats checked against the inside flag: %0d", inside_checks);
      $display("  retires checked against their read counts: %0d", retire_checks);
      $display("  %0d stalls, tap backlog %0d beats at most, shadow queues at most %0d descriptors, %0d compares, %0d beats",
               stalls, max_backlog, max_descs, max_compares, max_beats);
      if (stall_cycles > 0 && stalls == 0) fail("no stall happened");
      if (sender_out() == 0 && line_beats.size() == 0 && dut.u_shadow.desc_wr != dut.u_shadow.retire_ptr)
        fail($sformatf("%0d descriptors never retired", descs));
      if (expect_all_compared) begin
        if (compared != sent_replay)
          fail($sformatf("%0d of %0d replays compared", compared, sent_replay));
        if (event_count[EV_COMPARE_PARTIAL] != 0 || event_count[EV_CHECKER_OVERRUN] != 0)
          fail($sformatf("%0d overruns and %0d partial compares", event_count[EV_CHECKER_OVERRUN],
                         event_count[EV_COMPARE_PARTIAL]));
      end
      if (retire_checks == 0) fail("no retire was checked");
      if (expect_bypass && (bypass[0] == 0 || bypass[3] == 0))
        fail("an advance into a descriptor written in the same cycle was not exercised");
      if (sent_replay > 20 && compared == 0) fail("no replay was compared");
    end
    if (link_drop_at >= 0) begin
      access(0, 12'h014, 0, value);
      if (value[21:20] != 2'b00) fail($sformatf("CHECK_REPLAY %08h after the return", value));
    end
    if (u_sram.errors != 0) fail($sformatf("SRAM model reported %0d errors", u_sram.errors));
    check_events();
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  logic [19:0] wanted [$];
  logic [19:0] got, want;

  // Replay a wire-event script from the protocol model and compare the
  // checker's events with the ones the model expects, in order
  task automatic run_script();
    int fd, t_ns, a, b, c, start, n;
    logic [8*8-1:0] kind;
    fd = $fopen(script, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", script));
      return;
    end
    n = $fscanf(fd, "%s %d %d %d", kind, a, b, c);
    if (n != 4 || kind != "config") begin
      fail("script does not start with config");
      return;
    end
    access(1, 12'h004, a, value);
    access(1, 12'h008, b, value);
    $display("phase: model case %s, timer %0d us, grace %0d us", script, a, b);
    start = cycle;
    event_list.delete();
    while ($fscanf(fd, "%s %d %d %d", kind, t_ns, a, b) == 4) begin
      if (kind == "expect") begin
        wanted.push_back({8'(t_ns), 12'(a)});
        continue;
      end
      while (cycle < start + (t_ns * 2) / 25) @(posedge core_clk);
      if (kind == "pkt") begin
        pkt_words[a] = 3;
        pkt_seed[a]  = a * 7 + 1;
        queue_packet(a, b ? 0 : 1);
      end else if (kind == "dllp") begin
        // DLLPs take the same time to the tap as packet beats
        tap_queue.push_back({32'(cycle + down_delay + 4), a[0], 12'(b)});
      end else begin
        fail($sformatf("unknown script line %s", kind));
      end
    end
    $fclose(fd);
    while (cycle < start + (c * 2) / 25) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    compare_wanted();
  endtask

  // Compare the checker's events with the wanted ones, in order
  task automatic compare_wanted();
    int n = 0;
    while (event_list.size() != 0 || wanted.size() != 0) begin
      got  = 20'hFFFFF;
      want = 20'hFFFFF;
      if (event_list.size() != 0) got = event_list.pop_front();
      if (wanted.size() != 0)     want = wanted.pop_front();
      $display("  event %0d: checker %02h seq %0d, wanted %02h seq %0d", n, got[19:12], got[11:0],
               want[19:12], want[11:0]);
      if (got !== want) fail($sformatf("event %0d differs from the wanted one", n));
      n++;
    end
  endtask

  // ------------------------------------------------------------------
  // Directed cases: settings written under traffic, synchronization
  // ------------------------------------------------------------------
  // Each case drives three-word packets and ACKs at set times and then
  // wants an exact list of events. Times are in microseconds from the
  // case's start.
  int case_start = 0;

  task automatic at_us(input real us);
    while (cycle < case_start + int'(us * 80.0)) @(posedge core_clk);
  endtask

  task automatic send(input int first, input int count);
    for (int p = first; p < first + count; p++) begin
      pkt_words[p] = 3;
      pkt_seed[p]  = p * 7 + 1;
      queue_packet(p, 0);
    end
  endtask

  task automatic tap_ack(input int s);
    tap_queue.push_back({32'(cycle + down_delay + 4), 1'b0, 12'(s)});
  endtask

  task automatic want_event(input logic [7:0] code, input int s);
    wanted.push_back({code, 12'(s)});
  endtask

  // Check that the replay start was explained by the timer, or was not
  task automatic want_timer(input int index, input bit explained);
    logic [31:0] info;
    if (index >= start_info.size()) begin
      fail($sformatf("no replay start %0d", index));
    end else begin
      info = start_info[index];
      $display("  replay start %0d: info %08h", index, info);
      if (info[1] !== explained)
        fail($sformatf("replay start %0d has timer bit %0d, wanted %0d", index, info[1], explained));
    end
  endtask

  // Lose the window state and let the checker synchronize on packet 10,
  // then replay the sender's oldest unacknowledged packets, older than 10
  task automatic sync_case(input string how);
    access(1, 12'h004, 20, value);
    access(1, 12'h008, 2, value);
    send(0, 10);
    at_us(2);
    tap_ack(6);
    at_us(4);
    if (how == "reset") begin
      $display("  core reset at cycle %0d", cycle);
      core_rst_req = 1;
      repeat (16) @(posedge core_clk);
      core_rst_req = 0;
      repeat (4) @(posedge core_clk);
    end else if (how == "enable") begin
      $display("  checker disabled and enabled again at cycle %0d", cycle);
      access(1, 12'h000, 0, value);
      at_us(5);
      access(1, 12'h000, 1, value);
    end else begin
      $display("  checker cleared at cycle %0d", cycle);
      access(1, 12'h000, 3, value);
    end
    event_list.delete();
    start_info.delete();
    at_us(10);
    send(10, 1);
    at_us(17);
    send(7, 4);
    at_us(19);
    tap_ack(10);
    at_us(24);
    want_event(EV_REPLAY_START, 7);
    compare_wanted();
    want_timer(0, 1);
  endtask

  task automatic run_directed();
    $display("phase: directed case %s", directed);
    case_start = cycle;
    event_list.delete();
    start_info.delete();
    if (directed == "timeout_lowered") begin
      // T lowered after the ack floor was taken: a correct timer replay
      access(1, 12'h004, 40, value);
      access(1, 12'h008, 2, value);
      send(0, 3);
      at_us(2);
      tap_ack(2);
      at_us(5);
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 1, value);
      at_us(10);
      send(3, 2);
      at_us(31.5);
      send(3, 2);
      at_us(33);
      tap_ack(4);
      at_us(38);
      want_event(EV_TIMER_EXPIRY, 3);
      want_event(EV_REPLAY_MISSING, 3);
      want_event(EV_REPLAY_START, 3);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "timeout_raised") begin
      // T raised after both bounds were set: a replay 11.5 us after the
      // start of an idle window is still early
      access(1, 12'h004, 10, value);
      access(1, 12'h008, 1, value);
      send(0, 3);
      at_us(1);
      tap_ack(2);
      at_us(2.5);
      send(3, 2);
      at_us(4);
      access(1, 12'h004, 30, value);
      at_us(14);
      send(3, 2);
      at_us(16);
      tap_ack(4);
      at_us(20);
      want_event(EV_REPLAY_START, 3);
      want_event(EV_REPLAY_EARLY, 3);
      compare_wanted();
      want_timer(0, 0);
    end else if (directed == "grace_raised") begin
      // G raised after an idle start: T - G has passed when the replay comes
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 3);
      at_us(1);
      tap_ack(2);
      at_us(25);
      send(3, 2);
      at_us(27);
      access(1, 12'h008, 10, value);
      at_us(38);
      send(3, 2);
      at_us(40);
      tap_ack(4);
      at_us(45);
      want_event(EV_REPLAY_START, 3);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "grace_raised_floor") begin
      // raise G after the ack floor popped under the old G, then replay packets
      // acknowledged 3.5 us ago, inside the new G
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 10);
      at_us(1);
      tap_ack(4);
      at_us(21.2);
      tap_ack(9);
      at_us(23.5);
      access(1, 12'h008, 10, value);
      at_us(24);
      send(5, 5);
      at_us(30);
      want_event(EV_TIMER_EXPIRY, 5);
      want_event(EV_REPLAY_START, 5);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "grace_raised_link_floor") begin
      // raise G while the floor kept at a loss of the sender's port is young,
      // then replay packets acknowledged 4.9 us ago, inside the new G
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 10);
      at_us(1);
      tap_ack(4);
      at_us(20);
      tap_ack(9);

      // lose the port once floor 9 has popped
      at_us(22.5);
      link_up <= 0;
      at_us(23);
      access(1, 12'h008, 10, value);
      at_us(23.5);
      link_up <= 1;

      // disarm with a new packet, then replay
      at_us(24);
      send(10, 1);
      at_us(24.5);
      access(0, 12'h014, 0, value);
      if (!value[21]) fail($sformatf("CHECK_REPLAY %08h without link hold before the replay", value));
      at_us(25);
      send(5, 6);
      at_us(27);
      tap_ack(10);
      at_us(32);
      want_event(EV_REPLAY_START, 5);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "grace_raised_idle_start") begin
      // A new packet into the empty window while the popped floor is younger
      // than the raised G keeps the early bound at the idle start before it.
      // The timer explains the replay at 25.6 us from that start (5.1 + 20 - 10
      // = 15.1 us) but not from the new packet (21.1 + 20 - 10 = 31.1 us), and
      // floor 3 is then 7.4 us old, so no floor time applies.
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 3);
      at_us(1);
      tap_ack(2);

      // send into the idle window 3.9 us after the last advance
      at_us(5);
      send(3, 1);
      at_us(18);
      tap_ack(3);

      // raise G 0.3 us after floor 3 popped
      at_us(20.5);
      access(1, 12'h008, 10, value);
      at_us(21);
      send(4, 1);

      // replay both, as a sender that has not seen ACK 3
      at_us(25.5);
      send(3, 2);
      at_us(27);
      tap_ack(4);
      at_us(32);
      want_event(EV_REPLAY_START, 3);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "grace_raised_floor_aged") begin
      // raise G after the floor popped, then replay packets acknowledged
      // 11.9 us ago, once the floor is G old again
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 10);
      at_us(1);
      tap_ack(4);
      at_us(20);
      tap_ack(9);
      at_us(22.5);
      access(1, 12'h008, 10, value);
      at_us(32);
      send(5, 5);
      at_us(37);
      for (int p = 5; p <= 9; p++) want_event(EV_WINDOW_VIOLATION, p);
      compare_wanted();
    end else if (directed == "grace_raised_link_floor_old") begin
      // raise G to 10 us while link hold keeps floor 4, then replay packets
      // acknowledged 11 us ago. At 12 us floor 4 (ACK at 1 us) is G old and
      // floor 9 (ACK at 4 us) is not, so the kept span is 9 - 4 + 1 = 6 and
      // packets 0 to 4 lie outside it.
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 10);
      at_us(1);
      tap_ack(4);

      // lose the port with floor 4 popped at 3 us and ACK 9 still queued
      at_us(4);
      tap_ack(9);
      at_us(4.5);
      link_up <= 0;
      at_us(5);
      link_up <= 1;

      // raise G 0.5 us after floor 9 popped
      at_us(6.5);
      access(1, 12'h008, 10, value);

      // disarm with a new packet, then replay the oldest
      at_us(8);
      send(10, 1);
      at_us(11.5);
      access(0, 12'h014, 0, value);
      if (!value[21]) fail($sformatf("CHECK_REPLAY %08h without link hold before the replay", value));
      at_us(12);
      send(0, 5);
      at_us(17);
      for (int p = 0; p <= 4; p++) want_event(EV_WINDOW_VIOLATION, p);
      compare_wanted();
    end else if (directed == "timeout_lowered_link_hold") begin
      // T lowered while the floor kept at a loss of the sender's port is in use
      access(1, 12'h004, 40, value);
      access(1, 12'h008, 2, value);
      send(0, 3);
      at_us(1);
      tap_ack(2);
      at_us(4);
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 1, value);
      at_us(6);
      send(3, 2);
      at_us(7);
      link_up <= 0;
      at_us(9);
      link_up <= 1;
      at_us(10);
      send(5, 1);
      at_us(12);
      access(0, 12'h014, 0, value);
      if (!value[21]) fail($sformatf("CHECK_REPLAY %08h without link hold after the return", value));
      at_us(27);
      send(3, 3);
      at_us(29);
      tap_ack(5);
      at_us(34);
      want_event(EV_REPLAY_START, 3);
      compare_wanted();
      want_timer(0, 1);
    end else if (directed == "grace_lowered_link_hold") begin
      // G lowered while link hold waits for G after the first advance
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 50, value);
      send(0, 3);
      at_us(1);
      tap_ack(1);
      at_us(5);
      link_up <= 0;
      at_us(8);
      link_up <= 1;
      at_us(10);
      tap_ack(2);
      at_us(15);
      access(0, 12'h014, 0, value);
      if (!value[21]) fail($sformatf("CHECK_REPLAY %08h without link hold before G is lowered", value));
      access(1, 12'h008, 2, value);
      at_us(16);
      access(0, 12'h014, 0, value);
      if (value[21]) fail($sformatf("CHECK_REPLAY %08h with link hold 6 us after the advance, G 2 us", value));
      at_us(20);
      compare_wanted();
    end else if (directed == "sync_after_reset") begin
      sync_case("reset");
    end else if (directed == "sync_after_enable") begin
      sync_case("enable");
    end else if (directed == "sync_after_clear") begin
      sync_case("clear");
    end else if (directed == "grace_pop_push") begin
      // acknowledgements 79 and 80 cycles apart in turn, with G at 160 cycles,
      // so each pop from a grace FIFO of two entries meets the push of a third
      access(1, 12'h004, 20, value);
      access(1, 12'h008, 2, value);
      send(0, 40);
      at_us(4);
      for (int k = 1; k <= 30; k++) begin
        tap_ack(k);
        repeat (k % 2 == 1 ? 79 : 80) @(posedge core_clk);
      end
      tap_ack(39);
      at_us(40);
      compare_wanted();
    end else begin
      fail($sformatf("unknown directed case %s", directed));
    end
  endtask

  // Expected events per sender bug
  task automatic check_events();
    logic [7:0] errors_codes [$] = '{EV_REPLAY_MISMATCH, EV_WINDOW_VIOLATION, EV_REPLAY_EARLY,
                                     EV_REPLAY_MISSING, EV_REPLAY_ORDER, EV_SRAM_FAULT,
                                     EV_CHECKER_OVERRUN, EV_ACK_BEYOND};
    logic [7:0] wanted = 0;
    string      what;
    what = bug;
    if (bug == "none") what = expect_fault;
    if (bug == "wrong_data")     wanted = EV_REPLAY_MISMATCH;
    else if (bug == "long_replay") wanted = EV_REPLAY_MISMATCH;
    else if (bug == "skip")      wanted = EV_WINDOW_VIOLATION;
    else if (bug == "overrun")   wanted = EV_WINDOW_VIOLATION;
    else if (bug == "no_replay") wanted = EV_REPLAY_MISSING;
    else if (bug == "old_replay") wanted = EV_WINDOW_VIOLATION;
    // an SRAM fault or a lost shadow may cost compares, never a mismatch
    if (expect_fault == "sram_fault") begin
      wanted = EV_SRAM_FAULT;
      errors_codes = '{EV_REPLAY_MISMATCH, EV_WINDOW_VIOLATION, EV_REPLAY_EARLY,
                       EV_REPLAY_MISSING, EV_REPLAY_ORDER, EV_ACK_BEYOND};
    end

    // a buggy sender may draw further events once it is off the protocol
    if (expect_overrun) begin
      wanted = EV_CHECKER_OVERRUN;
      what   = "overrun";
      errors_codes = '{EV_REPLAY_MISMATCH, EV_WINDOW_VIOLATION, EV_REPLAY_EARLY,
                       EV_REPLAY_MISSING, EV_REPLAY_ORDER, EV_SRAM_FAULT, EV_ACK_BEYOND};
    end

    if (bug == "none")
      foreach (errors_codes[i])
        if (event_count[errors_codes[i]] != 0)
          fail($sformatf("%0d events %02h from a correct sender", event_count[errors_codes[i]],
                         errors_codes[i]));
    if (wanted != 0 && event_count[wanted] == 0)
      fail($sformatf("%s not flagged", what));
    if (wanted != 0 && event_count[wanted] != 0)
      $display("  %s flagged by event %02h at cycle %0d", what, wanted, first_event[wanted]);
  endtask

  initial begin
    #20000000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
