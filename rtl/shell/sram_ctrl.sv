// SRAM controller
module sram_ctrl #(
  parameter int CMD_DEPTH_LOG2 = 4,
  parameter int RSP_DEPTH_LOG2 = 4,
  // Read capture edge, in mem cycles after the address launch
  parameter int CAPTURE        = 3,
  // Idle cycles from a read launch to a write launch, so that the SRAM has
  // released dq before the controller drives it
  parameter int TURNAROUND     = 3
) (
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic                      cmd_write,
  input  logic [16:0]               cmd_addr,
  input  logic [71:0]               cmd_wdata,
  output logic                      rsp_valid,
  output logic [71:0]               rsp_rdata,
  output logic                      mem_in_reset,
  output logic                      wr_lost,
  output logic [CMD_DEPTH_LOG2+1:0] wr_lost_count,
  input  logic                      mem_reset_request = 1'b0,

  input  logic                      mem_clk,
  input  logic                      mem_clk_sram,
  input  logic                      mem_rst,

  output logic                      sram_clk,
  output logic                      sram_ce_n,
  output logic                      sram_we_n,
  output logic                      sram_oe_n,
  output logic [16:0]               sram_addr,
  inout  wire  [71:0]               sram_dq
);

  localparam int CMD_W     = 1 + 17 + 72;
  localparam int RSP_DEPTH = 1 << RSP_DEPTH_LOG2;
  localparam int QUIET_W   = $clog2(TURNAROUND + 1);

  // Copy the mem reset beside the controller
  // The copy is the only load of mem_rst, so the reset crosses the die in a
  // cycle of its own and reaches the issue logic, the credit and both FIFO
  // sides from a flip-flop placed with them.
  logic mem_rst_local;

  reset_copy #(.N(1)) u_mem_rst_local (.clk(mem_clk), .rst_in(mem_rst), .rst_out(mem_rst_local));

  // Hold the command side as in a core reset from the edge after a mem reset request
  // The mem reset starts a core cycle after the request, so the queue takes no command
  // after the edge at which the reset starts.
  logic reset_requested;

  always_ff @(posedge core_clk) begin
    if (core_rst) reset_requested <= 1'b0;
    else          reset_requested <= mem_reset_request;
  end

  // Command crossing
  logic                      head_valid, head_ready, head_write;
  logic [16:0]               head_addr;
  logic [71:0]               head_wdata;
  logic [CMD_W-1:0]          head;
  logic [CMD_DEPTH_LOG2:0]   cmd_level, cmd_level_unused;

  async_fifo #(.WIDTH(CMD_W), .DEPTH_LOG2(CMD_DEPTH_LOG2)) u_cmd_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst || reset_requested),
    .wr_valid(cmd_valid), .wr_ready(cmd_ready),
    .wr_data({cmd_write, cmd_addr, cmd_wdata}), .wr_level(cmd_level), .wr_open(),
    .rd_clk(mem_clk), .rd_rst(mem_rst_local),
    .rd_valid(head_valid), .rd_ready(head_ready),
    .rd_data(head), .rd_level(cmd_level_unused)
  );

  assign {head_write, head_addr, head_wdata} = head;

  // Response crossing
  logic                      capture_valid;
  logic [71:0]               capture_data;
  logic                      rsp_room_unused;
  logic [RSP_DEPTH_LOG2:0]   rsp_level, rsp_level_unused;

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(RSP_DEPTH_LOG2)) u_rsp_fifo (
    .wr_clk(mem_clk), .wr_rst(mem_rst_local),
    .wr_valid(capture_valid), .wr_ready(rsp_room_unused),
    .wr_data(capture_data), .wr_level(rsp_level), .wr_open(),
    .rd_clk(core_clk), .rd_rst(core_rst),
    .rd_valid(rsp_valid), .rd_ready(1'b1),
    .rd_data(rsp_rdata), .rd_level(rsp_level_unused)
  );

  // Issue in order
  logic                      issue, issue_read, issue_write;
  logic [QUIET_W-1:0]        read_quiet;
  logic [CAPTURE+1:0]        read_stage;
  logic [RSP_DEPTH_LOG2:0]   reads_in_flight;
  logic                      read_credit, write_clear;

  assign write_clear = (read_quiet == QUIET_W'(TURNAROUND));
  assign issue       = head_valid && (head_write ? write_clear : read_credit);
  assign issue_read  = issue && !head_write;
  assign issue_write = issue && head_write;
  assign head_ready  = issue;

  // Track reads in flight
  // read_stage[k] marks a read issued k+1 edges ago. A reset counts as a
  // read just issued because the SRAM may still drive dq for a read
  // launched before it.
  // The credit is registered, so it keeps room for the read that may
  // issue while it is computed. Both outcomes of this cycle's issue are
  // compared ahead, and the issue only selects one.
  logic credit_idle, credit_busy;

  assign credit_idle = (32'(rsp_level) + 32'(reads_in_flight)) < RSP_DEPTH - 1;
  assign credit_busy = (32'(rsp_level) + 32'(reads_in_flight)) < RSP_DEPTH - 2;

  always_ff @(posedge mem_clk) begin
    if (mem_rst_local) begin
      read_quiet      <= '0;
      read_stage      <= '0;
      reads_in_flight <= '0;
      read_credit     <= 1'b0;
    end else begin
      read_credit     <= issue_read ? credit_busy : credit_idle;
      if (issue_read)        read_quiet <= '0;
      else if (!write_clear) read_quiet <= read_quiet + 1'b1;
      read_stage      <= {read_stage[CAPTURE:0], issue_read};
      reads_in_flight <= reads_in_flight + (RSP_DEPTH_LOG2+1)'(issue_read)
                                         - (RSP_DEPTH_LOG2+1)'(capture_valid);
    end
  end

  // The launch register is one edge after issue, so data captured at
  // CAPTURE edges after launch is in the input register CAPTURE+1 edges
  // after issue.
  assign capture_valid = read_stage[CAPTURE+1];

  // Register the command next to the pins
  // The write enable is copied per byte lane so that no single register
  // drives all 72 tristate registers.
  logic        stage_ce_n, stage_we_n, stage_oe_n;
  logic [16:0] stage_addr;
  logic [71:0] stage_wdata;
  (* keep *) logic [8:0] stage_drive;

  always_ff @(posedge mem_clk) begin
    if (mem_rst_local) begin
      stage_ce_n  <= 1'b1;
      stage_we_n  <= 1'b1;
      stage_oe_n  <= 1'b1;
      stage_drive <= '0;
      stage_addr  <= '0;
    end else begin
      stage_ce_n  <= !issue;
      stage_we_n  <= !issue_write;
      stage_oe_n  <= !(issue_read || |read_stage[CAPTURE-1:0]);
      stage_drive <= {9{issue_write}};
      if (issue) stage_addr <= head_addr;
    end
    if (issue_write) stage_wdata <= head_wdata;
  end

  // Drive the pins
  io_out_reg #(.W(3), .PRESET(3'b111)) u_ctl_pins (.clk(mem_clk), .d({stage_ce_n, stage_we_n, stage_oe_n}),
                                    .pad({sram_ce_n, sram_we_n, sram_oe_n}));
  io_out_reg #(.W(17)) u_addr_pins (.clk(mem_clk), .d(stage_addr), .pad(sram_addr));

  for (genvar lane = 0; lane < 9; lane++) begin : g_lane
    io_bidir_reg #(.W(8)) u_dq_pins (
      .clk(mem_clk), .d(stage_wdata[8*lane +: 8]), .oe(stage_drive[lane]),
      .q(capture_data[8*lane +: 8]), .pad(sram_dq[8*lane +: 8])
    );
  end

  // Forward the shifted clock
`ifdef SYNTHESIS
  ODDRX1F u_clk_pin (.SCLK(mem_clk_sram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));
`else
  assign sram_clk = mem_clk_sram;
`endif

  // Report the reset to the core
  cdc_level #(.W(1)) u_mem_reset (.clk(core_clk), .d(mem_rst_local), .q(mem_in_reset));

  // Bound the writes lost in a mem reset
  // The level is kept from the last cycle in which the write side still
  // saw its pointers. One is added for the entry held in the read-side head
  // register, and one for a command that the mem side took just before that
  // cycle, which the level can already count as gone.
  logic [CMD_DEPTH_LOG2:0]   level_q;
  logic                      live_q, take_q, mem_in_reset_prev;
  logic [CMD_DEPTH_LOG2+1:0] held;

  always_ff @(posedge core_clk) begin
    live_q  <= cmd_ready || (32'(cmd_level) == (1 << CMD_DEPTH_LOG2));
    level_q <= cmd_level;
    take_q  <= cmd_valid && cmd_ready;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held              <= '0;
      mem_in_reset_prev <= 1'b1;
      wr_lost           <= 1'b0;
      wr_lost_count     <= '0;
    end else begin
      if (live_q) held <= (CMD_DEPTH_LOG2+2)'(level_q) + (CMD_DEPTH_LOG2+2)'(take_q);
      mem_in_reset_prev <= mem_in_reset;
      wr_lost           <= mem_in_reset && !mem_in_reset_prev;
      if (mem_in_reset && !mem_in_reset_prev) wr_lost_count <= held + (CMD_DEPTH_LOG2+2)'(2);
    end
  end

endmodule
