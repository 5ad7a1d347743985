// Asynchronous FIFO testbench
`timescale 1ps/1ps
module tb_async_fifo #(
  parameter int DEPTH_LOG2 = 4,
  parameter int WR_DECODE_STEPS = 1,
  parameter int WR_HALF    = 4000,
  parameter int RD_HALF    = 6250,
  parameter int SEED       = 1,
  parameter bit DEBUG      = 0
);

  localparam int WIDTH = 32;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_run = 1, rd_run = 1;
  logic wr_rst_req = 1, rd_rst_req = 1;
  logic wr_rst, rd_rst;
  logic wr_valid = 0, wr_ready, wr_open, rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;
  logic [DEPTH_LOG2:0] wr_level, rd_level;

  always #(WR_HALF) if (wr_run) wr_clk = ~wr_clk;
  always #(RD_HALF) if (rd_run) rd_clk = ~rd_clk;

  reset_sync u_wr_rst (.clk(wr_clk), .rst_async_in(wr_rst_req), .rst_out(wr_rst));
  reset_sync u_rd_rst (.clk(rd_clk), .rst_async_in(rd_rst_req), .rst_out(rd_rst));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .WR_DECODE_STEPS(WR_DECODE_STEPS)) dut (.*);

  int unsigned expected [$];
  int unsigned next_value = 1;
  int errors = 0, writes = 0, reads = 0, full_cycles = 0;
  int wr_busy = 70, rd_busy = 70;
  int reset_count = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 10) $display("  ERROR at %0t ps: %s", $time, what);
  endtask

  // Follow each side's reset as the other side sees it, from its second edge after the reset starts
  // Transfers at the first two edges still happen: a read returns data written before the reset,
  // and a write is lost with the rest of the FIFO's contents, which the model drops after them.
  localparam int SEEN_EDGES = 2;

  realtime wr_rst_rose = -1.0, rd_rst_rose = -1.0;
  int      wr_rst_edges = 0, rd_rst_edges = 0;
  bit      wr_rst_seen = 1'b0, rd_rst_seen = 1'b0;
  int      flush_at_write = 0, flush_at_read = 0;

  always @(posedge wr_rst) wr_rst_rose = $realtime;
  always @(posedge rd_rst) rd_rst_rose = $realtime;

  // Write with random stalls
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      expected.push_back(wr_data);
      writes++;
      next_value++;
    end
    if (wr_valid && !wr_ready && !wr_rst && !rd_rst) full_cycles++;
    if ((wr_rst || rd_rst_seen) && wr_ready) fail("wr_ready high while a side is in reset");
    if (wr_ready && !wr_open) fail("wr_ready high while wr_open is low");
    if (wr_open && !wr_ready && wr_level != (1 << DEPTH_LOG2)) fail("wr_open high while not ready and not full");
    if (flush_at_write == 1) expected.delete();
    if (flush_at_write != 0) flush_at_write--;
    rd_rst_edges = (rd_rst === 1'b1 && rd_rst_rose < $realtime) ? rd_rst_edges + 1 : 0;
    rd_rst_seen <= rd_rst_edges >= SEEN_EDGES;
    if (wr_level > (1 << DEPTH_LOG2)) fail("wr_level above depth");
    wr_valid <= ($urandom_range(99) < wr_busy);
    wr_data  <= next_value;
  end

  // Read with random stalls and check order
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      reads++;
      if (expected.size() == 0) fail($sformatf("read %0d from an empty model", rd_data));
      else begin
        if (rd_data !== expected[0])
          fail($sformatf("read %0d, expected %0d", rd_data, expected[0]));
        void'(expected.pop_front());
      end
    end
    if ((rd_rst || wr_rst_seen) && rd_valid) fail("rd_valid high while a side is in reset");
    if (flush_at_read == 1) expected.delete();
    if (flush_at_read != 0) flush_at_read--;
    wr_rst_edges = (wr_rst === 1'b1 && wr_rst_rose < $realtime) ? wr_rst_edges + 1 : 0;
    wr_rst_seen <= wr_rst_edges >= SEEN_EDGES;
    rd_ready <= ($urandom_range(99) < rd_busy);
  end

  // Step off both clock grids
  task automatic avoid_edges();
    while (($time % WR_HALF) == 0 || ($time % RD_HALF) == 0) #(1);
  endtask

  // Pulse one side's reset between clock edges
  task automatic pulse_reset(input bit write_side, input int length);
    #(1234);
    avoid_edges();
    if (write_side) wr_rst_req = 1; else rd_rst_req = 1;
    if (write_side) flush_at_read = SEEN_EDGES; else flush_at_write = SEEN_EDGES;
    reset_count++;
    if (DEBUG) $display("  reset %s at %0t", write_side ? "write" : "read", $time);
    #(length);
    avoid_edges();
    if (write_side) wr_rst_req = 0; else rd_rst_req = 0;
  endtask

  // Check that the read side stays empty for a while
  task automatic expect_quiet(input int span);
    repeat (span / 1000) begin
      #(1000);
      if (rd_valid) begin
        fail("rd_valid while the write clock is stopped after a reset");
        break;
      end
    end
  endtask

  initial begin
    void'($urandom(SEED));
    $display("async_fifo depth %0d, write half period %0d ps, read half period %0d ps",
             1 << DEPTH_LOG2, WR_HALF, RD_HALF);
    #(50000);
    wr_rst_req = 0;
    rd_rst_req = 0;

    // Run traffic with resets of either side
    for (int round = 0; round < 60; round++) begin
      wr_busy = (round % 3 == 0) ? 95 : $urandom_range(20, 90);
      rd_busy = (round % 3 == 1) ? 95 : $urandom_range(20, 90);
      #($urandom_range(2000000, 30000000));
      pulse_reset(round[0], $urandom_range(100, 60000));
    end
    $display("  traffic with resets: %0d writes, %0d reads, %0d resets, %0d full cycles",
             writes, reads, reset_count, full_cycles);

    // Reset the read side while the write clock is stopped
    #(200000);
    wr_run = 0;
    #(20000);
    pulse_reset(0, 30000);
    expect_quiet(300000);
    wr_run = 1;
    #(500000);
    $display("  read reset with write clock stopped: done, %0d reads", reads);

    // Reset the write side while the read clock is stopped
    rd_run = 0;
    #(20000);
    pulse_reset(1, 30000);
    #(300000);
    rd_run = 1;
    #(500000);
    $display("  write reset with read clock stopped: done, %0d reads", reads);

    // Run both sides flat out: the reader must take a word in nearly every cycle it can
    begin
      int reads_before;
      real expected_reads;
      wr_busy = 100;
      rd_busy = 100;
      #(200 * (WR_HALF + RD_HALF));
      reads_before = reads;
      #(2000 * 2 * RD_HALF);
      expected_reads = (WR_HALF > RD_HALF) ? 2000.0 * RD_HALF / WR_HALF : 2000.0;
      if (reads - reads_before < 0.97 * expected_reads)
        fail($sformatf("flat out: %0d reads in 2000 read cycles, expected about %0.0f",
                       reads - reads_before, expected_reads));
      else
        $display("  flat out: %0d reads in 2000 read cycles", reads - reads_before);
    end

    // Fill with the reader stopped: the memory, its output register and the queue hold DEPTH + 3
    wr_busy = 100;
    rd_busy = 0;
    #(100000 + 40 * (WR_HALF + RD_HALF) * (1 << DEPTH_LOG2));
    if (expected.size() != (1 << DEPTH_LOG2) + 3 || wr_ready || wr_level != (1 << DEPTH_LOG2) ||
        rd_level != (1 << DEPTH_LOG2) + 3)
      fail($sformatf("full FIFO took %0d entries, wr_ready %0b, wr_level %0d, rd_level %0d",
                     expected.size(), wr_ready, wr_level, rd_level));
    else
      $display("  filled with the reader stopped: %0d entries", expected.size());

    // Drain and compare
    wr_busy = 0;
    rd_busy = 100;
    #(400000 + 4 * RD_HALF * (1 << DEPTH_LOG2));
    if (expected.size() != 0) fail($sformatf("%0d entries never came out", expected.size()));
    if (full_cycles == 0) fail("the FIFO never filled");
    if (errors == 0) $display("PASS async_fifo depth %0d", 1 << DEPTH_LOG2);
    else             $display("FAIL async_fifo depth %0d: %0d errors", 1 << DEPTH_LOG2, errors);
    $finish;
  end

endmodule
