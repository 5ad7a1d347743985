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

  // Classify the 6-bit block, then decode and check the rest
  // Pipelined users register the classes between the two halves.
  logic [4:0] x;
  logic       from_negative, from_positive, heavy, light, k28_form, inverted;
  logic       a7_negative, a7_positive, x7_control, sets_positive, sets_negative;

  dec_8b10b_six u_six (
    .code(code[5:0]), .x(x), .from_negative(from_negative), .from_positive(from_positive),
    .heavy(heavy), .light(light), .k28_form(k28_form), .inverted(inverted),
    .a7_negative(a7_negative), .a7_positive(a7_positive), .x7_control(x7_control),
    .sets_positive(sets_positive), .sets_negative(sets_negative)
  );

  dec_8b10b_four u_four (
    .code(code[9:6]), .rd_in(rd_in), .x(x), .from_negative(from_negative),
    .from_positive(from_positive), .heavy(heavy), .light(light), .k28_form(k28_form),
    .inverted(inverted), .a7_negative(a7_negative), .a7_positive(a7_positive),
    .x7_control(x7_control), .sets_positive(sets_positive), .sets_negative(sets_negative),
    .data(data), .k(k), .code_err(code_err), .disp_err(disp_err), .rd_out(rd_out)
  );

endmodule
