# Framer out-of-context timing

The receive and transmit framers and the CRC-32 step were synthesized and placed and routed
alone on the LFE5U-85F, speed 8, CABGA756, to check them against their clocks before the
full design exists: core 80 MHz, transmit 125 MHz, and 107 MHz for the CRC-32 step in a
register loop (`tests/unit/framer/crc32_loop.sv`, the feedback path of both framers).

Command, from the repository root, RTL at commit 81d2cb1:

```
SEED=1 tests/unit/framer/ooc.sh     # and SEED=2, SEED=3; results in build/framer/ooc/seed<n>/
```

which runs for each block

```
yosys -p "read_slang <files> --top <block>; synth_ecp5 -nowidelut -top <block> -json <block>.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed <n> \
  --json <block>.json --pre-pack clocks_<block>.py
```

with the clocks set in the pre-pack script (`ctx.addClock`).

## First run and fix

The first version met 80 MHz on the receive framer by 8 % and missed 125 MHz on the
transmit side (seed 1):

```
Info: Max frequency for clock 'core_clk': 86.18 MHz (PASS at 80.00 MHz)      framer_rx
ERROR: Max frequency for clock   'tx_clk': 81.36 MHz (FAIL at 125.00 MHz)    framer_tx
```

The transmit path ran from the interval counters through three adders and compares
(next unit's column count, time since the last COM, limit with the marker allowance) into
the take decision and the prefetch enables. The comparisons now settle in registers a
cycle ahead of each take, which is safe because takes are at least two cycles apart, and
the interval is counted down from the last COM so that the compare needs no adder. In the
receive framer, the event requests are registered before the event slots, and the lane
masks around the stop lane are prefix ORs in place of shift-and-subtract carry chains.

## Result

| block | clock | target | first version, seed 1 | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|
| crc32_loop | clk | 107 MHz | 195.3 | 195.3 | 197.9 | 195.9 |
| framer_rx | core_clk | 80 MHz | 86.2 | 93.6 | 101.6 | 102.2 |
| framer_tx | tx_clk | 125 MHz | 81.4 | 130.7 | 140.4 | 142.5 |
| framer_tx | core_clk | 80 MHz | 102.6 | 134.1 | 131.2 | 136.0 |

Figures are the post-route maximum frequencies in MHz. The CRC-32 critical path is five
LUT levels, 1.29 ns of logic and 3.81 ns of routing (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source start_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.99 Source crc_next_LUT4_Z_5.F
Info:      setup  0.00  5.11 Source crc_TRELLIS_FF_Q_20.DI
```

Use (seed 1): framer_rx 2,285 TRELLIS_COMB, 819 FF, 18 LUT-RAM write ports, no EBR;
framer_tx 1,764 TRELLIS_COMB, 677 FF, 2 DP16KD. Cross-clock delays in framer_tx are
reported but not failed by nextpnr (at most 1.43 ns tx to core, 1.33 ns core to tx).

## Transmit framer at 167 MHz

The figures above were taken against the clocks themselves. The transmit framer is now
timed against 167 MHz (125 MHz with a third to spare) with the shell script,
`tests/unit/shell/ooc.sh framer_tx SEED`, whose method and full table are in
`runs/ooc_shell.md`. After its take inputs were settled a cycle ahead (commit 68b7022), it
placed at 189.3 / 185.1 / 187.1 MHz on seeds 1 / 2 / 3 against 176.3 / 182.9 / 174.2 MHz on
4a014e3, with the same column stream cycle for cycle on every framer case. The receive
framer and the CRC-32 loop did not change and were not rerun, and
`tests/unit/framer/ooc.sh` still checks the clocks without the third.

## Event requests and prefetch enables

The release 1.1 images (`runs/pnr_release_1_1.md`, RTL of 037f0b3, which 187ba7e keeps)
had two framer paths at the limit. On inline seed 4 the worst core path, 12.39 ns with
8 LUT levels and 10.4 ns of routing, ran from the column register of framer_rx A through
the parse into the staged code request, and 47 of the 102 endpoints within 1.5 ns of the
period were the staged request fields and the deferred beat of that framer. On emulator
seed 3 tx_a_clk missed at 8.04 ns, from the FIFO's read clear through its valid and
`load_back` and 5.02 ns of routing into the enables of `prefetch_entry[0]`.

The parse now decides only the request bits and a source select (the kind of a code
error, the source of a framing error, whether an abort is a DLLP's), nine flip-flops in
all. The candidate fields load beside them in every cycle, and the sequence numbers and
info words are formed after the register, ahead of the event slots. The deferred beat
loads `new1` without the select on `deferred_valid`, because the parser is idle whenever a
beat waits, and `new0` and `new1` are then the same beat. A simulation assertion checks
that, and every event leaves in the same cycle as before.

A free prefetch entry of the transmit framer now loads whatever the FIFO shows, valid or
not, because the prefetch count alone says which entries hold beats. The entry enables
then come from the count and the pop only, and each of four groups of bits reads its own
kept copy of both, so the two 79-bit enable nets became eight nets of 16 to 20
flip-flops.

Both framers were compared output for output with 187ba7e on random stimulus, the
receive framer by the new `tests/unit/framer/rx_equiv.sh` (8 runs of 400,000 cycles, all
event kinds and framing reasons reached) and the transmit framer by
`tests/unit/framer/tx_equiv.sh` (8 runs). Both showed no difference. A fault planted in
the new code made each of them fail.

Out of context, with the `tests/unit/framer/ooc.sh` commands and `--detailed-timing-report`
added, at 187ba7e and d8ff0eb:

| block | clock | 187ba7e, seeds 1 / 2 / 3 | d8ff0eb, seeds 1 / 2 / 3 |
|---|---|---|---|
| framer_rx | core_clk | 132.0 / 121.9 / 123.4 | 134.4 / 143.5 / 136.0 |
| framer_tx | tx_clk | 170.3 / 166.3 / 168.1 | 173.7 / 172.6 / 166.7 |
| framer_tx | core_clk | 192.8 / 186.6 / 192.2 | 176.7 / 186.0 / 181.5 |

Before, the receive framer's worst path had 8 LUT levels on every seed and ended in
`staged_frame_info` (seeds 1 and 2) or `deferred_beat` (seed 3). After, it has 7 LUT levels
from `check_field` into the CRC slot's enables on seed 1, and it runs through the CRC into
`check_beat` on seeds 2 and 3, with 7 and 8 levels. In the synthesized block the staged
requests and `deferred_beat` went from 8 LUT levels to 7. The worst transmit path is the
FIFO's EBR output into its queue register (no LUT) before and after. The latest arrival at
an entry enable fell from 3.61 / 3.64 / 3.65 ns to 2.80 / 2.74 / 2.50 ns, through 1 LUT level
in place of 2. The core side of framer_tx did not change, and its figures moved with the
placement.

```
before  framer_rx s2  8.21 ns, 8 LUT levels, 6.37 ns routing, limit_at -> staged_frame_info.DI
after   framer_rx s1  7.44 ns, 7 LUT levels, 5.79 ns routing, check_field -> pending_seq[2].CE
```

With `tests/unit/shell/ooc.sh` (static placer, 107 and 167 MHz) the receive framer went from
126.5 / 123.8 / 128.8 to 144.2 / 139.2 / 138.0 MHz. On seeds 1 and 3, tx_clk of the transmit
framer fell from 187.3 and 183.2 to 181.8 and 179.2 MHz, with the take decision into the pop
copies (5.50 ns) and into `pkt_ready` (5.58 ns) worst, 6 LUT levels each. It met 167 MHz on
every seed.

| use | 187ba7e | d8ff0eb |
|---|---|---|
| framer_rx alone, LUT4 / FF | 2,109 / 950 | 2,037 / 940 |
| framer_tx alone, LUT4 / FF | 1,609 / 1,076 | 1,594 / 1,088 |
| inline image, LUT4 / FF | 34,397 / 35,187 | 34,249 / 35,191 |
| emulator image, LUT4 / FF | 37,151 / 37,779 | 36,938 / 37,783 |

The two release seeds were then placed and routed again at d8ff0eb with `make pnr` (one
seed each). Inline seed 4 reached core_clk 83.8 MHz (11.94 ns, in event capture B, against
80.7 MHz). The worst endpoint of framer_rx A is now 10.51 ns (`parse_beat`). Of the 46
endpoints within 1.5 ns of the period, 45 are in the central logic and 1 in a framer
(`parse_seq` of framer_rx B, 11.08 ns). Emulator seed 3 reached tx_a_clk 143.0 MHz
(6.99 ns, the FIFO's EBR output, against 124.4 MHz) with the latest entry enable at
4.33 ns, and core_clk 87.0 MHz. Both seeds met every clock, hold, crossing and reset use
check. `scripts/signoff.py` reported the images as not met only because no other seed was
routed. In the inline netlist the staged requests and the deferred beat still sit at
9 LUT levels, as before, because ABC relaxes every path to the depth of the slowest one.
What changed is that 28 staged request flip-flops of framer_rx A end a cone that deep,
against 112 before.

## Core-side ready as a flip-flop

In the inline release run at c4e91a4 the worst core path of seed 2 (13.03 ns) ran from
transmit framer A's FIFO write pointer through the full compare and `wr_ready` into
`tx_ready = wr_ready && fifo_room`, across the die into the enables of
`u_slice_tx_a.out_beat`, and on into rule engine B's output stage. Out of context the same
path shows as the worst core path, ending at the CRC register's enable:

```
core_clk 180.6 MHz against 107, met; 15 steps, 1.48 ns logic, 4.06 ns routing
  from u_fifo.wr_ptr_TRELLIS_FF_Q_2
  to   crc_state_TRELLIS_FF_Q_28.CE
```

At b0ab95f `tx_ready` is a flip-flop. It is loaded from the FIFO's `wr_open` (out of reset
and not held), the room count with four entries spare that `fifo_room` held before, and the
`SOFT_RESET` bit of the port's transmit domain, so the full compare is no longer on it.
`txq_level` still comes from the FIFO level through two adders, but its users
(`a_txq_level_c` in the top level and the shell registers) each end in a register and
drive no enable.

| seed | core_clk, 187ba7e | core_clk, b0ab95f | tx_clk, 187ba7e | tx_clk, b0ab95f |
|---|---|---|---|---|
| 1 | 180.6 | 187.8 | 187.3 | 188.8 |
| 2 | 180.8 | 198.9 | 184.3 | 184.5 |
| 3 | 172.2 | 197.2 | 183.2 | 188.6 |

Figures are MHz from `tests/unit/shell/ooc.sh framer_tx SEED` against 107 and 167 MHz. The
worst core path is now the CRC-32 loop into `crc_state` and `stage_beat`, and the worst
transmit path on every seed the FIFO's memory read into its queue, as before. Counted as
`tests/unit/shell/lut_depth.py` counts, the deepest register of each domain keeps six LUT
levels, and the FIFO's read valid is still one LUT of four flip-flops. ABC maps the
framer's take decision differently from one netlist to the next without any change to that
logic: `pop_pending` has 4 LUT levels at 187ba7e, 6 at b0ab95f and 4 to 6 in the
intermediate versions, and `column_kind` 6 and 5. LUT4 1,609 to 1,607 and flip-flops 1,076
to 1,083.

Not checked here: the full place and route, where the old path crossed the die, and the new
path from the `SOFT_RESET` register in the top-level registers to `tx_ready`, one LUT and a
wire across the die, which out of context starts at an input port.

## Not checked

Out of context the block ports have no I/O timing, so the path from the upstream register
into the transmit CRC and FIFO write data is not timed here, nor the placement next to the
port strips. The receive framer keeps 17 % margin alone on its worst seed, which the full
design will use up in part. Hold was not reviewed separately. For the event request and
prefetch change, seeds 1 to 3 of the inline image and seeds 1, 2 and 4 of the emulator image
were not routed again, and the equivalence runs use random stimulus only.
