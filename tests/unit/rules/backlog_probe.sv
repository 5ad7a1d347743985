// Rule engine backlog probe
// Simulation only. Pass it to tb/run_tests.py with --extra, and every rule engine writes
// backlog_<instance>.txt into the run folder, one line per unit at the action stage.
module backlog_probe (
  input logic        clk,
  input logic        rst,
  input logic        start7,
  input logic [71:0] beat7,
  input logic [11:0] seq7,
  input logic [11:0] backlog,
  input logic [11:0] admit_limit
);

  integer file;

  initial begin
    $timeformat(-12, 0, "", 0);
    file = $fopen($sformatf("backlog_%m.txt"), "w");
  end

  // Delay each unit by the four cycles the backlog register needs to include what is ahead of it
  logic [3:0]  delayed_start;
  logic [1:0]  delayed_kind [4];
  logic [11:0] delayed_seq [4];
  realtime     delayed_time [4];

  always @(posedge clk) begin
    delayed_start <= {delayed_start[2:0], !rst && start7};
    delayed_kind[0] <= beat7[67:66];
    delayed_seq[0]  <= seq7;
    delayed_time[0] <= $realtime;
    for (int k = 1; k < 4; k++) begin
      delayed_kind[k] <= delayed_kind[k-1];
      delayed_seq[k]  <= delayed_seq[k-1];
      delayed_time[k] <= delayed_time[k-1];
    end
  end

  // Log time in ps at the action stage, kind, sequence number, backlog and limit
  always @(posedge clk) begin
    if (!rst && delayed_start[3])
      $fwrite(file, "%t %0d %0d %0d %0d\n", delayed_time[3], delayed_kind[3], delayed_seq[3], backlog,
              admit_limit);
  end

endmodule

bind rule_engine backlog_probe u_backlog_probe (
  .clk, .rst, .start7, .beat7, .seq7, .backlog, .admit_limit
);
