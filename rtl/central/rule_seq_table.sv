// Sequence range table
module rule_seq_table #(
  parameter int COLUMNS = 64
) (
  input  logic               clk,
  input  logic [11:0]        read_seq,
  output logic [COLUMNS-1:0] read_data,
  input  logic               write_enable,
  input  logic [6:0]         write_column,
  input  logic [11:0]        write_seq,
  input  logic               write_data
);

  localparam int BLOCKS = (COLUMNS + 3) / 4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4*BLOCKS-1:0] block_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_data = block_data[COLUMNS-1:0];

  // Write one bit a cycle and read four columns of one number, one EBR per block.
  // Widths 1 and 4 leave out the ninth bits, so the bit of column c for number s sits at
  // address {s, c[1:0]} in both views.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    (* no_rw_check *)
    logic memory [16384];

    always_ff @(posedge clk) begin
      if (write_enable && write_column[6:2] == 5'(b))
        memory[{write_seq, write_column[1:0]}] <= write_data;
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        block_data[4*b + k] <= memory[{read_seq, 2'(k)}];
    end
  end

endmodule
