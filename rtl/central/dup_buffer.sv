// Duplicate buffer
module dup_buffer #(
  parameter int SLOTS_LOG2 = 3
) (
  input  logic        clk,
  input  logic        rst,

  output logic        slot_free,
  input  logic        capture_write,
  input  logic [5:0]  capture_index,
  input  logic [71:0] capture_beat,
  input  logic        capture_commit,
  input  logic [6:0]  capture_length,

  output logic        play_valid,
  output logic [71:0] play_beat,
  input  logic        play_take
);

  localparam int SLOTS = 1 << SLOTS_LOG2;

  (* no_rw_check *)
  logic [71:0]           memory [SLOTS * 64];
  logic [6:0]            length [SLOTS];
  logic [SLOTS_LOG2:0]   head;
  logic [SLOTS_LOG2:0]   tail;
  logic [5:0]            read_index;
  logic                  read_issue;
  logic                  read_pending;
  logic [71:0]           read_data;
  logic [2:0]            prefetch_count;
  logic [SLOTS_LOG2:0]   slots_used;
  logic                  read_last;

  assign slots_used = tail - head;
  assign slot_free  = slots_used != SLOTS[SLOTS_LOG2:0];

  // Store captured beats
  always_ff @(posedge clk) begin
    if (capture_write)
      memory[{tail[SLOTS_LOG2-1:0], capture_index}] <= capture_beat;
    read_data <= memory[{head[SLOTS_LOG2-1:0], read_index}];
  end

  always_ff @(posedge clk) begin
    if (capture_commit)
      length[tail[SLOTS_LOG2-1:0]] <= capture_length;
  end

  // Fetch committed slots ahead of the output
  assign read_issue = slots_used != '0 &&
                      {1'b0, prefetch_count} + {3'd0, read_pending} <= 4'd3 + {3'd0, play_take};
  assign read_last  = {1'b0, read_index} == length[head[SLOTS_LOG2-1:0]] - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head         <= '0;
      tail         <= '0;
      read_index   <= '0;
      read_pending <= 1'b0;
    end else begin
      if (capture_commit)
        tail <= tail + 1'b1;
      read_pending <= read_issue;
      if (read_issue) begin
        if (read_last) begin
          read_index <= '0;
          head       <= head + 1'b1;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  rule_fifo #(
    .WIDTH      (72),
    .DEPTH_LOG2 (2)
  ) u_prefetch (
    .clk          (clk),
    .rst          (rst),
    .write_enable (read_pending),
    .write_data   (read_data),
    .read_enable  (play_take),
    .read_data    (play_beat),
    .not_empty    (play_valid),
    .count        (prefetch_count)
  );

endmodule
