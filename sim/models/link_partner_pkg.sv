// Link partner common code
`timescale 1ps/1fs
package link_partner_pkg;

  // control symbols
  localparam byte unsigned SYM_COM = 8'hBC;
  localparam byte unsigned SYM_SKP = 8'h1C;
  localparam byte unsigned SYM_STP = 8'hFB;
  localparam byte unsigned SYM_SDP = 8'h5C;
  localparam byte unsigned SYM_END = 8'hFD;
  localparam byte unsigned SYM_EDB = 8'hFE;
  localparam byte unsigned SYM_IDL = 8'h7C;

  // injected error kinds, per symbol
  localparam int ERR_NONE = 0;
  localparam int ERR_BIT  = 1;  // data byte XOR before encoding
  localparam int ERR_WIRE = 2;  // line bit flipped after encoding
  localparam int ERR_CODE = 3;  // invalid code group
  localparam int ERR_EDB  = 4;  // END replaced by EDB

  // trace file shared by every model
  int trace_fd = 0;

  // 8b/10b tables, code bit 0 is "a" and leaves first
  logic [5:0] six_minus [32];
  logic [5:0] six_plus  [32];
  logic [3:0] four_minus [8];
  logic [3:0] four_plus  [8];
  logic [3:0] kfour_minus [8];
  logic [3:0] kfour_plus  [8];
  logic [10:0] decode_minus [1024];  // {valid, rd_out, k, byte} for running disparity -1
  logic [10:0] decode_plus  [1024];
  bit tables_ready = 0;

  // Convert an "abcdei" string form, a first, into code bits
  function automatic logic [5:0] six(input string s);
    logic [5:0] v;
    for (int i = 0; i < 6; i++) v[i] = (s[i] == "1");
    return v;
  endfunction

  function automatic logic [3:0] four(input string s);
    logic [3:0] v;
    for (int i = 0; i < 4; i++) v[i] = (s[i] == "1");
    return v;
  endfunction

  function automatic int ones(input logic [9:0] v, input int width);
    int n = 0;
    for (int i = 0; i < width; i++) n += v[i];
    return n;
  endfunction

  // Encode one symbol; returns {rd after, code}, rd is 0 for -1 and 1 for +1
  function automatic logic [10:0] encode(input byte unsigned value, input bit k, input bit rd_in);
    bit rd = rd_in;
    logic [5:0] sub6;
    logic [3:0] sub4;
    int x = value[4:0];
    int y = value[7:5];
    bit use_alt;

    sub6 = rd ? six_plus[x] : six_minus[x];
    if (k && x == 28) sub6 = rd ? six("110000") : six("001111");
    if (ones({4'b0, sub6}, 6) != 3) rd = !rd;

    if (k) begin
      sub4 = rd ? kfour_plus[y] : kfour_minus[y];
    end else begin
      use_alt = (y == 7) && ((!rd && (x == 17 || x == 18 || x == 20)) ||
                             (rd && (x == 11 || x == 13 || x == 14)));
      if (use_alt) sub4 = rd ? four("1000") : four("0111");
      else sub4 = rd ? four_plus[y] : four_minus[y];
    end
    if (ones({6'b0, sub4}, 4) != 2) rd = !rd;

    return {rd, sub4, sub6};
  endfunction

  // Build the encode and decode tables
  function automatic void build_tables();
    string s6m [32];
    string s6p [32];
    string s4m [8], s4p [8], k4m [8], k4p [8];
    bit rd;
    logic [9:0] code;
    byte unsigned kcodes [12];
    if (tables_ready) return;

    s6m = '{"100111","011101","101101","110001","110101","101001","011001","111000",
            "111001","100101","010101","110100","001101","101100","011100","010111",
            "011011","100011","010011","110010","001011","101010","011010","111010",
            "110011","100110","010110","110110","001110","101110","011110","101011"};
    s6p = '{"011000","100010","010010","110001","001010","101001","011001","000111",
            "000110","100101","010101","110100","001101","101100","011100","101000",
            "100100","100011","010011","110010","001011","101010","011010","000101",
            "001100","100110","010110","001001","001110","010001","100001","010100"};
    for (int i = 0; i < 32; i++) begin
      six_minus[i] = six(s6m[i]);
      six_plus[i]  = six(s6p[i]);
    end
    s4m = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
    s4p = '{"0100", "1001", "0101", "0011", "0010", "1010", "0110", "0001"};
    k4m = '{"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};
    k4p = '{"0100", "1001", "0101", "0011", "0010", "1010", "0110", "1000"};
    for (int i = 0; i < 8; i++) begin
      four_minus[i]  = four(s4m[i]);
      four_plus[i]   = four(s4p[i]);
      kfour_minus[i] = four(k4m[i]);
      kfour_plus[i]  = four(k4p[i]);
    end

    // mark every code invalid, then fill from the encoder
    for (int i = 0; i < 1024; i++) begin
      decode_minus[i] = '0;
      decode_plus[i]  = '0;
    end
    for (int v = 0; v < 256; v++) begin
      for (int r = 0; r < 2; r++) begin
        {rd, code} = encode(byte'(v), 1'b0, r[0]);
        if (r == 0) decode_minus[code] = {1'b1, rd, 1'b0, 8'(v)};
        else        decode_plus[code]  = {1'b1, rd, 1'b0, 8'(v)};
      end
    end
    kcodes = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
               8'hF7, 8'hFB, 8'hFD, 8'hFE};
    foreach (kcodes[i]) begin
      for (int r = 0; r < 2; r++) begin
        {rd, code} = encode(kcodes[i], 1'b1, r[0]);
        if (r == 0) decode_minus[code] = {1'b1, rd, 1'b1, kcodes[i]};
        else        decode_plus[code]  = {1'b1, rd, 1'b1, kcodes[i]};
      end
    end
    tables_ready = 1;
  endfunction

  // Decode one symbol; returns {rd after, code_err, k, byte}
  function automatic logic [10:0] decode(input logic [9:0] code, input bit rd_in);
    logic [10:0] entry;
    bit rd = rd_in;
    int n;
    entry = rd ? decode_plus[code] : decode_minus[code];
    if (entry[10]) begin
      return {entry[9], 1'b0, entry[8], entry[7:0]};
    end

    // take the symbol as wrong-disparity if the other table knows it
    entry = rd ? decode_minus[code] : decode_plus[code];
    n = ones(code, 10);
    if (n > 5) rd = 1;
    else if (n < 5) rd = 0;
    if (entry[10]) return {rd, 1'b1, entry[8], entry[7:0]};
    return {rd, 1'b1, 1'b0, 8'h00};
  endfunction

  function automatic bit is_comma(input logic [9:0] code);
    return code == 10'b0101111100 || code == 10'b1010000011;
  endfunction

  // CRC-32 (Ethernet FCS), reflected
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input byte unsigned value);
    crc ^= {24'b0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // CRC-16/X-25, reflected
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input byte unsigned value);
    crc ^= {8'b0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    return crc;
  endfunction

  // Hash for payload and random choices
  function automatic logic [31:0] mix32(input logic [31:0] v);
    v ^= v >> 16;
    v *= 32'h7FEB352D;
    v ^= v >> 15;
    v *= 32'h846CA68B;
    v ^= v >> 16;
    return v;
  endfunction

  // Payload byte of a generated packet; index counts from the header
  function automatic byte unsigned payload_byte(input int seed, input int seq, input int index);
    logic [31:0] h;
    h = mix32(32'(seed) ^ (32'(seq) * 32'h9E3779B1) ^ (32'(index >> 2) * 32'h85EBCA6B));
    return h[8 * (index & 3) +: 8];
  endfunction

  function automatic void trace_line(input string line);
    if (trace_fd != 0) $fdisplay(trace_fd, "%s", line);
  endfunction

endpackage
