// Lane transmitter
module lane_tx (
  input  logic       tx_eclk,
  input  logic       tx_sclk,
  input  logic       tx_rst,
  input  logic       take,
  input  logic [8:0] sym,
  input  logic       hold,
  output logic       pad
);

  // Copy the domain reset for this lane
  // The copy keeps the port reset net at one load per lane. The symbol stage
  // needs no reset, since take is low while the domain is in reset.
  logic lane_rst;

  (* keep *) always_ff @(posedge tx_sclk) lane_rst <= tx_rst;

  // Register each symbol taken
  // Synthesis folds the register in front of the encoder tables into the
  // tables. This one keeps them inside the lane, off the framer's column
  // decision.
  logic [8:0] symbol;
  logic       symbol_valid;

  always_ff @(posedge tx_sclk) begin
    symbol_valid <= take;
    symbol       <= sym;
  end

  // Encode under both disparities, then select
  // A symbol flips the disparity or keeps it whatever the disparity was, so the
  // negative encoder's output disparity is that flip. The tables get a cycle of
  // their own and only the select follows the running disparity.
  logic [9:0] code_negative, code_positive, code_r;
  logic       flips;
  logic [9:0] encoded_negative, encoded_positive;
  logic       encoded_flips, encoded_valid;
  logic       rd, code_valid;

  enc_8b10b u_enc_negative (
    .data(symbol[7:0]), .k(symbol[8]), .rd_in(1'b0), .code(code_negative), .rd_out(flips)
  );

  enc_8b10b u_enc_positive (
    .data(symbol[7:0]), .k(symbol[8]), .rd_in(1'b1), .code(code_positive), .rd_out()
  );

  always_ff @(posedge tx_sclk) begin
    encoded_valid    <= symbol_valid;
    encoded_negative <= code_negative;
    encoded_positive <= code_positive;
    encoded_flips    <= flips;
  end

  always_ff @(posedge tx_sclk) begin
    if (lane_rst) begin
      rd         <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      code_valid <= encoded_valid;
      if (encoded_valid) rd <= rd ^ encoded_flips;
    end
    if (encoded_valid) code_r <= rd ? encoded_positive : encoded_negative;
  end

  // Cut the bit stream into four bits per system clock
  // Symbols must arrive two cycles apart, then three, from the first one
  // after reset, so that the store always has four bits to send and never
  // holds more than twelve.
  logic [15:0] store, merged;
  logic [3:0]  held;
  logic [3:0]  nibble;
  logic        started;

  always_comb begin
    merged = store;
    if (code_valid) merged = store | (16'(code_r) << held);
  end

  always_ff @(posedge tx_sclk) begin
    if (lane_rst) begin
      store   <= '0;
      held    <= 4'd0;
      nibble  <= 4'd0;
      started <= 1'b0;
    end else begin
      nibble <= hold ? 4'd0 : merged[3:0];
      if (started || code_valid) begin
        started <= 1'b1;
        store   <= merged >> 4;
        held    <= held + (code_valid ? 4'd10 : 4'd0) - 4'd4;
      end
    end
  end

  // Serialize, bit 0 first
  ODDRX2F u_oddr (
    .SCLK(tx_sclk), .ECLK(tx_eclk), .RST(tx_rst),
    .D3(nibble[3]), .D2(nibble[2]), .D1(nibble[1]), .D0(nibble[0]), .Q(pad)
  );

endmodule
