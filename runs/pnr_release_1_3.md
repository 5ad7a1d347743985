# Release 1.3, place and route of both images

Release 1.3 changes one rule of the replay checker. The grace FIFO drops an ACK advance
when it becomes the ack floor, so after a write raised `GRACE` the floor could be younger
than the new G, and a correct sender's replay of packets acknowledged inside the new G drew
`EV_WINDOW_VIOLATION` (`doc/design_review.rst`, row 49). A floor younger than G is now not
used until it is G old. The checker then has no ack floor, so the span is the window, the
timer check takes no floor time and the last advance does not count as G old for the early
bound. The floor kept at a loss of the sender's port is judged by its own age.

Every run used `flow/pnr.sh` (static placer, router2, one thread per seed) with
nextpnr-ecp5 0.11.1. The committed seeds, inline seed 1 and emulator seed 2, were named in
the Makefile before each run and are those of release 1.2.

## Runs

| run | commit | image | core_clk MHz, seeds 1 / 2 / 3 / 4 | other clocks | limiting paths of the seeds that miss |
|---|---|---|---|---|---|
| C | e31e539 | inline | **77.4** / 80.4 / 82.0 / **79.3** | met | seed 1: checker A's classification into its early bound, 12.93 ns, 11.08 ns of it wire between (42,28) and (7,84); seed 4: checker A's acknowledgement-behind decision into the synchronous clear of the registered young-floor flag, 12.61 ns, 10.24 ns of it wire |
| C | e31e539 | emulator | stopped / 81.0 / stopped / 80.2 | met on seeds 2 and 4 | seeds 1 and 3 were still routing with 609 and 1,004 overused wires at iterations 613 and 240 when run C was stopped for run D |
| D | 683db01 | inline | 81.8 / **76.3** / 86.8 / 85.6 | met | seed 2: event capture A's cycle queue write pointer into the queue's LUT RAM write enable, 13.10 ns, 11.03 ns of it wire |
| D | 683db01 | emulator | 85.3 / 83.9 / **70.1** / **77.9** | tx_a **104.5** on seed 3 | seeds 3 and 4: the transmit slice of port A into transmit framer A's stage register, 14.25 and 12.85 ns, 12.60 and 11.18 ns of it wire; seed 3 tx_a: transmit framer A's FIFO block RAM output into its queue register, 9.57 ns |

Figures in bold miss.

Run C took the young-floor flags as two registers per checker, decided a cycle ahead
against `grace_cycles` as the grace FIFO's pop is. Its inline seed 4 ended at such a
register's synchronous clear, which synthesis had built from the clears at synchronization
and at a first acknowledgement behind LA, and which carried the DLLP judge's compare chain
across the die. Both clears are redundant, because the floor has no age at either point,
but the registers also brought `grace_cycles` from the settings registers into two more
carry chains. From 683db01 the young floor is a compare of `floor_age` and
`link_floor_age` with the local copy `grace_limit` in the classification stage, where the
span and timer compares already sit. The inline netlist has 355 LUT4 fewer than run C's
(34,608 against 34,963) and 198 fewer than release 1.2's.

## Result of run D

| image | seed | every clock | hold endpoints, clocks missing hold | crossings | reset uses | sign-off |
|---|---|---|---|---|---|---|
| inline | 1 (committed) | yes, core_clk 81.8 | 95,131, 0 | 1,236 paths in 42 groups, 0 failing | pass | passes |
| inline | 2 | no, core_clk 76.3 | 95,131, 0 | 0 failing | pass | fails |
| inline | 3 | yes, core_clk 86.8 | 95,131, 0 | 0 failing | pass | passes |
| inline | 4 | yes, core_clk 85.6 | 95,131, 0 | 0 failing | pass | passes |
| emulator | 2 (committed) | yes, core_clk 83.9 | 101,037, 0 | 1,234 paths in 42 groups, 0 failing | pass | passes |
| emulator | 1 | yes, core_clk 85.3 | 101,037, 0 | 0 failing | pass | passes |
| emulator | 3 | no, core_clk 70.1, tx_a_clk 104.5 | 101,037, 0 | 0 failing | pass | fails |
| emulator | 4 | no, core_clk 77.9 | 101,037, 0 | 0 failing | pass | fails |

`scripts/signoff.py` printed:

```
inline:   signoff: met, committed seed 1 and 2 of 3 other seeds
emulator: signoff: met, committed seed 2 and 1 of 3 other seeds
```

The reset use check printed `7690 pins used as resets, 2558 through two-flop synchronizers,
524 other uses accepted, 0 failing` for each image. Both bitstreams packed (`make
bitstream`, inline from seed 1, emulator from seed 2).

The margin stays small. Core_clk leaves 2 % on inline seed 1 and 5 % on emulator seed 2,
and three of the eight seeds miss a clock. Core_clk on both committed seeds is limited by a
rule engine's `walk_write_address` into a range table's write data (rule engine B inline,
A in the emulator), as on emulator seed 3 of release 1.2. None of run D's core_clk
limiting paths runs through the checker window, and most of their delay is wire.

Clocks of the two committed seeds, MHz:

| image | core | tx_a | tx_b | rx_a | rx_b | mem | eth_rx | eth_tx |
|---|---|---|---|---|---|---|---|---|
| inline, seed 1 | 81.8 | 140.8 | 154.4 | 154.1 | 158.6 | 136.9 | 171.6 | 160.8 |
| emulator, seed 2 | 83.9 | 136.6 | 166.3 | 154.5 | 150.8 | 138.4 | 171.7 | 130.6 |

Use from `make synth` at 683db01: inline 34,608 LUT4, 6,032 CCU2C, 3,301 PFUMX, 256
L6MUX21, 35,469 flip-flops and 130 DP16KD; emulator 37,345 LUT4, 6,534 CCU2C, 3,749 PFUMX,
351 L6MUX21, 38,061 flip-flops and 130 DP16KD. Nextpnr packed the inline image into 55,774
of 83,640 logic cells and the emulator into 60,119.

No ECO or metal change was used, so the release needs no patch scripts.

Placement pictures: `runs/pnr_inline_placement.png` (seed 1) and
`runs/pnr_emulator_placement.png` (seed 2).
