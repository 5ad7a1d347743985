// ECP5 PLL, simulation model
`timescale 1ps/1fs
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */
module EHXPLLL (CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY,
                PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3, CLKOP, CLKOS, CLKOS2,
                CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";
  // Input edges counted before LOCK rises; the device takes far longer.
  parameter LOCK_EDGES = 64;
  input  CLKI;
  input  CLKFB;
  input  PHASESEL1;
  input  PHASESEL0;
  input  PHASEDIR;
  input  PHASESTEP;
  input  PHASELOADREG;
  input  STDBY;
  input  PLLWAKESYNC;
  input  RST;
  input  ENCLKOP;
  input  ENCLKOS;
  input  ENCLKOS2;
  input  ENCLKOS3;
  output CLKOP;
  output CLKOS;
  output CLKOS2;
  output CLKOS3;
  output LOCK;
  output INTLOCK;
  output REFCLK;
  output CLKINTFB;

  realtime last_edge, in_period, vco_period;
  integer  edges;
  reg      locked;
  reg      op, os, os2, os3;

  initial begin
    last_edge = 0.0;
    in_period = 0.0;
    vco_period = 0.0;
    edges = 0;
    locked = 1'b0;
    {op, os, os2, os3} = 4'b0000;
  end

  wire held = (RST === 1'b1) || (STDBY === 1'b1 && STDBY_ENABLE == "ENABLED");

  // Measure the input and lock after a steady run
  // The feedback is taken as CLKOP whatever FEEDBK_PATH says, so CLKOP is
  // aligned to CLKI and the other outputs keep their phase to it.
  always @(posedge CLKI or posedge held) begin
    if (held) begin
      edges = 0;
      locked <= 1'b0;
    end else begin
      if (edges > 0) begin
        if (edges > 1 && ($realtime - last_edge > in_period * 1.01 ||
                          $realtime - last_edge < in_period * 0.99)) begin
          edges = 1;
          locked <= 1'b0;
        end
        in_period = $realtime - last_edge;
        vco_period = in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
      end
      last_edge = $realtime;
      if (edges < LOCK_EDGES) edges = edges + 1;
      else                    locked <= 1'b1;
    end
  end

  // Phase of an output in VCO periods, where CPHASE = DIV - 1 is zero degrees
  function real phase_steps(input integer div, input integer cphase, input integer fphase);
    phase_steps = (cphase - (div - 1)) + fphase / 8.0;
  endfunction

  // Run one output from its own time origin
  // Edges are placed at origin + n * half so that rounding never accumulates.
  task automatic run_output(input integer div, input integer cphase, input integer fphase,
                            input integer which);
    realtime origin, half;
    integer  n;
    forever begin
      wait (locked === 1'b1);
      half   = vco_period * div / 2.0;
      origin = last_edge + (phase_steps(div, cphase, fphase)
                            - phase_steps(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)) * vco_period;
      while (origin < $realtime) origin = origin + 2.0 * half;
      n = 0;
      while (locked === 1'b1) begin
        #(origin + n * half - $realtime);
        drive(which, (n % 2) == 0);
        n = n + 1;
      end
      drive(which, 1'b0);
    end
  endtask

  task automatic drive(input integer which, input reg value);
    case (which)
      0: op = value;
      1: os = value;
      2: os2 = value;
      default: os3 = value;
    endcase
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED")  run_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

  assign CLKOP    = op;
  assign CLKOS    = os;
  assign CLKOS2   = os2;
  assign CLKOS3   = os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op;

endmodule
