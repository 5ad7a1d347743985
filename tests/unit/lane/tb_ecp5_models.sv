// ECP5 primitive models testbench
`timescale 1ps/1fs
module tb_ecp5_models;

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("  ERROR at %0t: %s", $time, what);
    end
  endtask

  // Clocks and PLL
  logic osc = 0;
  always #4000 osc = ~osc;

  logic pll_rst = 1;
  logic clk_op, clk_os, clk_os2, clk_os3, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4), .CLKOS_CPHASE(3),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(2)
  ) u_pll (
    .CLKI(osc), .CLKFB(clk_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_rst),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_op), .CLKOS(clk_os), .CLKOS2(clk_os2), .CLKOS3(clk_os3), .LOCK(lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge clock path at 250 MHz
  logic eclk_in = 0, eclk_stop = 0, eclk, sclk, div_rst = 1;
  always #2000 eclk_in = ~eclk_in;

  ECLKSYNCB u_sync (.ECLKI(eclk_in), .STOP(eclk_stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  realtime op_rise;
  always @(posedge clk_op) op_rise = $realtime;

  // Measure one clock's period and the delay of a second clock after it
  logic [5:0] clocks;
  int         probe_select = 0;
  logic       probe;
  assign clocks = {sclk, eclk, clk_os3, clk_os2, clk_os, clk_op};
  assign probe  = clocks[probe_select];

  task automatic measure(input int which, input realtime expect_period, input string name);
    realtime t0, t1;
    probe_select = which;
    #1;
    @(posedge probe); t0 = $realtime;
    repeat (100) @(posedge probe);
    t1 = $realtime;
    check((t1 - t0) / 100.0 > expect_period - 0.5 && (t1 - t0) / 100.0 < expect_period + 0.5,
          $sformatf("%s period %0.1f ps, expected %0.1f", name, (t1 - t0) / 100.0, expect_period));
  endtask

  // Gearbox loop through a delay
  logic [3:0] tx_word = 0;
  logic       line, line_late, sclk_late, eclk_late;
  logic [3:0] rx_word;
  logic [15:0] history;

  ODDRX2F u_oddr (.SCLK(sclk), .ECLK(eclk), .RST(div_rst), .D3(tx_word[3]), .D2(tx_word[2]),
                  .D1(tx_word[1]), .D0(tx_word[0]), .Q(line));
  DELAYG #(.DEL_VALUE(200)) u_delay (.A(line), .Z(line_late));
  IDDRX2F u_iddr (.D(line_late), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
                  .Q3(rx_word[3]), .Q2(rx_word[2]), .Q1(rx_word[1]), .Q0(rx_word[0]));

  // Single-rate loop
  logic [1:0] tx_pair = 0, rx_pair;
  logic       line1;
  ODDRX1F u_oddr1 (.SCLK(sclk), .RST(div_rst), .D0(tx_pair[0]), .D1(tx_pair[1]), .Q(line1));
  logic line1_late;
  DELAYG #(.DEL_VALUE(240)) u_delay1 (.A(line1), .Z(line1_late));
  IDDRX1F u_iddr1 (.D(line1_late), .SCLK(sclk), .RST(div_rst), .Q0(rx_pair[0]), .Q1(rx_pair[1]));

  // Send a pseudo-random pattern and record both bit streams, first bit first
  bit tx_bits [$], rx_bits [$], tx_pairs [$], rx_pairs [$];
  always @(posedge sclk) begin
    tx_word <= 4'($urandom);
    tx_pair <= 2'($urandom);
    if (!div_rst) begin
      tx_bits.push_back(tx_word[0]);
      tx_bits.push_back(tx_word[1]);
      tx_bits.push_back(tx_word[2]);
      tx_bits.push_back(tx_word[3]);
      tx_pairs.push_back(tx_pair[0]);
      tx_pairs.push_back(tx_pair[1]);
    end
  end

  always @(negedge sclk) begin
    if (!div_rst) begin
      rx_bits.push_back(rx_word[0]);
      rx_bits.push_back(rx_word[1]);
      rx_bits.push_back(rx_word[2]);
      rx_bits.push_back(rx_word[3]);
      rx_pairs.push_back(rx_pair[0]);
      rx_pairs.push_back(rx_pair[1]);
    end
  end

  // Find the lag of the received stream behind the sent one
  function automatic int find_offset(input bit single_rate);
    int sent_size, got_size, length;
    bit same;
    sent_size = single_rate ? tx_pairs.size() : tx_bits.size();
    got_size  = single_rate ? rx_pairs.size() : rx_bits.size();
    for (int lag = 0; lag < 24; lag++) begin
      same = 1;
      length = 0;
      for (int i = 40; i + lag < got_size && i < sent_size; i++) begin
        if (single_rate ? (tx_pairs[i] != rx_pairs[i + lag]) : (tx_bits[i] != rx_bits[i + lag]))
          same = 0;
        length++;
      end
      if (same && length > 100) return lag;
    end
    return -1;
  endfunction

  initial begin
    realtime t_rise, t_delay;
    $timeformat(-9, 3, " ns", 0);
    $display("ECP5 models");
    #100000;
    pll_rst = 0;
    wait (lock);
    $display("  PLL locked at %0t", $time);
    measure(0, 4000.0, "CLKOP 250 MHz");
    measure(1, 8000.0, "CLKOS 125 MHz");
    measure(2, 10000.0, "CLKOS2 100 MHz");
    measure(3, 10000.0, "CLKOS3 100 MHz");

    // Check the quadrature output
    @(posedge clk_os2); t_rise = $realtime;
    @(posedge clk_os3);
    check($realtime - t_rise > 2499.0 && $realtime - t_rise < 2501.0,
          $sformatf("CLKOS3 lags CLKOS2 by %0.1f ps, expected 2500", $realtime - t_rise));
    @(posedge osc);
    #1;
    check($realtime - op_rise < 2.0, "CLKOP is not aligned to CLKI");
    $display("  PLL frequencies and phase checked");

    // Check the divider and the edge clock stop
    #10000;
    div_rst = 0;
    measure(5, 8000.0, "CDIVX 125 MHz");
    eclk_stop = 1;
    #20000;
    begin
      int toggles;
      toggles = 0;
      fork
        begin repeat (20) begin @(eclk); toggles++; end end
        #20000;
      join_any
      disable fork;
      check(toggles == 0, $sformatf("ECLKO toggled %0d times while stopped", toggles));
    end
    eclk_stop = 0;
    #20000;
    measure(5, 8000.0, "CDIVX after restart");
    $display("  divider and edge clock stop checked");

    // Start the bit records after the edge clock stop, which drops bits in flight
    tx_bits.delete();
    rx_bits.delete();
    tx_pairs.delete();
    rx_pairs.delete();

    // Check the delay element
    @(posedge line); t_rise = $realtime;
    @(posedge line_late);
    t_delay = $realtime - t_rise;
    check(t_delay > 4999.0 && t_delay < 5001.0, $sformatf("DELAYG 200 taps gave %0.1f ps", t_delay));

    // Check that the gearboxes keep bit order
    repeat (200) @(posedge sclk);
    check(find_offset(0) >= 0, "x2 loop does not return the sent bits");
    check(find_offset(1) >= 0, "x1 loop does not return the sent bits");
    $display("  x2 loop offset %0d bits, x1 loop offset %0d bits",
             find_offset(0), find_offset(1));
    $display("  gearbox loops checked");

    if (errors == 0) $display("PASS ECP5 models");
    else             $display("FAIL ECP5 models: %0d errors", errors);
    $finish;
  end

endmodule
