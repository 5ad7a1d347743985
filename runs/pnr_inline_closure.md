# Inline image, timing closure attempts after 68d2fb6

Three further full place and route runs of the inline image, each from a clean checkout of
its commit with `make pnr VARIANT=INLINE SEEDS="1 2 3 4"` (same flow as
`runs/pnr_inline_68d2fb6.md`). Each run put in every fix that the previous run's reports
justified. No clock closes on every seed at the last one, so the image is still not signed
off. The placement picture `runs/pnr_inline_placement.png` is now seed 3 of 08d6074.

## What changed between runs

| run | changes, each aimed at a reported worst path |
|---|---|
| 68d2fb6 | first run |
| 28f26d7 | kept copy of the core reset per unit group and of the memory reset per SRAM controller (b09b739); SRAM crossing queues out of the SRAM bands; lane receiver, elastic buffer, lane level, host MACs and transmit framer pipelined and their resets copied locally |
| 08d6074 | registered two-beat stage between each rule engine and its transmit framer, registered transmit level (and admission limit 40 to match); replay checker pipelined (two-stage classification, registered slot lookup, command skid) |

## Post-route maximum frequency, MHz (seeds 1 / 2 / 3 / 4)

| clock | needed | 68d2fb6 | 28f26d7 | 08d6074 |
|---|---|---|---|---|
| core_clk | 80 | 49.1 / 51.4 / 54.2 / 50.6 | 53.6 / 49.9 / 54.5 / 54.7 | 61.1 / 67.0 / 66.8 / 57.4 |
| mem_clk | 100 | 71.8 / 69.3 / 70.1 / 69.6 | 104.4 / 102.3 / 102.5 / 104.0 | 105.7 / 86.9 / 99.4 / 104.9 |
| rx_a | 125 | 136.5 / 138.8 / 125.6 / 133.2 | 124.9 / 124.1 / 138.5 / 135.1 | 128.2 / 119.4 / 130.1 / 139.5 |
| rx_b | 125 | 136.3 / 128.5 / 137.6 / 123.3 | 134.3 / 130.5 / 104.0 / 133.6 | 122.3 / 133.6 / 143.3 / 136.6 |
| tx_a_clk | 125 | 129.8 / 119.0 / 105.2 / 116.3 | 106.2 / 118.0 / 110.1 / 125.9 | 107.9 / 111.2 / 119.7 / 111.2 |
| tx_b_clk | 125 | 102.9 / 96.8 / 113.2 / 91.9 | 115.7 / 109.0 / 107.8 / 115.9 | 109.2 / 118.3 / 123.2 / 110.0 |
| eth_rxc | 125 | 104.5 / 100.1 / 107.6 / 112.5 | 149.2 / 156.7 / 152.4 / 160.2 | 149.9 / 138.9 / 146.2 / 139.8 |
| eth_tx_clk | 125 | 147.0 / 149.7 / 148.7 / 142.8 | 139.5 / 138.0 / 148.1 / 142.6 | 130.0 / 134.9 / 128.5 / 121.6 |

At 08d6074 the receive and Ethernet clocks meet on at least one seed besides the committed
seed 1 (rx_a 128.2 on seed 1, rx_b 133.6 on seed 2, eth_rxc and eth_tx_clk on every seed
but eth_tx_clk on seed 4), mem_clk meets on seeds 1 and 4, and core_clk and both transmit
clocks miss on every seed. Hold met on every clock of every seed by the project's check;
crossings 1,186 paths in 42 groups, none failing, on every seed.

Use at 08d6074: 37,050 LUT4 + 6,936 CCU2C + 854 LUT-RAM, 34,125 flip-flops and 98 DP16KD
after synthesis; 60,216 of 83,640 TRELLIS_COMB, 33,643 flip-flops and 243 of 365 I/O placed.

## Worst paths at 08d6074

```
core_clk 16.38 ns (12.78 routing)  u_events_a.lost_stamp -> u_events_a.current_stamp      seed 1
core_clk 14.96 ns (12.94 routing)  u_checker_a.u_shadow.d_closed -> d_length_bad           seed 3
tx_b_clk  9.16 ns  (6.78 routing)  u_framer_tx_b.prefetch_count -> u_framer_tx_b.unit       seed 1
tx_a_clk  9.26 ns  (7.07 routing)  u_framer_tx_a.pop_pending -> u_framer_tx_a.unit          seed 1
mem_clk  10.07 ns  (7.67 routing)  u_mem_rst_copy.g_copy[0].copy -> u_sram_a.read_credit    seed 3
```

## Cause and what is left

Every remaining worst path is at least three quarters wire. The core paths are now inside
one unit each (event capture's time-order queue, the checker's descriptor table), not
between units, and the blocks alone close: event capture 119 MHz and the checker 107.6 to
108.4 MHz out of context. The full die, 72 % full of logic, takes back 40 % of that. The
transmit paths are the framer's column decision, which closes 125 MHz alone with little
margin. The next steps are a further register stage in event capture's arrival queue and
the checker's descriptor read, a region for each checker next to its SRAM band, and the
transmit decision split over two cycles. Three well-founded attempts have now missed core_clk and tx_b_clk on every seed. Their best
figures are 67.0 MHz for core_clk (seed 2 of 08d6074) and 123.2 MHz for tx_b_clk (seed 3 of
08d6074). tx_a_clk met on one seed only, seed 4 of 28f26d7 (125.9 MHz).
