# Inline image, full place and route at commit 68d2fb6

The first place and route of the whole inline image, every unit present, from a clean
checkout of commit 68d2fb6 with `make pnr VARIANT=INLINE SEEDS="1 2 3 4"` (synthesis by
`flow/synth.sh`, then `flow/pnr.sh`: nextpnr-ecp5 0.11.1, `--85k --package CABGA756
--speed 8`, static placer, router2, `constraints/lle.lpf` and `constraints/floorplan.py`,
the four seeds side by side, about 25 minutes in all). No clock closes on every seed, so
the image is not signed off. Placement of seed 1, by unit group:
`runs/pnr_inline_placement.png` (red and orange port A and its framers, blue port B,
green host port, purple SRAM controllers, greys the rule engines and checkers, olive the
event captures).

## Use against the estimates

| resource | estimate | synthesized | placed (of device) |
|---|---|---|---|
| LUTs | 49,200 | 35,353 LUT4 + 6,740 CCU2C (two LUTs each) = 48,833, plus 788 LUT-RAM | 57,603 of 83,640 TRELLIS_COMB |
| flip-flops | not given | 32,213 | 31,731 of 83,640 |
| EBR | 144 | 98 | 98 of 208 |
| I/O | 36 LVDS pairs, about 200 SRAM, about 12 RGMII | 243 pins | 243 of 365 |
| PLL, ECLKSYNCB, CLKDIVF | 3, 4, 4 | 3, 4, 4 | all placed by the floorplan |

EBR by unit, estimate in brackets: lane receivers 16 (16), framers 4 (16), rule engines 38
(40), replay checkers 12 (24), SRAM controllers 0 (8), event captures 24 (32), host port 4
(8). The framers and SRAM controllers keep their queues in LUT-RAM, the checkers need 6 EBR
each for the slot table and compare FIFO, and each event store holds 2,048 records in 12.
No figure was padded or cut.

## Clocks

Post-route maximum frequency in MHz:

| clock | needed | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 80 | 49.1 | 51.4 | 54.2 | 50.6 |
| mem_clk | 100 | 71.8 | 69.3 | 70.1 | 69.6 |
| rx_a (u_port_rx_a.rx_clk) | 125 | 136.5 | 138.8 | 125.6 | 133.2 |
| rx_b (u_port_rx_b.rx_clk) | 125 | 136.3 | 128.5 | 137.6 | 123.3 |
| tx_a_clk | 125 | 129.8 | 119.0 | 105.2 | 116.3 |
| tx_b_clk | 125 | 102.9 | 96.8 | 113.2 | 91.9 |
| eth_rxc | 125 | 104.5 | 100.1 | 107.6 | 112.5 |
| eth_tx_clk | 125 | 147.0 | 149.7 | 148.7 | 142.8 |

Worst paths (seed 1, then seed 3 where it differs):

```
core_clk 20.36 ns (17.48 routing)  core_rst -> g_inline.u_central.u_checker_a.u_shadow.issue_ptr
core_clk 18.45 ns (15.61 routing)  u_sram_a.u_cmd_fifo.rd_rst_at_wr -> u_checker_a.u_shadow.issue_ptr
mem_clk  13.94 ns (11.56 routing)  mem_rst -> u_sram_a.read_credit
tx_b_clk  9.72 ns  (6.91 routing)  u_framer_tx_b.prefetch_beat[0] -> u_framer_tx_b.own_packet
eth_rxc   9.57 ns  (7.20 routing)  u_host.u_mac_rx.count -> u_host.u_mac_rx.da_mine
```

## Hold and crossings

nextpnr-ecp5 has no hold analysis. `scripts/check_hold.py` met hold on every clock of every
seed with its assumed figures (0.10 ns hold, 0.30 ns skew), worst 0.013 ns into an
elastic-buffer EBR address pin of rx_b. `scripts/check_crossings.py` found 1,181 crossing
paths in 42 groups on each seed, every one a two-flop synchronizer, a FIFO store read in its
own instance, an asynchronous reset assertion, or a field of
`constraints/held_crossings.txt`, each within its bound. The first run of the check on this
netlist flagged the transmit framers' acknowledgement-tap FIFO (instance `u_tap`) as
unsynchronized, because its name has no "fifo" in it; the check now recognises a FIFO store
by a memory read in its own instance, and the figures above come from that version.

## Causes and what followed

- The two worst core paths and the mem path start at a reset register or a FIFO's reset
  echo and cross the die: one core reset register fed every unit, and one memory reset fed
  both SRAM controllers at opposite edges. Commit b09b739 gives every unit group its own
  kept copy of the core reset and each SRAM controller its own memory reset.
- The second core path is the SRAM controller's command ready, decided in the SRAM band,
  feeding the checker's issue logic in the centre in the same cycle. It needs a register
  stage between the centre and the band; not done.
- The transmit and Ethernet receive paths are in framer_tx's column decision and the MAC's
  address match; both blocks are being pipelined against their out-of-context targets.
