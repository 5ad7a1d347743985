// Replay checker shadow in SRAM
module checker_shadow #(
  parameter int FIFO_LOG2    = 9,
  parameter int DESC_LOG2    = 4,
  parameter int COMPARE_LOG2 = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  // packet beats and the window decision at the first beat
  input  logic        beat_valid,
  input  logic [71:0] beat,
  input  logic        first,
  input  logic [11:0] first_seq,
  input  logic        mode_valid,
  input  logic [1:0]  mode,
  input  logic        last,
  input  logic        last_good,

  // SRAM controller, core side
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [16:0] cmd_addr,
  output logic [71:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [71:0] rsp_rdata,
  input  logic        mem_in_reset,
  input  logic        wr_lost,
  input  logic [5:0]  wr_lost_count,

  // events: compare result, overrun, lost shadow writes
  output logic [2:0]  ev_valid,
  output logic [23:0] ev_code,
  output logic [35:0] ev_seq,
  output logic [95:0] ev_info,

  output logic        sweeping,
  output logic        compared
);

  import lle_pkg::*;
  import checker_pkg::*;

  localparam int FIFO_DEPTH = 1 << FIFO_LOG2;
  localparam int DESCS      = 1 << DESC_LOG2;
  localparam int COMPARES   = 1 << COMPARE_LOG2;

  // ------------------------------------------------------------------
  // Packet descriptors, in arrival order
  // ------------------------------------------------------------------
  logic [DESC_LOG2:0]   desc_wr, issue_ptr, retire_ptr;
  logic [DESC_LOG2-1:0] cur_id, iss_id, iss_ahead, ret_id;

  // written at the first beat and by the slot lookup
  logic [11:0] d_seq      [DESCS];
  logic        d_decided  [DESCS];
  logic        d_write    [DESCS];
  logic        d_compare  [DESCS];
  logic [6:0]  d_stored   [DESCS];
  logic        d_half     [DESCS];
  // written by the receive side
  logic [6:0]  d_dropped  [DESCS];
  logic        d_closed   [DESCS];
  logic        d_good     [DESCS];
  // written by the issue stage
  logic [6:0]  d_reads    [DESCS];
  logic        d_incomplete [DESCS];
  logic        d_length_bad [DESCS];
  // written by the answer stage
  logic [6:0]  d_answered [DESCS];
  logic [6:0]  d_differ   [DESCS];
  logic [5:0]  d_first_differ [DESCS];
  logic        d_fault    [DESCS];
  logic [5:0]  d_fault_beat [DESCS];

  logic retire, ret_valid, commit_due, commit_slot, commit_write, commit_tracked;

  assign iss_id = issue_ptr[DESC_LOG2-1:0];
  assign iss_ahead = iss_id + 1'b1;
  assign ret_id = retire_ptr[DESC_LOG2-1:0];

  // ------------------------------------------------------------------
  // Receive side
  // ------------------------------------------------------------------
  logic        desc_free, cur_tracked, tracked, push, fifo_full;
  logic [6:0]  cur_index, index, cur_lost;
  logic [11:0] cur_seq;
  logic [1:0]  cur_mode;
  logic [FIFO_LOG2:0] fifo_wr, fifo_rd;

  // Judged on last cycle's pointers, keeping one descriptor spare
  always_ff @(posedge clk) begin
    if (rst || clear) desc_free <= 1'b1;
    else              desc_free <= (desc_wr - retire_ptr) < (DESC_LOG2+1)'(DESCS - 1);
  end

  assign tracked   = first ? desc_free : cur_tracked;
  assign index     = first ? 7'd0 : cur_index;
  // Room is judged on last cycle's pointers, so it keeps one entry spare
  logic fifo_room;

  always_ff @(posedge clk) begin
    if (rst || clear) fifo_room <= 1'b1;
    else              fifo_room <= (fifo_wr - fifo_rd) < (FIFO_LOG2+1)'(FIFO_DEPTH - 1);
  end

  assign fifo_full = !fifo_room;
  assign push      = beat_valid && tracked && !fifo_full;

  logic [DESC_LOG2-1:0] beat_id;
  assign beat_id = first ? desc_wr[DESC_LOG2-1:0] : cur_id;

  // the window decides the mode one cycle after the first beat
  always_ff @(posedge clk) begin
    if (mode_valid) cur_mode <= mode;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      cur_tracked <= 1'b0;
      cur_index   <= '0;
      cur_lost    <= '0;
    end else if (beat_valid) begin
      cur_index <= index + 7'd1;
      if (first) begin
        cur_tracked <= desc_free;
        cur_id      <= desc_wr[DESC_LOG2-1:0];
        cur_seq     <= first_seq;
        cur_lost    <= push ? 7'd0 : 7'd1;
      end else if (!push) begin
        cur_lost <= cur_lost + 7'd1;
      end
    end
  end

  // Beat FIFO in EBR
  // Entry: {descriptor, check byte, index, half, last, data}. The check byte is made
  // here, where the number is at hand. Beats of untracked packets and beats
  // that find the FIFO full are dropped. The EBR output (about 4 ns
  // clock-to-out) feeds a two-entry fabric queue, and reads are started from
  // registered counts only, so the issue decision never reaches the EBR
  // enable.
  localparam int ENTRY_W = DESC_LOG2 + 80;

  logic [ENTRY_W-1:0] fifo_mem [FIFO_DEPTH];
  logic [ENTRY_W-1:0] fifo_out, fifo_head;
  logic [ENTRY_W-1:0] fifo_queue [2];
  logic [1:0]  fifo_count;
  logic        fifo_out_valid, fifo_head_valid, fifo_pop, fifo_fetch, fifo_move, fifo_held;
  logic [11:0] push_seq;

  assign push_seq = first ? first_seq : cur_seq;

  always_ff @(posedge clk) begin
    if (push)
      fifo_mem[fifo_wr[FIFO_LOG2-1:0]] <= {beat_id, check_byte(beat[63:0], push_seq, index[5:0]),
                                           index[5:0], beat[B_HALF], beat[B_LAST], beat[63:0]};
  end

  // Keep the FIFO's occupancy as a flag, off the issue decision
  logic [FIFO_LOG2:0] fifo_level;

  assign fifo_level      = fifo_wr - fifo_rd;
  assign fifo_move       = fifo_out_valid && fifo_count != 2'd2;
  assign fifo_fetch      = fifo_held && (2'(fifo_out_valid) + fifo_count) <= 2'd2 &&
                           !(fifo_out_valid && fifo_count == 2'd2);
  // The queue is a two-slot ring, so a pop moves only its read slot
  logic queue_wr, queue_rd;

  assign fifo_head_valid = fifo_count != 2'd0;
  assign fifo_head       = fifo_queue[queue_rd];

  always_ff @(posedge clk) begin
    if (fifo_fetch) fifo_out <= fifo_mem[fifo_rd[FIFO_LOG2-1:0]];
    if (fifo_move)  fifo_queue[queue_wr] <= fifo_out;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fifo_wr        <= '0;
      fifo_rd        <= '0;
      fifo_out_valid <= 1'b0;
      fifo_held      <= 1'b0;
      fifo_count     <= '0;
      queue_wr       <= 1'b0;
      queue_rd       <= 1'b0;
    end else begin
      if (push)       fifo_wr <= fifo_wr + 1'b1;
      if (fifo_fetch) fifo_rd <= fifo_rd + 1'b1;
      fifo_held <= push || (fifo_wr != fifo_rd && !(fifo_level == 1 && fifo_fetch));
      if (fifo_fetch)      fifo_out_valid <= 1'b1;
      else if (fifo_move)  fifo_out_valid <= 1'b0;
      fifo_count <= fifo_count + 2'(fifo_move) - 2'(fifo_pop);
      if (fifo_move) queue_wr <= !queue_wr;
      if (fifo_pop)  queue_rd <= !queue_rd;
    end
  end

  // ------------------------------------------------------------------
  // Slot table in EBR: {good, tag, beats - 1, half}
  // ------------------------------------------------------------------
  // The read output is registered once more in the fabric, so a lookup
  // resolves two cycles after the first beat. A write on the edge that
  // reads the same entry is forwarded, since the EBR returns the old data.
  logic [19:0] slot_mem [2048];
  logic [19:0] slot_out, slot_q, slot_entry;
  logic        slot_we;
  logic [10:0] slot_waddr;
  logic [19:0] slot_wdata;

  always_ff @(posedge clk) begin
    if (slot_we) slot_mem[slot_waddr] <= slot_wdata;
  end

  always_ff @(posedge clk) begin
    slot_out <= slot_mem[first_seq[10:0]];
    slot_q   <= slot_out;
  end

  logic                 lookup_due, lookup_hit;
  logic [DESC_LOG2-1:0] lookup_id;
  logic [11:0]          lookup_seq;
  logic                 forward_read, forward, forward_match;
  logic [19:0]          forward_read_data, forward_data;

  always_ff @(posedge clk) begin
    if (rst || clear) lookup_due <= 1'b0;
    else              lookup_due <= mode_valid && mode == MODE_LOOKUP && cur_tracked;
    lookup_id         <= cur_id;
    lookup_seq        <= cur_seq;
    forward_read      <= forward_match;
    forward_read_data <= slot_wdata;
    forward           <= forward_read;
    forward_data      <= forward_read_data;
  end

  assign slot_entry = forward ? forward_data : slot_q;
  assign lookup_hit = slot_entry[19] && slot_entry[18:7] == lookup_seq && !sweeping;

  // ------------------------------------------------------------------
  // Descriptor of the issue stage, registered
  // ------------------------------------------------------------------
  // The issue stage reads its descriptor from registers, so no path runs from
  // the table read through the issue decision and the length compare. The
  // registers take every table write to their descriptor in the same cycle,
  // and on an advance they load the next descriptor with the writes it gets in
  // that cycle, so they always equal the table entry. The issue stage's own
  // results (reads, first write, lost write, incomplete, bad length) start at
  // zero with each descriptor, are counted here and reach the table in the
  // cycle after the packet leaves, before it can retire.
  logic        iss_decided, iss_write, iss_compare, iss_closed, iss_good, iss_whole, iss_half;
  logic        iss_wrote, iss_write_lost, iss_incomplete, iss_length_bad;
  logic [6:0]  iss_stored, iss_reads, iss_taken;
  logic [11:0] iss_seq;
  logic        iss_inside;
  logic        new_desc, mode_set, beat_lost;

  assign new_desc  = first && desc_free;
  assign mode_set  = mode_valid && cur_tracked && mode != MODE_LOOKUP;
  assign beat_lost = beat_valid && tracked && !first && !push;

  // ------------------------------------------------------------------
  // Issue stage: one SRAM command per cycle, packets in order
  // ------------------------------------------------------------------
  localparam int SKID_W = 1 + 12 + 1 + 17 + 72;

  logic [SKID_W-1:0] skid [2];
  logic [1:0]        skid_count;
  logic [SKID_W-1:0] skid_in;
  logic              skid_push, skid_pop, cmd_first;
  logic [11:0]       cmd_seq;

  logic        iss_valid, iss_done, iss_has_beat, issue_write, issue_read, drop_beat, advance, leave;
  logic        cmd_free, compare_room, clear_busy, clear_request;
  logic [5:0]  head_index;
  logic [7:0]  head_check;
  logic        head_last, head_half;
  logic [63:0] head_data;
  logic        compare_ok;
  logic [COMPARE_LOG2:0] cq_wr, cq_rd;

  assign {head_check, head_index, head_half, head_last, head_data} = fifo_head[79:0];
  assign iss_valid    = issue_ptr != desc_wr;
  // Each beat carries its descriptor, so the head shows whether the packet
  // at the issue stage has a beat waiting or is done.
  logic [DESC_LOG2-1:0] head_id;
  logic                 fifo_empty;

  assign head_id      = fifo_head[80 +: DESC_LOG2];
  assign fifo_empty   = !fifo_held && !fifo_out_valid && !fifo_head_valid;
  assign iss_has_beat = fifo_head_valid && head_id == iss_id;
  assign iss_done     = iss_closed && ((fifo_head_valid && head_id != iss_id) || fifo_empty);
  assign cmd_free     = skid_count != 2'd2;
  assign compare_ok   = iss_whole && !mem_in_reset;
  assign advance      = iss_valid && iss_decided && (iss_done || leave);

  always_comb begin
    issue_write   = 1'b0;
    issue_read    = 1'b0;
    drop_beat     = 1'b0;
    clear_request = 1'b0;
    if (iss_valid && iss_decided && iss_has_beat) begin
      // Write each beat as it comes, without waiting for the commit. A packet
      // that ends bad or partial leaves its slot not good at the commit, and a
      // 64-beat new packet then never holds the packets behind it.
      if (iss_write) begin
        if (iss_closed && !(iss_good && iss_whole)) begin
          drop_beat = 1'b1;
        end else if (!iss_write_lost && !mem_in_reset) begin
          if (cmd_free) issue_write = 1'b1;
        end else if (!head_last) begin
          drop_beat = 1'b1;
        end else if (!clear_busy) begin
          // A mem reset stopped the writes, so clear the slot that the commit
          // made good. The last beat leaves with the clear, which is sent once.
          clear_request = 1'b1;
          drop_beat     = 1'b1;
        end
      end else if (iss_compare) begin
        if (!compare_ok)                          drop_beat = 1'b1;
        else if (iss_inside) begin
          if (cmd_free && compare_room) issue_read = 1'b1;
        end else                                  drop_beat = 1'b1;
      end else begin
        drop_beat = 1'b1;
      end
    end
  end

  assign fifo_pop = issue_write || issue_read || drop_beat;

  // Move on with the packet's last beat
  // Waiting for the next packet's beat at the head would cost a cycle per
  // packet, more than two-beat packets at one beat per cycle can spare.
  assign leave = fifo_pop && head_last && iss_closed;

  // Queue commands in two registers
  // Issue depends only on this queue's own count, not on cmd_ready. A read
  // that waits through a mem reset is dropped, since it would return no
  // answer. Entry: {first write of its packet, number, write, addr, data}.
  // The queue is a two-slot ring, so cmd_ready from the controller moves
  // only the read slot and never enables the entries themselves.
  logic skid_wr, skid_rd;

  assign skid_in   = {issue_write && !iss_wrote, iss_seq, issue_write,
                      iss_seq[10:0], head_index, head_check, head_data};
  assign skid_push = issue_write || issue_read;
  assign skid_pop  = cmd_valid && (cmd_ready || (mem_in_reset && !cmd_write));
  assign cmd_valid = skid_count != 2'd0;
  assign {cmd_first, cmd_seq, cmd_write, cmd_addr, cmd_wdata} = skid[skid_rd];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      skid_count <= '0;
      skid_wr    <= 1'b0;
      skid_rd    <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) skid_wr <= !skid_wr;
      if (skid_pop)  skid_rd <= !skid_rd;
    end
    if (skid_push) skid[skid_wr] <= skid_in;
  end

  // Count the compares in use, including the entry still in its write register
  // The room flag is registered, so the issue decision and the advance behind
  // it never wait for a pointer subtraction. It lets the queue fill all its
  // entries but never more.
  logic                  answer_taken;
  logic [COMPARE_LOG2:0] compares_used, compares_next;

  assign answer_taken  = rsp_valid && cq_wr != cq_rd;
  assign compares_next = compares_used + (COMPARE_LOG2+1)'(issue_read) - (COMPARE_LOG2+1)'(answer_taken);

  always_ff @(posedge clk) begin
    if (rst || clear || mem_in_reset) begin
      compares_used <= '0;
      compare_room  <= 1'b1;
    end else begin
      compares_used <= compares_next;
      compare_room  <= compares_next < (COMPARE_LOG2+1)'(COMPARES);
    end
  end

  // Compare queue: beats waiting for their read answer
  localparam int CQ_W = DESC_LOG2 + 12 + 6 + 64;

  logic [CQ_W-1:0] cq_mem [COMPARES];
  logic [CQ_W-1:0] cq_entry;
  logic            cq_push;

  // Write each entry a cycle after its read is issued
  // The issue decision then reaches one flip-flop instead of every LUT-RAM
  // write enable. The read's answer is many cycles away.
  always_ff @(posedge clk) begin
    if (rst || clear || mem_in_reset) cq_push <= 1'b0;
    else                              cq_push <= issue_read;
    cq_entry <= {iss_id, iss_seq, head_index, head_data};
    if (cq_push) cq_mem[cq_wr[COMPARE_LOG2-1:0]] <= cq_entry;
  end

`ifndef SYNTHESIS
  // Check that no answer overtakes its entry
  always_ff @(posedge clk) begin
    if (!rst && !clear && !mem_in_reset && rsp_valid && cq_push && cq_wr == cq_rd)
      $error("checker_shadow: read answer arrived before its compare entry");
  end
`endif

  // Follow the issue stage's descriptor
  // The descriptor kept and the one that follows both take this cycle's table
  // writes before the advance chooses between them, so the advance reaches
  // only the last multiplexer.
  typedef struct packed {
    logic        decided, write, compare, closed, good, whole, half;
    logic        wrote, write_lost, incomplete, length_bad;
    logic [6:0]  stored, reads;
    logic [11:0] seq;
  } issue_view_t;

  typedef struct packed {
    logic [11:0] seq;
    logic        last, push, mode_write, lookup_hit, half, good;
    logic [6:0]  stored;
  } table_write_t;

  // Apply the writes that hit one descriptor: first beat, decision, lookup,
  // commit, lost beat
  function automatic issue_view_t take_writes(input issue_view_t view, input logic [4:0] hit,
                                              input table_write_t w);
    if (hit[0]) begin
      view.seq        = w.seq;
      view.decided    = 1'b0;
      view.write      = 1'b0;
      view.compare    = 1'b0;
      view.closed     = w.last;
      view.good       = 1'b0;
      view.whole      = w.push;
      view.reads      = '0;
      view.wrote      = 1'b0;
      view.write_lost = 1'b0;
      view.incomplete = 1'b0;
      view.length_bad = 1'b0;
    end
    if (hit[1]) begin
      view.decided = 1'b1;
      view.write   = w.mode_write;
    end
    if (hit[2]) begin
      view.decided = 1'b1;
      view.write   = !w.lookup_hit;
      view.compare = w.lookup_hit;
      view.stored  = w.stored;
      view.half    = w.half;
    end
    if (hit[3]) begin
      view.closed = 1'b1;
      view.good   = w.good;
    end
    if (hit[4]) view.whole = 1'b0;
    return view;
  endfunction

  issue_view_t  keep_view, next_view;
  table_write_t writes;
  logic [4:0]   keep_hit, next_hit;
  logic         found_incomplete, found_length_bad;

  // judge each compare beat taken from the FIFO
  assign found_incomplete = fifo_pop && iss_compare && !compare_ok;
  assign found_length_bad = fifo_pop && iss_compare &&
                            ({1'b0, head_index} >= iss_stored ||
                             head_last && ({1'b0, head_index} + 7'd1 != iss_stored ||
                                           head_half != iss_half));

  assign writes = {first_seq, last, push, mode == MODE_WRITE, lookup_hit, slot_entry[0], last_good,
                   7'({1'b0, slot_entry[6:1]} + 7'd1)};

  assign keep_hit = {beat_lost && cur_id == iss_id, commit_tracked && cur_id == iss_id,
                     lookup_due && lookup_id == iss_id, mode_set && cur_id == iss_id,
                     new_desc && desc_wr[DESC_LOG2-1:0] == iss_id};
  assign next_hit = {beat_lost && cur_id == iss_ahead, commit_tracked && cur_id == iss_ahead,
                     lookup_due && lookup_id == iss_ahead, mode_set && cur_id == iss_ahead,
                     new_desc && desc_wr[DESC_LOG2-1:0] == iss_ahead};

  // keep this descriptor with the issue writes, or load the next one
  // Fields in order: decided, write, compare, closed, good, whole, half, wrote,
  // write_lost, incomplete, length_bad, stored, reads, seq.
  assign keep_view = take_writes({iss_decided, iss_write, iss_compare, iss_closed, iss_good,
                                  iss_whole, iss_half, iss_wrote || issue_write,
                                  iss_write_lost || iss_write && mem_in_reset,
                                  iss_incomplete || found_incomplete,
                                  iss_length_bad || found_length_bad, iss_stored,
                                  7'(iss_reads + 7'(issue_read)), iss_seq}, keep_hit, writes);
  assign next_view = take_writes({d_decided[iss_ahead], d_write[iss_ahead], d_compare[iss_ahead],
                                  d_closed[iss_ahead], d_good[iss_ahead],
                                  d_dropped[iss_ahead] == 7'd0, d_half[iss_ahead], 4'd0,
                                  d_stored[iss_ahead], 7'd0, d_seq[iss_ahead]}, next_hit, writes);

  always_ff @(posedge clk) begin
    {iss_decided, iss_write, iss_compare, iss_closed, iss_good, iss_whole, iss_half, iss_wrote,
     iss_write_lost, iss_incomplete, iss_length_bad, iss_stored, iss_reads, iss_seq}
      <= advance ? next_view : keep_view;
  end

  // Keep whether the head lies inside the stored packet as a flag
  // The count starts again with every packet at the issue stage. While a
  // compare packet is whole, its beats reach the head in order, so the head
  // is beat iss_taken, and the flag equals head_index < iss_stored without a
  // compare behind the FIFO read. A packet that is not whole drops its beats
  // unread. The stored count of a compare packet is at least one.
  always_ff @(posedge clk) begin
    if (rst || clear || advance) begin
      iss_taken  <= '0;
      iss_inside <= 1'b1;
    end else if (fifo_pop) begin
      iss_taken  <= iss_taken + 7'd1;
      iss_inside <= iss_taken + 7'd1 < iss_stored;
    end
  end

  // Hold the results of the packet just left for the table
  logic                 left_valid, left_incomplete, left_length_bad;
  logic [DESC_LOG2-1:0] left_id;
  logic [6:0]           left_reads;

  always_ff @(posedge clk) begin
    if (rst || clear) left_valid <= 1'b0;
    else              left_valid <= advance;
    left_id         <= iss_id;
    left_reads      <= keep_view.reads;
    left_incomplete <= keep_view.incomplete;
    left_length_bad <= keep_view.length_bad;
  end

  // ------------------------------------------------------------------
  // Answer stage, three cycles: take, check byte, update the descriptor
  // ------------------------------------------------------------------
  logic [CQ_W-1:0]      cq_head;
  logic                 answer_valid, check_valid, result_valid;
  logic [71:0]          answer_data;
  logic [DESC_LOG2-1:0] answer_id, check_id, result_id;
  logic [11:0]          answer_seq;
  logic [5:0]           answer_index, check_index, result_index;
  logic [63:0]          answer_expect;
  logic [7:0]           check_expected, check_stored;
  logic                 check_differ, result_differ, result_fault;

  assign cq_head = cq_mem[cq_rd[COMPARE_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rst || clear || mem_in_reset) begin
      cq_wr        <= '0;
      cq_rd        <= '0;
      answer_valid <= 1'b0;
      check_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (cq_push) cq_wr <= cq_wr + 1'b1;
      if (answer_taken) cq_rd <= cq_rd + 1'b1;
      answer_valid <= answer_taken;
      check_valid  <= answer_valid;
      result_valid <= check_valid;
    end
    {answer_id, answer_seq, answer_index, answer_expect} <= cq_head;
    answer_data    <= rsp_rdata;
    check_id       <= answer_id;
    check_index    <= answer_index;
    check_expected <= check_byte(answer_data[63:0], answer_seq, answer_index);
    check_stored   <= answer_data[71:64];
    check_differ   <= answer_data[63:0] != answer_expect;
    result_id      <= check_id;
    result_index   <= check_index;
    result_fault   <= check_expected != check_stored;
    result_differ  <= check_differ;
  end

  // ------------------------------------------------------------------
  // Descriptor updates
  // ------------------------------------------------------------------
  assign commit_tracked = last && cur_tracked && !first;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      desc_wr    <= '0;
      issue_ptr  <= '0;
      retire_ptr <= '0;
    end else begin
      if (first && desc_free) desc_wr <= desc_wr + 1'b1;
      if (advance) issue_ptr <= issue_ptr + 1'b1;
      if (retire) retire_ptr <= retire_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    // first beat
    if (first && desc_free) begin
      d_seq[beat_id]     <= first_seq;
      d_decided[beat_id] <= 1'b0;
      d_write[beat_id]   <= 1'b0;
      d_compare[beat_id] <= 1'b0;
      d_closed[beat_id]  <= last;
      d_good[beat_id]    <= 1'b0;
    end
    if (mode_valid && cur_tracked && mode != MODE_LOOKUP) begin
      d_decided[cur_id] <= 1'b1;
      d_write[cur_id]   <= mode == MODE_WRITE;
    end
    if (lookup_due) begin
      d_decided[lookup_id] <= 1'b1;
      d_write[lookup_id]   <= !lookup_hit;
      d_compare[lookup_id] <= lookup_hit;
      d_stored[lookup_id]  <= {1'b0, slot_entry[6:1]} + 7'd1;
      d_half[lookup_id]    <= slot_entry[0];
    end
    if (commit_tracked) begin
      d_closed[cur_id] <= 1'b1;
      d_good[cur_id]   <= last_good;
    end
  end

  // count beats dropped
  always_ff @(posedge clk) begin
    if (beat_valid && tracked) begin
      if (first) begin
        d_dropped[beat_id] <= push ? 7'd0 : 7'd1;
      end else if (!push && d_dropped[beat_id] != 7'h7F) begin
        d_dropped[beat_id] <= d_dropped[beat_id] + 7'd1;
      end
    end
  end

  // Take the issue stage's read count from its register
  // A mem reset of one core cycle would otherwise leave the packet one read
  // short for good, since the read issued in the cycle before was lost.
  logic [6:0] reads_now [DESCS];

  always_comb begin
    for (int d = 0; d < DESCS; d++)
      reads_now[d] = (iss_valid && iss_id == DESC_LOG2'(d)) ? iss_reads : d_reads[d];
  end

  // Settle the answer counts once more in the cycle after a mem reset
  // A packet that left the issue stage just before the reset or in its last
  // cycle has its final read count in the table only then.
  logic mem_reset_end, count_flush;

  always_ff @(posedge clk) begin
    if (rst) mem_reset_end <= 1'b0;
    else     mem_reset_end <= mem_in_reset;
  end

  assign count_flush = mem_in_reset || mem_reset_end;

  // Write the issue results of the packet just left, else of the one at the stage
  // The stage's own count keeps the table at most one read behind, which a
  // mem reset in the cycle after the packet leaves relies on.
  always_ff @(posedge clk) begin
    if (left_valid) begin
      d_reads[left_id] <= left_reads;
      if (left_incomplete) d_incomplete[left_id] <= 1'b1;
      if (left_length_bad) d_length_bad[left_id] <= 1'b1;
    end else if (iss_valid) begin
      d_reads[iss_id] <= iss_reads;
      if (iss_incomplete) d_incomplete[iss_id] <= 1'b1;
      if (iss_length_bad) d_length_bad[iss_id] <= 1'b1;
    end
    // reads lost in a mem reset leave their packets incomplete
    if (count_flush) begin
      for (int d = 0; d < DESCS; d++) begin
        if (d_answered[d] != reads_now[d]) d_incomplete[d] <= 1'b1;
      end
    end
    if (first && desc_free) begin
      d_reads[beat_id]      <= '0;
      d_incomplete[beat_id] <= 1'b0;
      d_length_bad[beat_id] <= 1'b0;
    end
  end

  // answers
  // Each descriptor counts its own answers and differences, so the result's
  // descriptor number only enables the increment and no count is muxed
  // ahead of an enable.
  logic [DESCS-1:0] differ_none;

  always_comb begin
    for (int d = 0; d < DESCS; d++) differ_none[d] = d_differ[d] == 7'd0;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCS; d++) begin
      if (count_flush) begin
        d_answered[d] <= reads_now[d];
      end else if (result_valid && result_id == DESC_LOG2'(d)) begin
        d_answered[d] <= d_answered[d] + 7'd1;
        if (result_fault) d_fault[d] <= 1'b1;
        if (result_differ && !result_fault && d_differ[d] != 7'h7F) d_differ[d] <= d_differ[d] + 7'd1;
      end
    end
    if (!mem_in_reset && result_valid) begin
      if (result_fault && !d_fault[result_id]) d_fault_beat[result_id] <= result_index;
      if (result_differ && !result_fault && differ_none[result_id]) d_first_differ[result_id] <= result_index;
    end
    if (first && desc_free) begin
      d_answered[beat_id] <= '0;
      d_differ[beat_id]   <= '0;
      d_fault[beat_id]    <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Retire in order and report the compare
  // ------------------------------------------------------------------
  // Retire on a registered flag per descriptor, so no count is muxed and
  // compared in the cycle that moves the pointer. The flag is a cycle old and
  // the last read count reaches the table two cycles after the advance, so a
  // packet only counts as issued three cycles after its advance, through two
  // copies of the issue pointer. By then both counts are final or rising
  // towards each other.
  logic [DESCS-1:0]   d_done;
  logic [DESC_LOG2:0] issue_seen, issued;

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCS; d++) d_done[d] <= d_answered[d] == d_reads[d];
    if (rst || clear) begin
      issue_seen <= '0;
      issued     <= '0;
    end else begin
      issue_seen <= issue_ptr;
      issued     <= issue_seen;
    end
  end

  assign ret_valid = retire_ptr != issued;
  assign retire    = ret_valid && d_done[ret_id];

  // Report one cycle after retiring, from the retired descriptor
  // Its entry is reused two cycles after the retire at the earliest.
  logic                 report_due;
  logic [DESC_LOG2-1:0] report_id;

  always_ff @(posedge clk) begin
    if (rst || clear) report_due <= 1'b0;
    else              report_due <= retire;
    report_id <= ret_id;
  end

  logic        report_valid;
  logic [7:0]  report_code;
  logic [11:0] report_seq;
  logic [31:0] report_info;

  always_ff @(posedge clk) begin
    report_valid <= 1'b0;
    report_code <= EV_REPLAY_MISMATCH;
    report_seq  <= d_seq[report_id];
    report_info <= {16'd0, 1'b0, d_differ[report_id], 2'd0, d_first_differ[report_id]};
    if (report_due && d_good[report_id] && d_compare[report_id]) begin
      if (d_incomplete[report_id] || d_dropped[report_id] != 7'd0) begin
        report_valid <= 1'b1;
        report_code  <= EV_COMPARE_PARTIAL;
        report_info  <= {26'd0, d_dropped[report_id][5:0]};
      end else if (d_fault[report_id]) begin
        report_valid <= 1'b1;
        report_code  <= EV_SRAM_FAULT;
        report_info  <= {26'd0, d_fault_beat[report_id]};
      end else if (d_differ[report_id] != 7'd0 || d_length_bad[report_id]) begin
        report_valid <= 1'b1;
        if (d_differ[report_id] == 7'd0)
          report_info <= {26'd0, d_stored[report_id][5:0]};
      end
    end
  end

  assign ev_valid[0]   = report_valid;
  assign ev_code[7:0]  = report_code;
  assign ev_seq[11:0]  = report_seq;
  assign ev_info[31:0] = report_info;

  always_ff @(posedge clk) begin
    compared <= report_due && d_good[report_id] && d_compare[report_id];
  end

  // Overrun at the last beat of a packet that lost beats
  logic [6:0] lost_now;

  assign lost_now      = (first ? 7'd0 : cur_lost) + ((beat_valid && !push) ? 7'd1 : 7'd0);
  logic        overrun_valid;
  logic [11:0] overrun_seq;
  logic [6:0]  overrun_lost;

  always_ff @(posedge clk) begin
    if (rst || clear) overrun_valid <= 1'b0;
    else              overrun_valid <= last && lost_now != 7'd0;
    overrun_seq  <= first ? first_seq : cur_seq;
    overrun_lost <= lost_now;
  end

  assign ev_valid[1]    = overrun_valid;
  assign ev_code[15:8]  = EV_CHECKER_OVERRUN;
  assign ev_seq[23:12]  = overrun_seq;
  assign ev_info[63:32] = {25'd0, overrun_lost};

  // ------------------------------------------------------------------
  // Writes sent, for the lost-write report of a mem reset
  // ------------------------------------------------------------------
  logic [11:0] log_seq   [16];
  logic [6:0]  log_count [16];
  logic [3:0]  log_newest;
  logic [4:0]  log_fill;
  logic accepted_write;

  assign accepted_write = cmd_valid && cmd_ready && cmd_write;

  // Walk back over the newest writes after a mem reset
  logic       walking, walk_step;
  logic [6:0] walk_left;
  logic [3:0] walk_index;
  logic [4:0] walk_avail;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      log_newest <= '0;
      log_fill   <= '0;
      walking    <= 1'b0;
    end else begin
      if (wr_lost && !walking) begin
        walking    <= 1'b1;
        walk_left  <= {1'b0, wr_lost_count};
        walk_index <= log_newest;
        walk_avail <= log_fill;
        log_fill   <= '0;
      end else if (walking) begin
        if (walk_left == '0 || walk_avail == '0) begin
          walking <= 1'b0;
        end else if (walk_step) begin
          walk_left  <= (walk_left > log_count[walk_index]) ? walk_left - log_count[walk_index] : '0;
          walk_index <= walk_index - 4'd1;
          walk_avail <= walk_avail - 5'd1;
        end
      end else if (accepted_write) begin
        if (cmd_first) begin
          log_newest <= log_newest + 4'd1;
          if (log_fill != 5'd16) log_fill <= log_fill + 5'd1;
        end
      end
    end
    if (accepted_write && !walking) begin
      if (cmd_first) begin
        log_seq[log_newest + 4'd1]   <= cmd_seq;
        log_count[log_newest + 4'd1] <= 7'd1;
      end else begin
        log_count[log_newest] <= log_count[log_newest] + 7'd1;
      end
    end
  end

  // Clear a slot whose writes were lost, one per cycle
  logic        drop_pending;
  logic [11:0] drop_seq;
  logic        lost_slot_valid;
  logic [11:0] lost_slot_seq;
  logic [3:0]  lost_reason;

  assign clear_busy = drop_pending;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      drop_pending <= 1'b0;
    end else if (clear_request) begin
      drop_pending <= 1'b1;
      drop_seq     <= iss_seq;
    end else if (drop_pending && !walking && !commit_due) begin
      drop_pending <= 1'b0;
    end
  end

  // Address of a lost slot ahead of the commit's priority, for the forward
  // compare only
  logic        lost_slot_due;
  logic [10:0] lost_slot_addr;

  assign lost_slot_due  = walking && walk_left != '0 && walk_avail != '0 || drop_pending && !walking;
  assign lost_slot_addr = walking && walk_left != '0 && walk_avail != '0 ? log_seq[walk_index][10:0]
                                                                         : drop_seq[10:0];

  // Give way to every commit that is due, written or not
  // Whether the commit writes is known only late from the slot lookup, so the
  // lost-slot writes and the sweep wait on commit_due alone and lose a cycle
  // when a commit does not write.
  always_comb begin
    lost_slot_valid = 1'b0;
    lost_slot_seq   = drop_seq;
    lost_reason     = 4'd1;
    walk_step       = 1'b0;
    if (walking && walk_left != '0 && walk_avail != '0 && !commit_due) begin
      walk_step       = 1'b1;
      lost_slot_valid = 1'b1;
      lost_slot_seq   = log_seq[walk_index];
    end else if (drop_pending && !walking && !commit_due) begin
      lost_slot_valid = 1'b1;
    end
  end

  assign ev_valid[2]    = lost_slot_valid;
  assign ev_code[23:16] = EV_SRAM_FAULT;
  assign ev_seq[35:24]  = lost_slot_seq;
  assign ev_info[95:64] = {lost_reason, 28'd0};

  // ------------------------------------------------------------------
  // Slot table writes: commit, then lost writes, then the sweep
  // ------------------------------------------------------------------
  // The commit writes one cycle after the last beat, when the lookup of a
  // two-beat packet has resolved. The packet's write flag is read from its
  // descriptor at the last beat, with that cycle's decision or lookup. A
  // writing packet that ends bad clears its slot, because some of its words
  // may already be in the SRAM.
  logic [10:0]          sweep_addr;
  logic                 commit_tracked_q, commit_table_write;
  logic [DESC_LOG2-1:0] commit_id;
  logic [1:0]           commit_mode;
  logic [10:0]          commit_slot_index;
  logic [19:0]          commit_entry;

  always_ff @(posedge clk) begin
    if (rst || clear) commit_due <= 1'b0;
    else              commit_due <= last && !first;
    commit_tracked_q <= cur_tracked;
    commit_id        <= cur_id;
    commit_mode      <= cur_mode;
    commit_table_write <= (lookup_due && lookup_id == cur_id) ? !lookup_hit
                        : mode_set ? mode == MODE_WRITE : d_write[cur_id];
    commit_slot_index <= cur_seq[10:0];
    commit_entry     <= (cur_tracked && cur_lost == 7'd0 && push && last_good)
                        ? {1'b1, cur_seq, index[5:0], beat[B_HALF]} : 20'd0;
  end

  assign commit_write = commit_tracked_q
                        ? ((lookup_due && lookup_id == commit_id) ? !lookup_hit : commit_table_write)
                        : commit_mode == MODE_WRITE;
  assign commit_slot  = commit_due && commit_write;

  always_comb begin
    slot_we    = 1'b0;
    slot_waddr = sweep_addr;
    slot_wdata = '0;
    if (commit_slot) begin
      slot_we    = 1'b1;
      slot_waddr = commit_slot_index;
      slot_wdata = commit_entry;
    end else if (lost_slot_valid) begin
      slot_we    = 1'b1;
      slot_waddr = lost_slot_seq[10:0];
    end else if (sweeping) begin
      slot_we    = 1'b1;
    end
  end

  // Compare each writer's address with the read ahead of the choice, so the
  // commit's late decision only selects the result
  logic commit_match, lost_match, sweep_match;

  assign commit_match  = commit_slot_index == first_seq[10:0];
  assign lost_match    = lost_slot_addr == first_seq[10:0];
  assign sweep_match   = sweep_addr == first_seq[10:0];
  assign forward_match = commit_slot ? commit_match
                       : lost_slot_due && !commit_due ? lost_match
                       : sweeping && sweep_match;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sweeping   <= 1'b1;
      sweep_addr <= '0;
    end else if (sweeping && !commit_due && !lost_slot_due) begin
      sweep_addr <= sweep_addr + 11'd1;
      if (sweep_addr == 11'd2047) sweeping <= 1'b0;
    end
  end

endmodule
