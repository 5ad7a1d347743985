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

  assign k = k28 || ((x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30)
                     && (four == 4'b1000 || four == 4'b0111));
  assign data = {y, x};

  // Encode the guess again under both disparities and compare
  logic [9:0] same_rd_code, other_rd_code;
  logic       same_rd_next, other_rd_next;

  enc_8b10b u_same  (.data(data), .k(k), .rd_in(rd_in),  .code(same_rd_code),  .rd_out(same_rd_next));
  enc_8b10b u_other (.data(data), .k(k), .rd_in(!rd_in), .code(other_rd_code), .rd_out(other_rd_next));

  assign code_err = (same_rd_code != code) && (other_rd_code != code);
  assign disp_err = (same_rd_code != code) && (other_rd_code == code);

  // Follow the disparity of what was received, valid or not
  function automatic logic [2:0] weight(input logic [5:0] v);
    return 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]) + 3'(v[4]) + 3'(v[5]);
  endfunction

  logic rd_mid, rd_received;
  always_comb begin
    if (weight(six) > 3'd3 || six == 6'b000111)      rd_mid = 1'b1;
    else if (weight(six) < 3'd3 || six == 6'b111000) rd_mid = 1'b0;
    else                                             rd_mid = rd_in;

    if (weight({2'b00, four}) > 3'd2 || four == 4'b0011)      rd_received = 1'b1;
    else if (weight({2'b00, four}) < 3'd2 || four == 4'b1100) rd_received = 1'b0;
    else                                                      rd_received = rd_mid;
  end

  assign rd_out = code_err ? rd_received : disp_err ? other_rd_next : same_rd_next;

endmodule
