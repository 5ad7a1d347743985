// Memory reset boundary testbench
`timescale 1ps/1fs

// One SRAM controller with its SRAM, a command generator and the checks
module mem_port #(
  parameter string NAME = "sram_a",
  parameter int    SEED = 1
) (
  input  logic core_clk,
  input  logic core_rst,
  input  logic mem_clk,
  input  logic mem_clk_sram,
  input  logic mem_rst,
  input  logic mem_reset_request
);

  localparam int SPAN = 64;

  logic        cmd_valid = 1'b0, cmd_write = 1'b0, cmd_ready;
  logic [16:0] cmd_addr = '0;
  logic [71:0] cmd_wdata = '0;
  logic        rsp_valid, mem_in_reset, wr_lost;
  logic [71:0] rsp_rdata;
  logic [5:0]  wr_lost_count;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_oe_n;
  logic [16:0] sram_addr;
  wire  [71:0] sram_dq;

  sram_ctrl dut (
    .core_clk, .core_rst, .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_wdata,
    .rsp_valid, .rsp_rdata, .mem_in_reset, .wr_lost, .wr_lost_count, .mem_reset_request,
    .mem_clk, .mem_clk_sram, .mem_rst,
    .sram_clk, .sram_ce_n, .sram_we_n, .sram_oe_n, .sram_addr, .sram_dq
  );

  sram_model #(.NAME(NAME)) u_sram (
    .clk(sram_clk), .ce_n(sram_ce_n), .we_n(sram_we_n), .oe_n(sram_oe_n), .addr(sram_addr), .dq(sram_dq));

  int errors = 0;
  bit run = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) $display("  ERROR %s at %0.1f ns: %s", NAME, $realtime / 1000.0, what);
  endtask

  // Commands: random reads and writes over SPAN words at the given load
  // Every written word carries its address and a serial number, so a read
  // that returns anything else is caught.
  int          load_percent = 70;
  bit          pause = 1'b0;
  int unsigned serial = 0;
  int          accepted = 0, accepted_writes = 0, responses = 0;
  logic [71:0] model [SPAN];
  logic [71:0] pins [SPAN];
  bit          filled = 1'b0;
  int          fill_next = 0;

  function automatic logic [71:0] word_for(input logic [16:0] addr, input int unsigned number);
    return {7'h5A, addr, number, 16'hC0DE};
  endfunction

  // Reads expect the value written last before them in command order
  logic [71:0] expect_read [$];
  logic [71:0] write_queue [$];
  logic [16:0] write_addr_queue [$];

  // Boundary bookkeeping
  bit          watch_boundary = 1'b0, watch_ready = 1'b0;
  bit          boundary_write;
  logic [16:0] boundary_addr;
  logic [71:0] boundary_data;
  int          edges_since_release = 0, ready_after = -1, taken_after = -1;
  int          boundary_writes = 0, boundary_reads = 0;

  task automatic offer(input bit write, input logic [16:0] addr);
    cmd_valid = 1'b1;
    cmd_write = write;
    cmd_addr  = addr;
    serial++;
    cmd_wdata = write ? word_for(addr, serial) : '0;
  endtask

  always @(posedge core_clk) begin
    if (watch_ready) begin
      edges_since_release++;
      if (cmd_ready) begin
        ready_after = edges_since_release;
        watch_ready = 1'b0;
      end
    end

    if (cmd_valid && cmd_ready) begin
      int index;
      index = int'(cmd_addr) % SPAN;
      accepted++;
      if (watch_boundary) begin
        taken_after = edges_since_release;
        if (cmd_write !== boundary_write || cmd_addr !== boundary_addr || cmd_wdata !== boundary_data)
          fail("the first command taken after the reset is not the one offered at the release");
        if (cmd_write) boundary_writes++;
        else           boundary_reads++;
        watch_boundary = 1'b0;
      end
      if (cmd_write) begin
        model[index] = cmd_wdata;
        accepted_writes++;
        write_queue.push_back(cmd_wdata);
        write_addr_queue.push_back(cmd_addr);
      end else begin
        expect_read.push_back(model[index]);
      end
      cmd_valid <= 1'b0;
    end

    // Fill every word once, then mix reads and writes
    if (run && !(cmd_valid && !cmd_ready) && !pause && $urandom_range(99) < load_percent) begin
      if (!filled) begin
        cmd_valid <= 1'b1;
        cmd_write <= 1'b1;
        cmd_addr  <= 17'(fill_next);
        serial++;
        cmd_wdata <= word_for(17'(fill_next), serial);
        fill_next++;
        if (fill_next == SPAN) filled = 1'b1;
      end else begin
        logic        write;
        logic [16:0] addr;
        write = ($urandom_range(99) < 50);
        addr  = 17'($urandom_range(SPAN - 1));
        cmd_valid <= 1'b1;
        cmd_write <= write;
        cmd_addr  <= addr;
        serial++;
        cmd_wdata <= write ? word_for(addr, serial) : '0;
      end
    end
  end

  // Follow the reset the controller's logic sees, its own kept copy of mem_rst
  // The read data side sees it from the second core edge after it starts, because it crosses
  // into the core clock through two flip-flops. A reset that starts in the time step of a
  // core edge is first seen at the next edge. The command side has stopped before it starts.
  wire     ctrl_rst = dut.mem_rst_local;
  realtime ctrl_rose_at = -1.0;
  bit      ctrl_now, ctrl_seen = 1'b0, ctrl_seen_twice = 1'b0;

  always @(posedge ctrl_rst) ctrl_rose_at = $realtime;

  // Check each response against the command order
  // Reads still in flight at the second core edge that sees the reset are never answered.
  always @(posedge core_clk) begin
    if (rsp_valid) begin
      responses++;
      if (expect_read.size() == 0) fail("read data returned for no read in flight");
      else begin
        logic [71:0] expected;
        expected = expect_read.pop_front();
        if (rsp_rdata !== expected) fail($sformatf("read %h, expected %h", rsp_rdata, expected));
      end
    end
    if (ctrl_now && ctrl_seen && !ctrl_seen_twice) expect_read.delete();
  end

  // Follow the writes at the pins in command order
  always @(posedge sram_clk) begin
    if (run && sram_ce_n === 1'b0 && sram_we_n === 1'b0) begin
      if (write_queue.size() == 0) fail($sformatf("write at the pins to %05h that was never taken", sram_addr));
      else begin
        logic [71:0] data;
        logic [16:0] addr;
        data = write_queue.pop_front();
        addr = write_addr_queue.pop_front();
        if (sram_addr !== addr || sram_dq !== data)
          fail($sformatf("pins wrote %h to %05h, expected %h to %05h", sram_dq, sram_addr, data, addr));
        pins[int'(addr) % SPAN] = data;
      end
    end
  end

  // Remember the lost-write bound that the controller reports
  // The bound is the command queue's level as the core side last saw it while
  // the queue was ready or full, with the command taken then, plus one for the
  // command in the mem side's head register and one for a command taken by the
  // mem side just before the core side saw the reset.
  int reported_lost = -1, expected_bound = 2;

  always @(posedge core_clk) begin
    if (wr_lost) begin
      reported_lost = int'(wr_lost_count);
      if (reported_lost != expected_bound)
        fail($sformatf("lost-write bound %0d, the queue level rule gives %0d", reported_lost, expected_bound));
    end
    if (cmd_ready || int'(dut.cmd_level) == 16) expected_bound = int'(dut.cmd_level) + int'(cmd_valid && cmd_ready) + 2;
  end

  // Check the command port while the controller is in reset
  // A mem reset is requested from the core a cycle ahead, so no command is taken at any
  // edge after it starts, and read data stops after the second edge that sees it.
  always @(posedge core_clk) begin
    ctrl_now = ctrl_rst === 1'b1 && ctrl_rose_at < $realtime;
    if (run && ctrl_now && cmd_valid && cmd_ready) fail("command taken while the controller is in reset");
    if (run && ctrl_seen_twice && rsp_valid) fail("read data while the controller is in reset");
    ctrl_seen_twice <= ctrl_seen && ctrl_now;
    ctrl_seen <= ctrl_now;
  end

  // Wait for the end of the controller's reset, then offer the boundary command
  // Writes still queued at the release were lost, and the words at the SRAM are
  // what later reads must return.
  task automatic at_release(input int number, input bit fresh);
    int lost;
    @(negedge ctrl_rst);
    lost = write_queue.size();
    if (reported_lost < 0) fail("no lost-write count reported for the reset");
    else if (lost > reported_lost)
      fail($sformatf("%0d writes lost but the controller reported at most %0d", lost, reported_lost));
    else if (reported_lost > (1 << 4) + 3)
      fail($sformatf("lost-write bound %0d is above the queue depth", reported_lost));
    write_queue.delete();
    write_addr_queue.delete();
    for (int i = 0; i < SPAN; i++) model[i] = pins[i];

    if (fresh && !cmd_valid) offer(number[1], 17'($urandom_range(SPAN - 1)));
    else if (!cmd_valid) fail("no command waiting through the reset");
    boundary_write = cmd_write;
    boundary_addr  = cmd_addr;
    boundary_data  = cmd_wdata;
    edges_since_release = 0;
    ready_after = -1;
    taken_after = -1;
    watch_ready = 1'b1;
    watch_boundary = 1'b1;
    pause = 1'b0;

    wait (!watch_boundary);
    $display("  %s reset %0d: %0d writes lost, bound %0d, %s %s offered at the release, ready at core edge %0d, taken at %0d",
             NAME, number, lost, reported_lost, fresh ? "fresh" : "waiting", boundary_write ? "write" : "read",
             ready_after, taken_after);
    if (ready_after < 2) fail($sformatf("command queue ready %0d core cycles after the release", ready_after));
    if (taken_after != ready_after) fail("the command offered at the release was not taken when ready rose");
    reported_lost = -1;
  endtask

endmodule

module tb_reset_mem;

  // Clocks from the card's PLL
  logic clk_osc = 1'b0;
  logic tx_a_fast, tx_b_fast, core_clk, mem_clk, mem_clk_sram, eth_tx_clk, eth_tx_clk90;
  logic tx_a_locked, tx_b_locked, core_locked;

  always #4000 clk_osc = ~clk_osc;

  clock_gen u_clocks (.*);

  // Reset chain of the top level: synchronizers, then one copy per controller
  // The soft reset bit is a core register, and the mem domain takes it a core cycle later.
  logic       board_rst = 1'b1, soft_mem = 1'b0, soft_mem_late = 1'b0;
  logic       rst_req_core, rst_req_mem, core_rst, mem_rst;
  logic [0:0] core_rst_copy;
  logic [1:0] mem_rst_copy;

  always @(posedge core_clk) soft_mem_late <= soft_mem;

  assign rst_req_core = board_rst | ~core_locked;
  assign rst_req_mem  = rst_req_core | soft_mem_late;

  reset_sync u_rst_core (.clk(core_clk), .rst_async_in(rst_req_core), .rst_out(core_rst));
  reset_sync u_rst_mem  (.clk(mem_clk),  .rst_async_in(rst_req_mem),  .rst_out(mem_rst));
  reset_copy #(.N(1)) u_core_copy (.clk(core_clk), .rst_in(core_rst), .rst_out(core_rst_copy));
  reset_copy #(.N(2)) u_mem_copy  (.clk(mem_clk),  .rst_in(mem_rst),  .rst_out(mem_rst_copy));

  mem_port #(.NAME("sram_a"), .SEED(1)) port_a (
    .core_clk, .core_rst(core_rst_copy[0]), .mem_clk, .mem_clk_sram, .mem_rst(mem_rst_copy[0]),
    .mem_reset_request(soft_mem));
  mem_port #(.NAME("sram_b"), .SEED(2)) port_b (
    .core_clk, .core_rst(core_rst_copy[0]), .mem_clk, .mem_clk_sram, .mem_rst(mem_rst_copy[1]),
    .mem_reset_request(soft_mem));

  tb_reset_assert u_assert ();

  // Planted faults show each assertion failing once
  string plant = "";
  int    errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("  ERROR at %0.1f ns: %s", $realtime / 1000.0, what);
  endtask

  task automatic plant_fault();
    if (plant == "fifo_write")    force port_a.dut.u_cmd_fifo.wr_ready = 1'b1;
    if (plant == "fifo_read")     force port_a.dut.u_rsp_fifo.rd_valid = 1'b1;
    if (plant == "sram_command")  begin force port_a.dut.cmd_ready = 1'b1; force port_a.cmd_valid = 1'b1; end
    if (plant == "sram_response") force port_a.dut.rsp_valid = 1'b1;
    if (plant == "sram_issue")    force port_a.dut.issue = 1'b1;
  endtask

  task automatic clear_fault();
    if (plant == "fifo_write")    release port_a.dut.u_cmd_fifo.wr_ready;
    if (plant == "fifo_read")     release port_a.dut.u_rsp_fifo.rd_valid;
    if (plant == "sram_command")  begin release port_a.dut.cmd_ready; release port_a.cmd_valid; end
    if (plant == "sram_response") release port_a.dut.rsp_valid;
    if (plant == "sram_issue")    release port_a.dut.issue;
  endtask

  // Reset mem alone in mid-traffic and offer a command at the release
  // A waiting command is one that was offered before the reset and held through
  // it. A fresh one is offered at the instant the controller's reset ends, after
  // new commands stopped two cycles before the reset began. The two
  // controllers take turns.
  task automatic mem_reset(input int number, input realtime length);
    bit fresh = number[0];
    if (fresh) port_a.pause = 1'b1;
    else       port_b.pause = 1'b1;
    repeat (2) @(posedge core_clk);
    #(1000 + 700 * number);
    @(negedge core_clk);
    soft_mem = 1'b1;
    #(length / 2);
    if (number == 1 && plant != "") plant_fault();
    #(length / 2);
    if (number == 1 && plant != "") clear_fault();
    @(negedge core_clk);
    soft_mem = 1'b0;
    fork
      port_a.at_release(number, fresh);
      port_b.at_release(number, !fresh);
    join
    #(3000000);
  endtask

  // Reset mem while a command queue is full, so that the bound is kept from a full queue
  task automatic full_reset(input int number);
    realtime deadline;
    port_a.load_percent = 100;
    port_b.load_percent = 100;
    deadline = $realtime + 2000000.0;
    while ($realtime < deadline && int'(number[0] ? port_b.dut.cmd_level : port_a.dut.cmd_level) != 16)
      @(posedge core_clk);
    if ($realtime >= deadline) fail($sformatf("no full command queue for reset %0d", number));
    #(1000 + 700 * number);
    @(negedge core_clk);
    soft_mem = 1'b1;
    #(300000.0);
    @(negedge core_clk);
    soft_mem = 1'b0;
    port_a.load_percent = 70;
    port_b.load_percent = 70;
    fork
      port_a.at_release(number, 1'b1);
      port_b.at_release(number, 1'b1);
    join
    #(3000000);
  endtask

  // Name the check that each planted fault must trip
  task automatic check_planted();
    string check;
    case (plant)
      "fifo_write":    check = "crossing FIFO ready to write in reset";
      "fifo_read":     check = "crossing FIFO shows data in reset";
      "sram_command":  check = "SRAM command taken in reset";
      "sram_response": check = "SRAM read data returned in reset";
      "sram_issue":    check = "SRAM cycle issued in reset";
      default:         check = "";
    endcase
    if (check == "") $display("FAIL unknown planted fault %s", plant);
    else if (reset_assert_pkg::count(check) > 0)
      $display("PASS planted fault %s trips '%s' (%0d times)", plant, check, reset_assert_pkg::count(check));
    else
      $display("FAIL planted fault %s did not trip '%s'", plant, check);
  endtask

  initial begin
    void'($value$plusargs("plant=%s", plant));
    $display("mem reset boundary%s", plant == "" ? "" : {", planted fault ", plant});
    #(400000);
    board_rst = 1'b0;
    wait (core_rst_copy[0] === 1'b1 && mem_rst_copy === 2'b11);
    wait (core_rst_copy[0] === 1'b0 && mem_rst_copy === 2'b00);
    $display("  out of reset at %0.1f ns", $realtime / 1000.0);
    @(posedge core_clk);
    port_a.run = 1'b1;
    port_b.run = 1'b1;
    #(20000000);
    for (int n = 0; n < 8; n++) mem_reset(n, 300000.0 + 137000.0 * n);
    for (int n = 8; n < 12; n++) full_reset(n);
    #(5000000);
    finish_run();
  end

  task automatic finish_run();
    int total;
    total = errors + port_a.errors + port_b.errors + port_a.u_sram.errors + port_b.u_sram.errors;
    $display("  sram_a: %0d commands, %0d responses, boundary writes %0d reads %0d",
             port_a.accepted, port_a.responses, port_a.boundary_writes, port_a.boundary_reads);
    $display("  sram_b: %0d commands, %0d responses, boundary writes %0d reads %0d",
             port_b.accepted, port_b.responses, port_b.boundary_writes, port_b.boundary_reads);
    if (plant == "") begin
      total += reset_assert_pkg::violations;
      if (port_a.boundary_writes + port_b.boundary_writes == 0 || port_a.boundary_reads + port_b.boundary_reads == 0)
        fail("the resets never met both a read and a write at the release");
      if (total == 0) $display("PASS mem reset boundary");
      else            $display("FAIL mem reset boundary: %0d errors", total);
    end else begin
      check_planted();
    end
    $finish;
  endtask

endmodule
