// Hold release and transmit reset probe
// Simulation only. Pass it to tb/run_tests.py with --extra, and sim.log of each run gets one
// "release probe" line per hold queue release, DLLP beat at a transmit framer and transmit reset
// edge, with its time in ns.
module release_probe_engine (
  input logic        clk,
  input logic        release_go,
  input logic [47:0] head_dllp
);

  always @(posedge clk)
    if (release_go)
      $display("release probe: %0.1f ns %m released seq %0d", $realtime / 1000.0,
               {head_dllp[11:8], head_dllp[23:16]});

endmodule

bind rule_engine release_probe_engine u_release_probe (.clk, .release_go, .head_dllp);

module release_probe_framer (
  input logic        core_clk,
  input logic        tx_rst,
  input logic        tx_reset_request,
  input logic        tx_valid,
  input logic        tx_ready,
  input logic [71:0] tx_beat,
  input logic        stage_valid,
  input logic        wr_ready,
  input logic [71:0] stage_beat
);

  // Log the transmit reset and the core's request of it
  always @(posedge tx_reset_request)
    $display("release probe: %0.1f ns %m reset requested", $realtime / 1000.0);
  always @(posedge tx_rst) $display("release probe: %0.1f ns %m reset asserted", $realtime / 1000.0);
  always @(negedge tx_rst) $display("release probe: %0.1f ns %m reset released", $realtime / 1000.0);

  // Log each DLLP taken by the framer and offered to the transmit FIFO
  always @(posedge core_clk) begin
    if (tx_valid && tx_ready && tx_beat[67:66] == 2'd1)
      $display("release probe: %0.1f ns %m took DLLP seq %0d", $realtime / 1000.0,
               {tx_beat[11:8], tx_beat[23:16]});
    if (stage_valid && stage_beat[67:66] == 2'd1)
      $display("release probe: %0.1f ns %m offered DLLP seq %0d to the FIFO, ready %0d", $realtime / 1000.0,
               {stage_beat[11:8], stage_beat[23:16]}, wr_ready);
  end

endmodule

bind framer_tx release_probe_framer u_release_probe (
  .core_clk, .tx_rst, .tx_reset_request, .tx_valid, .tx_ready, .tx_beat, .stage_valid,
  .wr_ready(unused_ready), .stage_beat
);
