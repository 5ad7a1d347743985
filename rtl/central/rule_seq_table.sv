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
  // address {s, c[1:0]} in both views. Each block registers its own write a cycle ahead,
  // so the write reaches the EBR from registers that can sit beside it.
  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic        stage_enable;
    logic [13:0] stage_address;
    logic        stage_data;

    always_ff @(posedge clk)
      stage_enable <= write_enable && write_column[6:2] == 5'(b);

    rule_copy #(
      .WIDTH (15)
    ) u_stage (
      .clk (clk),
      .d   ({write_seq, write_column[1:0], write_data}),
      .q   ({stage_address, stage_data})
    );

    (* no_rw_check *)
    logic memory [16384];

    always_ff @(posedge clk) begin
      if (stage_enable)
        memory[stage_address] <= stage_data;
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        block_data[4*b + k] <= memory[{read_seq, 2'(k)}];
    end
  end

endmodule
