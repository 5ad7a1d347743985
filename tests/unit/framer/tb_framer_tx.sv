// Transmit framer testbench
`timescale 1ps / 1ps
module tb_framer_tx;

  logic        core_clk = 1'b0;
  logic        tx_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        tx_rst = 1'b1;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [71:0] tx_beat = '0;
  logic [7:0]  txq_level;
  logic        tx_drain_hold = 1'b0;
  logic        tx_static;
  logic [10:0] skip_interval = 11'd1538;
  logic [7:0]  skp_level_4 = 8'd2;
  logic [7:0]  skp_level_3 = 8'd4;
  logic [7:0]  skp_level_2 = 8'd12;
  logic [7:0]  skp_level_1 = 8'd24;
  logic        ack_tap_valid, ack_tap_nak, ack_tap_crc_ok;
  logic [11:0] ack_tap_seq;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;
  logic        col_take = 1'b0;
  logic [71:0] col_sym;
  logic        tx_hold;

  framer_tx dut (
    .core_clk, .core_rst, .tx_clk, .tx_rst,
    .tx_valid, .tx_ready, .tx_beat, .txq_level,
    .tx_drain_hold, .tx_static, .skip_interval,
    .skp_level_4, .skp_level_3, .skp_level_2, .skp_level_1,
    .ack_tap_valid, .ack_tap_nak, .ack_tap_seq, .ack_tap_crc_ok,
    .ev_valid, .ev_code, .ev_seq, .ev_info,
    .col_take, .col_sym, .tx_hold
  );

  int core_half = 6250;
  int tx_half = 4000;
  always #(core_half) core_clk = ~core_clk;
  initial begin
    #(1700);
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  string in_path, out_path;
  int    fout;

  // Take two columns in every five transmit cycles
  int tx_cycle = 0;
  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    col_take <= !tx_rst && ((tx_cycle % 5) == 0 || (tx_cycle % 5) == 2);
    if (col_take) $fdisplay(fout, "C %0d %018h %0d", tx_cycle, col_sym, tx_hold);
  end

  // Record the core outputs and the reset rule
  int core_cycle = 0;
  int rst_seen = 0;
  int bad_ready = 0;
  logic [2:0] tx_rst_core;
  logic       static_seen = 1'b0;
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    static_seen <= tx_static;
    if (tx_static != static_seen) $fdisplay(fout, "Y %0d %0d", core_cycle, tx_static);
    tx_rst_core <= {tx_rst_core[1:0], tx_rst};
    if (ack_tap_valid) $fdisplay(fout, "A %0d %0d %03h %0d", core_cycle, ack_tap_nak, ack_tap_seq, ack_tap_crc_ok);
    if (ev_valid) $fdisplay(fout, "E %0d %02h %03h %08h", core_cycle, ev_code, ev_seq, ev_info);
    if (tx_valid && tx_ready) $fdisplay(fout, "W %0d %0d", core_cycle, txq_level);
    if (tx_rst_core == 3'b111 && !core_rst) begin
      rst_seen <= rst_seen + 1;
      if (tx_ready || !tx_static) bad_ready <= bad_ready + 1;
    end
  end

  // Command script
  initial begin
    int fin, code, value, count;
    string op;
    logic [71:0] word;
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("FAIL missing +in or +out");
      $finish;
    end
    if ($value$plusargs("tx_half=%d", value)) tx_half = value;
    fout = $fopen(out_path, "w");
    fin = $fopen(in_path, "r");
    #(100000);
    core_rst = 1'b0;
    tx_rst = 1'b0;
    // Drive just after each rising edge and look at ready half a cycle later, to stay
    // clear of the edge
    repeat (10) @(posedge core_clk);
    #1;
    while ($fscanf(fin, "%s", op) == 1) begin
      case (op)
        "B": begin
          code = $fscanf(fin, "%h", word);
          tx_beat = word;
          tx_valid = 1'b1;
          @(negedge core_clk);
          while (!tx_ready) @(negedge core_clk);
          @(posedge core_clk);
          #1;
          tx_valid = 1'b0;
        end
        "G": begin
          code = $fscanf(fin, "%d", value);
          repeat (value) @(posedge core_clk);
          #1;
        end
        "D": begin
          code = $fscanf(fin, "%d", value);
          tx_drain_hold = value[0];
          $fdisplay(fout, "D %0d %0d", core_cycle, value);
        end
        "T": begin
          code = $fscanf(fin, "%d", value);
          $fdisplay(fout, "T %0d %0d", core_cycle, tx_cycle);
          @(posedge tx_clk);
          #1;
          tx_rst = 1'b1;
          repeat (value) @(posedge tx_clk);
          #1;
          tx_rst = 1'b0;
          @(posedge core_clk);
          #1;
        end
        "K": begin
          code = $fscanf(fin, "%d", value);
          $fdisplay(fout, "K %0d %0d", core_cycle, tx_cycle);
          core_rst = 1'b1;
          repeat (value) @(posedge core_clk);
          #1;
          core_rst = 1'b0;
        end
        "Q": begin
          code = $fscanf(fin, "%d", value);
          count = 0;
          while (txq_level > value[7:0] && count < 200000) begin
            @(posedge core_clk);
            #1;
            count++;
          end
        end
        "I": begin
          code = $fscanf(fin, "%d", value);
          skip_interval = value[10:0];
          code = $fscanf(fin, "%d", value);
          skp_level_4 = value[7:0];
          code = $fscanf(fin, "%d", value);
          skp_level_3 = value[7:0];
          code = $fscanf(fin, "%d", value);
          skp_level_2 = value[7:0];
          code = $fscanf(fin, "%d", value);
          skp_level_1 = value[7:0];
        end
        default: begin
          $display("FAIL unknown command %s", op);
          $finish;
        end
      endcase
    end
    // Let the queue empty and a few skip intervals pass
    count = 0;
    while (txq_level != 0 && count < 400000) begin
      @(posedge core_clk);
      count++;
    end
    repeat (2000) @(posedge core_clk);
    $fdisplay(fout, "X %0d %0d", rst_seen, bad_ready);
    $fclose(fout);
    if (bad_ready != 0) $display("FAIL core side ready or not static during transmit reset (%0d cycles)", bad_ready);
    $display("PASS run done after %0d core cycles", core_cycle);
    $finish;
  end

endmodule
