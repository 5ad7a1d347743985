// Rule range and qualifier
module rule_slot (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [1:0]  load_phase,
  input  logic [13:0] load_value,
  input  logic        load_unlimited,
  input  logic [11:0] load_seq_low,
  input  logic [11:0] load_seq_span,

  input  logic [11:0] seq,
  input  logic        lookup,
  input  logic        table_hit,
  input  logic        enable,
  output logic        fire
);

  logic [11:0] seq_low;
  logic [11:0] seq_span;
  logic [11:0] seq_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] seq_margin;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_range;
  logic        match;
  logic [13:0] staging;
  logic [13:0] count;
  logic [12:0] limit;
  logic        unlimited;
  logic        fire_now;

  // Hold range as start and span
  always_ff @(posedge clk) begin
    if (load && load_phase == 2'd0) begin
      seq_low  <= load_seq_low;
      seq_span <= load_seq_span;
    end
  end

  // Compare offset modulo 4096, so a wrapping range needs no special case.
  // The borrow of one subtraction keeps the compare on the carry chain.
  assign seq_offset = seq - seq_low;
  assign seq_margin = {1'b0, seq_span} - {1'b0, seq_offset};

  always_ff @(posedge clk)
    in_range <= !seq_margin[12];

  // Combine match terms
  always_ff @(posedge clk) begin
    if (rst)
      match <= 1'b0;
    else
      match <= lookup && table_hit && enable && in_range;
  end

  // Counters hold value minus one and fire on the sign bit, so no zero detect is needed.
  // Loading takes three phases through the staging register (limit, then count, then
  // the reload value it keeps), so neither counter needs a separate load multiplexer.
  assign fire_now = match && count[13] && (unlimited || !limit[12]);

  always_ff @(posedge clk) begin
    if (load)
      staging <= load_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fire      <= 1'b0;
      count     <= '0;
      limit     <= {1'b1, 12'd0};
      unlimited <= 1'b0;
    end else begin
      fire <= fire_now;

      if (load && load_phase == 2'd0)
        unlimited <= load_unlimited;

      if (load && load_phase == 2'd1)
        limit <= staging[12:0];
      else if (fire_now && !unlimited)
        limit <= limit - 1'b1;

      if ((load && load_phase == 2'd2) || fire_now)
        count <= staging;
      else if (match && !count[13])
        count <= count - 1'b1;
    end
  end

endmodule
