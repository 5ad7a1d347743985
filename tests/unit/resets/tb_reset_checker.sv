// Replay checker across mem resets
`timescale 1ps/1fs
module tb_reset_checker;

  import lle_pkg::*;

  // Card clocks and the reset chain of the top level
  logic clk_osc = 1'b0;
  logic tx_a_fast, tx_b_fast, core_clk, mem_clk, mem_clk_sram, eth_tx_clk, eth_tx_clk90;
  logic tx_a_locked, tx_b_locked, core_locked;

  always #4000 clk_osc = ~clk_osc;

  clock_gen u_clocks (.*);

  // The soft reset bit is a core register, and the mem domain takes it a core cycle later.
  logic       board_rst = 1'b1, soft_mem = 1'b0, soft_mem_late = 1'b0;
  logic       rst_req_core, rst_req_mem, core_rst, mem_rst;
  logic [1:0] core_rst_copy;
  logic [0:0] mem_rst_copy;

  always @(posedge core_clk) soft_mem_late <= soft_mem;

  assign rst_req_core = board_rst | ~core_locked;
  assign rst_req_mem  = rst_req_core | soft_mem_late;

  reset_sync u_rst_core (.clk(core_clk), .rst_async_in(rst_req_core), .rst_out(core_rst));
  reset_sync u_rst_mem  (.clk(mem_clk),  .rst_async_in(rst_req_mem),  .rst_out(mem_rst));
  reset_copy #(.N(2)) u_core_copy (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_copy));
  reset_copy #(.N(1)) u_mem_copy  (.clk(mem_clk),  .rst_in(mem_rst),  .rst_out(mem_rst_copy));

  logic [47:0] timestamp = '0;
  logic        tick_us = 1'b0;
  int          tick_count = 0;

  always @(posedge core_clk) begin
    timestamp  <= timestamp + 1;
    tick_count <= (tick_count == 79) ? 0 : tick_count + 1;
    tick_us    <= (tick_count == 79);
  end

  // Checker A with its SRAM controller and SRAM
  logic        pkt_valid = 1'b0, ack_valid = 1'b0, ack_nak = 1'b0;
  logic [71:0] pkt_beat = '0;
  logic [11:0] ack_seq = '0;
  logic        cmd_valid, cmd_ready, cmd_write, rsp_valid, mem_in_reset, wr_lost;
  logic [16:0] cmd_addr;
  logic [71:0] cmd_wdata, rsp_rdata;
  logic [5:0]  wr_lost_count;
  logic        reg_ready, ev_valid;
  logic [31:0] reg_rdata, ev_info;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
  logic [16:0] sram_addr;
  wire  [71:0] sram_dq;

  replay_checker dut (
    .clk(core_clk), .rst(core_rst_copy[0]), .timestamp, .tick_us,
    .pkt_valid, .pkt_beat, .ack_valid, .ack_nak, .ack_seq, .ack_crc_ok(1'b1),
    .rx_ev_valid(1'b0), .rx_ev_code(8'd0), .link_return(1'b0),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata, .rsp_valid, .rsp_rdata,
    .mem_in_reset, .wr_lost, .wr_lost_count,
    .reg_sel(1'b0), .reg_valid(1'b0), .reg_write(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_ready, .reg_rdata, .ev_valid, .ev_code, .ev_seq, .ev_info
  );

  sram_ctrl u_ctrl (
    .core_clk, .core_rst(core_rst_copy[1]), .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_rdata, .mem_in_reset, .wr_lost, .wr_lost_count, .mem_reset_request(soft_mem),
    .mem_clk, .mem_clk_sram, .mem_rst(mem_rst_copy[0]),
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_addr, .sram_dq
  );

  sram_model #(.NAME("sram")) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq));

  tb_reset_assert u_assert ();

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("  ERROR at %0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  // Record events; a correct sender may see SRAM faults and partial compares, nothing else
  int      cleared [$];
  int      sram_faults = 0, partial = 0, others = 0;
  realtime reset_at = 0;

  always @(posedge core_clk) begin
    if (ev_valid && !core_rst_copy[0]) begin
      if (ev_code == EV_SRAM_FAULT && ev_info[31:28] == 4'd1) cleared.push_back(int'(ev_seq));
      else if (ev_code == EV_SRAM_FAULT) sram_faults++;
      else if (ev_code == EV_COMPARE_PARTIAL) partial++;
      else if (ev_code != EV_REPLAY_START) begin
        others++;
        fail($sformatf("event %02h seq %0d info %08h from a correct sender", ev_code, ev_seq, ev_info));
      end
    end
  end

  // Send packets of two to six beats back to back on the packet tap
  int words_of [4096];
  int next_new = 0;

  task automatic send_packet(input int p);
    int words, beats;
    words = words_of[p];
    beats = (words + 1) / 2;
    for (int k = 0; k < beats; k++) begin
      logic [71:0] beat;
      beat = '0;
      for (int j = 0; j < 8; j++) begin
        int i;
        logic [7:0] b;
        i = 8 * k + j;
        if (i == 0)                b = {4'd0, 4'(p >> 8)};
        else if (i == 1)           b = 8'(p);
        else if (i == 2)           b = 8'(words);
        else if (i == 3)           b = 8'h42;
        else if (i < 4 * words - 4) b = 8'(p * 31 + i * 17);
        else                       b = 8'h00;
        if (i < 4 * words) beat[8*j +: 8] = b;
      end
      beat[B_START] = (k == 0);
      beat[B_LAST]  = (k == beats - 1);
      beat[B_HALF]  = (k == beats - 1) && words[0];
      @(posedge core_clk);
      pkt_valid <= 1'b1;
      pkt_beat  <= beat;
    end
    @(posedge core_clk);
    pkt_valid <= 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic send_ack(input bit nak, input int seq);
    @(posedge core_clk);
    ack_valid <= 1'b1;
    ack_nak   <= nak;
    ack_seq   <= 12'(seq);
    @(posedge core_clk);
    ack_valid <= 1'b0;
  endtask

  // Send new packets, acknowledging all but the newest eight now and then
  task automatic send_new(input int count);
    repeat (count) begin
      words_of[next_new] = $urandom_range(3, 12);
      send_packet(next_new);
      next_new++;
      if (next_new % 10 == 0) send_ack(1'b0, next_new - 9);
    end
  endtask

  // Reset mem while shadow writes are queued, and check the slots the checker clears
  // Packets that arrive while mem is in reset lose their writes and their
  // slots. The walk back over the newest packets written before the reset
  // must clear at least one of them for a reset that lost queued writes, and
  // no slot older than the sixteen newest.
  task automatic mem_reset(input int number);
    int sent_before, sent_after, lost, walked;
    fork
      send_new(60);
      begin
        repeat (150 + 37 * number) @(posedge core_clk);
        @(negedge core_clk);
        reset_at = $realtime;
        sent_before = next_new;
        cleared.delete();
        soft_mem = 1'b1;
        #(1000000);
        @(negedge core_clk);
        soft_mem = 1'b0;
        wait (cmd_ready);
        sent_after = next_new;
      end
    join
    #(2000000);
    lost = int'(u_ctrl.wr_lost_count);
    walked = 0;
    foreach (cleared[i]) begin
      if (cleared[i] < sent_before) walked++;
      if (cleared[i] > sent_after || cleared[i] < sent_before - 17)
        fail($sformatf("slot of packet %0d cleared, outside the newest before the reset and those during it", cleared[i]));
    end
    $display("  mem reset %0d: bound of %0d lost writes, %0d slots cleared by the walk back and %0d during the reset",
             number, lost, walked, cleared.size() - walked);
    if (lost > 1 && walked == 0) fail("queued writes lost in the mem reset but no slot cleared by the walk back");
  endtask

  initial begin
    $display("replay checker across mem resets");
    #(400000);
    board_rst = 1'b0;
    wait (core_rst_copy[0] === 1'b1);
    wait (core_rst_copy[0] === 1'b0 && mem_rst_copy[0] === 1'b0);
    #(30000000);
    send_new(40);
    for (int n = 0; n < 4; n++) mem_reset(n);
    send_new(20);

    // Replay everything not acknowledged; cleared and lost slots are filled or fail their check byte
    send_ack(1'b1, next_new - 9);
    for (int p = next_new - 8; p < next_new; p++) send_packet(p);
    send_ack(1'b0, next_new - 1);
    #(3000000);
    $display("  %0d packets, %0d check-byte faults, %0d partial compares", next_new, sram_faults, partial);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + reset_assert_pkg::violations + u_sram.errors;
    if (total == 0) $display("PASS replay checker across mem resets");
    else            $display("FAIL replay checker across mem resets: %0d errors", total);
    $finish;
  endtask

endmodule
