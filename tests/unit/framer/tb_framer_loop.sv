// Receive to transmit framer loop testbench
`timescale 1ps / 1ps
module tb_framer_loop;

  localparam int CORE_HALF = 6250;
  localparam int TX_HALF   = 4000;
  localparam int DEPTH     = 1024;
  int            symbol = 20000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [79:0] lane_sym;
  logic [7:0]  lane_empty;
  logic [7:0]  lane_read;
  logic [7:0]  lane_aligned = 8'hFF;
  logic        lane_overflow = 1'b0;
  logic        rx_flush = 1'b0;
  logic        link_up = 1'b1;
  logic        deskewed;
  logic        rx_valid;
  logic        rx_ready;
  logic [71:0] rx_beat;
  logic        ev_valid;
  logic [7:0]  ev_code;
  logic [11:0] ev_seq;
  logic [31:0] ev_info;

  framer_rx dut (
    .core_clk(clk), .core_rst(rst),
    .lane_sym, .lane_empty, .lane_read, .lane_aligned, .lane_overflow, .rx_flush,
    .link_up, .deskewed,
    .rx_valid, .rx_ready, .rx_beat,
    .ev_valid, .ev_code, .ev_seq, .ev_info
  );

  always #(CORE_HALF) clk = ~clk;

  // Transmit side
  logic        tx_clk = 1'b0;
  logic        tx_rst = 1'b1;
  logic [7:0]  txq_level;
  logic        tx_static;
  logic        ack_tap_valid, ack_tap_nak, ack_tap_crc_ok;
  logic [11:0] ack_tap_seq;
  logic        tx_ev_valid;
  logic [7:0]  tx_ev_code;
  logic [11:0] tx_ev_seq;
  logic [31:0] tx_ev_info;
  logic        col_take = 1'b0;
  logic [71:0] col_sym;
  logic        tx_hold;

  framer_tx u_tx (
    .core_clk(clk), .core_rst(rst), .tx_clk, .tx_rst,
    .tx_valid(rx_valid), .tx_ready(rx_ready), .tx_beat(rx_beat), .txq_level,
    .tx_drain_hold(1'b0), .tx_static, .skip_interval(11'd1538),
    .skp_level_4(8'd2), .skp_level_3(8'd4), .skp_level_2(8'd12), .skp_level_1(8'd24),
    .ack_tap_valid, .ack_tap_nak, .ack_tap_seq, .ack_tap_crc_ok,
    .ev_valid(tx_ev_valid), .ev_code(tx_ev_code), .ev_seq(tx_ev_seq), .ev_info(tx_ev_info),
    .col_take, .col_sym, .tx_hold
  );

  initial begin
    #(1700);
    forever #(TX_HALF) tx_clk = ~tx_clk;
  end

  int tx_cycle = 0;
  int max_level = 0;
  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    col_take <= !tx_rst && ((tx_cycle % 5) == 0 || (tx_cycle % 5) == 2);
    if (col_take) $fdisplay(fout, "C %0t %018h %0d", $time, col_sym, tx_hold);
  end

  // Stimulus: the column stream, lane skew, link schedule
  logic [79:0] columns [$];
  int          skew [8];
  int          link_at [$];
  int          ready_pct = 100;
  int          overflow_at = -1;
  int          flush_at = -1;
  string       cols_path, out_path, links_path;
  int          fout;

  // Elastic buffers, one queue per lane
  logic [9:0]  lane_q [8][$];
  logic        overflowed = 1'b0;

  function automatic void present();
    for (int i = 0; i < 8; i++) begin
      lane_empty[i] = (lane_q[i].size() == 0);
      lane_sym[10*i +: 10] = lane_empty[i] ? 10'h3FF : lane_q[i][0];
    end
  endfunction

  initial begin
    logic [79:0] word;
    int fin, value, code;
    string tag;
    if (!$value$plusargs("cols=%s", cols_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("FAIL missing +cols or +out");
      $finish;
    end
    void'($value$plusargs("ready=%d", ready_pct));
    void'($value$plusargs("overflow=%d", overflow_at));
    void'($value$plusargs("flush=%d", flush_at));
    void'($value$plusargs("symbol=%d", symbol));
    fin = $fopen(cols_path, "r");
    for (int i = 0; i < 8; i++) begin
      code = $fscanf(fin, "%d", value);
      skew[i] = value;
    end
    while ($fscanf(fin, "%h", word) == 1) columns.push_back(word);
    $fclose(fin);
    if ($value$plusargs("links=%s", links_path)) begin
      fin = $fopen(links_path, "r");
      while ($fscanf(fin, "%d", value) == 1) link_at.push_back(value);
      $fclose(fin);
    end
    fout = $fopen(out_path, "w");
    present();
  end

  // Lane symbols arrive every symbol time, each lane late by its skew
  initial begin
    int tick;
    #(3000);
    tick = 0;
    forever begin
      #(symbol);
      for (int i = 0; i < 8; i++) begin
        int index;
        index = tick - skew[i];
        if (index >= 0 && index < columns.size()) begin
          if (lane_q[i].size() < DEPTH) lane_q[i].push_back(columns[index][10*i +: 10]);
          else overflowed = 1'b1;
          if (i == 0 && columns[index][9:0] == 10'h1FB) $fdisplay(fout, "S %0t %0d", $time, index);
          if (i == 0 && columns[index][9:0] == 10'h15C) $fdisplay(fout, "P %0t %0d", $time, index);
        end
      end
      present();
      tick++;
    end
  end

  // Pop on lane_read, follow the link schedule by deskewed column count
  int cycle = 0;
  int col_count = 0;
  int link_index = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int i = 0; i < 8; i++)
        if (lane_read[i]) void'(lane_q[i].pop_front());
      if (lane_read != 8'h00) $fdisplay(fout, "R %0d %0d %02h", cycle, col_count, lane_read);
      if (lane_read == 8'hFF && deskewed) begin
        if (link_index < link_at.size() && link_at[link_index] == col_count) begin
          link_up <= ~link_up;
          link_index <= link_index + 1;
        end
        col_count <= col_count + 1;
      end
      if (rx_valid && rx_ready) $fdisplay(fout, "B %0d %018h", cycle, rx_beat);
      if (ack_tap_valid) $fdisplay(fout, "A %0d %0d %03h %0d", cycle, ack_tap_nak, ack_tap_seq, ack_tap_crc_ok);
      if (tx_ev_valid) $fdisplay(fout, "F %0d %02h %03h %08h", cycle, tx_ev_code, tx_ev_seq, tx_ev_info);
      if (32'(txq_level) > max_level) max_level <= 32'(txq_level);
      if (ev_valid) $fdisplay(fout, "E %0d %02h %03h %08h", cycle, ev_code, ev_seq, ev_info);
      lane_overflow <= (cycle == overflow_at);
      rx_flush <= (cycle >= flush_at && cycle < flush_at + 4 && flush_at >= 0);
    end
    for (int i = 0; i < 8; i++) begin
      lane_empty[i] <= (lane_q[i].size() == 0);
      lane_sym[10*i +: 10] <= (lane_q[i].size() == 0) ? 10'h3FF : lane_q[i][0];
    end
  end

  initial begin
    int idle;
    #(CORE_HALF * 20);
    @(posedge clk);
    rst <= 1'b0;
    tx_rst <= 1'b0;
    idle = 0;
    // Run until every column has been read and the output is drained
    while (idle < 400) begin
      @(posedge clk);
      if (lane_empty == 8'hFF && !rx_valid && txq_level == 0 && cycle > 100) idle++;
      else idle = 0;
      if (cycle > 4000000) begin
        $display("FAIL time-out");
        break;
      end
    end
    if (overflowed) $display("FAIL elastic buffer model overflowed");
    $fdisplay(fout, "D %0d %0d", col_count, max_level);
    $fclose(fout);
    $display("PASS run done after %0d cycles, %0d columns", cycle, col_count);
    $finish;
  end

endmodule
