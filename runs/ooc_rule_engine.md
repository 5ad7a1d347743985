# Rule engine out-of-context timing

One rule engine was synthesized and placed and routed alone on the LFE5U-85F, speed 8,
CABGA756, at 64 and at 70 rules. The target is 107 MHz, about a third above the 80 MHz core
clock, to leave room for the full device.

Command, from the repository root, RTL at commit c8622f4 (backlog measured in symbol times):

```
tests/unit/rules/ooc.sh 64 1      # and 70 1, 64 2, 70 2; results in build/rules/ooc_<rules>_s<seed>/
```

which runs

```
yosys -p "read_slang -G RULES=<n> --top rule_engine <files>; synth_ecp5 -nowidelut -top rule_engine -json rule_engine.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 \
  --seed <s> --json rule_engine.json
```

## Result

| RULES | seed | Fmax (MHz) | LUT4 before packing | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| 64 | 1 | 122.1 | 10,419 | 11,681 | 7,179 | 19 |
| 64 | 2 | 123.1 | 10,419 | 11,681 | 7,179 | 19 |
| 70 | 1 | 114.1 | 11,163 | 12,529 | 7,629 | 20 |
| 70 | 2 | 112.3 | 11,163 | 12,529 | 7,629 | 20 |

The LUT4 count before packing is the one to compare with the budget: at 70 rules it is 5,755
logic LUTs, 4,700 carry LUTs (2,350 CCU2C) and 708 LUTs of distributed RAM (118 DPR16X4).
TRELLIS_COMB is the nextpnr site count after packing. The 16 EBRs of the match tables serve up
to 72 rules, so the EBR count grows only by the rule-word RAM (one EBR at 64 rules, two at
70); two more hold the duplicate buffer.

The worst path at 70 rules, seed 1, is still the duplicate admission at the action stage,
from the stage-7 beat through the copy length and the headroom compare into the
long-duplicate bookkeeping (8.77 ns). At seed 2 it is the hold-queue release, which now also
waits while a duplicate is decided or an admission has not yet reached the headroom, into
the queue's write enable (8.91 ns, 2.10 ns of it logic):

```
Info:      logic  0.18  4.07 Source out_take_LUT4_C_Z_LUT4_Z.F
Info:      logic  0.18  5.40 Source admit_shadow_LUT4_D_Z_LUT4_C.F
Info:      logic  0.18  6.68 Source u_hold.push_stored_LUT4_Z.F
Info:      logic  0.18  7.68 Source u_hold.write_enable_LUT4_Z.F
Info:      setup  0.27  8.91 Source u_hold.memory.0.15$DPRAM_COMB3.WRE
```

The path at 2883299, seed 1, for comparison:

```
Info:   clk-to-q  0.40  0.40 Source valid7_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.58 Source start7_LUT4_Z.F
Info:      logic  0.18  2.60 Source u_dup.capture_length_LUT4_Z.F
Info:      logic  0.18  3.11 Source dup_symbols_LUT4_Z_6.F
Info:      logic  0.33  5.16 Source $nextpnr_CCU2C_549$CCU2_COMB0.F
Info:      logic  0.18  6.25 Source dup_admit_LUT4_Z.F
Info:      logic  0.18  7.14 Source dup_long_admit_LUT4_Z.F
Info:      setup  0.00  8.15 Source long_seq_TRELLIS_FF_Q_3.CE
```

## Attempts

The first version failed badly. Each later run fixed the path that the previous report
named; all runs are seed 1 unless marked.

| Run | Commit | Change | 64 rules | 70 rules |
|---|---|---|---|---|
| 0 | 0366f56 | first version | 59.4 MHz, 12,790 TRELLIS_COMB | 51.9 MHz, 13,745 TRELLIS_COMB |
| 1 | work tree | action word in LUT RAM, action decoded and release time added a stage early, hold-queue push registered, headroom precomputed, sequence number copied per group of eight rules | 92.6 | not run |
| 2 | work tree | table-write collision predicted a cycle early from the accepted input beat | 90.3 | not run |
| 3 | work tree | rule slot rebuilt: counters hold value minus one and fire on the sign bit, loaded through one staging register, range as start and span | 88.2, 11,362 TRELLIS_COMB | 92.0, 12,149 TRELLIS_COMB |
| 4 | work tree | event sources and counter steps registered, hold-queue merge on one compare, insertion bookkeeping a cycle late | 118.5 | 109.9 |
| 5 | 0138d7d | shared load bus registered | 126.6 (seed 2: 122.4) | 122.6 (seed 2: 119.6) |
| 6 | 0d30133 | ready and valid outputs held low during reset | 123.9 (seed 2: 116.8) | 120.4 (seed 2: 126.2) |
| 7 | 2883299 | register request taken once while reg_valid is held | 124.9 (seed 2: 120.5) | 122.7 (seed 2: 130.3) |
| final | c8622f4 | backlog in symbol times: END and SKP columns counted in the output and transmit FIFOs (128 x 2-bit mirror in LUT RAM), output register and input held in framer_rx added, sum in two register steps, admissions held off for four cycles after one | 122.1 (seed 2: 123.1), 11,681 TRELLIS_COMB | 114.1 (seed 2: 112.3), 12,529 TRELLIS_COMB |
| 8 | ace147b | none, measured again as the base of run 9 with the engine changes since c8622f4 (one-cycle-late sent count, limit 42, transmit mirror restart) | 114.9 (seed 2: 108.3), 11,713 TRELLIS_COMB; both seeds end in the duplicate admission, stage-7 beat through `dup_symbols` and the headroom compare into `long_seq` and `long_start` (8.70 and 9.23 ns) | 116.4, 12,534 TRELLIS_COMB, the same duplicate admission path (8.59 ns) |
| 9 | 105667d | hold-queue push staged a second time beside the queue, pop applied a cycle late, busy flag and head-ready registered, full test without the pop | 109.0; worst path the pop-late register through the count subtract and compare into the queue's write address (9.10 ns) | not run |
| 10 | f72dfbb | queue count decoded from the pop-late register without carry chains, previous write pointer kept | 112.5 (seed 2: 115.5); worst paths the stage-7 beat into the output FIFO's write data through the CRC change (8.89 ns) and the duplicate admission (8.66 ns) | not run |
| 11 | fb722d8 | each possible copy length compared with the headroom from registers, the stage-7 beat only selects | 121.3 (seed 2: 121.2), 11,778 TRELLIS_COMB, 7,272 TRELLIS_FF; worst paths the transmit-level mirror, `drain_count` into `txq_extra` (8.24 ns), and the released head's lateness into the event stage (8.25 ns) | not run |

Run 0 started at the action RAM, which Yosys had placed in an EBR without an output register
(4.26 ns clock to output), and ran through the action decode and the hold-queue release-time
adder and compare into the queue write:

```
Info:   clk-to-q  4.26  4.26 Source action_memory.0.0.DOB14
Info:      logic  0.18  5.57 Source action7_LUT4_Z_2.F
Info:      logic  0.18  8.10 Source u_hold.release_time_LUT4_Z_13_C_LUT4_Z_C_CCU2C_S1_S0_LUT4_Z.F
```

Run 1 ended at the table write enable, through the lookup address multiplexer and eight 9-bit
address compares (10.8 ns). Run 2 was limited by the old slot, where every rule compared the
shared counter load value with zero (11.1 ns, with 2.4 ns of routing to the far slots). Run 3
had two paths: at 64 rules the admission decision fed the event-loss counter enable, and at
70 rules the hold-queue tail compare fed the merge and the queue write. Run 4 at 70 rules
ended at the staging registers of all 70 slots, driven from the load adders (9.1 ns, 2.4 ns of
it the fanout net). The rule slot rebuild in run 3 also cut it from 145 to 89 LUT sites.

The symbol-time backlog costs 226 LUT4 at 64 rules and 283 at 70 (adders and the mirror
read), 84 flip-flops and 8 DPR16X4. It took 8 to 18 MHz off the 70-rule runs, which still
pass 107 MHz with 0.44 ns of slack at the worse seed.

## Hold queue in the full image

In the inline image at ace147b (the netlist of 8a0fcaa, whose four seeds reproduced
exactly), the worst core path of seed 3 ran inside rule engine B from the stage-7 beat to the
hold queue's tail registers, 23 tiles apart:

```
seed 3  14.67 ns (12.83 routing)  u_rules_b.stage_beat[7] (77, 65) -> u_rules_b.u_hold.tail_merges (63, 56)
14.67  u_rules_b.u_hold.write_enable_LUT4_Z -> u_rules_b.u_hold.tail_merges_TRELLIS_FF_Q_2.CE
13.78  u_rules_b.u_hold.write_enable_LUT4_Z -> u_rules_b.u_hold.memory.0.0$DPRAM_COMB3.WRE
```

The push was registered already, and nextpnr names only the ends of the path. In the RTL the
one route from the stage-7 beat to the tail registers is the release: the duplicate decision
on the stage-7 beat gates the release, the release pops the queue, and the pop took part in
the full test of a push in the same cycle, so it reached the write enable of the queue's LUT
RAM and of every tail register. At 105667d to cd94bea the queue takes the push through a
second register of its own and compares its release time with both tails it can meet a
stage early. It applies a pop a cycle late through a register, counting the popped head gone
until the pointers catch up, and reads the next head at once, so every head is judged due in
the same cycle as before. The busy flag and head-ready are registers. A push that meets 16
entries is now dropped even when the head leaves in that cycle. Queued ACKs and NAKs reach
the queue one cycle later, which the specification's hold queue section states.

The same runs and the near-critical lists from `scripts/path_list.py` led to more changes.
The duplicate admission compares each possible copy length with the headroom from registers
(fb722d8). The match-table rewrite registering its column bits with the read, and event
capture keeping its fill levels in registers, were tried after it and not kept
(`runs/pnr_inline_release.md`).

`make pnr VARIANT=INLINE` with the default floorplan, nextpnr-ecp5 0.11.1, two seeds at a
time beside other runs:

| clock | needed | ace147b (seeds 1 / 2 / 3 / 4) | fb722d8 (seeds 2 / 3) |
|---|---|---|---|
| core_clk | 80 | 62.0 / 78.9 / 68.2 / 76.0 | 77.4 / **83.1** |
| tx_a_clk | 125 | 131.4 / 126.7 / 124.3 / 131.5 | 139.8 / 147.2 |
| rx_a | 125 | 142.0 / 145.4 / 131.5 / 124.2 | 151.2 / 154.4 |

Seed 3 of fb722d8 meets every clock. Hold (97,332 endpoints) and the crossing check (1,182
paths in 42 groups) pass on both seeds. Its worst core path is in replay checker B
(`u_global.timestamp -> u_checker_b.u_window.ack_floor`, 12.03 ns), and its worst path in the
rule engines is rule engine A's insertion settle counter (11.90 ns). No hold-queue endpoint
of either seed arrives later than 8.5 ns. Seed 2 misses at 77.4 MHz inside replay checker A
(`u_sram_a.u_cmd_fifo.wr_ptr -> u_checker_a.u_shadow.cmd_first`, 12.92 ns), and every core
endpoint above the period lies in checker A.

Synthesis of fb722d8: 37,835 LUT4, 7,192 CCU2C, 850 DPR16X4, 37,028 flip-flops, 98 DP16KD
(8a0fcaa: 37,848, 7,140, 850, 36,862, 98). The inline image's final run carries the rule
engine of fb722d8 (`runs/pnr_inline_release.md`).
The queue alone was compared with the old one, its push delayed a cycle, in a bounded model
check of 12 cycles at four entries (sby with yices, every output equal outside the full
case above). An unbounded proof with abc pdr did not finish in 15 minutes, and that check is
not part of the repository.

## Not met or not checked

The LUT count is above the requirement's estimate of 8,000 per engine: 10,419 LUT4 before
packing at 64 rules and 11,163 at 70. Each rule costs about 108 (the slot's range compare 29,
its counters about 55, the table rewrite multiplexers 8, the match AND and enable about 5),
and the rest of the engine about 3,300. Writing single 9-bit lanes through the EBR byte
enables was tried in synthesis and saved nothing, because selecting the rule's lane costs as
much as the per-bit multiplexers it replaces. Narrowing the skip and limit fields from 12 to
8 bits would save about 15 per rule.

Runs 8 to 11 were made at 64 rules on two seeds, and at 70 rules only on seed 1 of run 8. The emulator image at 70 rules was not placed and routed with the hold-queue change. Hold time
is not reported by the out-of-context run.

## Range table and carry-chain qualifier

The emulator image did not close at 80 MHz at 720b0cb with 57,211 LUTs (81% of the logic
cells), and it has to lose about 5,000 of them. The largest part of both images was the
rule slot: two 12-bit wrapping compares for the sequence range (13 CCU2C) and two counters
whose load multiplexers took a LUT4 per bit ahead of their carry chains (14 CCU2C and about
30 LUT4). Alone, a slot synthesized to 35 LUT4, 27 CCU2C and 69 flip-flops.

The range now lives in a range table of 4,096 words with one bit per rule, in EBRs written
through a 16,384 x 1 port and read through a 4,096 x 4 port, so a load writes its rule's
column one number a cycle and never reads. Yosys infers the mixed-width DP16KD from the RTL,
and nextpnr places it. The project's DP16KD model now accepts mixed widths of 1, 2 and 4
bits, and a netlist of the table at 8 columns matched the RTL over every address and 20,000
random reads and writes in Verilator. Each counter is a CCU2C chain whose LUTs select the
load value (bit 0 makes the carry, the others pass it), so a slot is 14 CCU2C and 7 LUT4.
Simulation uses the plain adders, and the unit tests run the qualifier tests again on the
chains with Yosys's cell models.

Per-unit synthesis (`synth_ecp5 -nowidelut`) and out-of-context place and route at 107 MHz,
`tests/unit/rules/ooc.sh <rules> <seed>`, before at 6ec8554 and after at 2d754e0:

| RULES | RTL | LUT4 | CCU2C | LUTs (LUT4 + 2 CCU2C) | TRELLIS_FF | DP16KD | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|---|---|
| 64 | 6ec8554 | 5,430 | 2,208 | 9,846 | 7,272 | 19 | 11,778 | 121.3 / 121.2 |
| 64 | 2d754e0 | 3,680 | 1,402 | 6,484 | 5,687 | 35 | 7,920 | 123.2 / 115.3 |
| 70 | 6ec8554 | 5,768 | 2,376 | 10,520 | 7,722 | 20 | 12,610 | 121.2 / 123.1 |
| 70 | 2d754e0 | 3,815 | 1,491 | 6,797 | 5,987 | 38 | 8,343 | 109.8 / 115.9 |

One engine loses 3,362 LUTs at 64 rules and 3,723 at 70, so each image loses about 6,700 at
64 rules. It gains 16 EBRs at 64 rules and 18 at 70. Every run passes 107 MHz. The worst
paths now end at the nine-word AND of the match and range tables, from an EBR without its
output register (4.1 to 4.3 ns clock to output) across the die:

```
70 rules, seed 1:
Info:   clk-to-q  4.10  4.10 Source g_table[6].u_table.memory.0.1.DOA3
Info:    routing  2.13  6.23 Net table_data[109] (49,70) -> (41,47)
Info:    routing  1.77  8.81 Net u_seq.block_data_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z_58_D[3] (41,47) -> (70,47)
Info:      setup  0.00  9.11 Source g_rule[39].u_slot.table_hit_TRELLIS_FF_Q.DI
Info: 4.64 ns logic, 4.47 ns routing
64 rules, seed 1:
Info:   clk-to-q  4.26  4.26 Source u_seq.g_block[11].memory.0.0.DOB0
Info:    routing  2.13  6.39 Net seq_data[44] (44,46) -> (83,45)
Info:      setup  0.00  8.11 Source g_rule[44].u_slot.table_hit_TRELLIS_FF_Q.DI
```

At 70 rules, seed 2 ends in the output FIFO's write data from the stage-1 beat (8.63 ns,
6.79 ns of it routing). The EBR output registers would take the table reads off these paths
for one more pipeline stage, which was not tried.

`make synth` of the whole images at 6dfa5b6 against 720b0cb, whose synthesized netlist
6ec8554 keeps (`runs/pnr_emulator.md`, README), and `make pack` of the emulator:

| Image | RTL | LUT4 | CCU2C | LUTs | TRELLIS_FF | DP16KD | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|
| Inline, 64 rules | 720b0cb | 37,643 | 7,450 | 52,543 | not recorded | 98 | not recorded |
| Inline, 64 rules | 6dfa5b6 | 34,160 | 5,833 | 45,826 | 34,176 | 130 | not run |
| Emulator, 64 rules | 720b0cb | 40,633 | 8,289 | 57,211 | 40,754 | 98 | 67,665 (81%), placed |
| Emulator, 64 rules | 6dfa5b6 | 37,129 | 6,665 | 50,459 | 37,584 | 130 | 59,913 (72%), packed |
| Emulator, 70 rules | 6dfa5b6 | 37,542 | 6,855 | 51,252 | 38,184 | 136 | not run |

The emulator loses 6,752 LUTs and the inline image 6,717. At 50,459 the emulator is still
1,259 above the plan's 49,200, and the inline image is now below it.

`make pnr VARIANT=EMULATOR` (seeds 1, 3, 2 and 4 side by side, one thread each, the
floorplan that both images read) on that netlist, whose RTL is unchanged through 3b75517
but for one comment. Every seed routed, and hold (100,936 endpoints) and the crossing check
(1,180 paths in 42 groups) pass on every seed. Seed 1, the committed seed, meets every
clock:

| seed | core_clk (80) | rx_a (125) | tx_a_clk (125) | rx_b (125) | tx_b_clk (125) | mem_clk (100) | eth_rxc (125) | eth_tx_clk (125) |
|---|---|---|---|---|---|---|---|---|
| 1 | **82.99** | 132.66 | 127.10 | 151.88 | 153.87 | 135.74 | 159.29 | 144.11 |
| 2 | **85.85** | 123.03 | 125.49 | 148.54 | 142.71 | 134.95 | 153.96 | 128.57 |
| 3 | 76.51 | 133.24 | 145.60 | 168.72 | 144.43 | 139.16 | 155.01 | 135.06 |
| 4 | **82.31** | 114.04 | 131.87 | 134.32 | 144.22 | 118.84 | 152.63 | 152.77 |

At 720b0cb the same run gave core_clk 68.4 to 78.3 MHz and met on no seed
(`runs/pnr_emulator.md`). The worst core paths no longer touch the rule engines. They are
the register bus read-back into the shell registers across the die and the partner
engine's replay state:

```
seed 3  core_clk  13.07 ns (11.96 routing)  u_reg_shell.g_request[60].copy (44, 47) -> u_shell_regs.reg_rdata_TRELLIS_FF_Q_9 (97, 43)
seed 1  core_clk  12.05 ns (9.27 routing)   u_engine_a.last_ack -> u_engine_a.replay_active_q
seed 2  rx_a       8.13 ns (6.83 routing)   u_port_rx_a.g_lane[0].u_lane.com_hit (9, 12) -> cut_at (6, 18)
```

Seeds 2 and 4 miss only rx_a, in lane 0 of port A, and seed 3 misses core_clk, so the image
meets every clock on the committed seed and on none of the other three. The 70-rule
emulator and the inline image were not placed and routed.

A load now takes about 4,110 cycles instead of about 530. Eight quick scenarios failed at
their old times because the rule came in after the packets it was meant for, and they start
their traffic later from 5f92545.

Not run: the inline image and both images at 70 rules were not placed and routed with this
change, and the out-of-context runs do not report hold. `make smoke` (the netlist smoke
test) and `make fourstate` were not run.

## Load gap

A rule load now holds the engine's input ready low for two cycles at a unit boundary when a
column has gone 64 cycles without a write, so that a match word read by every ACK of a
line-rate run can still be rewritten. The gap needs two 7-bit wait counters, the two-cycle
hold and the input's unit-boundary flag, and it joins the admission hold-off and the
insertion bookkeeping. The new input term is one more AND on `in_ready`, behind registers.

`tests/unit/rules/ooc.sh 64 <seed>` on seeds 1 and 2, nextpnr-ecp5 run alone for each
seed, before at 35ab309 and after at c6c46b0:

| RTL | LUT4 | CCU2C | TRELLIS_FF | DP16KD | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| 35ab309 | 3,680 | 1,402 | 5,687 | 35 | 7,920 | 123.23 / 115.25 |
| c6c46b0 | 3,690 | 1,409 | 5,705 | 35 | 7,952 | 112.89 / 118.33 |

Both seeds pass 107 MHz. The gap costs 10 LUT4, 7 CCU2C and 18 flip-flops. The worst path
of both seeds is still the nine-word AND from a match-table EBR without its output register
into a slot's `table_hit`, so the 10 MHz lost on seed 1 is placement, not the new logic:

```
seed 1:
Info:   clk-to-q  4.26  4.26 Source g_table[6].u_table.memory.0.1.DOB2
Info:    routing  2.78  7.04 Net table_data[120] (26,46) -> (65,47)
Info:      setup  0.00  8.86 Source g_rule[56].u_slot.table_hit_TRELLIS_FF_Q.DI
Info: 4.80 ns logic, 4.05 ns routing
seed 2:
Info:   clk-to-q  4.10  4.10 Source g_table[5].u_table.memory.0.1.DOA12
Info:      setup  0.00  8.45 Source g_rule[48].u_slot.table_hit_TRELLIS_FF_Q.DI
Info: 4.64 ns logic, 3.81 ns routing
```

At 70 rules, seed 1 only, c6c46b0 gives 3,821 LUT4, 1,500 CCU2C, 6,005 TRELLIS_FF, 38 DP16KD
and 8,375 TRELLIS_COMB at 114.09 MHz, against 109.8 MHz at 2d754e0 above, with the same
table AND as its worst path (8.77 ns). Seed 2 was not run at 70 rules, and neither image
was placed and routed with the gap.

## Table writes, output stage and register read

In the inline image at 14969cb the seeds that missed ended in the rule engines: the column
writer of engine B (`walk_write_address` at (80, 69) into match table 0's write port at
(17, 69), 13.90 ns, seed 1), its output stage (12.56 ns, seed 2), and on the committed seed
`out_full` into `out_beat` (11.66 ns, 87 % wire). The emulator's committed seed ended in the
register read, `request_address` into `reg_rdata` (11.02 ns). With 130 EBRs in use the
tables sit at the far ends of the EBR rows, so any one-cycle path between them and the
engine's logic crosses the die.

The changes, each equal at the ports except the read answer time:

- Every match table registers its own write enable, address and the rule's column mask
  (kept copies, which synthesis would otherwise merge) and its column bit, loaded with the
  walk's read of the word. It replaces the column in the word on its own read output on
  the way into its write port. Every range block registers its own enable, number and bit.
  The walk keeps each count and the count plus one, so what it hands over is a select.
- The lookup flag of stage 0 is registered from the accepted input beat.
- The output beat is picked without `out_take`, which only enables the beat register, and
  each of its nine byte groups has its own copy of `out_full`. The release fit, the
  admission hold-off and the stage-7 duplicate and ACK/NAK flags are registers.
- The long-duplicate bookkeeping is set a cycle after `dup_long_admit`.
- A register read is answered from a registered first stage (status, counters, rule word),
  a cycle later than before.

A column write one cycle later than now, from a register holding the merged word, was tried
first and dropped. It passed the unit suite, but a run of `load_bound` with ACKs at core
rate instead of line rate showed that the two-cycle load gap no longer lets a match write
through, because the read and the write then need lookup-free cycles two apart:

```
one cycle later:  longest wait for a write: match column 4836 cycles, range column 1, 1083 gaps forced
5fd8b78:          longest wait for a write: match column 67 cycles, range column 1, 173 gaps forced
```

The kept design writes in the same cycles as before. Port traces (ready, output beats,
events, register answers) of all 23 unit tests at 64 rules and 21 at 70 rules are equal
cycle for cycle to 5fd8b78 up to c8e8f85, and the load still takes 4,116 cycles in the
`rewrite` test, so the 4,110-cycle load time stands. Simulation checks flag a lookup or
column read of a word in the cycle it is written and a long duplicate booked where another
could start or end. Two planted faults, match writes ignoring lookups and an admission that
does not start the settle count, are caught by them.

`tests/unit/rules/ooc.sh 64 <seed>`, two seeds side by side, before at 5fd8b78 and after
each step:

| RTL | change | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_COMB | Fmax seed 1 / 2 (MHz) |
|---|---|---|---|---|---|---|
| 5fd8b78 | none | 3,690 | 1,409 | 5,705 | 7,952 | 112.89 / 118.33 |
| 53f3f6d | staged table writes | 3,702 | 1,409 | 6,562 | 7,964 | 116.82 / 119.55 |
| ca668e3 | range walk from its register, lookup flag registered | 3,749 | 1,409 | 6,587 | 8,027 | 114.84 / 118.47 |
| c8e8f85 | output stage, long duplicates | 3,792 | 1,409 | 6,647 | 8,070 | 114.52 / 116.33 |
| ee5ca5b | register read | 3,772 | 1,415 | 6,743 | 8,050 | 115.83 / 116.35 |

At 53f3f6d the range walk advanced on the combinational decision. On seed 1 of a trial
with the output stage added that gave 106.83 MHz, from the input ready chain into the CE of
the walk's pointer, which ca668e3 removed.

Latest arrival in ns at the endpoints of the paths above, from the detailed timing report,
seed 1 / 2:

| endpoints | 5fd8b78 | ee5ca5b |
|---|---|---|
| match-table write ports | 7.01 / 7.34 | 6.86 / 6.85 |
| match-table staging registers | - | 7.39 / 6.52 |
| range staging registers | - | 7.10 / 6.72 |
| `out_beat` | 8.23 / 7.70 | 7.22 / 7.86 |
| `long_seq`, `long_rule`, `long_start`, `long_active` | 7.98 / 7.64 | 5.05 / 5.12 |
| `reg_rdata` | 7.26 / 7.35 | 3.57 / 3.69 |
| first read stage | - | 6.95 / 6.72 |
| `table_hit` (nine-word AND) | 8.86 / 8.45 | 8.63 / 8.48 |

The worst path of seed 1 is still the nine-word AND from the range table's EBR without its
output register, and on seed 2 it is the duplicate buffer's free slot through the
duplicate decision and the release pick into the copies of `out_full`:

```
seed 1:
Info:      setup  0.00  8.63 Source g_rule[29].u_slot.table_hit_TRELLIS_FF_Q.DI
seed 2:
Info:   clk-to-q  0.40  0.40 Source u_dup.tail_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.59 Source unit_capture_LUT4_C_Z_LUT4_Z_1.F
Info:      logic  0.18  5.39 Source release_fits_LUT4_B_Z_LUT4_D.F
Info:      logic  0.18  7.10 Source out_full_next_LUT4_Z.F
Info:      setup  0.00  8.60 Source u_beat_full.g_bit[0].copy.M
Info: 1.65 ns logic, 6.94 ns routing
```

The tables' read side was left as it is. The AND still starts at the EBRs' outputs (4.1 to
4.3 ns clock to output), and their output registers would add a cycle to the lookup unless
the read address were taken from the input beat a cycle earlier, which puts the input beat
onto every table's address across the die instead. The changes above were enough for the
out-of-context target, so that was not tried.

At ee5ca5b the rules unit suite gives 75 passed, 0 failed, `scripts/run_units.sh` 384
passed, 0 failed, and `python3 tb/run_tests.py --quick --known tests/known_misses.txt
--jobs 4` 85 passed, 0 failed. The latency runs were not repeated, because the lookup
pipeline and the output's timing are unchanged.

Not run: the full images were not placed and routed with these changes, so whether they
close on more seeds is not known. The out-of-context runs were made at 64 rules only, and
`make units` and the specification's per-unit use were not brought up to date (one engine
has 1,038 more flip-flops, half of them the copies of the column mask at every match table).
The staging registers of the match tables still take the write enable through the input
beat's compare with the walk's address in the cycle before the write, because the lookup
that a write must avoid is known only then.
