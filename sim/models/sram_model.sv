// Pipelined synchronous SRAM, 128K x 72
`timescale 1ps/1ps
module sram_model #(
  parameter string NAME        = "sram",
  parameter int    ADDR_W      = 17,
  parameter int    DATA_W      = 72,
  // Stuck address line (-1 for none) and its value, overridden by the
  // plusargs +<NAME>_stuck_line=N and +<NAME>_stuck_value=V
  parameter int    STUCK_LINE  = -1,
  parameter int    STUCK_VALUE = 0,
  // Clock-to-out of the FPGA plus board flight, applied to the clock pin
  // only since the pins and the clock see the same path
  parameter int    T_IN        = 3500,
  parameter int    T_OUT       = 400,
  parameter int    T_KQ        = 3800,
  parameter int    T_KQX       = 1500,
  parameter int    T_KQLZ      = 1500,
  parameter int    T_KQHZ      = 3800,
  parameter int    T_OE        = 3800,
  parameter int    T_OHZ       = 3800,
  parameter int    T_SU        = 1500,
  parameter int    T_H         = 500
) (
  input  logic              clk,
  input  logic              ce_n,
  input  logic              we_n,
  input  logic              oe_n,
  input  logic [ADDR_W-1:0] addr,
  inout  wire  [DATA_W-1:0] dq
);

  localparam int WORDS = 1 << ADDR_W;

  logic [DATA_W-1:0] mem [WORDS];

  int stuck_line  = STUCK_LINE;
  int stuck_value = STUCK_VALUE;
  int errors      = 0;
  int reads       = 0;
  int writes      = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("ERROR %s at %0t ps: %s", NAME, $time, what);
  endtask

  // Take fault settings from plusargs
  initial begin
    void'($value$plusargs({NAME, "_stuck_line=%d"}, stuck_line));
    void'($value$plusargs({NAME, "_stuck_value=%d"}, stuck_value));
    if (stuck_line >= 0)
      $display("%s: address line %0d stuck at %0d", NAME, stuck_line, stuck_value);
  end

  function automatic logic [ADDR_W-1:0] decode(input logic [ADDR_W-1:0] a);
    logic [ADDR_W-1:0] d = a;
    if (stuck_line >= 0 && stuck_line < ADDR_W) d[stuck_line] = stuck_value[0];
    return d;
  endfunction

  logic              clock_on = 1'b0;
  logic              oe_on = 1'b0;
  logic              oe_settled = 1'b0;
  logic [DATA_W-1:0] pin_data = 'x;
  logic              drive_on;

  // Register the address and write the array
  logic              read_reg = 1'b0;
  logic [ADDR_W-1:0] read_addr;

  always @(posedge clk) begin
    if ($isunknown(ce_n) || $isunknown(we_n))
      fail("control pin unknown at clock edge");
    else if (!ce_n && $isunknown(addr))
      fail("address unknown at clock edge");

    read_reg <= 1'b0;
    if (ce_n === 1'b0 && we_n === 1'b1) begin
      read_reg  <= 1'b1;
      read_addr <= decode(addr);
      reads++;
    end

    if (ce_n === 1'b0 && we_n === 1'b0) begin
      if (drive_on)
        fail("bus contention: write cycle while the SRAM drives dq");
      if ($isunknown(dq))
        fail($sformatf("write data unknown at address %05h", addr));
      mem[decode(addr)] <= dq;
      writes++;
    end
  end

  // Output drivers
  // Every change is scheduled with its own delay so that the data hold,
  // the unknown window and the turn-on and turn-off times all appear at
  // the pins.

  always @(posedge clk) begin
    pin_data <= #(T_IN + T_KQX) 'x;
    if (read_reg) begin
      pin_data <= #(T_IN + T_KQ)   mem[read_addr];
      clock_on <= #(T_IN + T_KQLZ) 1'b1;
    end else begin
      clock_on <= #(T_IN + T_KQHZ) 1'b0;
    end
  end

  always @(oe_n) begin
    if (oe_n !== 1'b0) begin
      oe_on      <= #(T_IN + T_OHZ) 1'b0;
      oe_settled <= #(T_IN) 1'b0;
    end else begin
      oe_on      <= #(T_IN) 1'b1;
      oe_settled <= #(T_IN + T_OE) 1'b1;
    end
  end

  assign drive_on = clock_on && oe_on;

  logic [DATA_W-1:0] dq_out, dq_own;
  logic              own_drive, data_known;
  assign dq_out = oe_settled ? pin_data : 'x;
  assign #(T_OUT) dq_own = drive_on ? dq_out : 'z;
  assign #(T_OUT) own_drive = drive_on;
  assign #(T_OUT) data_known = drive_on && oe_settled && !$isunknown(pin_data);
  assign dq = dq_own;

  // Check for a second driver
  // While this model drives a known value, any other value on dq means the
  // controller drives at the same time. The test uses the drive enable, not an
  // unknown or floating dq_own, because two-state simulators have neither.
  initial forever begin
    #1000;
    if (data_known && dq !== dq_own)
      fail("bus contention: dq differs from the value the SRAM drives");
  end

  // Check setup and hold at the pins
  localparam time SETUP = T_SU;
  localparam time HOLD  = T_H;
  time last_edge = 0;
  time last_input_change = 0;
  time last_data_change = 0;
  logic last_edge_write = 1'b0;

  always @(ce_n or we_n or addr) begin
    if ($time > 0 && $time - last_edge < HOLD && last_edge > 0)
      fail("hold time violation on address or control");
    last_input_change = $time;
  end

  always @(dq) begin
    if (!own_drive) begin
      if (last_edge_write && $time - last_edge < HOLD)
        fail("hold time violation on write data");
      last_data_change = $time;
    end
  end

  always @(posedge clk) begin
    if ($time - last_input_change < SETUP && $time > SETUP)
      fail("setup time violation on address or control");
    if (ce_n === 1'b0 && we_n === 1'b0 && $time - last_data_change < SETUP)
      fail("setup time violation on write data");
    last_edge       = $time;
    last_edge_write = (ce_n === 1'b0 && we_n === 1'b0);
  end

  // Fill on request
  initial begin
    if ($test$plusargs({NAME, "_zero"}))
      for (int i = 0; i < WORDS; i++) mem[i] = '0;
  end

endmodule
