// Rule range and qualifier
module rule_slot (
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [11:0] load_seq_low,
  input  logic [11:0] load_seq_high,
  input  logic [12:0] load_count,
  input  logic [7:0]  load_period,
  input  logic [11:0] load_limit,

  input  logic [11:0] seq,
  input  logic        lookup,
  input  logic        table_hit,
  input  logic        enable,
  output logic        fire
);

  localparam logic [11:0] UNLIMITED = 12'hFFF;

  logic [11:0] seq_low;
  logic [11:0] seq_high;
  logic        wrap;
  logic        in_range;
  logic        match;
  logic [12:0] count;
  logic        count_zero;
  logic [7:0]  period;
  logic [11:0] limit;
  logic        limit_open;

  // Hold range bounds
  always_ff @(posedge clk) begin
    if (load) begin
      seq_low  <= load_seq_low;
      seq_high <= load_seq_high;
      wrap     <= load_seq_low > load_seq_high;
    end
  end

  // Compare sequence number
  always_ff @(posedge clk) begin
    if (wrap)
      in_range <= (seq >= seq_low) || (seq <= seq_high);
    else
      in_range <= (seq >= seq_low) && (seq <= seq_high);
  end

  // Combine match terms
  always_ff @(posedge clk) begin
    if (rst)
      match <= 1'b0;
    else
      match <= lookup && table_hit && enable && in_range;
  end

  // Step qualifier counters
  always_ff @(posedge clk) begin
    if (rst) begin
      fire       <= 1'b0;
      count      <= '0;
      count_zero <= 1'b1;
      period     <= '0;
      limit      <= '0;
      limit_open <= 1'b0;
    end else if (load) begin
      fire       <= 1'b0;
      count      <= load_count;
      count_zero <= load_count == '0;
      period     <= load_period;
      limit      <= load_limit;
      limit_open <= load_limit != '0;
    end else begin
      fire <= match && count_zero && limit_open;
      if (match && !count_zero) begin
        count      <= count - 1'b1;
        count_zero <= count == 13'd1;
      end else if (match && limit_open) begin
        count      <= {5'd0, period};
        count_zero <= period == '0;
        if (limit != UNLIMITED) begin
          limit      <= limit - 1'b1;
          limit_open <= limit != 12'd1;
        end
      end
    end
  end

endmodule
