// Link partner coder test
`timescale 1ps/1fs
module tb_partner_coder;
  import link_partner_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Encode a symbol from a given running disparity
  function automatic logic [9:0] code_of(input byte unsigned value, input bit k, input bit rd_in);
    logic [10:0] result;
    result = encode(value, k, rd_in);
    return result[9:0];
  endfunction

  function automatic logic [9:0] from_string(input string s);
    logic [9:0] v;
    for (int i = 0; i < 10; i++) v[i] = (s[i] == "1");
    return v;
  endfunction

  initial begin
    string text;
    logic [31:0] crc32;
    logic [15:0] crc16;
    logic [9:0] code, sym;
    bit rd, rd_rx;
    int run, disparity, worst_run, worst_disparity, bad_round_trip;
    logic [8:0] sent [$];
    logic last_bit;

    build_tables();

    // check values of both CRCs over "123456789"
    text = "123456789";
    crc32 = 32'hFFFFFFFF;
    crc16 = 16'hFFFF;
    for (int i = 0; i < text.len(); i++) begin
      crc32 = crc32_byte(crc32, text[i]);
      crc16 = crc16_byte(crc16, text[i]);
    end
    check("crc32 check value", ~crc32 == 32'hCBF43926);
    check("crc16 check value", ~crc16 == 16'h906E);

    // known code groups, written abcdei fghj
    check("D0.0-",  code_of(8'h00, 0, 0) == from_string("1001110100"));
    check("D0.0+",  code_of(8'h00, 0, 1) == from_string("0110001011"));
    check("D21.5",  code_of(8'hB5, 0, 0) == from_string("1010101010"));
    check("D10.2",  code_of(8'h4A, 0, 1) == from_string("0101010101"));
    check("D17.7-", code_of(8'hF1, 0, 0) == from_string("1000110111"));
    check("D11.7+", code_of(8'hEB, 0, 1) == from_string("1101001000"));
    check("D3.7-",  code_of(8'hE3, 0, 0) == from_string("1100011110"));
    check("D18.7-", code_of(8'hF2, 0, 0) == from_string("0100110111"));
    check("D20.7-", code_of(8'hF4, 0, 0) == from_string("0010110111"));
    check("D13.7+", code_of(8'hED, 0, 1) == from_string("1011001000"));
    check("D14.7+", code_of(8'hEE, 0, 1) == from_string("0111001000"));
    check("D0.7-",  code_of(8'hE0, 0, 0) == from_string("1001110001"));
    check("K28.5-", code_of(SYM_COM, 1, 0) == from_string("0011111010"));
    check("K28.5+", code_of(SYM_COM, 1, 1) == from_string("1100000101"));
    check("K27.7-", code_of(SYM_STP, 1, 0) == from_string("1101101000"));
    check("K28.0-", code_of(SYM_SKP, 1, 0) == from_string("0011110100"));
    check("K29.7+", code_of(SYM_END, 1, 1) == from_string("0100010111"));
    check("comma detector", is_comma(code_of(SYM_COM, 1, 0)) && is_comma(code_of(SYM_COM, 1, 1)) &&
                            !is_comma(code_of(SYM_SKP, 1, 0)));

    // no data code group holds a run of five
    worst_run = 0;
    for (int v = 0; v < 512; v++) begin
      code = code_of(v[7:0], 1'b0, v[8]);
      run = 1;
      for (int b = 1; b < 10; b++) begin
        run = (code[b] == code[b - 1]) ? run + 1 : 1;
        if (run > worst_run) worst_run = run;
      end
    end
    check("data code groups have runs under five", worst_run <= 4);

    // long pseudo-random stream: run length, disparity and round trip
    rd = 0;
    rd_rx = 0;
    run = 0;
    disparity = -1;
    worst_run = 0;
    worst_disparity = 0;
    bad_round_trip = 0;
    last_bit = 1'bx;
    for (int i = 0; i < 20000; i++) begin
      logic [31:0] h;
      logic [8:0] symbol;
      byte unsigned kcodes [7];
      kcodes = '{SYM_COM, SYM_SKP, SYM_STP, SYM_SDP, SYM_END, SYM_EDB, SYM_IDL};
      h = mix32(i);
      symbol = (h[31:28] == 0) ? {1'b1, kcodes[h[7:0] % 7]} : {1'b0, h[7:0]};
      {rd, code} = encode(symbol[7:0], symbol[8], rd);
      for (int b = 0; b < 10; b++) begin
        if (code[b] === last_bit) run++;
        else run = 1;
        last_bit = code[b];
        disparity += code[b] ? 1 : -1;
        if (run > worst_run) worst_run = run;
        if (disparity > worst_disparity) worst_disparity = disparity;
        if (-disparity > worst_disparity) worst_disparity = -disparity;
      end
      {rd_rx, sym} = decode(code, rd_rx);
      if (sym[9] || sym[8:0] != symbol) bad_round_trip++;
    end
    check("run length at most 5", worst_run <= 5);
    check("running disparity within 3", worst_disparity <= 3);
    check("decode of every encoded symbol", bad_round_trip == 0);

    // corrupted symbols are flagged
    rd_rx = 0;
    {rd_rx, sym} = decode(10'b1010110000, rd_rx);
    check("invalid code flagged", sym[9] == 1'b1);
    rd_rx = 1;
    {rd_rx, sym} = decode(code_of(8'h00, 0, 0), rd_rx);
    check("wrong disparity flagged", sym[9] == 1'b1);

    $display("coder: %0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
