// CRC testbench
module tb_crc;

  logic [31:0] crc32_in, crc32_out;
  logic [63:0] data64;
  logic        half;
  logic [15:0] crc16_out;
  logic [31:0] data32;

  crc32_d64 u_crc32 (.crc_in(crc32_in), .data(data64), .half(half), .crc_out(crc32_out));
  crc16_d32 u_crc16 (.crc_in(16'hFFFF), .data(data32), .crc_out(crc16_out));

  string in_path, out_path;
  int    fin, fout, count, code;
  string tag;
  logic [63:0] word;

  // Chain 64-bit steps and a final 32-bit step over each vector
  initial begin
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("out=%s", out_path)) begin
      $display("FAIL missing +in or +out");
      $finish;
    end
    fin = $fopen(in_path, "r");
    fout = $fopen(out_path, "w");
    while ($fscanf(fin, "%s %d", tag, count) == 2) begin
      if (tag == "P") begin
        crc32_in = 32'hFFFF_FFFF;
        for (int i = 0; i < count; i += 8) begin
          code = $fscanf(fin, "%h", word);
          data64 = word;
          half = (count - i) == 4;
          #1;
          crc32_in = crc32_out;
        end
        $fdisplay(fout, "P %08h", ~crc32_in);
      end else begin
        code = $fscanf(fin, "%h", word);
        data32 = word[31:0];
        #1;
        $fdisplay(fout, "D %04h", ~crc16_out);
      end
    end
    $fclose(fout);
    $display("PASS vectors done");
    $finish;
  end

endmodule
