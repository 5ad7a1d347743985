// Receive clock monitor
module clock_monitor #(
  parameter int LOSS_CYCLES    = 24,
  parameter int QUALIFY_CYCLES = 640
) (
  input  logic clk,
  input  logic rst,
  input  logic probe,
  input  logic ignore,
  output logic present,
  output logic returned,
  output logic lost
);

  // Find each toggle of the divided receive clock
  logic probe_sync, probe_last, toggle;

  cdc_level #(.W(1)) u_probe (.clk(clk), .d(probe), .q(probe_sync));

  always_ff @(posedge clk) probe_last <= probe_sync;
  assign toggle = probe_sync ^ probe_last;

  // Time the gap since the last toggle and the steady run before it
  // The probe toggles every 64 ns, about every five core cycles, so a gap of
  // LOSS_CYCLES means the clock has stopped.
  logic [$clog2(LOSS_CYCLES + 1)-1:0]    gap;
  logic [$clog2(QUALIFY_CYCLES + 1)-1:0] steady;
  logic                                  toggling;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap      <= '0;
      steady   <= '0;
      toggling <= 1'b0;
      present  <= 1'b0;
      returned <= 1'b0;
      lost     <= 1'b0;
    end else begin
      returned <= 1'b0;
      lost     <= 1'b0;

      if (ignore || toggle) gap <= '0;
      else if (gap != LOSS_CYCLES[$bits(gap)-1:0]) gap <= gap + 1'b1;

      // Declare the clock lost after a long gap
      if (!ignore && gap == LOSS_CYCLES[$bits(gap)-1:0] - 1'b1 && !toggle) begin
        toggling <= 1'b0;
        steady   <= '0;
        present  <= 1'b0;
        lost     <= present;
      end else if (toggle && !toggling) begin
        toggling <= 1'b1;
        returned <= 1'b1;
      end

      // Qualify after a steady run
      if (toggling && !present) begin
        if (steady == QUALIFY_CYCLES[$bits(steady)-1:0] - 1'b1) present <= 1'b1;
        steady <= steady + 1'b1;
      end
    end
  end

endmodule
