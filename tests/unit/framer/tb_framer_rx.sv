// Receive framer testbench
`timescale 1ps / 1ps
module tb_framer_rx;

  localparam int CORE_HALF = 6250;
  localparam int SYMBOL    = 20000;
  localparam int DEPTH     = 1024;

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
  logic        rx_ready = 1'b1;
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

  // Stimulus: the column stream, lane skew, link schedule
  logic [79:0] columns [$];
  int          skew [8];
  int          link_at [$];
  int          ready_pct = 100;
  int          overflow_at = -1;
  int          flush_at = -1;
  int          slip_at = -1;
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
    void'($value$plusargs("slip=%d", slip_at));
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
      #(SYMBOL);
      for (int i = 0; i < 8; i++) begin
        int index;
        index = tick - skew[i];
        if (index >= 0 && index < columns.size() && !(i == 3 && index == slip_at)) begin
          if (lane_q[i].size() < DEPTH) lane_q[i].push_back(columns[index][10*i +: 10]);
          else overflowed = 1'b1;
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
      if (ev_valid) $fdisplay(fout, "E %0d %02h %03h %08h", cycle, ev_code, ev_seq, ev_info);
      rx_ready <= ($urandom_range(99) < ready_pct);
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
    idle = 0;
    // Run until every column has been read and the output is drained
    while (idle < 400) begin
      @(posedge clk);
      if (lane_empty == 8'hFF && !rx_valid && cycle > 100) idle++;
      else idle = 0;
      if (cycle > 4000000) begin
        $display("FAIL time-out");
        break;
      end
    end
    if (overflowed) $display("FAIL elastic buffer model overflowed");
    $fdisplay(fout, "D %0d", col_count);
    $fclose(fout);
    $display("PASS run done after %0d cycles, %0d columns", cycle, col_count);
    $finish;
  end

endmodule
