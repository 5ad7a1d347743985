// Checker event merge
module checker_event_merge #(
  parameter int LANES      = 6,
  parameter int DEPTH_LOG2 = 2
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES*8-1:0]  in_code,
  input  logic [LANES*12-1:0] in_seq,
  input  logic [LANES*32-1:0] in_info,

  output logic                ev_valid,
  output logic [7:0]          ev_code,
  output logic [11:0]         ev_seq,
  output logic [31:0]         ev_info,
  output logic                dropped
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [LANES-1:0] has_event, full, pop;
  logic [51:0]      head [LANES];

  // Queue each lane
  // The oldest entry of a lane waits in a register, so choosing a lane and
  // taking its entry start from flip-flops.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [51:0]         slots [DEPTH];
    logic [DEPTH_LOG2:0] wr_ptr, rd_ptr;
    logic                stored, refill;
    logic [51:0]         head_q;

    assign full[l]   = (wr_ptr - rd_ptr) == (DEPTH_LOG2+1)'(DEPTH);
    assign stored    = (wr_ptr != rd_ptr);
    assign refill    = stored && (!has_event[l] || pop[l]);
    assign head[l]   = head_q;

    always_ff @(posedge clk) begin
      if (in_valid[l] && !full[l])
        slots[wr_ptr[DEPTH_LOG2-1:0]] <= {in_code[8*l +: 8], in_seq[12*l +: 12], in_info[32*l +: 32]};
      if (refill) head_q <= slots[rd_ptr[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wr_ptr       <= '0;
        rd_ptr       <= '0;
        has_event[l] <= 1'b0;
      end else begin
        if (in_valid[l] && !full[l]) wr_ptr <= wr_ptr + 1'b1;
        if (refill)                  rd_ptr <= rd_ptr + 1'b1;
        if (refill)                  has_event[l] <= 1'b1;
        else if (pop[l])             has_event[l] <= 1'b0;
      end
    end
  end

  // Send the lowest non-empty lane
  localparam int PICK_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [PICK_W-1:0] pick;

  always_comb begin
    pop  = '0;
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (has_event[l]) begin
        pop  = '0;
        pop[l] = 1'b1;
        pick = PICK_W'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      dropped  <= 1'b0;
    end else begin
      ev_valid <= |has_event;
      dropped  <= |(in_valid & full);
    end
    {ev_code, ev_seq, ev_info} <= head[pick];
  end

endmodule
