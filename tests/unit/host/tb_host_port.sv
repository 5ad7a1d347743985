// Host port testbench
`timescale 1ps/1fs
module tb_host_port;

  // Clocks: core 80 MHz, Ethernet transmit 125 MHz (+200 ppm) with its quarter-period copy
  logic core_clk = 1'b0, eth_tx_clk = 1'b0, eth_tx_clk90 = 1'b0;
  always #6250 core_clk = ~core_clk;
  always #4000.8 eth_tx_clk = ~eth_tx_clk;
  initial begin
    #2000.4;
    forever #4000.8 eth_tx_clk90 = ~eth_tx_clk90;
  end

  // Resets, each domain on its own
  logic core_reset_in = 1'b1, eth_rx_reset_in = 1'b1, eth_tx_reset_in = 1'b1;
  logic core_rst, eth_rx_rst, eth_tx_rst;

  logic       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0] eth_rxd, eth_txd;
  wire        eth_mdio;

  reset_sync u_core_reset (.clk(core_clk), .rst_async_in(core_reset_in), .rst_out(core_rst));
  reset_sync u_rx_reset (.clk(eth_rxc), .rst_async_in(eth_rx_reset_in), .rst_out(eth_rx_rst));
  reset_sync u_tx_reset (.clk(eth_tx_clk), .rst_async_in(eth_tx_reset_in), .rst_out(eth_tx_rst));

  // Register bus with the top's window decode
  logic        reg_valid, reg_write, reg_ready, host_reg_ready, file_ready;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata, host_reg_rdata, file_rdata;

  assign reg_ready = host_reg_ready | file_ready;
  assign reg_rdata = host_reg_rdata | file_rdata;

  host_port #(.PHY_RESET_CYCLES(200)) dut (
    .core_clk(core_clk), .core_rst(core_rst), .eth_rx_rst(eth_rx_rst),
    .eth_tx_clk(eth_tx_clk), .eth_tx_clk90(eth_tx_clk90), .eth_tx_rst(eth_tx_rst),
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n),
    .reg_valid(reg_valid), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ready(reg_ready), .reg_rdata(reg_rdata),
    .reg_sel(reg_addr[15:12] == 4'hC), .host_reg_ready(host_reg_ready), .host_reg_rdata(host_reg_rdata)
  );

  rgmii_host host (
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n)
  );

  // Units behind the bus: a register file in window 0 that answers after
  // 1 to 8 cycles, adders in window 1 that count every write, and nothing
  // in any other window
  logic [31:0] file [64];
  logic [31:0] adders [8];
  int          adder_writes;
  int          delay;
  logic        busy;

  always_ff @(posedge core_clk) begin
    file_ready <= 1'b0;
    file_rdata <= '0;
    if (reg_valid && !busy && !file_ready && reg_addr[15:13] == 3'd0) begin
      busy  <= 1'b1;
      delay <= 1 + int'(reg_addr[4:2]);
    end else if (busy && delay > 1) begin
      delay <= delay - 1;
    end else if (busy) begin
      busy <= 1'b0;
      file_ready <= 1'b1;
      if (reg_addr[12] == 1'b0) begin
        if (reg_write) file[reg_addr[7:2]] <= reg_wdata;
        else           file_rdata <= file[reg_addr[7:2]];
      end else begin
        if (reg_write) begin
          adders[reg_addr[4:2]] <= adders[reg_addr[4:2]] + reg_wdata;
          adder_writes <= adder_writes + 1;
        end else begin
          file_rdata <= adders[reg_addr[4:2]];
        end
      end
    end
  end

  // Check the master's side of the bus protocol
  logic        last_valid, last_ready;
  logic [48:0] held;
  int          protocol_errors;
  always_ff @(posedge core_clk) begin
    last_valid <= reg_valid;
    last_ready <= reg_ready;
    held <= {reg_write, reg_addr, reg_wdata};
    if (!core_rst && last_valid && reg_valid && !last_ready && held != {reg_write, reg_addr, reg_wdata}) begin
      protocol_errors <= protocol_errors + 1;
      $display("tb: request changed while valid at %0t", $time);
    end
    if (!core_rst && last_valid && last_ready && reg_valid) begin
      protocol_errors <= protocol_errors + 1;
      $display("tb: valid still high after ready at %0t", $time);
    end
  end

  // Resets in mid-traffic, armed by the test sequence
  bit cut_receive = 1'b0, release_on_preamble = 1'b0, cut_transmit = 1'b0;
  bit cut_command = 1'b0, cut_response = 1'b0;

  initial forever begin
    wait (cut_receive);
    wait (host.line.size() > 60);
    wait (host.line.size() == 40);
    eth_rx_reset_in = 1'b1;
    repeat (4) @(posedge eth_rxc);
    eth_rx_reset_in = 1'b0;
    cut_receive = 1'b0;
  end

  initial forever begin
    wait (release_on_preamble);
    wait (eth_rx_ctl === 1'b1);
    @(posedge eth_rxc);
    eth_rx_reset_in = 1'b0;
    release_on_preamble = 1'b0;
  end

  initial forever begin
    wait (cut_transmit);
    wait (host.received.size() == 30);
    eth_tx_reset_in = 1'b1;
    repeat (4) @(posedge eth_tx_clk);
    eth_tx_reset_in = 1'b0;
    cut_transmit = 1'b0;
  end

  initial forever begin
    int requests;
    wait (cut_command);
    requests = 0;
    while (requests < 30) begin
      @(posedge core_clk);
      if (reg_valid && !last_valid) requests++;
    end
    core_reset_in = 1'b1;
    repeat (3) @(posedge core_clk);
    core_reset_in = 1'b0;
    cut_command = 1'b0;
  end

  initial forever begin
    wait (cut_response);
    wait (host.received.size() == 100);
    core_reset_in = 1'b1;
    repeat (3) @(posedge core_clk);
    core_reset_in = 1'b0;
    cut_response = 1'b0;
  end

  // Results
  int passed = 0, failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    host.reg_read(address, value);
    if (value !== expected) $display("tb: %s read %h at %h, expected %h", name, value, address, expected);
    check(name, value === expected);
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  logic [31:0] value;
  logic [7:0]  raw [$];
  bit          ok;
  int          before_retries, before_replays, before_executed;

  initial begin
    foreach (file[i]) file[i] = '0;
    foreach (adders[i]) adders[i] = '0;
    adder_writes = 0;
    busy = 1'b0;
    protocol_errors = 0;
    host.verbose = 1'b1;

    // Bring up all domains
    #100_000;
    core_reset_in = 1'b0;
    eth_rx_reset_in = 1'b0;
    eth_tx_reset_in = 1'b0;
    $display("tb: reset released, PHY held in reset after configuration");
    check("PHY reset pin low after configuration", eth_rst_n === 1'b0);
    wait (eth_rst_n === 1'b1);
    #1000;
    check("PHY reset released after 200 core cycles", host.phy_resets == 1);

    $display("tb: identification and single accesses");
    expect_read("read HOST_INFO", 16'hC000, 32'h0100_88B5);
    host.reg_write(16'h0010, 32'hCAFE_0004);
    expect_read("write then read one register", 16'h0010, 32'hCAFE_0004);

    $display("tb: 16 writes and 16 reads in one frame");
    for (int i = 0; i < 16; i++) host.add_write(16'(4 * i), 32'hA5A5_0000 + 32'(i));
    for (int i = 0; i < 16; i++) host.add_read(16'(4 * i));
    host.run_command(ok);
    value = 32'd0;
    for (int i = 0; i < 16; i++)
      if (host.result_data[16 + i] !== 32'hA5A5_0000 + 32'(i)) value++;
    check("batch of 32 operations", ok && value == 0 && host.result_ctrl.size() == 32);
    check("write echoes carry the write flag and address", host.result_ctrl[3] == 32'h8000_000C && host.result_data[3] == 32'hA5A5_0003);

    $display("tb: access to a window nobody answers");
    host.reg_read(16'h2040, value);
    check("timeout returns 0xDEAD and the address", value == 32'hDEAD_2040);
    check("timeout flagged in operation and status", host.result_ctrl[0][30] && host.last_status[0]);
    expect_read("BUS_TIMEOUTS counts it", 16'hC01C, 32'd1);

    $display("tb: repeated frame is answered from the kept copy");
    host.reg_write(16'h1000, 32'd5);
    host.resend_last(ok);
    check("repeated frame answered", ok && host.last_status[1]);
    expect_read("repeated write not executed again", 16'h1000, 32'd5);
    expect_read("FRAMES_REPLAYED is 1", 16'hC010, 32'd1);

    $display("tb: lost response, host retries with the same tag");
    before_retries = host.retries;
    host.drop_responses = 1;
    host.reg_write(16'h1000, 32'd7);
    check("retry answered from the copy", host.retries == before_retries + 1 && host.last_status[1]);
    expect_read("write executed once", 16'h1000, 32'd12);

    $display("tb: corrupted FCS is dropped silently");
    before_retries = host.retries;
    host.corrupt_fcs_frames = 1;
    host.reg_write(16'h1000, 32'd1);
    check("bad FCS frame ignored, retry executed", host.retries == before_retries + 1 && !host.last_status[1]);
    expect_read("written once after the retry", 16'h1000, 32'd13);
    expect_read("FRAMES_DROPPED is 1", 16'hC014, 32'd1);

    $display("tb: frames for another address or type are ignored");
    host.build_frame(16'h7777, raw);
    raw[0] = 8'h02; raw[5] = 8'h33;
    host.send_bytes(raw, 1'b0);
    host.build_frame(16'h7778, raw);
    raw[13] = 8'h00;
    host.send_bytes(raw, 1'b0);
    core_cycles(400);
    check("no answer to foreign frames", host.inbox_tag.size() == 0);
    expect_read("FRAMES_DROPPED unchanged", 16'hC014, 32'd1);

    $display("tb: largest command, 186 operations");
    for (int i = 0; i < 93; i++) host.add_write(16'(4 * (i % 64)), 32'(i));
    for (int i = 0; i < 93; i++) host.add_read(16'(4 * (i % 64)));
    host.run_command(ok);
    value = 32'd0;
    for (int i = 0; i < 93; i++) begin
      int last, expected;
      last = i % 64;
      expected = (last + 64 < 93) ? last + 64 : last;
      if (host.result_data[93 + i] !== 32'(expected)) begin
        if (value < 4) $display("tb: read %0d gave %h, expected %h", i, host.result_data[93 + i], expected);
        value++;
      end
    end
    check("186 operations in one frame", ok && value == 0);

    $display("tb: 187 operations make a frame longer than 1518 bytes");
    host.max_tries = 1;
    for (int i = 0; i < 187; i++) host.add_read(16'h0000);
    host.run_command(ok);
    check("oversized frame not answered", !ok);
    expect_read("FRAMES_DROPPED counts it", 16'hC014, 32'd2);

    $display("tb: unknown version is malformed and not answered");
    host.add_read(16'h0000);
    host.build_frame(16'h7779, raw);
    host.op_ctrl.delete();
    host.op_data.delete();
    raw[14] = 8'h02;
    host.send_bytes(raw, 1'b0);
    core_cycles(400);
    check("no answer to an unknown version", host.inbox_tag.size() == 0);
    expect_read("FRAMES_MALFORMED is 1", 16'hC018, 32'd1);
    host.max_tries = 6;
    host.failures = 0;

    $display("tb: MDIO write and read");
    host.reg_write(16'hC024, {4'd0, 2'b01, 5'd1, 5'd4, 16'h1234});
    do host.reg_read(16'hC024, value); while (value[31]);
    check("PHY register written over MDIO", host.phy_regs[4] == 16'h1234);
    host.reg_write(16'hC024, {4'd0, 2'b10, 5'd1, 5'd4, 16'h0000});
    do host.reg_read(16'hC024, value); while (value[31]);
    expect_read("PHY register read over MDIO", 16'hC028, 32'h0000_1234);
    host.reg_write(16'hC024, {4'd0, 2'b10, 5'd1, 5'd3, 16'h0000});
    do host.reg_read(16'hC024, value); while (value[31]);
    expect_read("PHY identifier read over MDIO", 16'hC028, 32'h0000_1622);

    $display("tb: PHY reset on request");
    before_retries = host.retries;
    host.reg_write(16'hC02C, 32'd1);
    check("PHY reset pulsed again", host.phy_resets == 2);
    expect_read("host reaches the card after the PHY reset", 16'hC000, 32'h0100_88B5);

    $display("tb: eth_rx reset alone in mid-frame");
    before_retries = host.retries;
    before_executed = 0;
    cut_receive = 1'b1;
    host.reg_write(16'h0020, 32'h1111_2222);
    check("frame cut by the receive reset is retried", host.retries == before_retries + 1);
    expect_read("write done once after the receive reset", 16'h0020, 32'h1111_2222);

    $display("tb: frame whose preamble is on the line as the receive reset ends");
    before_retries = host.retries;
    eth_rx_reset_in = 1'b1;
    repeat (4) @(posedge eth_rxc);
    release_on_preamble = 1'b1;
    host.reg_write(16'h0024, 32'h3333_4444);
    check("first frame after the receive reset taken without retry", host.retries == before_retries);
    expect_read("value of the first frame after reset", 16'h0024, 32'h3333_4444);

    $display("tb: eth_tx reset alone while a response is sent");
    host.reg_write(16'h0010, 32'h0000_0010);
    before_retries = host.retries;
    before_replays = host.replayed_responses;
    cut_transmit = 1'b1;
    host.reg_read(16'h0010, value);
    check("cut response retried and answered from the copy",
          value == 32'h10 && host.retries == before_retries + 1 && host.replayed_responses == before_replays + 1);
    before_retries = host.retries;
    expect_read("first access after the transmit reset", 16'h0024, 32'h3333_4444);
    check("no retry after the transmit reset", host.retries == before_retries);

    $display("tb: core reset alone in mid-command");
    before_retries = host.retries;
    for (int i = 0; i < 60; i++) host.add_write(16'(4 * i), 32'h5000_0000 + 32'(i));
    cut_command = 1'b1;
    host.run_command(ok);
    check("command cut by the core reset executed on retry", ok && host.retries == before_retries + 1);
    expect_read("last write of the retried command", 16'h00EC, 32'h5000_003B);
    expect_read("counters restart after the core reset", 16'hC00C, 32'd2);
    before_retries = host.retries;
    core_reset_in = 1'b1;
    core_cycles(3);
    core_reset_in = 1'b0;
    expect_read("first access after the core reset", 16'h0000, 32'h5000_0000);
    check("no retry after the core reset", host.retries == before_retries);

    $display("tb: core reset alone while a long response is sent");
    before_retries = host.retries;
    before_executed = host.aborted_frames;
    for (int i = 0; i < 60; i++) host.add_read(16'(4 * i));
    cut_response = 1'b1;
    host.run_command(ok);
    check("response cut by the core reset ends with TX_ER", host.aborted_frames == before_executed + 1);
    check("command executed again on retry", ok && host.retries == before_retries + 1
          && host.result_data[59] == 32'h5000_003B && !host.last_status[1]);

    check("bus protocol kept", protocol_errors == 0);
    check("only the cut response was malformed", host.bad_frames == 1);
    check("no unanswered commands", host.failures == 0);

    $display("tb: %0d frames sent, %0d retries, %0d responses, %0d from the copy, %0d aborted",
             host.frames_sent, host.retries, host.responses, host.replayed_responses, host.aborted_frames);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200_000_000_000;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
