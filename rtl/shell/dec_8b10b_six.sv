// 8b/10b decoder, 6-bit block
module dec_8b10b_six (
  input  logic [5:0] code,
  output logic [4:0] x,
  output logic       from_negative,
  output logic       from_positive,
  output logic       heavy,
  output logic       light,
  output logic       k28_form,
  output logic       inverted,
  output logic       a7_negative,
  output logic       a7_positive,
  output logic       x7_control,
  output logic       sets_positive,
  output logic       sets_negative
);

  // Put the sub-block in wire order, abcdei
  logic [5:0] six;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};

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

  // Classify the form for the checks on the whole code
  // Every balanced form is a code, and every form of weight four (two) but
  // 111100 (000011) starts from negative (positive) disparity. A7 must follow
  // x = 17, 18, 20 after negative disparity and x = 11, 13, 14 after positive,
  // and x = 23, 27, 29, 30 carry the K.7 controls.
  function automatic logic [2:0] weight(input logic [5:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]) + 3'(v[4]) + 3'(v[5]);
  endfunction

  logic [2:0] six_weight;

  assign six_weight    = weight(six);
  assign heavy         = (six_weight == 3'd4);
  assign light         = (six_weight == 3'd2);
  assign from_negative = (six_weight == 3'd3 && six != 6'b000111) || (heavy && six != 6'b111100);
  assign from_positive = (six_weight == 3'd3 && six != 6'b111000) || (light && six != 6'b000011);
  assign k28_form      = (six == 6'b001111) || (six == 6'b110000);
  assign inverted      = (six == 6'b110000);
  assign a7_negative   = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
  assign a7_positive   = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);
  assign x7_control    = (six == 6'b111010) || (six == 6'b000101) || (six == 6'b110110) ||
                         (six == 6'b001001) || (six == 6'b101110) || (six == 6'b010001) ||
                         (six == 6'b011110) || (six == 6'b100001);

  // Give the disparity after the block where the block alone decides it
  assign sets_positive = (six_weight > 3'd3) || (six == 6'b000111);
  assign sets_negative = (six_weight < 3'd3) || (six == 6'b111000);

endmodule
