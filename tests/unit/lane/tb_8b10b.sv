// 8b/10b encoder and decoder testbench
`timescale 1ns/1ps
module tb_8b10b;

  logic [11:0] enc_table [1024];
  logic [11:0] dec_table [2048];

  logic [7:0] enc_data;
  logic       enc_k, enc_rd_in, enc_rd_out;
  logic [9:0] enc_code;
  logic [9:0] dec_code;
  logic       dec_rd_in, dec_k, dec_code_err, dec_disp_err, dec_rd_out;
  logic [7:0] dec_data;

  enc_8b10b u_enc (.data(enc_data), .k(enc_k), .rd_in(enc_rd_in), .code(enc_code), .rd_out(enc_rd_out));
  dec_8b10b u_dec (.code(dec_code), .rd_in(dec_rd_in), .data(dec_data), .k(dec_k),
                   .code_err(dec_code_err), .disp_err(dec_disp_err), .rd_out(dec_rd_out));

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    if (errors < 12) $display("  ERROR: %s", what);
  endtask

  // Pick a legal symbol at random, never K28.7
  logic [7:0] k_list [11] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC,
                              8'hF7, 8'hFB, 8'hFD, 8'hFE};

  initial begin
    int checked, valid_codes, disp_codes;
    $readmemh("tests/cases/lane/enc_8b10b.hex", enc_table);
    $readmemh("tests/cases/lane/dec_8b10b.hex", dec_table);
    $display("8b/10b against the generated tables");
    if ($isunknown(enc_table[0]) || $isunknown(dec_table[2047])) fail("tables not loaded");

    // Check every encoder input
    checked = 0;
    for (int index = 0; index < 1024; index++) begin
      if (enc_table[index][11]) begin
        {enc_k, enc_rd_in, enc_data} = index[9:0];
        #1;
        checked++;
        if (enc_code !== enc_table[index][9:0] || enc_rd_out !== enc_table[index][10])
          fail($sformatf("encode k=%0d rd=%0d data=%02x gave %03x rd %0d, table %03x rd %0d",
                         enc_k, enc_rd_in, enc_data, enc_code, enc_rd_out,
                         enc_table[index][9:0], enc_table[index][10]));
      end
    end
    $display("  encoder: %0d inputs checked", checked);

    // Check every decoder input
    valid_codes = 0;
    disp_codes = 0;
    for (int index = 0; index < 2048; index++) begin
      {dec_rd_in, dec_code} = index[10:0];
      #1;
      if (dec_code_err !== dec_table[index][11] || dec_disp_err !== dec_table[index][10]
          || dec_rd_out !== dec_table[index][9])
        fail($sformatf("decode rd=%0d code=%03x gave err %0d disp %0d rd %0d, table %03x",
                       dec_rd_in, dec_code, dec_code_err, dec_disp_err, dec_rd_out,
                       dec_table[index]));
      else if (!dec_code_err && {dec_k, dec_data} !== dec_table[index][8:0])
        fail($sformatf("decode rd=%0d code=%03x gave k %0d data %02x, table %03x",
                       dec_rd_in, dec_code, dec_k, dec_data, dec_table[index]));
      if (!dec_table[index][11] && !dec_table[index][10]) valid_codes++;
      if (dec_table[index][10]) disp_codes++;
    end
    $display("  decoder: 2048 inputs checked, %0d valid, %0d with disparity errors",
             valid_codes, disp_codes);

    // Run a random stream through both and look for misplaced commas
    begin
      logic [19:0] window;
      logic        rd_tx, rd_rx;
      logic [9:0]  previous;
      int          misplaced;
      rd_tx = 0;
      rd_rx = 0;
      previous = 0;
      misplaced = 0;
      for (int n = 0; n < 20000; n++) begin
        enc_k = ($urandom_range(9) == 0);
        enc_data = enc_k ? k_list[$urandom_range(10)] : 8'($urandom);
        enc_rd_in = rd_tx;
        #1;
        rd_tx = enc_rd_out;
        dec_code = enc_code;
        dec_rd_in = rd_rx;
        #1;
        rd_rx = dec_rd_out;
        if (dec_code_err || dec_disp_err || dec_k !== enc_k || dec_data !== enc_data)
          fail($sformatf("stream symbol %0d: sent k %0d %02x, got k %0d %02x err %0d disp %0d",
                         n, enc_k, enc_data, dec_k, dec_data, dec_code_err, dec_disp_err));
        window = {enc_code, previous};
        for (int offset = 1; offset < 10; offset++) begin
          logic [6:0] seven;
          seven = window[offset +: 7];
          if (seven == 7'b1111100 || seven == 7'b0000011) misplaced++;
        end
        previous = enc_code;
      end
      if (misplaced != 0) fail($sformatf("%0d commas found off the symbol boundary", misplaced));
      $display("  random stream: 20000 symbols, disparity tracked, no misplaced comma");
    end

    if (errors == 0) $display("PASS 8b/10b");
    else             $display("FAIL 8b/10b: %0d errors", errors);
    $finish;
  end

endmodule
