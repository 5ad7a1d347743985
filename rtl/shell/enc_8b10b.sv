// 8b/10b encoder
module enc_8b10b (
  input  logic [7:0] data,
  input  logic       k,
  input  logic       rd_in,
  output logic [9:0] code,
  output logic       rd_out
);

  // Sub-block tables are written abcdei and fghj, the order on the wire.
  // Bit 0 of code is a, the first bit sent.
  function automatic logic [5:0] six_negative(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;  5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;  5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;  5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;  5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;  5'd9:  return 6'b100101;
      5'd10: return 6'b010101;  5'd11: return 6'b110100;
      5'd12: return 6'b001101;  5'd13: return 6'b101100;
      5'd14: return 6'b011100;  5'd15: return 6'b010111;
      5'd16: return 6'b011011;  5'd17: return 6'b100011;
      5'd18: return 6'b010011;  5'd19: return 6'b110010;
      5'd20: return 6'b001011;  5'd21: return 6'b101010;
      5'd22: return 6'b011010;  5'd23: return 6'b111010;
      5'd24: return 6'b110011;  5'd25: return 6'b100110;
      5'd26: return 6'b010110;  5'd27: return 6'b110110;
      5'd28: return 6'b001110;  5'd29: return 6'b101110;
      5'd30: return 6'b011110;  default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] four_negative(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;  3'd1: return 4'b1001;
      3'd2: return 4'b0101;  3'd3: return 4'b1100;
      3'd4: return 4'b1101;  3'd5: return 4'b1010;
      3'd6: return 4'b0110;  default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [5:0] flip6(input logic [5:0] v);
    return {v[0], v[1], v[2], v[3], v[4], v[5]};
  endfunction

  function automatic logic [3:0] flip4(input logic [3:0] v);
    return {v[0], v[1], v[2], v[3]};
  endfunction

  function automatic logic [2:0] weight6(input logic [5:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]) + 3'(v[4]) + 3'(v[5]);
  endfunction

  function automatic logic [2:0] weight4(input logic [3:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
  endfunction

  logic [4:0] x;
  logic [2:0] y;
  logic       k28;
  logic [5:0] six_form, six;
  logic [3:0] four_form, four;
  logic       six_unbalanced, four_unbalanced, six_alternates, four_alternates, rd_mid, use_a7;

  assign x   = data[4:0];
  assign y   = data[7:5];
  assign k28 = k && (x == 5'd28);

  // Encode the 5b/6b sub-block
  // Only an unbalanced block flips the disparity, and that follows from the
  // symbol alone, so the disparity after each block is an XOR instead of a
  // weight count of the form actually sent.
  always_comb begin
    six_form = k28 ? 6'b001111 : six_negative(x);
    six_unbalanced = (weight6(six_form) != 3'd3);
    six_alternates = six_unbalanced || (six_form == 6'b111000);
    six = (rd_in && six_alternates) ? ~six_form : six_form;
    rd_mid = rd_in ^ six_unbalanced;
  end

  // Encode the 3b/4b sub-block
  // Control codes invert the balanced forms under negative disparity, and
  // x.7 switches to A7 where the primary form would make a run of five. The
  // 6-bit blocks that can need A7 are balanced, so the incoming disparity
  // decides it.
  always_comb begin
    use_a7 = k || (!rd_in && (x == 5'd17 || x == 5'd18 || x == 5'd20))
                || ( rd_in && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    if (y == 3'd7)
      four_form = use_a7 ? 4'b0111 : 4'b1110;
    else if (k && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6))
      four_form = ~four_negative(y);
    else
      four_form = four_negative(y);
    four_unbalanced = (weight4(four_form) != 3'd2);
    four_alternates = four_unbalanced || (four_form == 4'b1100)
                      || (k && (y == 3'd1 || y == 3'd2 || y == 3'd5 || y == 3'd6));
    four = (rd_mid && four_alternates) ? ~four_form : four_form;
    rd_out = rd_mid ^ four_unbalanced;
  end

  assign code = {flip4(four), flip6(six)};

endmodule
