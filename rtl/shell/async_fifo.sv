// Asynchronous FIFO
module async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 4,
  parameter int WR_DECODE_STEPS = 1
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,
  output logic                  wr_open,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] b);
    return b ^ (b >> 1);
  endfunction

  // Reduce each bit on its own. The running form maps to a chain of one LUT per bit.
  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] g);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  // Split the decode at groups of four bits
  localparam int GROUPS = (PW + 3) / 4;

  function automatic logic [GROUPS-1:0] group_parity(input logic [PW-1:0] g);
    logic [GROUPS-1:0] p;
    for (int k = 0; k < GROUPS; k++) begin
      p[k] = 1'b0;
      for (int j = 4 * k; j < 4 * k + 4 && j < PW; j++) p[k] ^= g[j];
    end
    return p;
  endfunction

  function automatic logic [PW-1:0] from_gray_grouped(input logic [PW-1:0] g,
                                                      input logic [GROUPS-1:0] p);
    logic [PW-1:0] b;
    for (int i = 0; i < PW; i++) begin
      b[i] = 1'b0;
      for (int j = i; j < 4 * (i / 4) + 4 && j < PW; j++) b[i] ^= g[j];
      for (int k = i / 4 + 1; k < GROUPS; k++) b[i] ^= p[k];
    end
    return b;
  endfunction

  // Cross each reset to the other side and back
  // A side leaves reset only after the other side has seen its reset and
  // cleared its pointers, which needs the other clock running. Without the
  // echo, a reset while the other clock is stopped would leave stale pointers.
  // The synchronizers assert without a clock, so they keep a reset that comes
  // while their clock is stopped.
  logic rd_rst_at_wr, wr_rst_at_rd, wr_rst_echo, rd_rst_echo;

  reset_sync u_rd_rst_at_wr (.clk(wr_clk), .rst_async_in(rd_rst),       .rst_out(rd_rst_at_wr));
  reset_sync u_wr_rst_at_rd (.clk(rd_clk), .rst_async_in(wr_rst),       .rst_out(wr_rst_at_rd));
  reset_sync u_wr_rst_echo  (.clk(wr_clk), .rst_async_in(wr_rst_at_rd), .rst_out(wr_rst_echo));
  reset_sync u_rd_rst_echo  (.clk(rd_clk), .rst_async_in(rd_rst_at_wr), .rst_out(rd_rst_echo));

  // Hold each side for the other side's reset, its own echo and its own reset
  // A synchronizer output asserts between edges, and the logic at the port is
  // not reset with it, so it reaches that logic only through two flip-flops.
  // A local copy of the side's own reset sets the second one. The hold then
  // covers the own reset without a gap at its end while the echo is on its
  // way, and the domain reset net stays small. Ready and valid drop at once
  // for their own side's reset and at the second edge for the other side's.
  // An echo ends four edges of this side after the other side's copy of the
  // reset, which ends at most two edges of that side before its pointers are
  // clear, so the clear comes first while the other clock is less than twice
  // as slow. That holds for every FIFO of the card.
  logic wr_clear, rd_clear;
  (* async_reg = "true" *) logic wr_held_meta, rd_held_meta;
  logic wr_held, rd_held;

  (* keep *) always_ff @(posedge wr_clk) wr_clear <= wr_rst;
  (* keep *) always_ff @(posedge rd_clk) rd_clear <= rd_rst;

  always_ff @(posedge wr_clk) begin
    wr_held_meta <= rd_rst_at_wr | wr_rst_echo;
    if (wr_clear) wr_held <= 1'b1;
    else          wr_held <= wr_held_meta;
  end

  always_ff @(posedge rd_clk) begin
    rd_held_meta <= wr_rst_at_rd | rd_rst_echo;
    if (rd_clear) rd_held <= 1'b1;
    else          rd_held <= rd_held_meta;
  end

  // Storage and pointers
  logic [WIDTH-1:0] mem [DEPTH];
  logic [PW-1:0]    wr_ptr, wr_gray, rd_ptr, rd_gray;

  // Write side
  // The read pointer is decoded from Gray a cycle after its synchronizer. The
  // extra cycle only makes the FIFO look fuller than it is.
  (* async_reg = "true" *) logic [PW-1:0] rd_gray_meta, rd_gray_sync;
  logic [PW-1:0] rd_ptr_at_wr;
  logic          wr_full, wr_take;

  always_ff @(posedge wr_clk) begin
    if (wr_held) begin
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
    end
  end

  // Decode in one step, or in two where the write clock is fast and the pointer wide
  // Two steps register the Gray word with its group parities first, so each decoded bit
  // needs at most two LUT levels. The FIFO then only looks one cycle fuller.
  if (WR_DECODE_STEPS == 2) begin : g_decode_two
    logic [PW-1:0]     rd_gray_held;
    logic [GROUPS-1:0] rd_gray_parity;

    always_ff @(posedge wr_clk) begin
      if (wr_held) begin
        rd_gray_held   <= '0;
        rd_gray_parity <= '0;
        rd_ptr_at_wr   <= '0;
      end else begin
        rd_gray_held   <= rd_gray_sync;
        rd_gray_parity <= group_parity(rd_gray_sync);
        rd_ptr_at_wr   <= from_gray_grouped(rd_gray_held, rd_gray_parity);
      end
    end
  end else begin : g_decode_one
    always_ff @(posedge wr_clk) begin
      if (wr_held)
        rd_ptr_at_wr <= '0;
      else
        rd_ptr_at_wr <= from_gray(rd_gray_sync);
    end
  end

  // Compare for full without a subtractor
  assign wr_full  = ((wr_ptr ^ rd_ptr_at_wr) == {1'b1, {DEPTH_LOG2{1'b0}}});
  assign wr_level = wr_ptr - rd_ptr_at_wr;
  assign wr_ready = ~wr_rst && ~wr_held && ~wr_full;
  assign wr_take  = wr_valid && wr_ready;

  // Show the write side open to a writer that keeps its own count of room
  assign wr_open = ~wr_rst && ~wr_held;

  // Write the memory whenever the slot is free. The pointer moves only on a
  // take, so an idle write lands in a slot that is not yet in the FIFO, and
  // valid, ready and the hold stay off the memory write enable.
  always_ff @(posedge wr_clk) begin
    if (!wr_full) mem[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_held) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_ptr  <= wr_ptr + 1'b1;
      wr_gray <= to_gray(wr_ptr + 1'b1);
    end
  end

  // Read side
  (* async_reg = "true" *) logic [PW-1:0] wr_gray_meta, wr_gray_sync;
  logic [PW-1:0] wr_ptr_at_rd;

  always_ff @(posedge rd_clk) begin
    if (rd_held) begin
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_ptr_at_rd <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_ptr_at_rd <= from_gray(wr_gray_sync);
    end
  end

  // Fetch into the memory output register, then into a two-entry queue
  // The memory output is slow, so it only feeds the queue registers, and the
  // reader sees flip-flops. Fetches and moves into the queue look only at
  // registered state, so the reader's ready reaches nothing but the queue
  // count and read slot. The queue still passes a word every cycle.
  logic             stored, fetch, fetched, move, pop;
  logic [WIDTH-1:0] fetched_data, queue_0, queue_1;
  logic [1:0]       queued;
  logic             queue_in, queue_out;

  assign stored = ~rd_held && (wr_ptr_at_rd != rd_ptr);
  assign fetch  = stored && (~fetched || queued != 2'd2);
  assign move   = fetched && (queued != 2'd2);
  assign pop    = rd_valid && rd_ready;

  always_ff @(posedge rd_clk) begin
    if (fetch) fetched_data <= mem[rd_ptr[DEPTH_LOG2-1:0]];
  end

  always_ff @(posedge rd_clk) begin
    if (move && !queue_in) queue_0 <= fetched_data;
    if (move &&  queue_in) queue_1 <= fetched_data;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_held) begin
      rd_ptr    <= '0;
      rd_gray   <= '0;
      fetched   <= 1'b0;
      queued    <= '0;
      queue_in  <= 1'b0;
      queue_out <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      if (fetch)     fetched <= 1'b1;
      else if (move) fetched <= 1'b0;
      queued <= queued + {1'b0, move} - {1'b0, pop};
      if (move) queue_in  <= ~queue_in;
      if (pop)  queue_out <= ~queue_out;
    end
  end

  assign rd_valid = (queued != 2'd0) & ~rd_rst & ~rd_held;
  assign rd_data  = queue_out ? queue_1 : queue_0;
  assign rd_level = (wr_ptr_at_rd - rd_ptr) + PW'(fetched) + PW'(queued);

endmodule
