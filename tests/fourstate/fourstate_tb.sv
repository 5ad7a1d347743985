// Four-state run of the card top
`timescale 1ps/1fs
module fourstate_tb;

  // Board reset twice, with the outputs checked from one microsecond after the first release.
  // The slowest output to settle is a transmit lane: one oscillator edge for the reset pin,
  // two core edges for the start sequencer's reset, three 20-cycle steps of its edge clock
  // start (750 ns), two transmit edges of reset release and the gearbox, about 0.85 us in all.
  localparam realtime RELEASE_PS      = 1.0e6;
  localparam realtime SETTLE_PS       = 1.0e6;
  localparam realtime SECOND_RESET_PS = 30.0e6;
  localparam realtime RESET_LENGTH_PS = 1.0e6;
  localparam realtime END_PS          = 45.0e6;
  localparam realtime FORCE_PS        = 20.0e6;

  // card pins
  logic        clk_osc = 1'b0;
  logic        rst_n = 1'b0;
  logic        a_rx_clk, b_rx_clk, a_tx_clk, b_tx_clk;
  logic [7:0]  a_rx_data, b_rx_data, a_tx_data, b_tx_data;
  logic        sa_clk, sa_ce_n, sa_we_n, sa_oe_n;
  logic [16:0] sa_addr;
  wire  [71:0] sa_dq;
  logic        sb_clk, sb_ce_n, sb_we_n, sb_oe_n;
  logic [16:0] sb_addr;
  wire  [71:0] sb_dq;
  logic        eth_rxc = 1'b0;
  logic        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]  eth_txd, led;
  wire         eth_mdio;

  pullup (eth_mdio);

  // Icarus 13 aborts on VARIANT == "EMULATOR" when VARIANT is the shorter "INLINE", so the
  // name is passed padded to eight characters with leading NULs, which compares equal.
  lle_top #(.VARIANT("\000\000INLINE")) dut (
    .clk_osc, .rst_n,
    .a_rx_clk, .a_rx_data, .a_tx_clk, .a_tx_data,
    .b_rx_clk, .b_rx_data, .b_tx_clk, .b_tx_data,
    .sa_clk, .sa_ce_n, .sa_we_n, .sa_oe_n, .sa_addr, .sa_dq,
    .sb_clk, .sb_ce_n, .sb_we_n, .sb_oe_n, .sb_addr, .sb_dq,
    .eth_rxc, .eth_rx_ctl(1'b0), .eth_rxd(4'h0),
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n, .led
  );

  sram_model #(.NAME("sram_a")) sram_a (
    .clk(sa_clk), .ce_n(sa_ce_n), .we_n(sa_we_n), .oe_n(sa_oe_n), .addr(sa_addr), .dq(sa_dq));
  sram_model #(.NAME("sram_b")) sram_b (
    .clk(sb_clk), .ce_n(sb_ce_n), .we_n(sb_we_n), .oe_n(sb_oe_n), .addr(sb_addr), .dq(sb_dq));

  // Partners send skip sets, idle and 64-byte packets from 14 us, port B 100 ppm slow
  symbol_source #(.BIT_PS(2000.0), .START_PS(0.0)) source_a (.clk(a_rx_clk), .data(a_rx_data));
  symbol_source #(.BIT_PS(2000.2), .START_PS(700.0)) source_b (.clk(b_rx_clk), .data(b_rx_data));

  // oscillator and PHY receive clock
  always #4000 clk_osc = ~clk_osc;

  initial begin
    #1300;
    forever #4000 eth_rxc = ~eth_rxc;
  end

  // Mark each control output that is unknown
  localparam int OUTPUTS = 21;
  logic [OUTPUTS-1:0] unknown;

  assign unknown[0]  = (^a_tx_clk)   === 1'bx;
  assign unknown[1]  = (^a_tx_data)  === 1'bx;
  assign unknown[2]  = (^b_tx_clk)   === 1'bx;
  assign unknown[3]  = (^b_tx_data)  === 1'bx;
  assign unknown[4]  = (^sa_clk)     === 1'bx;
  assign unknown[5]  = (^sa_ce_n)    === 1'bx;
  assign unknown[6]  = (^sa_we_n)    === 1'bx;
  assign unknown[7]  = (^sa_oe_n)    === 1'bx;
  assign unknown[8]  = (^sa_addr)    === 1'bx;
  assign unknown[9]  = (^sb_clk)     === 1'bx;
  assign unknown[10] = (^sb_ce_n)    === 1'bx;
  assign unknown[11] = (^sb_we_n)    === 1'bx;
  assign unknown[12] = (^sb_oe_n)    === 1'bx;
  assign unknown[13] = (^sb_addr)    === 1'bx;
  assign unknown[14] = (^eth_txc)    === 1'bx;
  assign unknown[15] = (^eth_tx_ctl) === 1'bx;
  assign unknown[16] = (^eth_txd)    === 1'bx;
  assign unknown[17] = (^eth_mdc)    === 1'bx;
  assign unknown[18] = eth_mdio      === 1'bx;
  assign unknown[19] = (^eth_rst_n)  === 1'bx;
  assign unknown[20] = (^led)        === 1'bx;

  function automatic string output_name(input int index);
    case (index)
      0:  return "a_tx_clk";
      1:  return "a_tx_data";
      2:  return "b_tx_clk";
      3:  return "b_tx_data";
      4:  return "sa_clk";
      5:  return "sa_ce_n";
      6:  return "sa_we_n";
      7:  return "sa_oe_n";
      8:  return "sa_addr";
      9:  return "sb_clk";
      10: return "sb_ce_n";
      11: return "sb_we_n";
      12: return "sb_oe_n";
      13: return "sb_addr";
      14: return "eth_txc";
      15: return "eth_tx_ctl";
      16: return "eth_txd";
      17: return "eth_mdc";
      18: return "eth_mdio";
      19: return "eth_rst_n";
      default: return "led";
    endcase
  endfunction

  // Record bad samples and the time each output last became known
  logic    checking = 1'b0;
  int      bad_count [OUTPUTS];
  realtime first_bad [OUTPUTS];
  realtime known_from [OUTPUTS];
  int      changes [OUTPUTS];
  logic [OUTPUTS-1:0] unknown_last = '1;

  initial
    for (int i = 0; i < OUTPUTS; i++) begin
      bad_count[i] = 0;
      first_bad[i] = 0.0;
      known_from[i] = 0.0;
      changes[i] = 0;
    end

  task automatic sample();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] && !unknown_last[i] && !checking) known_from[i] = 0.0;
      if (!unknown[i] && unknown_last[i]) known_from[i] = $realtime;
      if (checking && unknown[i]) begin
        if (bad_count[i] == 0) first_bad[i] = $realtime;
        bad_count[i]++;
      end
    end
    unknown_last = unknown;
  endtask

  always @(unknown) sample();

  // Count output changes after the check starts
  always @(a_tx_clk)   if (checking) changes[0]++;
  always @(a_tx_data)  if (checking) changes[1]++;
  always @(b_tx_clk)   if (checking) changes[2]++;
  always @(b_tx_data)  if (checking) changes[3]++;
  always @(sa_clk)     if (checking) changes[4]++;
  always @(sa_ce_n)    if (checking) changes[5]++;
  always @(sa_we_n)    if (checking) changes[6]++;
  always @(sa_oe_n)    if (checking) changes[7]++;
  always @(sa_addr)    if (checking) changes[8]++;
  always @(sb_clk)     if (checking) changes[9]++;
  always @(sb_ce_n)    if (checking) changes[10]++;
  always @(sb_we_n)    if (checking) changes[11]++;
  always @(sb_oe_n)    if (checking) changes[12]++;
  always @(sb_addr)    if (checking) changes[13]++;
  always @(eth_txc)    if (checking) changes[14]++;
  always @(eth_tx_ctl) if (checking) changes[15]++;
  always @(eth_txd)    if (checking) changes[16]++;
  always @(eth_mdc)    if (checking) changes[17]++;
  always @(eth_mdio)   if (checking) changes[18]++;
  always @(eth_rst_n)  if (checking) changes[19]++;
  always @(led)        if (checking) changes[20]++;

  // Also sample every 4 ns, so a stuck unknown is seen without a change
  int sram_errors_before = 0;

  initial begin
    #(RELEASE_PS + SETTLE_PS);
    checking = 1'b1;
    sram_errors_before = sram_a.errors + sram_b.errors;
    if (sram_errors_before != 0)
      $display("fourstate: note: SRAM models saw %0d pin errors before the check started", sram_errors_before);
    forever begin
      sample();
      #4000;
    end
  end

  // Report domain reset releases and link state changes
  always @(negedge dut.core_rst)   $display("fourstate: %0.3f us core reset released", $realtime / 1.0e6);
  always @(negedge dut.mem_rst)    $display("fourstate: %0.3f us mem reset released", $realtime / 1.0e6);
  always @(negedge dut.tx_a_rst)   $display("fourstate: %0.3f us tx_a reset released", $realtime / 1.0e6);
  always @(negedge dut.tx_b_rst)   $display("fourstate: %0.3f us tx_b reset released", $realtime / 1.0e6);
  always @(negedge dut.eth_tx_rst) $display("fourstate: %0.3f us eth_tx reset released", $realtime / 1.0e6);
  always @(dut.a_link_up) $display("fourstate: %0.3f us port A link_up %b", $realtime / 1.0e6, dut.a_link_up);
  always @(dut.b_link_up) $display("fourstate: %0.3f us port B link_up %b", $realtime / 1.0e6, dut.b_link_up);

  // Drive the board reset and optionally force an unknown onto the LEDs
  initial begin
    $display("fourstate: board reset until %0.1f us, outputs checked from %0.1f us, second reset at %0.1f us",
             RELEASE_PS / 1.0e6, (RELEASE_PS + SETTLE_PS) / 1.0e6, SECOND_RESET_PS / 1.0e6);
    if ($test$plusargs("force_x"))
      $display("fourstate: forcing dut.led_state[3] unknown at %0.1f us", FORCE_PS / 1.0e6);
    #(RELEASE_PS);
    rst_n = 1'b1;
    $display("fourstate: %0.3f us board reset released", $realtime / 1.0e6);
    #(SECOND_RESET_PS - RELEASE_PS);
    rst_n = 1'b0;
    $display("fourstate: %0.3f us board reset asserted", $realtime / 1.0e6);
    #(RESET_LENGTH_PS);
    rst_n = 1'b1;
    $display("fourstate: %0.3f us board reset released", $realtime / 1.0e6);
  end

  initial begin
    if ($test$plusargs("force_x")) begin
      #(FORCE_PS);
      force dut.led_state[3] = 1'bx;
      #100000;
      release dut.led_state[3];
    end
  end

  // Progress every 5 us
  initial
    forever begin
      #5.0e6;
      $display("fourstate: %0.0f us simulated", $realtime / 1.0e6);
    end

  // Count packets through the receive framers and into the transmit framers
  int received_a = 0, received_b = 0, forwarded_a = 0, forwarded_b = 0;

  always @(posedge dut.core_clk) begin
    if (dut.a_rx_valid === 1'b1 && dut.a_rx_ready === 1'b1 && dut.a_rx_beat[64] === 1'b1 &&
        dut.a_rx_beat[67:66] === 2'd0) received_a++;
    if (dut.b_rx_valid === 1'b1 && dut.b_rx_ready === 1'b1 && dut.b_rx_beat[64] === 1'b1 &&
        dut.b_rx_beat[67:66] === 2'd0) received_b++;
    if (dut.b_tx_valid === 1'b1 && dut.b_tx_ready === 1'b1 && dut.b_tx_beat[64] === 1'b1 &&
        dut.b_tx_beat[67:66] === 2'd0) forwarded_a++;
    if (dut.a_tx_valid === 1'b1 && dut.a_tx_ready === 1'b1 && dut.a_tx_beat[64] === 1'b1 &&
        dut.a_tx_beat[67:66] === 2'd0) forwarded_b++;
  end

  // Report one line per output and the SRAM models' own pin checks
  initial begin
    int passed, failed;
    #(END_PS);
    sample();
    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (bad_count[i] == 0) begin
        passed++;
        $display("PASS %-10s known from %0.3f us, %0d changes while checked",
                 output_name(i), known_from[i] / 1.0e6, changes[i]);
      end else begin
        failed++;
        $display("FAIL %-10s unknown at %0d samples, first at %0.3f us",
                 output_name(i), bad_count[i], first_bad[i] / 1.0e6);
      end
    end
    if (sram_a.errors + sram_b.errors == sram_errors_before) begin
      passed++;
      $display("PASS sram pins: no pin error at an SRAM clock edge while checked");
    end else begin
      failed++;
      $display("FAIL sram pins: %0d pin errors while checked",
               sram_a.errors + sram_b.errors - sram_errors_before);
    end
    $display("fourstate: port A sent %0d packets, %0d received, %0d into port B's transmitter",
             source_a.packets, received_a, forwarded_a);
    $display("fourstate: port B sent %0d packets, %0d received, %0d into port A's transmitter",
             source_b.packets, received_b, forwarded_b);
    if (received_a > 0 && received_b > 0 && forwarded_a > 0 && forwarded_b > 0) begin
      passed++;
      $display("PASS traffic: packets crossed the card both ways");
    end else begin
      failed++;
      $display("FAIL traffic: no packet crossed the card in at least one direction");
    end
    $display("FOURSTATE-DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
