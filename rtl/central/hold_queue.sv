// ACK/NAK hold queue
module hold_queue #(
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [23:0]         now_us,

  input  logic                push,
  input  logic [47:0]         push_dllp,
  input  logic                push_crc_bad,
  input  logic                push_code_error,
  input  logic                push_ack,
  input  logic [23:0]         push_release,
  output logic                push_merged,
  output logic                push_stored,
  output logic                push_dropped,

  output logic                empty,
  output logic [DEPTH_LOG2:0] count,
  output logic                head_ready,
  output logic [47:0]         head_dllp,
  output logic                head_crc_bad,
  output logic                head_code_error,
  output logic [3:0]          head_merges,
  output logic [23:0]         head_release,
  input  logic                pop
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ENTRY = 48 + 2 + 24 + 4;

  logic [ENTRY-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] write_pointer;
  logic [DEPTH_LOG2-1:0] read_pointer;
  logic                  tail_good_ack;
  logic [23:0]           tail_release;
  logic [3:0]            tail_merges;
  logic                  head_due;
  logic                  head_fresh;

  logic [ENTRY-1:0]      head_entry;
  logic [ENTRY-1:0]      write_entry;
  logic [DEPTH_LOG2-1:0] write_address;
  logic                  write_enable;
  logic                  new_good_ack;
  logic                  tail_present;
  logic                  behind_tail;
  logic [23:0]           release_time;

  // Read head entry
  assign head_entry      = memory[read_pointer];
  assign head_dllp       = head_entry[ENTRY-1 -: 48];
  assign head_crc_bad    = head_entry[29];
  assign head_code_error = head_entry[28];
  assign head_release    = head_entry[27:4];
  assign head_merges     = head_entry[3:0];
  assign empty           = count == '0;
  assign head_ready      = !empty && head_fresh && head_due;

  // Compare times modulo 2^24
  function automatic logic earlier(input logic [23:0] first, input logic [23:0] second);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0] gap;
    /* verilator lint_on UNUSEDSIGNAL */
    gap = first - second;
    return gap[23];
  endfunction

  // Keep release order behind the tail
  assign behind_tail  = !empty && !earlier(tail_release, push_release);
  assign release_time = behind_tail ? tail_release : push_release;

  // Merge only into a tail that cannot leave this cycle. A head that is not yet due
  // cannot be popped, and testing that keeps the pop logic out of this path.
  assign new_good_ack = push_ack && !push_crc_bad && !push_code_error;
  assign tail_present = (count > 1) || (count == 1 && !head_ready);
  assign push_merged  = push && tail_present && tail_good_ack && new_good_ack && behind_tail;
  assign push_stored  = push && !push_merged && (!count[DEPTH_LOG2] || pop);
  assign push_dropped = push && !push_merged && !push_stored;

  always_comb begin
    write_enable  = push_merged || push_stored;
    write_address = push_merged ? write_pointer - 1'b1 : write_pointer;
    write_entry   = {push_dllp, push_crc_bad, push_code_error, release_time,
                     push_merged ? tail_merges + {3'd0, tail_merges != 4'hF} : 4'd0};
  end

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_entry;
  end

  // Track pointers and tail
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      tail_good_ack <= 1'b0;
      tail_release  <= '0;
      tail_merges   <= '0;
    end else begin
      if (push_stored)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push_stored && !pop)
        count <= count + 1'b1;
      else if (pop && !push_stored)
        count <= count - 1'b1;
      if (write_enable) begin
        tail_good_ack <= new_good_ack;
        tail_release  <= release_time;
        tail_merges   <= write_entry[3:0];
      end
    end
  end

  // Judge head release time one cycle late
  always_ff @(posedge clk) begin
    if (rst) begin
      head_due   <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      head_due   <= !earlier(now_us, head_release);
      head_fresh <= !(pop || (push_stored && empty));
    end
  end

endmodule
