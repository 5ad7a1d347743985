// Exerciser top-level testbench
`timescale 1ps/1fs
module tb_top #(
  parameter int    RULES   = 64,
  parameter string VARIANT = "INLINE"
);
  import link_partner_pkg::*;

  // port pins, named from the card's side
  logic       a_rx_clk, b_rx_clk, a_tx_clk, b_tx_clk;
  logic [7:0] a_rx_data, b_rx_data, a_tx_data, b_tx_data;

  link_partner #(.PORT("A")) partner_a (
    .tx_clk(a_rx_clk), .tx_data(a_rx_data), .rx_clk(a_tx_clk), .rx_data(a_tx_data));
  link_partner #(.PORT("B")) partner_b (
    .tx_clk(b_rx_clk), .tx_data(b_rx_data), .rx_clk(b_tx_clk), .rx_data(b_tx_data));

  // card oscillator
  real  card_ppm = 0.0;
  logic clk_osc = 1'b0;
  logic rst_n = 1'b0;

  initial begin : oscillator
    realtime next_edge;
    next_edge = 0.0;
    forever begin
      next_edge += 4000.0 / (1.0 + card_ppm * 1.0e-6);
      #(next_edge - $realtime);
      clk_osc = ~clk_osc;
    end
  end

`ifdef LOOPBACK
  // partners face each other until the card is present
  assign b_tx_clk  = a_rx_clk;
  assign b_tx_data = a_rx_data;
  assign a_tx_clk  = b_rx_clk;
  assign a_tx_data = b_rx_data;
`else
  // card and its board
  logic        sa_clk, sa_ce_n, sa_we_n, sa_oe_n;
  logic [16:0] sa_addr;
  wire  [71:0] sa_dq;
  logic        sb_clk, sb_ce_n, sb_we_n, sb_oe_n;
  logic [16:0] sb_addr;
  wire  [71:0] sb_dq;
  logic        eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]  eth_rxd, eth_txd, led;
  wire         eth_mdio;

`ifdef NETLIST
  lle_top dut (
`else
  lle_top #(.VARIANT(VARIANT), .RULES(RULES)) dut (
`endif
    .clk_osc(clk_osc), .rst_n(rst_n),
    .a_rx_clk(a_rx_clk), .a_rx_data(a_rx_data), .a_tx_clk(a_tx_clk), .a_tx_data(a_tx_data),
    .b_rx_clk(b_rx_clk), .b_rx_data(b_rx_data), .b_tx_clk(b_tx_clk), .b_tx_data(b_tx_data),
    .sa_clk(sa_clk), .sa_ce_n(sa_ce_n), .sa_we_n(sa_we_n), .sa_oe_n(sa_oe_n),
    .sa_addr(sa_addr), .sa_dq(sa_dq),
    .sb_clk(sb_clk), .sb_ce_n(sb_ce_n), .sb_we_n(sb_we_n), .sb_oe_n(sb_oe_n),
    .sb_addr(sb_addr), .sb_dq(sb_dq),
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n), .led(led));

  // Cut the 13 ms PHY reset pulse short: move its timer near the end once, or in the
  // flat netlist hold the host model's view of the pin released
`ifdef NETLIST
  initial begin : phy_reset_shortcut
    #(2000000.0);
    force eth_rst_n = 1'b1;
  end
`else
  initial begin : phy_reset_shortcut
    wait (dut.core_rst === 1'b1);
    wait (dut.core_rst === 1'b0);
    @(posedge dut.core_clk);
    dut.u_host.u_regs.phy_timer = dut.u_host.u_regs.PHY_RESET_CYCLES - 16;
  end

  tb_reset_assert u_reset_assert ();
`endif

  // Mark each end of the core reset, where the event timestamps restart
`ifndef NETLIST
  initial begin : core_epochs
    forever begin
      wait (dut.core_rst === 1'b1);
      wait (dut.core_rst === 1'b0);
      stim("core_release", "");
    end
  end
`endif

  sram_model #(.NAME("sram_a")) sram_a (
    .clk(sa_clk), .ce_n(sa_ce_n), .we_n(sa_we_n), .oe_n(sa_oe_n), .addr(sa_addr), .dq(sa_dq));
  sram_model #(.NAME("sram_b")) sram_b (
    .clk(sb_clk), .ce_n(sb_ce_n), .we_n(sb_we_n), .oe_n(sb_oe_n), .addr(sb_addr), .dq(sb_dq));

  // rate runs, idle unless their plusargs are given
`ifndef NETLIST
  rate_meter #(.NAME("sram_a")) u_rate_a (
    .mem_clk(dut.mem_clk), .pending(dut.u_sram_a.head_valid), .issue(dut.u_sram_a.issue),
    .issue_write(dut.u_sram_a.head_write), .sram_clk(sa_clk), .ce_n(sa_ce_n), .we_n(sa_we_n));
  rate_meter #(.NAME("sram_b")) u_rate_b (
    .mem_clk(dut.mem_clk), .pending(dut.u_sram_b.head_valid), .issue(dut.u_sram_b.issue),
    .issue_write(dut.u_sram_b.head_write), .sram_clk(sb_clk), .ce_n(sb_ce_n), .we_n(sb_we_n));
  rate_storm #(.VARIANT(VARIANT)) u_rate_storm ();
`endif

  rgmii_host host (
    .eth_rxc(eth_rxc), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd),
    .eth_mdc(eth_mdc), .eth_mdio(eth_mdio), .eth_rst_n(eth_rst_n));
`endif

  // run bookkeeping
  int     errors = 0;
  string  scenario_name = "unnamed";

  task automatic stim(input string what, input string extra);
    trace_line($sformatf("{\"t\":%0d,\"type\":\"stim\",\"what\":\"%s\"%s}", longint'($realtime), what, extra));
  endtask

  // Host register access, logged in the trace
  task automatic reg_write(input int addr, input int data);
    trace_line($sformatf("{\"t\":%0d,\"type\":\"reg\",\"op\":\"w\",\"addr\":%0d,\"data\":%0d}",
                         longint'($realtime), addr, longint'(unsigned'(data))));
`ifndef LOOPBACK
    host.reg_write(16'(addr), 32'(data));
`endif
  endtask

  task automatic reg_read(input int addr, output int data);
    logic [31:0] value;
    value = 32'h0;
`ifndef LOOPBACK
    host.reg_read(16'(addr), value);
`endif
    data = int'(value);
    trace_line($sformatf("{\"t\":%0d,\"type\":\"reg\",\"op\":\"r\",\"addr\":%0d,\"data\":%0d}",
                         longint'($realtime), addr, longint'(value)));
  endtask

  // Several writes and reads in one host frame
  int batch_addr [$];
  int batch_data [$];
  bit batch_read [$];

  // With writes_first the writes are logged as the command leaves, as reg_write logs them,
  // so a reset they start is dated from the send and not from the answer
  task automatic batch_send(input bit writes_first = 1'b0);
    bit ok;
    int data;
    if (writes_first)
      foreach (batch_addr[i])
        if (!batch_read[i])
          trace_line($sformatf("{\"t\":%0d,\"type\":\"reg\",\"op\":\"w\",\"addr\":%0d,\"data\":%0d}",
                               longint'($realtime), batch_addr[i], longint'(unsigned'(batch_data[i]))));
`ifndef LOOPBACK
    foreach (batch_addr[i]) begin
      if (batch_read[i]) host.add_read(16'(batch_addr[i]));
      else host.add_write(16'(batch_addr[i]), 32'(batch_data[i]));
    end
    host.run_command(ok);
    if (!ok || host.result_data.size() != batch_addr.size()) begin
      errors++;
      $display("TB-ERROR host command of %0d operations failed", batch_addr.size());
      ok = 1'b0;
    end
`endif
    foreach (batch_addr[i]) begin
      if (writes_first && !batch_read[i]) continue;
      data = batch_data[i];
`ifndef LOOPBACK
      if (batch_read[i]) data = ok ? int'(host.result_data[i]) : 0;
`endif
      trace_line($sformatf("{\"t\":%0d,\"type\":\"reg\",\"op\":\"%s\",\"addr\":%0d,\"data\":%0d}",
                           longint'($realtime), batch_read[i] ? "r" : "w", batch_addr[i],
                           longint'(unsigned'(data))));
    end
    batch_addr.delete();
    batch_data.delete();
    batch_read.delete();
  endtask

  // Event capture readback, oldest record first, up to 32 records per host frame
  localparam int EVENT_COUNT = 'h004;
  localparam int RECORD0     = 'h020;

  task automatic read_events(input string dir);
    int base, count, chunk, word [4];
    bit ok;
    base = (dir == "A") ? 'hA000 : 'hB000;
    reg_read(base + EVENT_COUNT, count);
`ifndef LOOPBACK
    while (count > 0) begin
      chunk = count > 32 ? 32 : count;
      for (int n = 0; n < chunk; n++)
        for (int w = 0; w < 4; w++) host.add_read(16'(base + RECORD0 + 4 * w));
      host.run_command(ok);
      if (!ok || host.result_data.size() != 4 * chunk) begin
        errors++;
        $display("TB-ERROR event readback of direction %s failed", dir);
        return;
      end
      for (int n = 0; n < chunk; n++) begin
        for (int w = 0; w < 4; w++) word[w] = int'(host.result_data[4 * n + w]);
        trace_line($sformatf("{\"t\":%0d,\"type\":\"event\",\"dir\":\"%s\",\"ts\":%0d,\"code\":%0d,\"source\":%0d,\"seq\":%0d,\"info\":%0d}",
                             longint'($realtime), dir,
                             (longint'(unsigned'(word[1]) >> 16) << 32) | longint'(unsigned'(word[0])),
                             word[1] & 'hFF, (word[1] >> 12) & 'hF, word[2] & 'hFFF,
                             longint'(unsigned'(word[3]))));
      end
      count -= chunk;
    end
`endif
  endtask

  // Read until a register shows a value under a mask
  task automatic poll(input int addr, input int mask, input int value, input real timeout_ns);
    int data;
    realtime limit;
    limit = $realtime + timeout_ns * 1000.0;
    forever begin
      reg_read(addr, data);
      if ((data & mask) == value) return;
      if ($realtime > limit) begin
        errors++;
        $display("TB-ERROR poll of %h timed out, last %h", addr, data);
        return;
      end
    end
  endtask

  // Domain reset through the input of that domain's reset synchronizer
  task automatic domain_reset(input string domain, input realtime duration);
    stim("reset", $sformatf(",\"domain\":\"%s\",\"duration\":%0d", domain, longint'(duration)));
`ifndef LOOPBACK
    force_reset(domain, 1'b1);
    #(duration);
    force_reset(domain, 1'b0);
    wait_release(domain);
    stim("reset_release", $sformatf(",\"domain\":\"%s\"", domain));

    // access the card in the first cycle after the release, ahead of queued host work
    if (domain == "core" || domain == "eth_rx" || domain == "eth_tx") begin
      host_lines.push_front("check 0000 4c4c4501");
      host_times.push_front($realtime);
    end
`endif
  endtask

`ifndef LOOPBACK
`ifdef NETLIST
  // The synthesized netlist is flat, so no domain reset can be forced in it
  task automatic force_reset(input string domain, input bit value);
    if (value) bad_command({"reset ", domain, " on the netlist"});
  endtask

  task automatic wait_release(input string domain);
  endtask
`else
  task automatic force_reset(input string domain, input bit value);
    if (value) begin
      if      (domain == "core")   force dut.rst_req_core = 1'b1;
      else if (domain == "mem")    force dut.rst_req_mem = 1'b1;
      else if (domain == "tx_a")   force dut.rst_req_tx_a = 1'b1;
      else if (domain == "tx_b")   force dut.rst_req_tx_b = 1'b1;
      else if (domain == "rx_a")   force dut.rst_req_rx_a = 1'b1;
      else if (domain == "rx_b")   force dut.rst_req_rx_b = 1'b1;
      else if (domain == "eth_tx") force dut.rst_req_eth_tx = 1'b1;
      else if (domain == "eth_rx") force dut.rst_req_eth_rx = 1'b1;
      else bad_command({"reset ", domain});
    end else begin
      if      (domain == "core")   release dut.rst_req_core;
      else if (domain == "mem")    release dut.rst_req_mem;
      else if (domain == "tx_a")   release dut.rst_req_tx_a;
      else if (domain == "tx_b")   release dut.rst_req_tx_b;
      else if (domain == "rx_a")   release dut.rst_req_rx_a;
      else if (domain == "rx_b")   release dut.rst_req_rx_b;
      else if (domain == "eth_tx") release dut.rst_req_eth_tx;
      else if (domain == "eth_rx") release dut.rst_req_eth_rx;
    end
  endtask

  task automatic wait_release(input string domain);
    if      (domain == "core")   wait (dut.core_rst == 1'b0);
    else if (domain == "mem")    wait (dut.mem_rst == 1'b0);
    else if (domain == "tx_a")   wait (dut.tx_a_rst == 1'b0);
    else if (domain == "tx_b")   wait (dut.tx_b_rst == 1'b0);
    else if (domain == "rx_a")   wait (dut.u_port_rx_a.rx_rst == 1'b0);
    else if (domain == "rx_b")   wait (dut.u_port_rx_b.rx_rst == 1'b0);
    else if (domain == "eth_tx") wait (dut.eth_tx_rst == 1'b0);
    else if (domain == "eth_rx") wait (dut.u_host.eth_rx_reset == 1'b0);
  endtask
`endif
`endif

  // Run one scenario command line
  task automatic command(input string line);
    string op, port, key, where, kind, unit;
    real value;
    int seq, copy, arg, addr, data, n;
    n = $sscanf(line, "%s", op);
    if (n < 1 || op.substr(0, 0) == "#") return;

    if (op == "set") begin
      n = $sscanf(line, "%s %s %s %f", op, port, key, value);
      stim("set", $sformatf(",\"port\":\"%s\",\"key\":\"%s\",\"value\":%0g", port, key, value));
      if (port == "A") partner_a.set_param(key, value);
      else if (port == "B") partner_b.set_param(key, value);
      else if (port == "card" && key == "ppm") card_ppm = value;
`ifndef LOOPBACK
      else if (port == "sram_a" && key == "stuck_line") sram_a.stuck_line = int'(value);
      else if (port == "sram_a" && key == "stuck_value") sram_a.stuck_value = int'(value);
      else if (port == "sram_b" && key == "stuck_line") sram_b.stuck_line = int'(value);
      else if (port == "sram_b" && key == "stuck_value") sram_b.stuck_value = int'(value);
`endif
      else bad_command(line);
    end else if (op == "inject") begin
      n = $sscanf(line, "%s %s %s %d %d %s %s %d", op, port, unit, seq, copy, where, kind, arg);
      if (n != 8) bad_command(line);
      stim("inject", $sformatf(",\"port\":\"%s\",\"unit\":\"%s\",\"seq\":%0d,\"copy\":%0d,\"where\":\"%s\",\"kind\":\"%s\",\"arg\":%0d",
                               port, unit, seq, copy, where, kind, arg));
      if (port == "A") partner_a.add_inject(unit, seq, copy, where, kind, arg);
      else partner_b.add_inject(unit, seq, copy, where, kind, arg);
    end else if (op == "start") begin
      n = $sscanf(line, "%s %s", op, port);
      stim("start", $sformatf(",\"port\":\"%s\"", port));
      if (port == "A") partner_a.start(); else partner_b.start();
    end else if (op == "clock_stop" || op == "clock_start") begin
      n = $sscanf(line, "%s %s", op, port);
      stim(op, $sformatf(",\"port\":\"%s\"", port));
      if (op == "clock_stop") begin
        if (port == "A") partner_a.clock_stop(); else partner_b.clock_stop();
      end else begin
        if (port == "A") partner_a.clock_start(); else partner_b.clock_start();
      end
    end else if (op == "reset") begin
      n = $sscanf(line, "%s %s %f", op, key, value);
      fork
        domain_reset(key, value * 1000.0);
      join_none
    end else if (op == "board_reset") begin
      n = $sscanf(line, "%s %f", op, value);
      stim("board_reset", $sformatf(",\"duration\":%0d", longint'(value * 1000.0)));
      rst_n = 1'b0;
      #(value * 1000.0);
      rst_n = 1'b1;
    end else if (op == "reg_write" || op == "reg_read" || op == "batch_write" ||
                 op == "batch_send" || op == "poll" || op == "events" || op == "check" ||
                 op == "batch_read") begin
      host_lines.push_back(line);
      host_times.push_back($realtime);
    end else if (op == "finish") begin
      finish_run();
    end else begin
      bad_command(line);
    end
  endtask

  // Host commands run one at a time in their own process, so a slow register access
  // never delays the partner stimuli behind it
  string   host_lines [$];
  realtime host_times [$];
  bit      host_busy = 1'b0;

  task automatic host_command(input string line);
    string op, word;
    int addr, data, mask, value, n;
    real timeout;
    n = $sscanf(line, "%s", op);
    if (op == "reg_write") begin
      n = $sscanf(line, "%s %h %h", op, addr, data);
      reg_write(addr, data);
    end else if (op == "reg_read") begin
      n = $sscanf(line, "%s %h", op, addr);
      reg_read(addr, data);
    end else if (op == "check") begin
      n = $sscanf(line, "%s %h %h", op, addr, value);
      reg_read(addr, data);
      if (data != value) begin
        errors++;
        $display("TB-ERROR read %h from %h, expected %h", data, addr, value);
      end
    end else if (op == "batch_write") begin
      n = $sscanf(line, "%s %h %h", op, addr, data);
      batch_addr.push_back(addr);
      batch_data.push_back(data);
      batch_read.push_back(1'b0);
    end else if (op == "batch_read") begin
      n = $sscanf(line, "%s %h", op, addr);
      batch_addr.push_back(addr);
      batch_data.push_back(0);
      batch_read.push_back(1'b1);
    end else if (op == "batch_send") begin
      n = $sscanf(line, "%s %s", op, word);
      batch_send(n == 2 && word == "writes_first");
    end else if (op == "poll") begin
      n = $sscanf(line, "%s %h %h %h %f", op, addr, mask, value, timeout);
      poll(addr, mask, value, timeout);
    end else if (op == "events") begin
      read_events("A");
      read_events("B");
    end
  endtask

  initial begin : host_process
    string line;
    realtime when;
    forever begin
      wait (host_lines.size() > 0);
      line = host_lines.pop_front();
      when = host_times.pop_front();
      if (when > $realtime) #(when - $realtime);
      host_busy = 1'b1;
      host_command(line);
      host_busy = 1'b0;
    end
  end

  task automatic bad_command(input string line);
    errors++;
    $display("TB-ERROR bad scenario command: %s", line);
  endtask

  // Close the run: partner reports, events, trace
  bit drained_expected = 1'b0;

  bit finished = 1'b0;

  task automatic finish_run();
    int total;
    if (finished) return;
    finished = 1'b1;
    wait (host_lines.size() == 0 && !host_busy);
    read_events("A");
    read_events("B");
    partner_a.report(drained_expected);
    partner_b.report(drained_expected);
`ifndef LOOPBACK
    if (sram_a.errors + sram_b.errors != 0) begin
      errors++;
      $display("TB-ERROR SRAM models saw %0d and %0d pin errors", sram_a.errors, sram_b.errors);
    end
    if (host.failures != 0) begin
      errors++;
      $display("TB-ERROR host port left %0d commands unanswered", host.failures);
    end
`endif
    total = errors + partner_a.errors + partner_a.rx.errors + partner_a.monitor.errors +
            partner_b.errors + partner_b.rx.errors + partner_b.monitor.errors;
    trace_line($sformatf("{\"t\":%0d,\"type\":\"end\",\"scenario\":\"%s\",\"tb_errors\":%0d}",
                         longint'($realtime), scenario_name, total));
    $fflush(trace_fd);
    $fclose(trace_fd);
    trace_fd = 0;
    $display("TB-DONE %s at %0d ns, %0d testbench errors", scenario_name, longint'($realtime / 1000.0), total);
    $finish;
  endtask

  // Scenario sequencer: "<time in ns> <command> <arguments>" per line
  initial begin : sequencer
    string path, trace_path, line, rest;
    int fd, n, drain;
    real at_ns;
    if (!$value$plusargs("scenario=%s", path)) begin
      $display("TB-ERROR no +scenario=<file>");
      $finish;
    end
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "trace.jsonl";
    if (!$value$plusargs("name=%s", scenario_name)) scenario_name = path;
    if ($value$plusargs("drained=%d", drain)) drained_expected = (drain != 0);
    trace_fd = $fopen(trace_path, "w");
    if (trace_fd == 0) begin
      $display("TB-ERROR cannot write %s", trace_path);
      $finish;
    end
    stim("scenario", $sformatf(",\"name\":\"%s\"", scenario_name));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("TB-ERROR cannot read %s", path);
      $finish;
    end

    // board reset, then the listed commands in time order
    rst_n = 1'b0;
    fork
      begin #(200000.0); rst_n = 1'b1; end
    join_none
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      n = $sscanf(line, "%f %s", at_ns, rest);
      if (n < 2) continue;
      while (line.len() > 0 && line.substr(0, 0) != " " && line.substr(0, 0) != "\t")
        line = line.substr(1, line.len() - 1);
      while (line.len() > 0 && (line.substr(0, 0) == " " || line.substr(0, 0) == "\t"))
        line = line.substr(1, line.len() - 1);
      if (line.len() > 0 && line.substr(line.len() - 1, line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (at_ns * 1000.0 > $realtime) #(at_ns * 1000.0 - $realtime);
      command(line);
      if (finished) break;
    end
    if (!finished) begin
      $display("TB-ERROR scenario ended without finish");
      errors++;
      finish_run();
    end
  end

  // Report progress every 20 us
  initial begin : progress
    forever begin
      #(20000000.0);
      $display("TB-PROGRESS %0d us: A sent %0d accepted %0d, B sent %0d accepted %0d",
               longint'($realtime / 1.0e6), partner_a.new_sent, partner_a.accepted,
               partner_b.new_sent, partner_b.accepted);
      if (trace_fd != 0) $fflush(trace_fd);
    end
  end

endmodule
