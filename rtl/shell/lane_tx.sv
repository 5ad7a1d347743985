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
  // tables; this one keeps them inside the lane, off the framer's column
  // decision.
  logic [8:0] symbol;
  logic       symbol_valid;

  always_ff @(posedge tx_sclk) begin
    symbol_valid <= take;
    symbol       <= sym;
  end

  // Encode with running disparity
  logic [9:0] code, code_r;
  logic       rd, rd_next, code_valid;

  enc_8b10b u_enc (.data(symbol[7:0]), .k(symbol[8]), .rd_in(rd), .code(code), .rd_out(rd_next));

  always_ff @(posedge tx_sclk) begin
    if (lane_rst) begin
      rd         <= 1'b0;
      code_valid <= 1'b0;
    end else begin
      code_valid <= symbol_valid;
      if (symbol_valid) rd <= rd_next;
    end
    if (symbol_valid) code_r <= code;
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
