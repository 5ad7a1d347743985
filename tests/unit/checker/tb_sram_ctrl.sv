// SRAM controller testbench
`timescale 1ps/1ps
module tb_sram_ctrl #(
  parameter int TURNAROUND = 3,
  parameter int CAPTURE = 3,
  parameter int SEED = 1
);

  localparam int CORE_HALF = 6250;
  localparam int MEM_HALF  = 5000;
  localparam int SHIFT     = 7500;

  logic core_clk = 0, mem_clk = 0, mem_clk_sram = 0;
  logic core_rst_req = 0, mem_rst_req = 0;
  logic core_rst, mem_rst;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(MEM_HALF)  mem_clk  = ~mem_clk;
  // Start the SRAM clock once reset has reached the pins, as the PLL
  // output does after lock
  logic sram_clock_run = 0;
  initial #50000 sram_clock_run = 1;
  always @(mem_clk) mem_clk_sram <= #(SHIFT) (mem_clk && sram_clock_run);

  reset_sync u_core_rst (.clk(core_clk), .rst_async_in(core_rst_req), .rst_out(core_rst));
  reset_sync u_mem_rst  (.clk(mem_clk),  .rst_async_in(mem_rst_req),  .rst_out(mem_rst));

  logic        cmd_valid = 0, cmd_ready, cmd_write = 0;
  logic [16:0] cmd_addr = 0;
  logic [71:0] cmd_wdata = 0;
  logic        rsp_valid, mem_in_reset, wr_lost;
  logic [71:0] rsp_rdata;
  logic [5:0]  wr_lost_count;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
  logic [16:0] sram_addr;
  wire  [71:0] sram_dq;

  sram_ctrl #(.TURNAROUND(TURNAROUND), .CAPTURE(CAPTURE)) dut (.*);

  sram_model #(.NAME("sram")) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n),
    .addr(sram_addr), .dq(sram_dq)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("  ERROR at %0t ps: %s", $time, what);
  endtask

  function automatic logic [16:0] alias_of(input logic [16:0] a);
    logic [16:0] d = a;
    if (u_sram.stuck_line >= 0) d[u_sram.stuck_line] = u_sram.stuck_value[0];
    return d;
  endfunction

  // Commands accepted, in order
  // {write, addr, data}
  logic [89:0] accepted [$];

  // Shadows at the pins, plain and aliased
  logic [71:0] shadow [131072];
  logic [71:0] shadow_alias [131072];
  logic [71:0] expect_plain [$];
  logic [71:0] expect_alias [$];
  int responses = 0, plain_mismatches = 0;

  // Generate traffic
  // mode 0 saturates the core side, mode 1 alternates two-word packets at
  // the line rate, mode 2 is idle, mode 3 saturates with writes only
  int mode = 2;
  int burst_left = 0, burst_write = 0, burst_slot = 0, burst_beat = 0;
  int tokens = 0;
  int written_slots [$];
  int accepted_words = 0;
  int stalled = 0;
  int next_data = 0;

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      accepted.push_back({cmd_write, cmd_addr, cmd_wdata});
      accepted_words++;
      if (mode == 1) tokens -= 8;
    end
    if (cmd_valid && !cmd_ready) stalled++;
    if (cmd_ready && (mem_in_reset || core_rst))
      fail("cmd_ready high while a side is in reset");

    if (mode == 1 && tokens < 64) tokens += 5;

    // choose the next burst
    if (!(cmd_valid && !cmd_ready)) begin
      if (burst_left == 0 && mode != 2) begin
        if (mode == 1) begin
          burst_write = (burst_write == 0) || written_slots.size() == 0;
          burst_left  = 2;
        end else begin
          burst_write = ($urandom_range(99) < 50) || written_slots.size() == 0 || mode == 3;
          burst_left  = $urandom_range(64, 1);
        end
        if (burst_write) begin
          burst_slot = ($urandom_range(1) << 10) | $urandom_range(31);
          written_slots.push_back(burst_slot);
          if (written_slots.size() > 64) void'(written_slots.pop_front());
        end else begin
          burst_slot = written_slots[$urandom_range(written_slots.size() - 1)];
        end
        burst_beat = 0;
      end
      if (burst_left > 0 && (mode == 0 || mode == 3 || (mode == 1 && tokens >= 8))) begin
        cmd_valid <= 1;
        cmd_write <= burst_write[0];
        cmd_addr  <= {burst_slot[10:0], burst_beat[5:0]};
        cmd_wdata <= {$urandom, $urandom, $urandom};
        burst_left--;
        burst_beat++;
      end else begin
        cmd_valid <= 0;
      end
    end
  end

  // Follow the commands at the SRAM pins
  int pin_writes = 0, pin_reads = 0;

  always @(posedge sram_clk) begin
    if (sram_ce_n === 1'b0) begin
      logic [89:0] c;
      if (accepted.size() == 0) begin
        fail("SRAM cycle without an accepted command");
      end else begin
        c = accepted.pop_front();
        if (c[89] !== !sram_we_n || c[88:72] !== sram_addr)
          fail($sformatf("out of order: expected %s %05h, pins show %s %05h",
                         c[89] ? "write" : "read", c[88:72], sram_we_n ? "read" : "write", sram_addr));
      end
      if (sram_we_n === 1'b0) begin
        if (sram_dq !== c[71:0]) fail("write data differs at the pins");
        shadow[sram_addr] = sram_dq;
        shadow_alias[alias_of(sram_addr)] = sram_dq;
        pin_writes++;
      end else if (!mem_rst && !core_rst) begin
        expect_plain.push_back(shadow[sram_addr]);
        expect_alias.push_back(shadow_alias[alias_of(sram_addr)]);
        pin_reads++;
      end
    end
  end

  // Check the responses
  always @(posedge core_clk) begin
    if (rsp_valid && !core_rst) begin
      logic [71:0] plain, aliased;
      if (expect_alias.size() == 0) begin
        fail("response without a read");
      end else begin
        plain   = expect_plain.pop_front();
        aliased = expect_alias.pop_front();
        if (rsp_rdata !== aliased)
          fail($sformatf("read data %018h, expected %018h", rsp_rdata, aliased));
        if (rsp_rdata !== plain) plain_mismatches++;
        responses++;
      end
    end
  end

  // Check the lost-write bound
  int lost_reports = 0;

  always @(posedge core_clk) begin
    if (wr_lost) begin
      int lost, commands;
      lost = 0;
      for (int i = 0; i < accepted.size(); i++) begin
        logic [89:0] c;
        c = accepted[i];
        if (c[89]) lost++;
      end
      lost_reports++;
      commands = accepted.size();
      $display("  mem reset: %0d writes and %0d commands lost, reported bound %0d", lost, commands, wr_lost_count);
      if (wr_lost_count < lost || wr_lost_count > commands + 4)
        fail($sformatf("lost-write bound %0d for %0d lost writes", wr_lost_count, lost));
      accepted.delete();
    end
  end

  // Measure the issue rate
  int mem_cycles = 0, issued = 0, busy_cycles = 0;

  always @(posedge mem_clk) begin
    mem_cycles++;
    if (dut.issue) issued++;
    if (dut.head_valid) busy_cycles++;
  end

  task automatic run_mode(input int m, input int cycles, input string label);
    int c0, i0, b0;
    mode = m;
    c0 = mem_cycles; i0 = issued; b0 = busy_cycles;
    repeat (cycles) @(posedge mem_clk);
    $display("  %s: %0d words in %0d mem cycles (%0d%% of cycles, %0d%% of cycles with work)",
             label, issued - i0, mem_cycles - c0, 100 * (issued - i0) / (mem_cycles - c0),
             100 * (issued - i0) / ((busy_cycles - b0) > 0 ? (busy_cycles - b0) : 1));
  endtask

  task automatic drain;
    mode = 2;
    repeat (60) @(posedge core_clk);
    if (accepted.size() != 0) fail($sformatf("%0d commands never reached the pins", accepted.size()));
    if (expect_alias.size() != 0) fail($sformatf("%0d reads never answered", expect_alias.size()));
  endtask

  // Scenario
  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    #1;
    core_rst_req = 1;
    mem_rst_req  = 1;
    #100000;
    core_rst_req = 0;
    mem_rst_req  = 0;
    repeat (20) @(posedge core_clk);

    $display("phase: full mixed load, random bursts of 1 to 64 words");
    run_mode(0, 20000, "saturated");
    drain();

    $display("phase: two-word writes and reads alternating at the line rate");
    begin
      int s0;
      s0 = stalled;
      run_mode(1, 20000, "line rate");
      $display("  %0d core cycles with a command refused", stalled - s0);
      if (stalled - s0 > 100) fail("line-rate traffic backed up");
    end
    drain();

    $display("phase: mem-domain reset in mid-traffic");
    mode = 3;
    repeat (777) @(posedge core_clk);
    #3100;
    mem_rst_req = 1;
    expect_plain.delete();
    expect_alias.delete();
    repeat (5) @(posedge mem_clk);
    #2000;
    mem_rst_req = 0;
    mode = 0;
    repeat (3000) @(posedge core_clk);
    drain();
    if (lost_reports != 1) fail("no lost-write report after the mem reset");

    $display("phase: core-domain reset in mid-traffic");
    mode = 0;
    repeat (555) @(posedge core_clk);
    #1700;
    core_rst_req = 1;
    mode = 2;
    expect_plain.delete();
    expect_alias.delete();
    repeat (3) @(posedge core_clk);
    cmd_valid = 0;
    repeat (8) @(posedge core_clk);
    accepted.delete();
    burst_left = 0;
    core_rst_req = 0;
    mode = 0;
    repeat (3000) @(posedge core_clk);
    drain();

    $display("  %0d reads answered, %0d differ from the unaliased contents", responses, plain_mismatches);
    if (u_sram.errors != 0) fail($sformatf("SRAM model reported %0d errors", u_sram.errors));
    if (u_sram.stuck_line >= 0 && plain_mismatches == 0) fail("stuck address line gave no wrong data");
    if (u_sram.stuck_line < 0 && plain_mismatches != 0) fail("wrong data without a fault");
    if (responses < 1000) fail("too few reads answered");
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #500000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
