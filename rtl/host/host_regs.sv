// Host port registers, window 0xC
module host_regs #(
  parameter logic [15:0] ETHERTYPE        = 16'h88B5,
  parameter int          PHY_RESET_CYCLES = 1 << 20
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic        reg_sel,
  input  logic        reg_write,
  input  logic [11:0] reg_offset,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  input  logic        frame_executed,
  input  logic        frame_replayed,
  input  logic        frame_dropped,
  input  logic        frame_malformed,
  input  logic        bus_timeout,
  input  logic [16:0] last_tag,

  output logic [47:0] card_mac,

  output logic        mdio_start,
  output logic [1:0]  mdio_op,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_write_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,

  output logic        phy_reset
);

  localparam logic [7:0] VERSION = 8'h01;

  logic [31:0] executed, replayed, dropped, malformed, timeouts;
  logic [27:0] mdio_control;

  // Hold the PHY in reset for PHY_RESET_CYCLES after configuration and
  // after each request. The counter starts from its power-up value and has
  // no reset of its own, so a core reset does not drop the host's link.
  localparam int HW = $clog2(PHY_RESET_CYCLES + 1);
  logic [HW-1:0] phy_timer;
  logic          phy_request;
  initial phy_timer = '0;
  always_ff @(posedge clk)
    if (phy_request)                           phy_timer <= '0;
    else if (phy_timer != HW'(PHY_RESET_CYCLES)) phy_timer <= phy_timer + 1'b1;

  assign phy_reset = phy_timer != HW'(PHY_RESET_CYCLES);

  assign mdio_op         = mdio_control[27:26];
  assign mdio_phy        = mdio_control[25:21];
  assign mdio_register   = mdio_control[20:16];
  assign mdio_write_data = mdio_control[15:0];

  // Count frames and timeouts
  always_ff @(posedge clk) begin
    if (rst) begin
      executed  <= '0;
      replayed  <= '0;
      dropped   <= '0;
      malformed <= '0;
      timeouts  <= '0;
    end else begin
      executed  <= executed  + 32'(frame_executed);
      replayed  <= replayed  + 32'(frame_replayed);
      dropped   <= dropped   + 32'(frame_dropped);
      malformed <= malformed + 32'(frame_malformed);
      timeouts  <= timeouts  + 32'(bus_timeout);
    end
  end

  // Answer one cycle after the request, once per request
  logic take;
  assign take = reg_valid && reg_sel && !reg_ready;

  always_ff @(posedge clk) begin
    mdio_start  <= 1'b0;
    phy_request <= 1'b0;
    if (rst) begin
      reg_ready    <= 1'b0;
      reg_rdata    <= '0;
      card_mac     <= 48'h02_00_00_00_00_01;
      mdio_control <= '0;
    end else begin
      reg_ready <= take;
      reg_rdata <= '0;
      if (take && reg_write) begin
        case (reg_offset)
          12'h004: card_mac[47:16] <= reg_wdata;
          12'h008: card_mac[15:0]  <= reg_wdata[15:0];
          12'h024: if (!mdio_busy) begin
            mdio_control <= reg_wdata[27:0];
            mdio_start   <= 1'b1;
          end
          12'h02C: phy_request <= reg_wdata[0];
          default: ;
        endcase
      end
      if (take && !reg_write) begin
        case (reg_offset)
          12'h000: reg_rdata <= {VERSION, 8'h00, ETHERTYPE};
          12'h004: reg_rdata <= card_mac[47:16];
          12'h008: reg_rdata <= {16'd0, card_mac[15:0]};
          12'h00C: reg_rdata <= executed;
          12'h010: reg_rdata <= replayed;
          12'h014: reg_rdata <= dropped;
          12'h018: reg_rdata <= malformed;
          12'h01C: reg_rdata <= timeouts;
          12'h020: reg_rdata <= {15'd0, last_tag};
          12'h024: reg_rdata <= {mdio_busy || mdio_start, 3'd0, mdio_control};
          12'h028: reg_rdata <= {16'd0, mdio_read_data};
          12'h02C: reg_rdata <= {31'd0, phy_reset};
          default: reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
