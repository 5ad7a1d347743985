// 8b/10b decoder, 4-bit block and checks
module dec_8b10b_four (
  input  logic [3:0] code,
  input  logic       rd_in,
  input  logic [4:0] x,
  input  logic       from_negative,
  input  logic       from_positive,
  input  logic       heavy,
  input  logic       light,
  input  logic       k28_form,
  input  logic       inverted,
  input  logic       a7_negative,
  input  logic       a7_positive,
  input  logic       x7_control,
  input  logic       sets_positive,
  input  logic       sets_negative,
  output logic [7:0] data,
  output logic       k,
  output logic       code_err,
  output logic       disp_err,
  output logic       rd_out
);

  // Put the sub-block in wire order, fghj
  logic [3:0] four, four_seen;
  logic [2:0] y;

  assign four = {code[0], code[1], code[2], code[3]};

  // Guess the 3-bit value and the control flag
  // K28 under positive disparity sends inverted balanced forms, so invert
  // the sub-block back before the lookup.
  assign four_seen = inverted ? ~four : four;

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

  assign k    = k28_form || (x7_control && (four == 4'b1000 || four == 4'b0111));
  assign data = {y, x};

  // Check the code against each starting disparity
  // The 4-bit form must suit the disparity after the 6-bit block. A7 is also
  // allowed for the controls K28.7 and K23/27/29/30.7. Comparing forms this
  // way keeps the check a few levels deep, where encoding the guess again
  // would stack both tables.
  function automatic logic [2:0] weight(input logic [3:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
  endfunction

  logic [2:0] four_weight;
  logic       four_negative, four_positive, valid_negative, valid_positive;

  assign four_weight = weight(four);

  // Accept the 4-bit form after a negative and after a positive 6-bit block
  assign four_negative = (four_weight == 3'd2 && four != 4'b0011) || four == 4'b1011 || four == 4'b1101
                         || (four == 4'b1110 && !k28_form && !a7_negative)
                         || (four == 4'b0111 && (k28_form || a7_negative || x7_control));
  assign four_positive = (four_weight == 3'd2 && four != 4'b1100) || four == 4'b0100 || four == 4'b0010
                         || (four == 4'b0001 && !k28_form && !a7_positive)
                         || (four == 4'b1000 && (k28_form || a7_positive || x7_control));

  // An unbalanced 6-bit block flips the disparity, a balanced one keeps it
  assign valid_negative = from_negative && (heavy ? four_positive : four_negative);
  assign valid_positive = from_positive && (light ? four_negative : four_positive);

  assign code_err = !valid_negative && !valid_positive;
  assign disp_err = rd_in ? (!valid_positive && valid_negative) : (!valid_negative && valid_positive);

  // Follow the disparity of what was received, valid or not
  // For a valid code this is also the encoder's disparity, and a code that is
  // valid only under the other disparity has an unbalanced block, so the
  // received weights alone give the next disparity in every case.
  logic rd_mid;

  always_comb begin
    if (sets_positive)      rd_mid = 1'b1;
    else if (sets_negative) rd_mid = 1'b0;
    else                    rd_mid = rd_in;

    if (four_weight > 3'd2 || four == 4'b0011)      rd_out = 1'b1;
    else if (four_weight < 3'd2 || four == 4'b1100) rd_out = 1'b0;
    else                                            rd_out = rd_mid;
  end

endmodule
