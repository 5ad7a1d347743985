// 8b/10b decoder
module dec_8b10b (
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       disp_err,
  output logic       rd_out
);

  logic [5:0] six;
  logic [3:0] four, four_seen;
  logic [4:0] x;
  logic [2:0] y;
  logic       k28;

  // Put the sub-blocks in wire order, abcdei and fghj
  assign six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // Guess the 5-bit value from either form of the 6-bit sub-block
  always_comb begin
    case (six)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110, 6'b001111, 6'b110000: x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      default:              x = 5'd31;
    endcase
  end

  // Name the 6-bit forms that decide the 4-bit form, straight from the
  // sub-block rather than through the x table: x = 17, 18, 20 take A7 after
  // negative disparity, x = 11, 13, 14 after positive, and x = 23, 27, 29, 30
  // carry the K.7 controls
  logic a7_negative, a7_positive, x7_control;

  assign a7_negative = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
  assign a7_positive = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);
  assign x7_control  = (six == 6'b111010) || (six == 6'b000101) || (six == 6'b110110) ||
                       (six == 6'b001001) || (six == 6'b101110) || (six == 6'b010001) ||
                       (six == 6'b011110) || (six == 6'b100001);

  // Guess the 3-bit value and the control flag
  // K28 under positive disparity sends inverted balanced forms, so invert
  // the sub-block back before the lookup.
  assign k28       = (six == 6'b001111) || (six == 6'b110000);
  assign four_seen = (six == 6'b110000) ? ~four : four;

  always_comb begin
    case (four_seen)
      4'b1011, 4'b0100: y = 3'd0;
      4'b1001:          y = 3'd1;
      4'b0101:          y = 3'd2;
      4'b1100, 4'b0011: y = 3'd3;
      4'b1101, 4'b0010: y = 3'd4;
      4'b1010:          y = 3'd5;
      4'b0110:          y = 3'd6;
      default:          y = 3'd7;
    endcase
  end

  assign k = k28 || (x7_control && (four == 4'b1000 || four == 4'b0111));
  assign data = {y, x};

  // Check the code against each starting disparity
  // Every balanced 6-bit form is a code, and every form of weight four (two)
  // but 111100 (000011) starts from negative (positive) disparity. The 4-bit
  // form must suit the disparity after the 6-bit block, and an x.7 form must
  // be A7 after x = 17, 18, 20 (negative) or x = 11, 13, 14 (positive). A7 is
  // also allowed for the control codes K28.7 and K23/27/29/30.7. Comparing
  // forms this way keeps the check a few levels deep, where encoding the guess
  // again would stack both tables.
  function automatic logic [2:0] weight(input logic [5:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]) + 3'(v[4]) + 3'(v[5]);
  endfunction

  logic [2:0] six_weight, four_weight;
  logic       six_negative, six_positive, k28_six;
  logic       four_negative, four_positive, valid_negative, valid_positive;

  assign six_weight  = weight(six);
  assign four_weight = weight({2'b00, four});

  assign six_negative = (six_weight == 3'd3 && six != 6'b000111) || (six_weight == 3'd4 && six != 6'b111100);
  assign six_positive = (six_weight == 3'd3 && six != 6'b111000) || (six_weight == 3'd2 && six != 6'b000011);
  assign k28_six      = (six == 6'b001111) || (six == 6'b110000);

  // Accept the 4-bit form after a negative and after a positive 6-bit block
  assign four_negative = (four_weight == 3'd2 && four != 4'b0011) || four == 4'b1011 || four == 4'b1101
                         || (four == 4'b1110 && !k28_six && !a7_negative)
                         || (four == 4'b0111 && (k28_six || a7_negative || x7_control));
  assign four_positive = (four_weight == 3'd2 && four != 4'b1100) || four == 4'b0100 || four == 4'b0010
                         || (four == 4'b0001 && !k28_six && !a7_positive)
                         || (four == 4'b1000 && (k28_six || a7_positive || x7_control));

  // An unbalanced 6-bit block flips the disparity, a balanced one keeps it
  assign valid_negative = six_negative && ((six_weight == 3'd4) ? four_positive : four_negative);
  assign valid_positive = six_positive && ((six_weight == 3'd2) ? four_negative : four_positive);

  assign code_err = !valid_negative && !valid_positive;
  assign disp_err = rd_in ? (!valid_positive && valid_negative) : (!valid_negative && valid_positive);

  // Follow the disparity of what was received, valid or not
  // For a valid code this is also the encoder's disparity, and a code that is
  // valid only under the other disparity has an unbalanced block, so the
  // received weights alone give the next disparity in every case.
  logic rd_mid, rd_received;

  always_comb begin
    if (six_weight > 3'd3 || six == 6'b000111)      rd_mid = 1'b1;
    else if (six_weight < 3'd3 || six == 6'b111000) rd_mid = 1'b0;
    else                                            rd_mid = rd_in;

    if (four_weight > 3'd2 || four == 4'b0011)      rd_received = 1'b1;
    else if (four_weight < 3'd2 || four == 4'b1100) rd_received = 1'b0;
    else                                            rd_received = rd_mid;
  end

  assign rd_out = rd_received;

endmodule
