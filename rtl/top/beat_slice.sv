// Registered beat stream stage
module beat_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_beat,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [71:0] out_beat,

  output logic [1:0]  count
);

  // Hold up to two beats so that every output, the upstream ready too, comes from a register
  // and a beat can cross the die in a cycle of its own at full rate.
  logic [71:0] second;
  logic        take_in, take_out;

  assign in_ready  = count != 2'd2;
  assign out_valid = count != 2'd0;
  assign take_in   = in_valid && in_ready;
  assign take_out  = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, take_in} - {1'b0, take_out};
      case ({take_in, take_out})
        2'b10: begin
          if (count == 2'd0) out_beat <= in_beat;
          else               second   <= in_beat;
        end
        2'b01: out_beat <= second;
        2'b11: begin
          if (count == 2'd1) begin
            out_beat <= in_beat;
          end else begin
            out_beat <= second;
            second   <= in_beat;
          end
        end
        default: ;
      endcase
    end
  end

endmodule
