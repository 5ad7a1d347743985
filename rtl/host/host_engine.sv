// Host command engine and register bus master
module host_engine #(
  parameter logic [15:0] ETHERTYPE = 16'h88B5,
  parameter int          MAX_OPS   = 186,
  parameter int          TIMEOUT   = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [33:0] rx_entry,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [35:0] tx_entry,

  input  logic [47:0] card_mac,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ready,
  input  logic [31:0] reg_rdata,

  output logic        frame_executed,
  output logic        frame_replayed,
  output logic        frame_dropped,
  output logic        frame_malformed,
  output logic        bus_timeout,
  output logic [16:0] last_tag
);

  localparam logic [1:0] KIND_DATA       = 2'd0;
  localparam logic [1:0] KIND_START      = 2'd1;
  localparam logic [1:0] KIND_SOURCE_LOW = 2'd2;
  localparam logic [1:0] KIND_END        = 2'd3;

  localparam logic [7:0] VERSION       = 8'h01;
  localparam logic [7:0] TYPE_COMMAND  = 8'h01;
  localparam logic [7:0] TYPE_RESPONSE = 8'h81;

  typedef enum logic [4:0] {
    S_COLLECT, S_PARSE_ADDR, S_PARSE_HEAD, S_PARSE_COUNT, S_PARSE_CHECK,
    S_OP_ADDR, S_OP_WAIT, S_OP_CTRL, S_OP_DATA, S_ACCESS, S_RESULT_CTRL, S_RESULT_DATA,
    S_HEAD_WORD0, S_HEAD_WORD1,
    S_SEND_DEST, S_SEND_DEST_SOURCE, S_SEND_SOURCE, S_SEND_WORD, S_SEND_WAIT, S_SEND_LAST
  } state_t;
  state_t state;

  // Command and response buffers, one EBR each
  logic [31:0] command_mem [512];
  logic [31:0] response_mem [512];
  logic [8:0]  command_addr, response_addr;
  logic [31:0] command_word, response_word;
  logic        response_write;
  logic [8:0]  response_write_addr;
  logic [31:0] response_write_data;

  logic [1:0]  kind;
  logic [31:0] data;
  assign {kind, data} = rx_entry;

  logic        collecting;
  logic [8:0]  collected;
  logic [47:0] source_mac, reply_mac;

  always_ff @(posedge clk) begin
    if (state == S_COLLECT && rx_valid && kind == KIND_DATA && collecting && collected != 9'h1FF)
      command_mem[collected] <= data;
    command_word <= command_mem[command_addr];
  end

  always_ff @(posedge clk) begin
    if (response_write) response_mem[response_write_addr] <= response_write_data;
    response_word <= response_mem[response_addr];
  end

  // Frame and operation registers
  logic [15:0] tag, op_count, op_index, frame_length;
  logic [15:0] status;
  logic [8:0]  words;
  logic        header_ok, replaying;
  logic        last_valid;
  logic [15:0] last_tag_value;
  logic [8:0]  last_words;
  logic        op_write;
  logic [4:0]  wait_count;
  logic [31:0] op_result;
  logic        op_timeout;
  logic [15:0] send_high;
  logic [8:0]  send_index;

  assign rx_ready = (state == S_COLLECT);
  assign last_tag = {last_valid, last_tag_value};

  // Build the outgoing entries: header, then the response shifted by two bytes
  always_comb begin
    tx_valid = 1'b0;
    tx_entry = '0;
    case (state)
      S_SEND_DEST:        begin tx_valid = 1'b1; tx_entry = {1'b1, 1'b0, 2'd3, reply_mac[47:16]}; end
      S_SEND_DEST_SOURCE: begin tx_valid = 1'b1; tx_entry = {1'b0, 1'b0, 2'd3, reply_mac[15:0], card_mac[47:32]}; end
      S_SEND_SOURCE:      begin tx_valid = 1'b1; tx_entry = {1'b0, 1'b0, 2'd3, card_mac[31:0]}; end
      S_SEND_WORD: begin
        tx_valid = 1'b1;
        tx_entry = {1'b0, 1'b0, 2'd3, send_high, response_word[31:16]};
      end
      S_SEND_LAST:        begin tx_valid = 1'b1; tx_entry = {1'b0, 1'b1, 2'd1, send_high, 16'h0000}; end
      default: ;
    endcase
  end

  always_comb begin
    response_write = 1'b0;
    response_write_addr = '0;
    response_write_data = '0;
    case (state)
      S_RESULT_CTRL: begin
        response_write = 1'b1;
        response_write_addr = 9'(2 + 2 * op_index);
        response_write_data = {op_write, op_timeout, 14'd0, reg_addr};
      end
      S_RESULT_DATA: begin
        response_write = 1'b1;
        response_write_addr = 9'(3 + 2 * op_index);
        response_write_data = op_result;
      end
      S_HEAD_WORD0: begin
        response_write = 1'b1;
        response_write_addr = 9'd0;
        response_write_data = {VERSION, TYPE_RESPONSE, tag};
      end
      S_HEAD_WORD1: begin
        response_write = 1'b1;
        response_write_addr = 9'd1;
        response_write_data = {op_count, status};
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    frame_executed  <= 1'b0;
    frame_replayed  <= 1'b0;
    frame_dropped   <= 1'b0;
    frame_malformed <= 1'b0;
    bus_timeout     <= 1'b0;

    if (rst) begin
      state      <= S_COLLECT;
      collecting <= 1'b0;
      last_valid <= 1'b0;
      last_tag_value <= '0;
      reg_valid  <= 1'b0;
    end else begin
      case (state)
        // Copy a frame into the command buffer; a new start discards a cut one
        S_COLLECT:
          if (rx_valid) begin
            case (kind)
              KIND_START: begin
                source_mac[47:16] <= data;
                collecting <= 1'b1;
                collected  <= '0;
              end
              KIND_SOURCE_LOW: source_mac[15:0] <= data[15:0];
              KIND_DATA: if (collecting && collected != 9'h1FF) collected <= collected + 1'b1;
              KIND_END: begin
                collecting   <= 1'b0;
                frame_length <= data[15:0];
                if (collecting && data[31:24] == 8'd0) begin
                  state <= S_PARSE_ADDR;
                  command_addr <= 9'd0;
                end else begin
                  frame_dropped <= 1'b1;
                end
              end
            endcase
          end

        // Read the two header words
        S_PARSE_ADDR: begin
          command_addr <= 9'd1;
          state <= S_PARSE_HEAD;
        end
        S_PARSE_HEAD: begin
          tag <= command_word[15:0];
          header_ok <= command_word[31:16] == {VERSION, TYPE_COMMAND};
          state <= S_PARSE_COUNT;
        end

        // Check the header, then answer from the kept copy or execute
        S_PARSE_COUNT: begin
          op_count <= command_word[31:16];
          state <= S_PARSE_CHECK;
        end
        S_PARSE_CHECK: begin
          if (!header_ok || op_count > 16'(MAX_OPS) || frame_length < 16'd12 + {op_count[12:0], 3'b000}) begin
            frame_malformed <= 1'b1;
            state <= S_COLLECT;
          end else if (last_valid && tag == last_tag_value) begin
            reply_mac <= source_mac;
            replaying <= 1'b1;
            words <= last_words;
            frame_replayed <= 1'b1;
            state <= S_SEND_DEST;
          end else begin
            reply_mac  <= source_mac;
            replaying  <= 1'b0;
            last_valid <= 1'b0;
            op_index   <= '0;
            status     <= '0;
            words      <= 9'(2 + 2 * op_count[7:0]);
            if (op_count == 16'd0) state <= S_HEAD_WORD0;
            else                   state <= S_OP_ADDR;
          end
        end

        // Fetch one operation: control word, then data word
        S_OP_ADDR: begin
          command_addr <= 9'(2 + 2 * op_index);
          state <= S_OP_WAIT;
        end
        S_OP_WAIT: begin
          command_addr <= 9'(3 + 2 * op_index);
          state <= S_OP_CTRL;
        end
        S_OP_CTRL: begin
          op_write <= command_word[31];
          reg_write <= command_word[31];
          reg_addr <= {command_word[15:2], 2'b00};
          state <= S_OP_DATA;
        end
        S_OP_DATA: begin
          reg_wdata  <= command_word;
          reg_valid  <= 1'b1;
          wait_count <= '0;
          state <= S_ACCESS;
        end

        // Hold the request until a unit answers or the time runs out
        S_ACCESS:
          if (reg_ready) begin
            reg_valid  <= 1'b0;
            op_timeout <= 1'b0;
            op_result  <= reg_write ? reg_wdata : reg_rdata;
            state <= S_RESULT_CTRL;
          end else if (wait_count == 5'(TIMEOUT - 1)) begin
            reg_valid  <= 1'b0;
            op_timeout <= 1'b1;
            op_result  <= {16'hDEAD, reg_addr};
            status[0]  <= 1'b1;
            bus_timeout <= 1'b1;
            state <= S_RESULT_CTRL;
          end else begin
            wait_count <= wait_count + 1'b1;
          end

        S_RESULT_CTRL: state <= S_RESULT_DATA;
        S_RESULT_DATA: begin
          op_index <= op_index + 1'b1;
          if (op_index + 1'b1 == op_count) state <= S_HEAD_WORD0;
          else                             state <= S_OP_ADDR;
        end

        S_HEAD_WORD0: state <= S_HEAD_WORD1;
        S_HEAD_WORD1: begin
          last_valid <= 1'b1;
          last_tag_value <= tag;
          last_words <= words;
          frame_executed <= 1'b1;
          state <= S_SEND_DEST;
        end

        // Send destination, source, type and the response words
        S_SEND_DEST: begin
          response_addr <= 9'd0;
          send_index <= '0;
          send_high <= ETHERTYPE;
          if (tx_ready) state <= S_SEND_DEST_SOURCE;
        end
        S_SEND_DEST_SOURCE: if (tx_ready) state <= S_SEND_SOURCE;
        S_SEND_SOURCE:      if (tx_ready) state <= S_SEND_WORD;
        S_SEND_WORD:
          if (tx_ready) begin
            // Flag a kept copy in the status field of word 1
            send_high <= response_word[15:0] | ((replaying && send_index == 9'd1) ? 16'h0002 : 16'h0000);
            send_index <= send_index + 1'b1;
            response_addr <= send_index + 1'b1;
            if (send_index + 1'b1 == words) state <= S_SEND_LAST;
            else                            state <= S_SEND_WAIT;
          end
        S_SEND_WAIT: state <= S_SEND_WORD;
        S_SEND_LAST: if (tx_ready) state <= S_COLLECT;

        default: state <= S_COLLECT;
      endcase
    end
  end

endmodule
