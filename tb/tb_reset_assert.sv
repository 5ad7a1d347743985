// Reset boundary assertions
`timescale 1ps/1fs

package reset_assert_pkg;

  int violations = 0;
  int fired [string];

  function automatic void report(input string check, input string where, input realtime at_ps);
    violations++;
    if (fired.exists(check)) fired[check]++;
    else                     fired[check] = 1;
    if (fired[check] <= 3)
      $display("TB-ERROR reset assertion '%s' in %s at %0.1f ns", check, where, at_ps / 1000.0);
  endfunction

  function automatic int count(input string check);
    return fired.exists(check) ? fired[check] : 0;
  endfunction

endpackage

// Flag a port that takes a transfer while the logic behind it is in reset
// A reset that rises in the same time step as the clock edge does not count, because the
// flip-flops at that edge still see it low. LATE allows a transfer at that many edges, counted
// from the first edge that sees the reset, for ports that see it through registers: one for a
// ready that is a register, two for a crossing FIFO's view of the other side through two
// flip-flops.
module reset_port_check #(
  parameter string CHECK = "",
  parameter int    LATE  = 0
) (
  input logic clk,
  input logic rst,
  input logic valid,
  input logic ready
);

  // Keep which of the last four edges saw the reset
  realtime    rose_at = -1.0;
  logic [3:0] seen = '0;
  logic [4:0] history;

  always @(posedge rst) rose_at = $realtime;

  always @(posedge clk) begin
    history = {seen, rst === 1'b1 && rose_at < $realtime};
    if (history[LATE] && valid === 1'b1 && ready === 1'b1)
      reset_assert_pkg::report(CHECK, $sformatf("%m"), $realtime);
    seen <= history[3:0];
  end

endmodule

// Attach the checks to every unit that owns such a port
// The reset unit tests trip each check once on a planted fault: the FIFO and SRAM checks in
// the mem test, the register checks in the core test and the MAC checks in the Ethernet test.
module tb_reset_assert;

  // crossing FIFOs: empty and not ready on both sides while either side is in reset, from the
  // second edge that sees the other side's reset
  bind async_fifo reset_port_check #(.CHECK("crossing FIFO ready to write in reset")) u_reset_write (
    .clk(wr_clk), .rst(wr_rst), .valid(1'b1), .ready(wr_ready));
  bind async_fifo reset_port_check #(.CHECK("crossing FIFO ready to write in reset"), .LATE(2)) u_reset_write_other (
    .clk(wr_clk), .rst(rd_rst), .valid(1'b1), .ready(wr_ready));
  bind async_fifo reset_port_check #(.CHECK("crossing FIFO shows data in reset")) u_reset_read (
    .clk(rd_clk), .rst(rd_rst), .valid(rd_valid), .ready(1'b1));
  bind async_fifo reset_port_check #(.CHECK("crossing FIFO shows data in reset"), .LATE(2)) u_reset_read_other (
    .clk(rd_clk), .rst(wr_rst), .valid(rd_valid), .ready(1'b1));

  // SRAM command and response ports, and the SRAM pins
  bind sram_ctrl reset_port_check #(.CHECK("SRAM command taken in reset")) u_reset_command (
    .clk(core_clk), .rst(core_rst), .valid(cmd_valid), .ready(cmd_ready));
  bind sram_ctrl reset_port_check #(.CHECK("SRAM command taken in reset"), .LATE(1)) u_reset_command_mem (
    .clk(core_clk), .rst(mem_rst_local), .valid(cmd_valid), .ready(cmd_ready));
  bind sram_ctrl reset_port_check #(.CHECK("SRAM read data returned in reset")) u_reset_response (
    .clk(core_clk), .rst(core_rst), .valid(rsp_valid), .ready(1'b1));
  bind sram_ctrl reset_port_check #(.CHECK("SRAM read data returned in reset"), .LATE(2)) u_reset_response_mem (
    .clk(core_clk), .rst(mem_rst_local), .valid(rsp_valid), .ready(1'b1));
  bind sram_ctrl reset_port_check #(.CHECK("SRAM cycle issued in reset")) u_reset_issue (
    .clk(mem_clk), .rst(mem_rst_local), .valid(issue), .ready(1'b1));

  // register bus: no unit answers in reset, and the host engine takes no answer in reset
  bind global_regs    reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind shell_regs     reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind link_ctl       reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst | rst_local), .valid(1'b1), .ready(reg_ready));
  bind host_regs      reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind rule_engine    reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind replay_checker reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind event_capture  reset_port_check #(.CHECK("register answered in reset"), .LATE(1)) u_reset_bus (
    .clk(clk), .rst(rst), .valid(1'b1), .ready(reg_ready));
  bind host_engine    reset_port_check #(.CHECK("register answer taken by the host engine in reset")) u_reset_master (
    .clk(clk), .rst(rst), .valid(reg_valid), .ready(reg_ready));

  // MAC frame interfaces
  bind mac_rx reset_port_check #(.CHECK("receive MAC entry taken in reset")) u_reset_frame (
    .clk(clk), .rst(rst), .valid(out_valid), .ready(out_ready));
  bind mac_tx reset_port_check #(.CHECK("transmit MAC entry taken in reset")) u_reset_frame (
    .clk(clk), .rst(rst), .valid(in_valid), .ready(in_ready));

endmodule
