# Release 1.0, place and route of both images

Both images were synthesized and placed and routed from a clean clone of 14969cb, the RTL of
release 1.0, with `make synth pnr` on seeds 1 to 4 each, eight nextpnr runs side by side. The
inline image meets every clock, hold and crossing check on seed 4 and misses on seeds 1, 2
and 3. The emulator image meets every clock, hold and crossing check on seed 2, and seeds 1,
3 and 4 did not finish legalising. Each image therefore has one seed that meets every check,
and the sign-off's second seed is not met for either image. The committed seeds, inline 4
and emulator 2, were named after this run, as the one seed of each image that closed, and
`make bitstream` packs both.

Every run used `flow/pnr.sh` (static placer, router2, `--pre-place constraints/floorplan.py`,
one thread per seed), nextpnr-ecp5 0.11.1, `--85k --package CABGA756 --speed 8`, on a machine
shared with other runs. The shell regions, their members, the pins and the clock sites are
those of 720b0cb in both images.

## Release run at 14969cb

| clock | needed | inline 720b0cb (seeds 1 / 2 / 3 / 4) | inline 14969cb (seeds 1 / 2 / 3 / 4) | emulator 720b0cb (seeds 1 / 2 / 3 / 4) | emulator 14969cb (seeds 1 / 2 / 3 / 4) |
|---|---|---|---|---|---|
| core_clk | 80 | 86.9 / 74.7 / 84.4 / 84.3 | 72.0 / 79.6 / 75.6 / **85.7** | 76.1 / 78.3 / 68.4 / 76.3 | - / **90.7** / - / - |
| mem_clk | 100 | 121.9 / 124.0 / 131.6 / 123.4 | 121.3 / 151.7 / 149.4 / 147.0 | 134.7 / 146.1 / 120.2 / 135.2 | - / 116.4 / - / - |
| rx_a | 125 | 152.2 / 101.1 / 137.7 / 142.8 | 170.9 / 166.8 / 154.6 / 162.9 | 141.0 / 110.5 / 113.3 / 117.6 | - / 125.9 / - / - |
| rx_b | 125 | 162.4 / 161.9 / 150.0 / 141.9 | 176.6 / 147.4 / 145.5 / 147.9 | 145.2 / 145.6 / 137.5 / 152.6 | - / 157.3 / - / - |
| tx_a_clk | 125 | 138.8 / 117.1 / 128.7 / 116.5 | 138.0 / 114.7 / 133.7 / 129.4 | 152.3 / 137.6 / 113.4 / 146.9 | - / 146.5 / - / - |
| tx_b_clk | 125 | 143.1 / 136.1 / 147.5 / 135.8 | 130.6 / 142.2 / 140.4 / 141.1 | 135.0 / 142.8 / 155.4 / 132.8 | - / 130.8 / - / - |
| eth_rxc | 125 | 168.3 / 137.2 / 146.8 / 168.1 | 164.4 / 156.0 / 146.0 / 167.6 | 149.1 / 138.0 / 146.7 / 148.1 | - / 157.0 / - / - |
| eth_tx_clk | 125 | 169.3 / 139.6 / 176.0 / 153.2 | 170.7 / 173.2 / 154.9 / 157.2 | 162.9 / 166.0 / 134.6 / 150.4 | - / 169.4 / - / - |

Figures are MHz, and a dash is a seed that did not place. Hold and crossings on the seeds
that routed:

| image, seed | hold endpoints | clocks missing hold | crossing paths | failing groups |
|---|---|---|---|---|
| inline 4 (committed) | 94,092 | 0 | 1,222 in 42 groups | 0 |
| inline 1, 2, 3 | 94,092 each | 0 | 1,222 in 42 groups | 0 |
| emulator 2 (committed) | 100,000 | 0 | 1,220 in 42 groups | 0 |

The emulator's checks on seed 2 were run by hand with the commands of `flow/pnr.sh`, because
the script waits for every seed before it checks any.

Use, from `make synth` (flat) and the routed report:

| image | LUT4 | CCU2C | LUTs | flip-flops | DP16KD | logic cells placed |
|---|---|---|---|---|---|---|
| inline, 720b0cb | 37,643 | 7,450 | 52,543 | 37,346 | 98 | 62,509 (75 %) |
| inline, 14969cb | 34,544 | 5,879 | 46,302 | 34,895 | 130 | 55,320 (66 %) |
| emulator, 720b0cb | 40,633 | 8,289 | 57,211 | 40,754 | 98 | 67,665 (81 %) |
| emulator, 14969cb | 37,186 | 6,370 | 49,926 | 37,487 | 130 | 59,540 (71 %) |

The per-unit figures are in `runs/unit_use.md`.

Worst path of each clock on the committed seeds (ns, share that is wire):

| image | clock | ns | wire | from | to |
|---|---|---|---|---|---|
| inline 4 | core_clk | 11.66 | 87 % | `u_rules_a.out_full` (75, 17) | `u_rules_a.out_beat` (74, 24) |
| inline 4 | tx_a_clk | 7.73 | 74 % | `u_framer_tx_a.start_size` (30, 13) | `u_framer_tx_a.unit` (28, 12) |
| inline 4 | tx_b_clk | 7.09 | 77 % | `u_port_tx_b` lane 1 encoder | lane 2 encoder |
| inline 4 | rx_a | 6.14 | 76 % | lane 3 elastic buffer `rd_ptr_at_wr` | `wr_gray` |
| inline 4 | rx_b | 6.76 | 81 % | lane 1 elastic buffer `wr_ptr` | `wr_gray` |
| inline 4 | mem_clk | 6.81 | 62 % | `u_sram_a.u_rsp_fifo` | `u_sram_a.read_credit` |
| inline 4 | eth_rxc | 5.97 | 72 % | `u_mac_rx.word_bytes` | `u_mac_rx.staged_entry` |
| inline 4 | eth_tx_clk | 6.36 | 36 % | `u_tx_fifo.mem` | `u_tx_fifo.queue_0` |
| emulator 2 | core_clk | 11.02 | 82 % | `u_rules_a.request_address` (19, 77) | `u_rules_a.reg_rdata` (43, 79) |
| emulator 2 | rx_a | 7.94 | 81 % | lane 1 `raw` (6, 9) | lane 1 decoder (8, 11) |
| emulator 2 | mem_clk | 8.59 | 92 % | `u_sram_b` lane 0 `oe` (100, 89) | DQ pin register (126, 86) |
| emulator 2 | tx_b_clk | 7.64 | 78 % | `u_port_tx_b` lane 1 encoder | lane 4 encoder |
| emulator 2 | tx_a_clk | 6.83 | 38 % | `u_framer_tx_a.u_fifo.mem` | `queue_0` |
| emulator 2 | rx_b | 6.36 | 80 % | lane 4 `rd_ptr_at_wr` | `wr_ptr` |
| emulator 2 | eth_rxc | 6.37 | 77 % | `u_mac_rx.word_bytes` | `u_mac_rx.staged_entry` |
| emulator 2 | eth_tx_clk | 5.90 | 31 % | `u_tx_fifo.mem` | `queue_1` |

The inline seeds that missed end in the rule engines: on seed 1 the column writer of rule
engine B (`walk_write_address` at (80, 69) to match table 0 at (17, 69), 13.90 ns), on seed 3
the same writer into match table 2 at (14, 69) (13.23 ns), and on seed 2 the output stage of
rule engine B (12.56 ns) with the transmit reset into transmit framer A's prefetch on tx_a
(8.72 ns). The range tables raised the EBR count from 98 to 130 of 208, and the rule
engines' tables now take EBR sites at the far ends of the rows at y = 46 and 70, under the
host region and the port strips, so the table paths cross most of the die.

The emulator's seeds 1, 3 and 4 stayed in "Strict legalising 55146 cells" from about four
minutes after their start until they were stopped after 44 minutes. The port strips hold
7,993 cells in each image at 14969cb against 7,599 at 720b0cb, for the link control's lane
limit, the clock delay's controller and the elastic buffers' two-step decode, and their
clock and reset pairs already needed 461 of their 722 tiles at 720b0cb. The same stall hit
seeds 3 and 4 of the trial at ef55974. No emulator seed stalled in the trial at 2895a03,
which had the lane limit and the two-step decode but not yet the clock delay, so the clock
delay's controller is the likely last straw, though this was not isolated by a run.

## Attempts

| run | RTL | seeds | result | limiting paths, and what followed |
|---|---|---|---|---|
| A | 720b0cb | emulator 1 / 2 / 3 / 4 | core 76.1 / 78.3 / 68.4 / 76.3 MHz, rx_a missed on three seeds | density: central logic at 97 % of the sites between the shell regions (`runs/pnr_emulator.md`). The rule engines and partner engines were shrunk |
| B | rule engine change alone (977882f) | emulator 1 / 3 / 2 / 4 | seed 1 met every clock (core 82.99), seed 3 core 76.51, seeds 2 and 4 rx_a 123.0 and 114.0 | lane 0 of port A |
| C | partner engine change alone (a3fb559) | emulator 1 / 2 / 3 / 4 | core 77.8 / 71.5 / 77.7 / 80.3, rx_a missed on seeds 2 to 4 | port A's elastic buffer |
| D | both changes (trial at b5b0979) | emulator 1 / 2 / 3 | core 86.99 / 84.36 / 74.88, rx_a 124.64 on seed 1, tx_a 121.92 on seed 2 | lane 0's Gray decode of the read pointer, six LUT levels, so it was split into two registered steps (4c10c77). The transmit FIFO's valid from a registered hold was tried for tx_a and taken out, because it broke the project's reset check of every FIFO |
| D2 | D with the framer strips closed to central cells too | emulator 1 | "Strict legalising 54215 cells" for 27 minutes, stopped | closing the framer strips as well stalls the legaliser at this size too |
| E | trial at 2895a03 (checker, lanes, events, latency, decode) | emulator 1 / 3 / 2 / 4, inline 1 / 3 | emulator seed 1 met every clock (core 82.6), seeds 3 / 2 / 4 core 65.2 / 74.1 / 77.6; inline core 76.5 / 78.2 | the shell register read (12.9 to 15.3 ns through port strip B and both framers), checker A's window size compare, event store occupancy. Fixed by local copies of the shell state, the window settings and a registered record flag |
| F | trial at ef55974 (with the clock delay and the load gap) | inline 1 to 4, emulator 1 / 2 | inline core 66.2 to 69.6 and tx_a missed on every seed; emulator core 81.6 / 85.0, rx_a 115.6 / 120.9; emulator seeds 3 and 4 stalled in legalising | the global STATUS read (14.4 to 15.1 ns), where synthesis shared the lock synchronizers with the transmit ports' own, so a copy of STATUS was registered beside the read multiplexer (14969cb) |
| G | 14969cb, release | both images, 1 to 4 | above | the rule engines' table paths (inline), the legaliser (emulator) |

## What failed or is open

- The sign-off's second seed is not met for either image. A fix for the rule engines' table
  paths needs the match tables' output registers or a registered column writer, which
  shifts the engine's pipeline, and a fix for the legaliser needs fewer cells or control
  sets in the port strips. Neither was tried in this release.
- The committed seeds were named after the run, not before it.
- Hold rests on the project's check with assumed figures, as before.
- The placement pictures of these committed seeds were replaced by those of release 1.3
  (`runs/pnr_release_1_3.md`).
