// ECP5 fixed input delay, simulation model
`timescale 1ps/1fs
/* verilator lint_off ZERODLY */
module DELAYG (A, Z);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;
  // Tap size is an assumed figure of about 25 ps, not a characterised one.
  parameter real TAP_PS = 25.0;
  input  A;
  output Z;

  reg z_r;
  realtime delay;

  initial begin
    z_r = 1'b0;
    if (DEL_MODE == "USER_DEFINED") delay = DEL_VALUE * TAP_PS;
    else                            delay = 0.0;
  end

  // Delay every edge, however short the pulse
  // Each edge gets its own process, because an intra-assignment delay keeps
  // only the last pending value in Verilator. The two simulators accept
  // different forms of a process with its own copy of the value.
`ifdef VERILATOR
  always @(A) begin
    fork
      automatic reg value = A;
      begin
        #(delay);
        z_r = value;
      end
    join_none
  end
`else
  task automatic delayed_edge(input reg value);
    #(delay);
    z_r = value;
  endtask

  always @(A) fork
    delayed_edge(A);
  join_none
`endif

  assign Z = z_r;

endmodule
