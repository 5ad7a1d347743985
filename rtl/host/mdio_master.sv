// MDIO management master
module mdio_master #(
  parameter int HALF_PERIOD = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  op,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in
);

  localparam int PW = $clog2(2 * HALF_PERIOD);

  logic [63:0]   frame;
  logic [6:0]    bit_index;
  logic [PW-1:0] phase;
  logic          reading;

  // Release the line for the turnaround and data of a read (op 2'b10)
  logic drive;
  assign drive = !(reading && bit_index >= 7'd46);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy     <= 1'b0;
      mdc      <= 1'b0;
      mdio_oe  <= 1'b0;
      mdio_out <= 1'b1;
      read_data <= '0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= op == 2'b10;
        frame     <= {32'hFFFFFFFF, 2'b01, op, phy, register_address, 2'b10, write_data};
        bit_index <= '0;
        phase     <= '0;
      end
    end else begin
      phase <= (phase == PW'(2 * HALF_PERIOD - 1)) ? '0 : phase + 1'b1;

      // Change data as MDC falls, sample as it rises
      if (phase == '0) begin
        mdc      <= 1'b0;
        mdio_out <= frame[63];
        mdio_oe  <= drive;
      end
      if (phase == PW'(HALF_PERIOD)) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 7'd48) read_data <= {read_data[14:0], mdio_in};
      end
      if (phase == PW'(2 * HALF_PERIOD - 1)) begin
        frame <= frame << 1;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'd63) busy <= 1'b0;
      end
    end
  end

endmodule
