// Block RAM model against inferred memories
`timescale 1ps/1ps
module memory_check_tb;

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic         write_enable = 1'b0;
  logic [11:0]  write_address = '0;
  logic [11:0]  read_address = '0;
  logic [127:0] write_data = '0;
  logic [255:0] rtl_data, netlist_data;

  memory_check rtl (
    .write_clk, .read_clk, .write_enable, .write_address, .write_data, .read_address,
    .read_data(rtl_data));
  memory_check_netlist netlist (
    .write_clk, .read_clk, .write_enable, .write_address, .write_data, .read_address,
    .read_data(netlist_data));

  always #5000 write_clk = ~write_clk;
  always #6250 read_clk = ~read_clk;

  // Fill every word, then write and read at random
  localparam int RANDOM_CYCLES = 20000;
  logic checking = 1'b0;

  initial begin
    @(negedge write_clk);
    for (int address = 0; address < 4096; address++) begin
      write_enable  = 1'b1;
      write_address = 12'(address);
      write_data    = {$urandom, $urandom, $urandom, $urandom};
      @(negedge write_clk);
    end
    $display("memory_check: all words written");
    checking = 1'b1;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      write_enable  = ($urandom % 4) != 0;
      write_address = 12'($urandom);
      write_data    = {$urandom, $urandom, $urandom, $urandom};
      @(negedge write_clk);
    end
    finish_check();
  end

  always @(negedge read_clk) read_address = 12'($urandom);

  // Compare at both falling edges, away from every output change
  int compared = 0;
  int mismatches = 0;

  task automatic compare();
    if (!checking) return;
    compared++;
    if (rtl_data !== netlist_data) begin
      mismatches++;
      if (mismatches <= 10)
        $display("memory_check: mismatch at %0t ps, RTL %h netlist %h", $time, rtl_data, netlist_data);
    end
  endtask

  always @(negedge write_clk) compare();
  always @(negedge read_clk) compare();

  task automatic finish_check();
    if (mismatches == 0 && compared > 0) begin
      $display("PASS block RAM model matches the inferred memories at %0d samples", compared);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL block RAM model differs at %0d of %0d samples", mismatches, compared);
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

endmodule
