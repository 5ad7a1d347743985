# First full place and route: floorplan and router bring-up

These runs placed and routed the inline image with every unit except the replay checker,
whose place was held by a stand-in with the same ports and no logic. They decided how the
floorplan is applied and which placer and router the flow uses. Their timing figures are not
the inline image's, because the checkers and their SRAM traffic are missing.

Input: `flow/synth.sh INLINE 64` on the RTL of commit 244d04e plus the stand-in, 31,467 LUT4,
22,751 flip-flops, 88 DP16KD. nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`,
`constraints/lle.lpf`.

## What failed and why

| run | placer, router, floorplan | result |
|---|---|---|
| stub_nofp | static, router1, none | placed in 5 min; router1 still had about 500 overused wires after 30 min, stopped |
| stub | static, router2, first floorplan | strict legalisation of 43,416 cells did not finish in 20 min, stopped |
| fpheap | heap, floorplan | `Unable to find legal placement for cell '$PACKER_VCC'`, then for `u_port_rx_b.lane_overflow_LUT4_C_1` |
| stub_r2 | static, router2, none | routed in 10 min |
| stub3 | static, router2, fixed floorplan, seeds 1 and 2 | routed in 15 min each |

A diagnostic pass over the regions (cells needed against sites available in each rectangle)
found three faults in the first floorplan file:

- Each port block's two edge-clock buffers (TRELLIS_ECLKBUF) were confined to a port strip
  that has no such site. They are now left to their own sites with the other clock cells.
- Carry cells lose their hierarchical names in packing (`$nextpnr_CCU2C_*`), and the packer
  pairs a flip-flop with the LUT that drives its DI pin whatever the names say. Chains and
  pairs were split between a region and the free die, which the legaliser cannot place. Each
  chain now takes the region of most of its neighbours (wide nets ignored), and every LUT
  follows the flip-flop it feeds.
- The port strips were filled to 89 % of their LUTs. They are now 20 columns wide, about
  60 % full.

## Figures of stub3 (stand-in checker)

| clock | needed MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 80 | 35.3 | 34.6 |
| mem_clk | 100 | 111.6 | 109.2 |
| rx_a_clk | 125 | 78.9 | 76.0 |
| rx_b_clk | 125 | 72.0 | 77.3 |
| tx_a_clk | 125 | 83.1 | 88.0 |
| tx_b_clk | 125 | 90.1 | 91.3 |
| eth_rxc | 125 | 82.3 | 95.4 |
| eth_tx_clk | 125 | 130.7 | 124.5 |

Use: 47,309 of 83,640 TRELLIS_COMB, 22,413 flip-flops, 88 of 208 DP16KD, 243 of 365 I/O.
Hold (project check, assumed figures in `scripts/check_hold.py`) met on every clock, worst
0.013 ns into an EBR address pin. Crossing check: 757 paths in 38 groups, none failing.

Worst path of each clock, seed 1:

```
core_clk   28.32 ns  u_port_rx_a.g_lane[1].u_lane.u_elastic.wr_gray_sync -> u_port_rx_a.lane_level
rx_b_clk   13.88 ns  u_port_rx_b.g_lane[4].u_lane.history -> u_port_rx_b.g_lane[4].u_lane.u_dec.u_other.x
tx_a_clk   12.04 ns  u_framer_tx_a.pf_count -> u_port_tx_a.g_lane[6].u_lane.u_enc.six
eth_rxc    12.15 ns  u_host.u_rx_fifo.rd_gray_sync -> u_host.u_rx_fifo.mem.0.0
mem_clk     8.96 ns  mem_rst -> u_sram_b.u_cmd_fifo.head_valid
```

## What followed

The flow now uses the static placer with router2 and the fixed floorplan
(`flow/pnr.sh`, `constraints/floorplan.py`). The worst paths are in the shell: the
eight-lane level maximum after a Gray decode in one core cycle, the asynchronous FIFO's
full and empty logic, the comma search and decoder, and the transmit reset fan-out. Those
blocks are being pipelined against out-of-context targets a third above their clocks.
