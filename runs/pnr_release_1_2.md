# Release 1.2, place and route of both images

Release 1.1 left the inline image's sign-off unmet: its committed seed missed core_clk at
76.7 MHz, and the core paths that set the limit on the seeds that missed were spread over
the checkers' grace FIFOs, rule engine B's output stage fed through transmit framer A's
FIFO level, and the receive framers' event requests (`runs/pnr_release_1_1.md`). Release 1.2
takes those paths apart and mends the two findings on the crossing FIFOs' reset holds:

- The grace FIFO head, the entry behind it and the pop decision are registers, so the floor
  registers load with no LUT RAM read or compare ahead of them (`runs/ooc_replay_checker.md`).
  The shadow's issue stage decides on a registered inside flag.
- The transmit framer's ready is a flip-flop, judged on the room count and the FIFO's open
  flag, with the full flag off the port (`runs/ooc_framer.md`).
- The receive framer stages its event requests as request bits and a source select, and the
  transmit framer loads its prefetch entries in four groups from kept copies of the enable.
- Each crossing FIFO takes the other side's reset through two flip-flops, and a core
  request of a transmit or mem reset stops the unit in front of the crossing one core cycle
  before the far domain resets (`runs/reset_uses.md`, `runs/crossing_reset_release.md`).

Every run used `flow/pnr.sh` (static placer, router2, one thread per seed) with
nextpnr-ecp5 0.11.1, on a machine shared with simulation runs. The committed seeds, inline
seed 1 and emulator seed 2, were named in the Makefile before each run.

## Runs

| run | commit | image | core_clk MHz, seeds 1 / 2 / 3 / 4 | other clocks | limiting paths of the seeds that miss |
|---|---|---|---|---|---|
| A | 18c9d9d | inline | not routed / 81.8 / 80.8 / 82.6 | met on the routed seeds | seed 1: router2 still had 23 to 77 overused wires from iteration 300 to 567 and was stopped |
| A | 18c9d9d | emulator | 83.2 / 83.6 / **74.8** / 82.3 | tx_a **122.1** on seed 2 | seed 2: lane 1's symbol register placed 16 rows from its encoder (8.19 ns); seed 3: receive framer A's column parse into `deferred_beat` (13.37 ns, 11.4 ns of it wire) |
| trial | 18c9d9d, `--tmg-ripup` | emulator seeds 2, 3, inline seed 1 | inline seed 1 82.5, emulator seed 2 83.6, seed 3 82.8 | tx_a 122.1 on emulator seed 2, as in run A | not used further |
| B | 17c276e | inline | 82.6 / 87.0 / **75.3** / 86.5 | tx_a **117.7** on seed 4 | seed 3: rule engine B's range table `block_data` into `table_hit` (13.29 ns); seed 4: transmit framer A's `pop_pending` into the head view (8.50 ns, 7.0 ns of it wire) |
| B | 17c276e | emulator | 81.4 / 83.0 / **78.3** / **79.4** | met | seed 3: rule engine A's `walk_write_address` into a range table's write data (12.77 ns, 11.7 ns of it wire); seed 4: checker B's shadow `d_length_bad` into the length check (12.60 ns) |

Figures in bold miss.

Run A took the checker, framer and FIFO changes with the synthesis of release 1.1. The
grace FIFO, the framer ready and the framers' event requests were gone from the limiting
paths, and the worst paths of the seeds that met lay in the receive framer's parse, the
checker shadow's issue stage and rule engine A's transmit level at 11.9 to 12.4 ns. The
first two were mapped 9 or more LUT levels deep in the full netlists, against 7 to 8 when
each unit is synthesized alone. ABC's area recovery
lets every path grow to the depth of the deepest one in the design, which reached 13 levels
in the checker shadow, and 1,614 flip-flop inputs of the inline netlist (1,967 in the
emulator) sat 8 or more levels deep.

From 17c276e the LUT mapping runs with a delay target of 2.5 ns (`abc9 -D 2500`). The
explicit mapping call has no `-maxlut 4`, so it also builds 5- to 7-input functions from
LUT4s and the slice muxes. The effect of each of the two changes alone was not measured.

| netlist | LUT4 | PFUMX | L6MUX21 | flip-flop inputs 8 or more levels deep | deepest |
|---|---|---|---|---|---|
| inline, 18c9d9d | 34,301 | 0 | 0 | 1,614 | 13 |
| inline, 17c276e | 34,806 | 3,440 | 332 | 1,041 | 11 |
| emulator, 18c9d9d | 36,784 | 0 | 0 | 1,967 | 13 |
| emulator, 17c276e | 37,432 | 3,803 | 339 | 1,413 | 12 |

`scripts/lut_depth.py` counts the levels on the synthesized netlists, a LUT4 or slice mux
as one level each and a carry chain as one.

The trial with router2's timing-driven ripup ran on run A's netlists. It routed inline
seed 1, which run A could not finish, and lifted emulator seed 3 from 74.8 to 82.8 MHz, but
it left emulator seed 2's tx_a miss unchanged, because that path is long by placement. It
was not used in run B, so that run B changes only the synthesis.

## Result of run B

| image | seed | every clock | hold endpoints, clocks missing hold | crossings | reset uses | sign-off |
|---|---|---|---|---|---|---|
| inline | 1 (committed) | yes, core_clk 82.6 | 95,129, 0 | 1,236 paths in 42 groups, 0 failing | pass | passes |
| inline | 2 | yes, core_clk 87.0 | 95,129, 0 | 0 failing | pass | passes |
| inline | 3 | no, core_clk 75.3 | 95,129, 0 | 0 failing | pass | fails |
| inline | 4 | no, tx_a_clk 117.7 | 95,129, 0 | 0 failing | pass | fails |
| emulator | 2 (committed) | yes, core_clk 83.0 | 101,035, 0 | 1,234 paths in 42 groups, 0 failing | pass | passes |
| emulator | 1 | yes, core_clk 81.4 | 101,035, 0 | 0 failing | pass | passes |
| emulator | 3 | no, core_clk 78.3 | 101,035, 0 | 0 failing | pass | fails |
| emulator | 4 | no, core_clk 79.4 | 101,035, 0 | 0 failing | pass | fails |

`scripts/signoff.py` printed:

```
inline:   signoff: met, committed seed 1 and 1 of 3 other seeds
emulator: signoff: met, committed seed 2 and 1 of 3 other seeds
```

Both images meet the sign-off on the seed named before the run and on one other seed. The
reset use check printed `7690 pins used as resets, 2558 through two-flop synchronizers, 524
other uses accepted, 0 failing` for each image. Both bitstreams packed (`make bitstream`,
inline from seed 1, emulator from seed 2).

The margin is small. Core_clk leaves 3 % on inline seed 1 and 4 % on emulator seed 2, and
half the seeds of each image miss a clock. The paths that miss are again spread over
units (rule engine range tables, the transmit framer's take decision, the checker shadow),
and most of their delay is wire.

Clocks of the two committed seeds, MHz:

| image | core | tx_a | tx_b | rx_a | rx_b | mem | eth_rx | eth_tx |
|---|---|---|---|---|---|---|---|---|
| inline, seed 1 | 82.6 | 133.2 | 156.2 | 163.6 | 167.0 | 151.6 | 175.4 | 153.2 |
| emulator, seed 2 | 83.0 | 146.6 | 150.4 | 170.1 | 173.7 | 144.9 | 170.3 | 152.5 |

Use from `make synth` at 17c276e: inline 34,806 LUT4, 5,995 CCU2C, 3,440 PFUMX, 332 L6MUX21,
35,469 flip-flops and 130 DP16KD; emulator 37,432 LUT4, 6,493 CCU2C, 3,803 PFUMX, 339 L6MUX21, 38,061 flip-flops
and 130 DP16KD. Nextpnr packed the inline image into 55,886 of 83,640 logic cells and the
emulator into 60,108 (55,385 and 59,462 in run A).

The placement pictures of this run's committed seeds were replaced by those of release 1.3
(`runs/pnr_release_1_3.md`).
