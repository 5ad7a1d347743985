# Release 1.1, place and route of both images

Release 1.1 carries four mends of release 1.0's RTL: the replay checker's bounds kept as
ages against the settings in force, no early bound from the packet a checker synchronizes
on, the transmit reset taken into core logic through a two-flop synchronizer (with the
crossing FIFOs and the clock delay's steps), and the soft receive reset shown in
`LINK_STATUS`. With them came the taller port strips (`runs/pnr_floorplan_tall.md`), a
shorter transmit framer take path (`runs/ooc_framer.md`) and rule engine changes for its
table, output and register paths (`runs/ooc_rule_engine.md`). Every run used `flow/pnr.sh`
(static placer, router2, one thread per seed), nextpnr-ecp5 0.11.1, on a machine shared
with simulation runs.

## Runs

| run | commit | image | seeds 1 / 2 / 3 / 4, core_clk MHz | other clocks | limiting paths |
|---|---|---|---|---|---|
| trial | merge of the mends and the rule engine changes, before the transmit framer change (not kept) | inline | 82.0 / 81.8 / **76.2** / - | tx_a **113.9** on seed 1, **118.9** on seed 3 | seed 3: rule engine A's staged range-table enables fed from the accepted input beat (13.13 ns); tx_a: the transmit framer's take decision, 9 LUT levels |
| trial | same | emulator | **77.4** / 81.5 / 83.0 / - | met | seed 1: receive framer A, `link_up` into the parse (12.93 ns) |
| 1 | 8581a3b | inline | not routed / 89.8 / **79.4** / **78.7** | met on the routed seeds | seed 1: router2 still had 1,300 to 1,500 overused wires at iteration 180 and was stopped; seeds 3 and 4: staged range-table enables (12.60, 12.71 ns) |
| 1 | 8581a3b | emulator | **72.7** / 81.4 / **63.9** / **77.6** | met | seed 1: rule engine B `match_finished` into the busy mask's enables (13.75 ns); seeds 3 and 4: transmit framer A's core-side CRC into `stage_beat` (15.64 ns with an 8.86 ns detour, 12.89 ns) |
| 2 | c4e91a4 (RTL of 037f0b3) | inline | 81.3 / **76.7** / **76.9** / 80.7 | met on every seed | seed 2: rule engine B's output stage, from transmit framer A's FIFO level through `fifo_room` (13.03 ns); seed 3: checker A's grace FIFO into `link_floor` (13.01 ns) |
| 2 | c4e91a4 (RTL of 037f0b3) | emulator | **79.7** / 88.9 / 86.5 / 83.6 | tx_a **124.4** on seed 3 | seed 1: checker B's grace FIFO into `ack_floor` (12.55 ns); seed 3: transmit framer A's `load_back` into the prefetch enables (8.04 ns) |

Figures in bold miss. Seed 2 was named the committed seed of both images before run 1.

Run 1 met every transmit clock on every seed (131 to 153 MHz, against 113.9 to 124.5 MHz
misses before the framer change). Hold passed on every routed seed (96,424 endpoints
inline, 102,332 emulator) and the crossing check too (1,224 and 1,222 paths in 42 groups).
The reset use check failed on every routed seed, because it read the routed netlist, whose
I/O registers and packed LUTs it does not follow (about 1,000 false uses, none on the
synthesized netlists). From run 2 it reads the synthesized netlist that `make pnr` places.

After run 1 the staged table writes were taken out (their enables are fed from the accepted
input beat, so staging moved the long path instead of cutting it), and the central block
RAM columns were kept for the inline image only, because the emulator's central logic then
crowded the bottom of the framer strips.

Run 2 started at 037f0b3 and stopped at once in the floorplan script (nextpnr's cell map
cannot be iterated in a generator expression). It was restarted at c4e91a4, which changes
only that loop, on the netlists already synthesized from 037f0b3.

## Result of run 2

| image | seed | every clock | hold endpoints, clocks missing hold | crossings | reset uses | sign-off |
|---|---|---|---|---|---|---|
| inline | 2 (named before the run) | no, core_clk 76.7 | 94,560, 0 | 1,224 paths in 42 groups, 0 failing | pass | fails |
| inline | 1 | yes, core_clk 81.3 | 94,560, 0 | 0 failing | pass | passes |
| inline | 3 | no, core_clk 76.9 | 94,560, 0 | 0 failing | pass | fails |
| inline | 4 | yes, core_clk 80.7 | 94,560, 0 | 0 failing | pass | passes |
| emulator | 2 (named before the run) | yes, core_clk 88.9 | 100,466, 0 | 1,222 paths in 42 groups, 0 failing | pass | passes |
| emulator | 1 | no, core_clk 79.7 | 100,466, 0 | 0 failing | pass | fails |
| emulator | 3 | no, tx_a_clk 124.4 | 100,466, 0 | 0 failing | pass | fails |
| emulator | 4 | yes, core_clk 83.6 | 100,466, 0 | 0 failing | pass | passes |

`scripts/signoff.py` printed:

```
inline:   signoff: NOT met, committed seed 2 fails, 2 of 3 other seeds pass
emulator: signoff: met, committed seed 2 and 1 of 3 other seeds
```

The emulator image meets the sign-off on its committed seed 2 and on seed 4. The inline
image meets every clock, hold, crossing and reset use check on seeds 1 and 4, and misses
core_clk on seed 2, the seed named before the run, and on seed 3. Seed 1 was named the
inline image's committed seed after the run, so that `make bitstream` packs a seed that
meets every clock. Judged against the seed named before the run, the inline sign-off is not
met. Both bitstreams packed (inline from seed 1, emulator from seed 2).

Core_clk on the passing seeds leaves 1 to 11 % over 80 MHz, and the limiting paths are
spread over the checkers' grace FIFOs, the rule engines' output stages and the transmit
framers, each at 12.5 to 13.0 ns on the seeds that miss. No single path dominates.

Use, from `make synth` at 037f0b3:

| image | LUT4 | CCU2C | LUTs | flip-flops | DP16KD |
|---|---|---|---|---|---|
| inline | 34,397 | 5,938 | 46,273 | 35,187 | 130 |
| emulator | 37,151 | 6,442 | 50,035 | 37,779 | 130 |

The placement pictures of this run's committed seeds were replaced by those of release 1.3
(`runs/pnr_release_1_3.md`).
