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

  // Copy the domain reset for this lane
  // The copy keeps the port reset net at one load per lane. The capture cell
  // and the FIFO take the original, which also asserts with the clock stopped.
  logic lane_rst;

  (* keep *) always_ff @(posedge rx_sclk) lane_rst <= rx_rst;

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
    if (lane_rst) history <= '0;
    else          history <= {nibble, history[23:4]};
  end

  // Look for COM in the four windows that end on the newest bits
  // Every bit position ends exactly one window, so all ten offsets are
  // searched and a single COM sets the alignment. The search, the cut and the
  // symbol select each take a cycle. The bits are still in history, four
  // places further down per cycle.
  logic [3:0] com_hit;

  always_ff @(posedge rx_sclk) begin
    for (int j = 0; j < 4; j++)
      com_hit[j] <= (history[11 + j +: 10] == COM_NEGATIVE) || (history[11 + j +: 10] == COM_POSITIVE);
  end

  logic [1:0] com_at;

  always_comb begin
    com_at = 2'd0;
    for (int j = 3; j >= 0; j--) if (com_hit[j]) com_at = 2'(j);
  end

  // Cut symbols at the aligned offset
  // bits_held counts the unconsumed bits at the top of history[19:7], 4 to 13.
  logic [3:0] bits_held;
  logic       symbol_due, com_on_grid, realign;
  logic [1:0] due_at;
  logic       stray_com;
  logic [1:0] cut_at;
  logic       cut_valid, cut_first;

  assign symbol_due  = aligned && (bits_held >= 4'd10);
  assign due_at      = 2'(4'd13 - bits_held);
  assign com_on_grid = symbol_due && com_hit[due_at];
  assign realign     = |com_hit && !com_on_grid && (!aligned || stray_com);

  always_ff @(posedge rx_sclk) begin
    if (lane_rst) begin
      aligned   <= 1'b0;
      bits_held <= 4'd4;
      stray_com <= 1'b0;
      cut_valid <= 1'b0;
      cut_first <= 1'b0;
    end else begin
      cut_valid <= 1'b0;
      cut_first <= 1'b0;
      if (realign) begin
        // Take the COM itself and restart the count after it
        aligned   <= 1'b1;
        cut_valid <= 1'b1;
        cut_first <= 1'b1;
        bits_held <= 4'd7 - 4'(com_at);
        stray_com <= 1'b0;
      end else begin
        // Ignore one COM off the grid, since a bit error can make one
        if (|com_hit && !com_on_grid) stray_com <= 1'b1;
        else if (com_on_grid)         stray_com <= 1'b0;
        if (symbol_due) begin
          cut_valid <= 1'b1;
          bits_held <= bits_held - 4'd6;
        end else begin
          bits_held <= bits_held + 4'd4;
        end
      end
    end
    cut_at <= realign ? com_at : due_at;
  end

  // Select the symbol
  logic [9:0] raw;
  logic       raw_valid, raw_first;

  always_ff @(posedge rx_sclk) begin
    if (lane_rst) raw_valid <= 1'b0;
    else          raw_valid <= cut_valid;
    raw_first <= cut_first;
    raw       <= history[3 + cut_at +: 10];
  end

  // Classify the 6-bit block
  // The decode takes two cycles, the 6-bit classes first, so that each half
  // stays a few levels deep even where synthesis maps it among slower logic.
  // block holds x, then the classes in port order.
  logic [15:0] block_now, block;
  logic [3:0]  four;
  logic        classed_valid, classed_first, classed_com_positive;

  dec_8b10b_six u_six (
    .code(raw[5:0]), .x(block_now[4:0]), .from_negative(block_now[5]), .from_positive(block_now[6]),
    .heavy(block_now[7]), .light(block_now[8]), .k28_form(block_now[9]), .inverted(block_now[10]),
    .a7_negative(block_now[11]), .a7_positive(block_now[12]), .x7_control(block_now[13]),
    .sets_positive(block_now[14]), .sets_negative(block_now[15])
  );

  always_ff @(posedge rx_sclk) begin
    if (lane_rst) classed_valid <= 1'b0;
    else          classed_valid <= raw_valid;
    classed_first        <= raw_first;
    classed_com_positive <= (raw == COM_POSITIVE);
    block                <= block_now;
    four                 <= raw[9:6];
  end

  // Decode the rest under both starting disparities
  // The running disparity then only selects between two registered results,
  // which keeps it out of the table logic.
  logic [7:0] data;
  logic       k;
  logic       code_err_negative, disp_err_negative, rd_after_negative;
  logic       code_err_positive, disp_err_positive, rd_after_positive;

  dec_8b10b_four u_four_negative (
    .code(four), .rd_in(1'b0), .x(block[4:0]), .from_negative(block[5]), .from_positive(block[6]),
    .heavy(block[7]), .light(block[8]), .k28_form(block[9]), .inverted(block[10]),
    .a7_negative(block[11]), .a7_positive(block[12]), .x7_control(block[13]),
    .sets_positive(block[14]), .sets_negative(block[15]),
    .data(data), .k(k), .code_err(code_err_negative), .disp_err(disp_err_negative), .rd_out(rd_after_negative)
  );

  dec_8b10b_four u_four_positive (
    .code(four), .rd_in(1'b1), .x(block[4:0]), .from_negative(block[5]), .from_positive(block[6]),
    .heavy(block[7]), .light(block[8]), .k28_form(block[9]), .inverted(block[10]),
    .a7_negative(block[11]), .a7_positive(block[12]), .x7_control(block[13]),
    .sets_positive(block[14]), .sets_negative(block[15]),
    .data(), .k(), .code_err(code_err_positive), .disp_err(disp_err_positive), .rd_out(rd_after_positive)
  );

  logic       decoded_valid, decoded_first, decoded_com_positive;
  logic [8:0] decoded;
  logic       error_negative, error_positive, next_negative, next_positive;

  always_ff @(posedge rx_sclk) begin
    if (lane_rst) decoded_valid <= 1'b0;
    else          decoded_valid <= classed_valid;
    decoded_first        <= classed_first;
    decoded_com_positive <= classed_com_positive;
    decoded              <= {k, data};
    error_negative       <= code_err_negative | disp_err_negative;
    error_positive       <= code_err_positive | disp_err_positive;
    next_negative        <= rd_after_negative;
    next_positive        <= rd_after_positive;
  end

  // Follow the running disparity
  // The COM that sets the alignment also gives the starting disparity.
  logic       rd, rd_use, symbol_error;
  logic       wr_valid, wr_ready;
  logic [9:0] wr_data;
  logic [10:0] wr_level;
  logic [3:0] errors, errors_gray;
  logic       overflow_rx;

  assign rd_use       = decoded_first ? decoded_com_positive : rd;
  assign symbol_error = rd_use ? error_positive : error_negative;

  always_ff @(posedge rx_sclk) begin
    if (lane_rst) begin
      rd          <= 1'b0;
      wr_valid    <= 1'b0;
      errors      <= 4'd0;
      errors_gray <= 4'd0;
    end else begin
      wr_valid <= decoded_valid;
      if (decoded_valid) begin
        rd <= rd_use ? next_positive : next_negative;
        if (symbol_error) begin
          errors      <= errors + 4'd1;
          errors_gray <= (errors + 4'd1) ^ ((errors + 4'd1) >> 1);
        end
      end
    end
    if (decoded_valid) wr_data <= {symbol_error, decoded};
  end

  // Flag a symbol lost to a full buffer
  assign overflow_rx = wr_valid && !wr_ready && (wr_level == 11'd1024);

  // Elastic buffer, one EBR
  logic rd_valid;

  async_fifo #(.WIDTH(10), .DEPTH_LOG2(10), .WR_DECODE_STEPS(2)) u_elastic (
    .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_valid(wr_valid), .wr_ready(wr_ready),
    .wr_data(wr_data), .wr_level(wr_level), .wr_open(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_valid(rd_valid), .rd_ready(read),
    .rd_data(sym), .rd_level(level)
  );

  assign empty = !rd_valid;

  cdc_pulse u_overflow (
    .src_clk(rx_sclk), .src_rst(lane_rst), .src_pulse(overflow_rx),
    .dst_clk(core_clk), .dst_rst(core_rst), .dst_pulse(overflow)
  );

  // Bring the error count to the core as Gray code
  logic [3:0] errors_core_gray;

  cdc_level #(.W(4)) u_errors (.clk(core_clk), .d(errors_gray), .q(errors_core_gray));

  assign error_count = errors_core_gray ^ (errors_core_gray >> 1) ^ (errors_core_gray >> 2)
                       ^ (errors_core_gray >> 3);

endmodule
