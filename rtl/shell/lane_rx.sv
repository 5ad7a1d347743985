// Lane receiver
module lane_rx #(
  parameter        DEL_MODE  = "ECLK_CENTERED",
  parameter int    DEL_VALUE = 0
) (
  input  logic        rx_eclk,
  input  logic        rx_sclk,
  input  logic        rx_rst,
  input  logic        pad,
  output logic        aligned,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic [9:0]  sym,
  output logic        empty,
  input  logic        read,
  output logic [10:0] level,
  output logic        overflow,
  output logic [3:0]  error_count
);

  // K28.5 in both disparities, bit 0 sent first
  localparam logic [9:0] COM_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COM_POSITIVE = 10'b1010000011;

  // Capture four bits per system clock
  logic       pad_late;
  logic [3:0] nibble;

  DELAYG #(.DEL_MODE(DEL_MODE), .DEL_VALUE(DEL_VALUE)) u_delay (.A(pad), .Z(pad_late));

  IDDRX2F u_iddr (
    .D(pad_late), .SCLK(rx_sclk), .ECLK(rx_eclk), .RST(rx_rst), .ALIGNWD(1'b0),
    .Q3(nibble[3]), .Q2(nibble[2]), .Q1(nibble[1]), .Q0(nibble[0])
  );

  // Keep the last 24 bits, oldest in bit 0
  logic [23:0] history;

  always_ff @(posedge rx_sclk) begin
    if (rx_rst) history <= '0;
    else        history <= {nibble, history[23:4]};
  end

  // Look for COM in the four windows that end on the newest bits
  // Every bit position ends exactly one window, so all ten offsets are
  // searched and a single COM sets the alignment.
  logic [9:0] window [4];
  logic [3:0] com_hit;
  logic [1:0] com_at;

  always_comb begin
    com_at = 2'd0;
    for (int j = 0; j < 4; j++) begin
      window[j]  = history[11 + j +: 10];
      com_hit[j] = (window[j] == COM_NEGATIVE) || (window[j] == COM_POSITIVE);
    end
    for (int j = 3; j >= 0; j--) if (com_hit[j]) com_at = 2'(j);
  end

  // Cut symbols at the aligned offset
  // bits_held counts the unconsumed bits at the top of history, 4 to 13.
  logic [3:0] bits_held;
  logic       symbol_due, com_on_grid, realign;
  logic [1:0] due_at;
  logic       stray_com;
  logic [9:0] raw;
  logic       raw_valid, raw_first;

  assign symbol_due  = aligned && (bits_held >= 4'd10);
  assign due_at      = 2'(4'd13 - bits_held);
  assign com_on_grid = symbol_due && com_hit[due_at];
  assign realign     = |com_hit && !com_on_grid && (!aligned || stray_com);

  always_ff @(posedge rx_sclk) begin
    if (rx_rst) begin
      aligned   <= 1'b0;
      bits_held <= 4'd4;
      stray_com <= 1'b0;
      raw_valid <= 1'b0;
      raw_first <= 1'b0;
    end else begin
      raw_valid <= 1'b0;
      raw_first <= 1'b0;
      if (realign) begin
        // Take the COM itself and restart the count after it
        aligned   <= 1'b1;
        raw       <= window[com_at];
        raw_valid <= 1'b1;
        raw_first <= 1'b1;
        bits_held <= 4'd7 - 4'(com_at);
        stray_com <= 1'b0;
      end else begin
        // Ignore one COM off the grid, since a bit error can make one
        if (|com_hit && !com_on_grid) stray_com <= 1'b1;
        else if (com_on_grid)         stray_com <= 1'b0;
        if (symbol_due) begin
          raw       <= window[due_at];
          raw_valid <= 1'b1;
          bits_held <= bits_held - 4'd6;
        end else begin
          bits_held <= bits_held + 4'd4;
        end
      end
    end
  end

  // Decode with running disparity
  // The COM that sets the alignment also gives the starting disparity.
  logic       rd, rd_use, rd_next;
  logic [7:0] data;
  logic       k, code_err, disp_err;

  assign rd_use = raw_first ? (raw == COM_POSITIVE) : rd;

  dec_8b10b u_dec (
    .code(raw), .rd_in(rd_use), .data(data), .k(k),
    .code_err(code_err), .disp_err(disp_err), .rd_out(rd_next)
  );

  logic       wr_valid, wr_ready;
  logic [9:0] wr_data;
  logic [10:0] wr_level;
  logic [3:0] errors, errors_gray;
  logic       overflow_rx;

  always_ff @(posedge rx_sclk) begin
    if (rx_rst) begin
      rd          <= 1'b0;
      wr_valid    <= 1'b0;
      errors      <= 4'd0;
      errors_gray <= 4'd0;
    end else begin
      wr_valid <= raw_valid;
      if (raw_valid) begin
        rd      <= rd_next;
        wr_data <= {code_err | disp_err, k, data};
        if (code_err || disp_err) begin
          errors      <= errors + 4'd1;
          errors_gray <= (errors + 4'd1) ^ ((errors + 4'd1) >> 1);
        end
      end
    end
  end

  // Flag a symbol lost to a full buffer
  assign overflow_rx = wr_valid && !wr_ready && (wr_level == 11'd1024);

  // Elastic buffer, one EBR
  logic rd_valid;

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(10)) u_elastic (
    .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_level(wr_level),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rd_valid), .rd_ready(read),
    .rd_data(sym), .rd_level(level)
  );

  assign empty = !rd_valid;

  cdc_pulse u_overflow (
    .src_clk(rx_sclk), .src_rst(rx_rst), .src_pulse(overflow_rx),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(overflow)
  );

  // Bring the error count to the core as Gray code
  logic [3:0] errors_core_gray;

  cdc_level #(.W(4)) u_errors (.clk(core_clk), .d(errors_gray), .q(errors_core_gray));

  assign error_count = errors_core_gray ^ (errors_core_gray >> 1) ^ (errors_core_gray >> 2)
                       ^ (errors_core_gray >> 3);

endmodule
