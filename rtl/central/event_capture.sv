// Timestamped event capture
module event_capture #(
  parameter int SOURCES     = 6,
  parameter int DEPTH_LOG2  = 11,
  parameter int BUFFER_LOG2 = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [47:0]            timestamp,

  input  logic [SOURCES-1:0]     ev_valid,
  input  logic [SOURCES*8-1:0]   ev_code,
  input  logic [SOURCES*12-1:0]  ev_seq,
  input  logic [SOURCES*32-1:0]  ev_info,

  input  logic                   reg_sel,
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ready,
  output logic [31:0]            reg_rdata
);

  import lle_pkg::*;

  localparam int DEPTH    = 1 << DEPTH_LOG2;
  localparam int BUFFER   = 1 << BUFFER_LOG2;
  localparam int STAMP_W  = 16;
  localparam int ENTRY_W  = STAMP_W + 8 + 12 + 32;
  localparam int RECORD_W = 48 + 4 + 8 + 12 + 32;
  localparam int PTR_W    = DEPTH_LOG2 + 1;

  // Register offsets
  localparam logic [11:0] R_CONTROL  = 12'h000;
  localparam logic [11:0] R_COUNT    = 12'h004;
  localparam logic [11:0] R_READ     = 12'h008;
  localparam logic [11:0] R_WRITE    = 12'h00C;
  localparam logic [11:0] R_DROPPED  = 12'h010;
  localparam logic [11:0] R_RECORD0  = 12'h020;
  localparam logic [11:0] R_RECORD1  = 12'h024;
  localparam logic [11:0] R_RECORD2  = 12'h028;
  localparam logic [11:0] R_RECORD3  = 12'h02C;

  logic clear;

  // Buffer each source
  // Entries keep the low 16 timestamp bits. The full stamp is rebuilt when
  // the entry leaves, which is always within a few dozen cycles.
  logic [SOURCES-1:0] head_valid, head_pop, overflow;
  logic [ENTRY_W-1:0] head [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    logic [ENTRY_W-1:0]   slots [BUFFER];
    logic [BUFFER_LOG2:0] wr_ptr, rd_ptr;
    logic                 full, push;

    assign full        = (wr_ptr - rd_ptr) == (BUFFER_LOG2+1)'(BUFFER);
    assign push        = ev_valid[s] && (!full || head_pop[s]);
    assign overflow[s] = ev_valid[s] && !push;
    assign head_valid[s] = (wr_ptr != rd_ptr);
    assign head[s]     = slots[rd_ptr[BUFFER_LOG2-1:0]];

    always_ff @(posedge clk) begin
      if (push)
        slots[wr_ptr[BUFFER_LOG2-1:0]] <= {timestamp[STAMP_W-1:0], ev_code[8*s +: 8],
                                           ev_seq[12*s +: 12], ev_info[32*s +: 32]};
    end

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        wr_ptr <= '0;
        rd_ptr <= '0;
      end else begin
        if (push)        wr_ptr <= wr_ptr + 1'b1;
        if (head_pop[s]) rd_ptr <= rd_ptr + 1'b1;
      end
    end
  end

  // Pick the oldest head
  // Ages are clipped to eight bits, which no head reaches because every
  // cycle removes one head.
  logic [7:0] age [SOURCES];

  for (genvar s = 0; s < SOURCES; s++) begin : g_age
    logic [STAMP_W-1:0] wait_cycles;
    assign wait_cycles = timestamp[STAMP_W-1:0] - head[s][ENTRY_W-1 -: STAMP_W];
    assign age[s] = (wait_cycles > 16'd255) ? 8'd255 : wait_cycles[7:0];
  end

  // Take b over a only when b is strictly older, so ties go to the lower
  // source number
  function automatic logic newer_wins(input logic valid_a, input logic [7:0] age_a,
                                      input logic valid_b, input logic [7:0] age_b);
    return valid_b && (!valid_a || age_b > age_a);
  endfunction

  logic [2:0] pair_pick  [3];
  logic [7:0] pair_age   [3];
  logic       pair_valid [3];
  logic [2:0] pick;
  logic [7:0] pick_age;
  logic       pick_valid;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      pair_pick[p]  = 3'(2 * p);
      pair_age[p]   = 8'd0;
      pair_valid[p] = 1'b0;
      if (2 * p < SOURCES) begin
        pair_age[p]   = age[2 * p];
        pair_valid[p] = head_valid[2 * p];
      end
      if (2 * p + 1 < SOURCES &&
          newer_wins(pair_valid[p], pair_age[p], head_valid[2 * p + 1], age[2 * p + 1])) begin
        pair_pick[p]  = 3'(2 * p + 1);
        pair_age[p]   = age[2 * p + 1];
        pair_valid[p] = 1'b1;
      end
    end
    pick       = pair_pick[0];
    pick_age   = pair_age[0];
    pick_valid = pair_valid[0];
    if (newer_wins(pick_valid, pick_age, pair_valid[1], pair_age[1])) begin
      pick       = pair_pick[1];
      pick_age   = pair_age[1];
      pick_valid = 1'b1;
    end
    if (newer_wins(pick_valid, pick_age, pair_valid[2], pair_age[2])) begin
      pick       = pair_pick[2];
      pick_age   = pair_age[2];
      pick_valid = 1'b1;
    end
  end

  // Rebuild the record of the picked head
  logic [ENTRY_W-1:0] picked;
  logic [47:0]        picked_stamp;

  assign picked = head[pick];
  assign picked_stamp = {timestamp[47:STAMP_W] -
                         (32'(picked[ENTRY_W-1 -: STAMP_W] > timestamp[STAMP_W-1:0])),
                         picked[ENTRY_W-1 -: STAMP_W]};

  // Store or discard one record per cycle
  // The count of lost events competes with the heads as one more source,
  // stamped with the time of its first event, so records stay in time
  // order. A full store discards the oldest head and counts it, and the
  // first free slot then goes to the lost record, being the oldest.
  logic [PTR_W-1:0]    wr_ptr, rd_ptr, stored;
  logic [RECORD_W-1:0] stage_record;
  logic                stage_valid;
  logic [31:0]         lost, dropped;
  logic [47:0]         lost_stamp;
  logic [15:0]         lost_wait;
  logic [7:0]          lost_age;
  logic                space, lost_first, take_lost, take_head;
  logic [2:0]          new_losses;

  assign stored     = wr_ptr - rd_ptr;
  assign space      = (32'(stored) + 32'(stage_valid)) < DEPTH;
  assign lost_wait  = timestamp[15:0] - lost_stamp[15:0];
  assign lost_age   = (lost_wait > 16'd255) ? 8'd255 : lost_wait[7:0];
  assign lost_first = (lost != 0) && newer_wins(pick_valid, pick_age, 1'b1, lost_age);
  assign take_lost  = space && lost_first;
  assign take_head  = pick_valid && !take_lost;

  always_comb begin
    head_pop = '0;
    if (take_head) head_pop[pick] = 1'b1;
  end

  always_comb begin
    new_losses = 3'(take_head && !space);
    for (int s = 0; s < SOURCES; s++) new_losses = new_losses + 3'(overflow[s]);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= 1'b0;
      lost        <= '0;
      dropped     <= '0;
      lost_stamp  <= '0;
    end else begin
      stage_valid <= take_lost || (take_head && space);
      if (take_lost)
        stage_record <= {lost_stamp, SRC_CAPTURE, EV_EVENTS_LOST, 12'd0, lost};
      else
        stage_record <= {picked_stamp, 4'(pick), picked[ENTRY_W-STAMP_W-1:0]};

      if (take_lost)                            lost <= 32'(new_losses);
      else if (lost + 32'(new_losses) >= lost)  lost <= lost + 32'(new_losses);
      if (new_losses != 0 && (lost == 0 || take_lost))
        lost_stamp <= (take_head && !space) ? picked_stamp : timestamp;
      if (dropped + 32'(new_losses) >= dropped) dropped <= dropped + 32'(new_losses);
    end
  end

  // Record store in EBR
  logic [RECORD_W-1:0] store [DEPTH];
  logic [RECORD_W-1:0] store_q;

  always_ff @(posedge clk) begin
    if (stage_valid) store[wr_ptr[DEPTH_LOG2-1:0]] <= stage_record;
  end

  always_ff @(posedge clk) begin
    store_q <= store[rd_ptr[DEPTH_LOG2-1:0]];
  end

  // Register access
  // Reads answer two cycles after the request so that the store output
  // reflects the read pointer. Reading the last record word removes the
  // record.
  logic        busy, answer, pop_record;
  logic [1:0]  wait_count;
  logic        access_write;
  logic [11:0] access_offset;
  logic        access_clear;
  logic [36:0] bus_unused;
  logic [31:0] record_word [4];

  assign record_word[0] = store_q[87:56] & {32{stored != 0}};
  assign record_word[1] = {store_q[103:88], store_q[55:52], 4'b0000, store_q[51:44]}
                          & {32{stored != 0}};
  assign record_word[2] = {20'd0, store_q[43:32]} & {32{stored != 0}};
  assign record_word[3] = store_q[31:0] & {32{stored != 0}};

  assign answer     = busy && wait_count == 2'd2;
  assign bus_unused = {reg_addr[15:12], reg_addr[1:0], reg_wdata[31:1]};
  assign clear      = answer && access_write && access_offset == R_CONTROL && access_clear;
  assign pop_record = answer && !access_write && access_offset == R_RECORD3 && stored != 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy       <= 1'b0;
      wait_count <= '0;
      reg_ready  <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_ready <= 1'b0;
      if (!busy && reg_sel && reg_valid && !reg_ready) begin
        busy          <= 1'b1;
        wait_count    <= '0;
        access_write  <= reg_write;
        access_offset <= {reg_addr[11:2], 2'b00};
        access_clear  <= reg_wdata[0];
      end else if (busy) begin
        wait_count <= wait_count + 1'b1;
        if (answer) begin
          busy      <= 1'b0;
          reg_ready <= 1'b1;
          reg_rdata <= '0;
          if (!access_write) begin
            case (access_offset)
              R_CONTROL: reg_rdata <= {29'd0, lost != 0, stored == PTR_W'(DEPTH), stored == 0};
              R_COUNT:   reg_rdata <= 32'(stored);
              R_READ:    reg_rdata <= 32'(rd_ptr);
              R_WRITE:   reg_rdata <= 32'(wr_ptr);
              R_DROPPED: reg_rdata <= dropped;
              R_RECORD0: reg_rdata <= record_word[0];
              R_RECORD1: reg_rdata <= record_word[1];
              R_RECORD2: reg_rdata <= record_word[2];
              R_RECORD3: reg_rdata <= record_word[3];
              default:   reg_rdata <= '0;
            endcase
          end
        end
      end
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (stage_valid) wr_ptr <= wr_ptr + 1'b1;
      if (pop_record)  rd_ptr <= rd_ptr + 1'b1;
    end
  end

endmodule
