// Ethernet receive MAC for command frames
module mac_rx #(
  parameter logic [15:0] ETHERTYPE = 16'h88B5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_byte,
  input  logic [47:0] card_mac,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [33:0] out_entry
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_SOURCE_LOW = 2'd2;
  localparam logic [1:0] KIND_END   = 2'd3;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1518;

  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_HEADER, S_PAYLOAD, S_DISCARD} state_t;
  state_t state;

  logic [10:0] count;
  logic        count_over;
  logic [31:0] crc, crc_next;
  logic        da_mine, da_broadcast;
  logic [47:0] source;
  logic [7:0]  type_high;
  logic [31:0] word;
  logic [1:0]  word_bytes;
  logic [15:0] payload_bytes;
  logic        seen_error, lost;
  logic        end_pending;
  logic [7:0]  end_status;
  logic [15:0] end_length;

  eth_crc32 u_crc (.crc(crc), .data(rx_byte), .next(crc_next));

  // Keep the byte position in flags registered with the count, so that no
  // compare of the count sits in front of the frame decisions
  logic [47:0] mac_left;
  logic        in_destination, in_source, at_type_low, at_start, at_source_low;
  logic        below_max, below_min, above_max;
  logic [10:0] count_next;

  assign count_next = count + 1'b1;

  task automatic mark_position(input logic [10:0] position);
    in_destination <= (position < 11'd6);
    in_source      <= (position < 11'd12);
    at_type_low    <= (position == 11'd13);
    at_start       <= (position == 11'd14);
    at_source_low  <= (position == 11'd15);
    below_max      <= (position < 11'(MAX_FRAME));
    below_min      <= (position < 11'(MIN_FRAME));
    above_max      <= (position > 11'(MAX_FRAME));
  endtask

  // Offer one entry per cycle through an output register; an entry the FIFO
  // cannot take marks the frame lost
  logic        push;
  logic [33:0] push_entry;
  logic        staged_valid;
  logic [33:0] staged_entry;
  logic        frame_end;
  logic [7:0]  status_now;

  assign frame_end  = (state == S_PAYLOAD) && !rx_dv;
  assign status_now = {5'd0, seen_error, below_min || count_over || above_max, crc != CRC_RESIDUE};

  always_comb begin
    push = 1'b0;
    push_entry = {KIND_DATA, word};
    if (state == S_PAYLOAD && rx_dv) begin
      if (at_start) begin
        push = 1'b1;
        push_entry = {KIND_START, source[47:16]};
      end else if (at_source_low) begin
        push = 1'b1;
        push_entry = {KIND_SOURCE_LOW, 16'd0, source[15:0]};
      end else if (word_bytes == 2'd3 && below_max) begin
        push = 1'b1;
        push_entry = {KIND_DATA, word[23:0], rx_byte};
      end
    end else if (frame_end && word_bytes != 2'd0) begin
      push = 1'b1;
      push_entry = {KIND_DATA, word << (8 * (4 - int'(word_bytes)))};
    end
  end

  assign out_valid = staged_valid || end_pending;
  assign out_entry = staged_valid ? staged_entry : {KIND_END, end_status | {4'd0, lost, 3'd0}, 8'd0, end_length};

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= push;
      staged_entry <= push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      end_pending <= 1'b0;
      lost <= 1'b0;
    end else begin
      if (end_pending && !staged_valid && out_ready) end_pending <= 1'b0;
      if (staged_valid && !out_ready) lost <= 1'b1;

      case (state)
        // Start on a preamble byte. After a reset in mid-frame the rest of
        // that frame is dropped here or fails its FCS. A frame that starts
        // while the previous end is still queued is dropped.
        S_IDLE:
          if (rx_dv && rx_byte == 8'h55 && !end_pending) state <= S_PREAMBLE;
          else if (rx_dv)                                 state <= S_DISCARD;

        S_PREAMBLE: begin
          count <= '0;
          mark_position(11'd0);
          mac_left <= card_mac;
          count_over <= 1'b0;
          crc <= 32'hFFFFFFFF;
          da_mine <= 1'b1;
          da_broadcast <= 1'b1;
          seen_error <= 1'b0;
          lost <= 1'b0;
          word_bytes <= '0;
          payload_bytes <= '0;
          if (!rx_dv)                 state <= S_IDLE;
          else if (rx_byte == 8'hD5) state <= S_HEADER;
          else if (rx_byte != 8'h55) state <= S_DISCARD;
        end

        // Take the destination, source and type, then keep or drop the frame
        S_HEADER:
          if (!rx_dv) begin
            state <= S_IDLE;
          end else begin
            count <= count_next;
            mark_position(count_next);
            crc <= crc_next;
            if (rx_er) seen_error <= 1'b1;
            if (in_destination) begin
              if (rx_byte != mac_left[47:40]) da_mine <= 1'b0;
              if (rx_byte != 8'hFF)           da_broadcast <= 1'b0;
              mac_left <= mac_left << 8;
            end else if (in_source) begin
              source <= {source[39:0], rx_byte};
            end else begin
              type_high <= rx_byte;
            end
            if (at_type_low) begin
              if ((da_mine || da_broadcast) && {type_high, rx_byte} == ETHERTYPE) state <= S_PAYLOAD;
              else                                                               state <= S_DISCARD;
            end
          end

        // Pack payload bytes, FCS included, into words, first byte highest
        S_PAYLOAD:
          if (rx_dv) begin
            if (count == 11'h7FF) count_over <= 1'b1;
            else begin
              count <= count_next;
              mark_position(count_next);
            end
            crc <= crc_next;
            payload_bytes <= payload_bytes + 1'b1;
            if (rx_er) seen_error <= 1'b1;
            word <= {word[23:0], rx_byte};
            word_bytes <= word_bytes + 1'b1;
          end else begin
            end_pending <= 1'b1;
            end_status  <= status_now;
            end_length  <= payload_bytes;
            state <= S_IDLE;
          end

        S_DISCARD: if (!rx_dv) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
