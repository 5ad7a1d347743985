# Out-of-context timing of the replay checker and the SRAM controller

Both units were synthesized and placed alone, with the core part at 107 MHz (the 80 MHz core
clock with a third of headroom for the full design) and the mem part at 133 MHz. Out of
context the SRAM pins have no I/O cells, so the script drops the I/O flip-flops' placement
attribute and the clock-forwarding ODDRX1F before place and route.

```
tests/unit/checker/ooc.sh replay_checker 107 [seed]
tests/unit/checker/ooc.sh sram_ctrl 133 [seed]
# which runs
yosys: read_verilog -lib +/ecp5/cells_sim.v; read_slang -DSYNTHESIS ... --top TOP;
       synth_ecp5 -nowidelut -top TOP; setattr -unset syn_useioff; delete t:ODDRX1F; write_json
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json TOP.json --out-of-context
             --placer static --freq FREQ --seed SEED
```

## Results

Checker RTL at 8a1c458, SRAM controller at cc5f6a7 with the FIFOs of the tree at 08d6074.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Target | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| replay_checker | 3,719 | 629 | 168 | 2,734 | 6 | 107 MHz | 108.2 / 107.6 / 108.4 MHz |
| sram_ctrl, mem | 263 | 33 | 41 | 969 | 0 | 133 MHz | 168.0 MHz |
| sram_ctrl, core | | | | | | 133 MHz | 244.3 MHz |

Both meet their targets on three seeds, with little margin for the checker. Its worst path
at seed 1 runs from the descriptor flags through the issue decision into the command queue:

```
Info:   clk-to-q  0.40  0.40 Source u_shadow.d_closed.0.0_DO_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI_1.Q
Info:    routing  0.93  1.32 Net u_shadow.d_clear_sent[7]_LUT4_D_Z[0] (52,51) -> (53,49)
Info:                          Sink u_shadow.d_dropped.0.0$DPRAM_COMB2.B
...
Info:      setup  0.00  9.24 Source u_shadow.skid[0]_TRELLIS_FF_Q_175.CE
```

## Cause and fixes

The first checker placed at 65 MHz. The paths were long combinational chains through work
that needed no single cycle, and each fix below removed one and exposed the next.

| Step | Worst path before | Fix | Fmax after (seed 1) |
|---|---|---|---|
| 1 | EBR clock-to-out (4.1 ns) of the beat FIFO, then the 82-bit check-byte CRC in 13 LUT levels, into the command register | check byte made at the FIFO input; FIFO output copied to a fabric register | 74.9 MHz |
| 2 | slot-table EBR output, tag compare, commit decision, lost-write arbitration, event queue | slot read output registered once more, with forwarding of a same-edge write; commit's slot write one cycle after the last beat | 72.5 MHz |
| 3 | DLLP judge, restart of the 24-bit timer (enable fan-out) | timer restart applied one cycle later; DLLP judged against the registered next-new number | 80.4 MHz |
| 4 | descriptor reads, cmd_ready, issue, FIFO pop; +1 adder behind the restart mux | issue done compared ahead of the pop; restart value added before the mux; two-entry command queue so issue no longer waits on cmd_ready | 83.9 MHz |
| 5 | check-byte CRC written as a bit-serial loop (11 levels) | parity of a fixed mask per check bit, built as flat XOR trees | 90.0 MHz |
| 6 | one-cycle classification: floor, span, compares, class, pending registers | classification in two stages; a two-beat packet commits straight from the second | 91.6 MHz |
| 7 | issue pop into the EBR read enable; pushed and popped counts per descriptor | two-entry fabric queue behind the EBR, fetched on registered counts; each FIFO beat carries its descriptor number | 86.8 MHz (placement) |
| 8 | commit to counters, FIFO room to the overrun event, retire to events, DLLP to timer events and to the grace FIFO write | counters, FIFO room, descriptor room, overrun and compare reports, window events and the grace FIFO write registered; queue made a ring | 96.8 MHz (97.1 to 100.6 in between) |
| 9 | second classification stage into the window registers; event lane choice into the lane RAM reads; DLLP judge into the 24-bit restart value | all compares moved into the first stage, so the second is boolean logic; each event lane's oldest entry held in a register; restart value chosen where it is applied | 108.2 MHz |

The SRAM controller first placed at 126.6 MHz (mem) and 123.2 MHz (core): the read credit and
the lost-write bound were taken combinationally from the async FIFO levels, whose Gray decode
and subtraction then ran into the issue decision. Registering both gave 144 MHz, and the
present tree gives 168 MHz.

## Not checked

The margin is about 1 MHz, so the checker may need its place in the floorplan to hold timing
in the full design; the remaining paths run from the descriptor flags through the issue
decision. Hold timing and the full design were not run here.

## Link-loss rule and registered issue descriptor

The link-loss rule (f03215c) added the kept floor, its wait and the hold timer to the
window, about 75 LUT4 and 70 flip-flops. Out of context the checker then placed at 93.5 to
101.8 MHz, and on every seed the worst path ran from the descriptor table through the issue
decision into a descriptor write, the same path as in the full design at 08d6074
(``d_closed`` to ``d_length_bad``, 15.0 ns). Seed 3 at f03215c:

```
Info:   clk-to-q  0.40  0.40 Source u_shadow.d_closed.0.0_DO_LUT4_A_Z_LUT4_D_Z_TRELLIS_FF_DI_1.Q
...
Info:      setup  0.00  9.82 Source u_shadow.d_length_bad[1]_TRELLIS_FF_Q.CE
Info: 2.19 ns logic, 7.63 ns routing
```

The issue stage now reads its descriptor from registers. They take every descriptor write
in the same cycle as the table, and on an advance they load the next descriptor together
with the writes it gets in that cycle, which is the bypass for back-to-back packets. Both
candidates are formed before the advance chooses between them. The first version chose the
index first and compared the writes against it, and its worst path ran from the FIFO
pointers through the advance into those compares (88.6 and 95.4 MHz on seeds 1 and 2). The
stage's own results (reads, incomplete, wrong length) are kept in the registers and reach
the table one cycle later, before the packet can retire. The beat FIFO's occupancy became a
registered flag, the commit reads its packet's write flag at the last beat, the DLLP judge
compares k with out + 1 and saves a subtraction, and the hold timer takes its advance one
cycle late.

Behaviour is kept. The unit testbench checks in every cycle that the registers equal the
table entry and that the stage's results reach it. Fifteen unit runs (the suite's random
and link-loss cases and two more with 3% receive errors, one with a mem reset) print the
same log at f03215c and at e6fbfb3, every event at the same cycle. The back-to-back case
(packets of two to four beats at one beat per cycle with random gaps) makes 262 advances
into a descriptor in the cycle of its first beat and 279 in the cycle of its commit. The
checks were seen to fail on planted faults: without the first-beat bypass on an advance the
register check fires from cycle 2166 and the run draws false mismatches, without the commit
bypass it fires from cycle 2089, and a pointer difference compared at 32 bits in the
occupancy flag was caught by its own check at cycle 57777.

```
tests/unit/checker/ooc.sh replay_checker 107 SEED    # seeds 1 to 3, two at a time
```

The script now writes to `build/checker/ooc_replay_checker_sSEED`, so seeds can run side by
side.

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| Before the link-loss rule | 4a014e3 | 3,819 | 639 | 168 | 2,744 | 6 | 109.9 / 104.6 / 104.8 MHz |
| Link-loss rule | f03215c | 3,893 | 672 | 168 | 2,812 | 6 | 93.5 / 98.6 / 101.8 MHz |
| Registered issue descriptor | e6fbfb3 | 3,795 | 678 | 168 | 2,816 | 6 | 97.4 / 102.7 / 104.4 MHz |

The descriptor table is on no worst path of seeds 1 to 3 at e6fbfb3. Their worst paths lie
in the window, from the DLLP judge into the NAK credit and the grace FIFO's read pointer
(seeds 1 and 3) and from the grace FIFO's age compare into the ack floor (seed 2), each
about three quarters wire:

```
Info:   clk-to-q  0.40  0.40 Source u_window.last_ack_TRELLIS_FF_Q_1.Q
...
Info:      setup  0.00  10.27 Source u_window.grace_rd_TRELLIS_FF_Q_1.DI
Info: 2.62 ns logic, 7.65 ns routing
```

The 107 MHz target is met on none of the three seeds. At 4a014e3 it was met on seed 1 only.
Its seeds 2 and 3, not run before, fail on the DLLP judge into the timer checks and on the
retire stage's descriptor reads into the compare report. The
figures move by up to 10 MHz between seeds and between versions that differ by a few
registers, so one seed decides nothing. A fourth seed of e6fbfb3 gave 101.4 MHz with its worst
path in the retire stage's descriptor reads. Hold timing and the full design were not run.

## Window compares on one carry chain

At e6fbfb3 the worst paths of seeds 1 and 3 ran from `last_ack` through two carry chains in
series, the subtraction k = n - LA and the compare k < NN - LA, then through the DLLP
judge's flags into the NAK credit and the grace FIFO's read pointer. Seed 2 ran from the
grace read pointer through the LUT RAM read, the 32-bit age subtraction and its compare
with G into the ack floor. Each test waited for a subtraction before it could compare.

Every such test now takes one carry chain. The judge tests n inside [LA, NN) on the circle
from the compares n >= LA, n < NN and LA <= NN, made side by side. The behind test of the
first DLLP, (NN - n - 1) mod 4,096 <= W, and the forward jump, 1 <= (p - LA) mod 4,096 <= W,
are each read from the sign and bit 12 of one 14-bit sum of three terms, formed with a
carry-save stage ahead of the chain. The grace FIFO keeps 25-bit times, and age - G and
age - T come from one 25-bit sum each, which is exact because the head's age stays below
2^16 (it is popped at most 16 cycles after it is G old, and G is at most 20,400 cycles).
NAKs are counted one cycle late, off the judge, ahead of a credit used in the same cycle,
and the classification adds a NAK of the previous cycle back, so it sees the same count.

With these (f2cf1ca) seeds 1 and 2 ended at 106.8 MHz. Seed 1 ran from the slot-read
forward flag through the lookup, the commit's write decision and the lost-slot
arbitration into the address compare of the next forward, eleven LUT levels. Seed 2 ran
from the packet number through the old jump subtraction and compare. The forward compare
is now made for each writer (commit, lost slot, sweep) ahead of the choice, so the
commit's decision only selects the result, and the jump uses the sum above (4208808).

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| Registered issue descriptor | e6fbfb3 | 3,795 | 678 | 168 | 2,816 | 6 | 97.4 / 102.7 / 104.4 MHz |
| Judge, grace FIFO, NAK credit | f2cf1ca | 3,864 | 642 | 167 | 2,810 | 6 | 106.9 / 106.8 / 109.8 MHz |
| Forward compare, forward jump | 4208808 | 3,961 | 643 | 167 | 2,810 | 6 | 118.9 / 125.0 / 124.7 MHz |

```
tests/unit/checker/ooc.sh replay_checker 107 SEED    # seeds 1 to 3 side by side
```

The 107 MHz target is met on all three seeds at 4208808. The worst paths have left the
window and lie in the shadow: the retire stage's descriptor reads into the compare report
(seed 1, 8.41 ns), a read result into `d_differ` (seed 2, 8.00 ns) and the command queue
into the skid register (seed 3, 8.02 ns), each about 70 % wire.

```
Info:   clk-to-q  0.40  0.40 Source u_shadow.d_length_bad[13]_LUT4_C_Z_TRELLIS_FF_Q.Q
...
Info:      setup  0.29  8.41 Source u_shadow.report_code_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 6.29 ns routing
```

Behaviour is kept, so the order within a cycle in the specification is unchanged. The
checker's unit testbench can now write every event with its cycle and information
(`+event_log=FILE`). Twenty-three runs (the suite's fifteen scenario runs and five model
cases, two runs with 3 % receive errors, one of them with a mem reset, and two with short
timers and many withheld ACKs) gave the same event file, byte for byte, at 5f90a52 (the RTL
of e6fbfb3), f2cf1ca and 4208808. The runs with the mem reset and with a 3 µs timer report
SRAM faults and early or missing replays, because they expect no SRAM fault and their G
does not cover the testbench's round trip; they are used only for the comparison. The
testbench also checks in every cycle that each rewritten test equals the arithmetic it
replaces, that the grace head is younger than 2^16 cycles, and that the credit count plus
a late NAK equals a count kept by the old rule. The rewritten identities were also checked
exhaustively at 7-bit numbers in Python.

Each per-cycle check was seen to fail on a planted fault, on a 300-packet run unless noted:
the judge's wrap select inverted (cycle 11), the carry-in of the 25-bit sum dropped
(cycle 3114, at age 2), NAKs never counted late (cycle 6135), the behind test's sign
inverted (cycle 2101), and the jump's wrapped case without bit 12 (the skip case, cycle
2159). The forward compare without its commit branch passed the 300-packet run, because no
first beat there read the slot being committed. A script of a packet and its immediate
replay at one beat per cycle (`+beats_per_8=8`) caught it at cycle 2081, the cycle of the
forward, and the unplanted RTL passes that check on the same script.

The checker unit suite (`tests/unit/checker/run.sh`, 25 passed) and the top-level quick set
(`python3 tb/run_tests.py --quick --known tests/known_misses.txt --jobs 2`, 52 passed) were
run at 4208808.

None of the suite's own runs makes a commit write the slot that a first beat reads in the
same cycle, so the forward is checked only by the script above. The shortcuts were not
checked for a saturated NAK credit (15 NAKs without a replay start),
which no run reaches. Hold timing and the full design were not run.

## Retire flag, tap stage and the paths across the die

In the four-seed place and route of the inline image at 8a0fcaa (`runs/pnr_inline_floorplan.md`)
the core clock missed on every seed, and on seeds 1, 2 and 4 the worst core path lay inside
checker A. Its cells were spread from the packet tap beside framer A to the SRAM band, and
each path was almost all wire. Seed 1 ran from `retire_ptr` through the descriptor muxes at
`ret_id` and the count compare into the retire:

```
Info:   clk-to-q  0.40  0.40 Source u_checker_a.u_shadow.d_incomplete[12]_LUT4_D_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q   (38, 6)
Info:    routing  6.20  6.60 ... -> u_checker_a.u_shadow.d_good[0]_LUT4_A_Z_..._LUT4_Z_1.D (114, 3)
Info:    routing  2.84 12.35 ... -> u_checker_a.u_shadow.retire_LUT4_Z.C                     (43, 3)
Info:      setup  0.00 16.12 ... d_incomplete[12]_LUT4_D_Z_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.DI    (66, 2)
```

The cell names are those Yosys gives after merging. The source selects the descriptor read
for the report, so it is a `retire_ptr` bit.
The endpoints of `report.json` above 11 ns in either checker fell into seven groups: the
retire and its report, the descriptor writes at a first beat, the command queue enabled by
`cmd_ready`, the write log behind `cmd_ready`, the sweep and the lost-write walk behind the
slot lookup, the compare queue's write enables behind the issue decision, and the window's
grace FIFO. All but the write log and the grace FIFO were cut so that the distance has a
register stage or only selects between registered results, as the table gives.

| Commit | Change |
|---|---|
| a19adee | Retire on a flag per descriptor (`d_done`, answered equal to reads, registered) behind a copy of the issue pointer one cycle old, and form the report a cycle later from the retired descriptor |
| f848bfc | One more register on every tap input, and the shadow's own copy of the beat stage (the window's copy is decoded into first and last, the shadow's data loads only with a beat, so Yosys cannot merge them) |
| 68f9b27 | Command queue as a two-slot ring, so `cmd_ready` moves only the read slot |
| 721a807 | Lost-slot writes and the sweep give way to `commit_due` instead of the late `commit_slot`; compare queue entry written a cycle after its read |
| 9a00596 | Each descriptor increments its own answer and difference counts |

The retire can only use the flag safely if a descriptor's counts are final when it retires.
A packet leaves the issue stage at its advance in cycle t. Its last read count is written
to the table in cycle t and is visible from t + 1. The copy of the issue pointer counts the
packet from t + 2, and the flag used at t + 2 was formed from the counts of t + 1. The read
count cannot change after t + 1, because only the issue stage writes it and the entry is
reused only after the packet retires. The answer count only rises towards the read count,
or is set equal to it by a mem reset that also drops every read in flight, so a flag that
shows them equal stays true. The report reads the entry one cycle after the retire, and the
entry is reused two cycles after the retire at the earliest, because new entries are judged
on the previous cycle's pointers with one entry spare. The testbench checks in every cycle
that a retiring descriptor has as many answers as reads (1,471 retires in
`checker_correct_1`). A copy that set the flag at the first beat and updated it only with
answers retired at cycle 4615 with none of 6 reads answered and the check failed 13 times.
A copy that took the undelayed issue pointer passed, because an answer takes many cycles
longer than the one-cycle lag of the read count, so the pointer copy is margin in practice.

Behaviour is kept apart from the intended delays. Seventeen unit runs (the suite's
fourteen scenario runs, two more at 3 % receive errors, one of them with a mem reset, and
one more back-to-back case) were compared event by event with the testbench's event file,
which now takes its cycle from the simulation time because the cycle counter races with
the event block. Against ace147b every event comes exactly one cycle later (the tap stage),
the compare reports three cycles later (the tap stage, the registered retire and the
report stage), and the lost-slot reports of a mem reset move by at most one cycle. The
per-cycle grace checks of the testbench now also compare the selected floor with the FIFO
head, and a copy that never selects the stored entry failed them at cycle 3115.

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| Before (main) | ace147b | 3,961 | 643 | 167 | 2,810 | 6 | 118.9 / 125.0 MHz |
| Retire flag and tap stage | f848bfc | 3,984 | 643 | 167 | 2,960 | 6 | 118.0 / 117.7 MHz |
| Command ring | 68f9b27 | 3,869 | 643 | 193 | 2,779 | 6 | 123.2 / 122.5 MHz |
| Sweep, walk, compare queue | 721a807 | 3,852 | 643 | 193 | 2,866 | 6 | 114.7 / 119.8 MHz |
| Own counts per descriptor | 9a00596 | 3,756 | 761 | 193 | 2,866 | 6 | 121.6 / 125.6 MHz |

### In the full design

Both images were synthesized with `make synth VARIANT=INLINE` and placed with `make pnr
VARIANT=INLINE SEEDS="2 4"` (`flow/pnr.sh`, static placer, `constraints/floorplan.py`),
first at f848bfc with the retire flag and the tap stage only. Against main, whose fresh run
repeated the figures of 8a0fcaa exactly, the core clock went from 78.9 to 77.3 MHz on seed 2
and from 76.0 to 80.5 MHz on seed 4. Seed 4 met every clock, and the project's hold check
(97,658 endpoints) and crossing check (1,182 paths in 42 groups) passed. No retire, report or
descriptor-write path of either checker stayed above 11 ns. The worst core path of seed 2
ran from the SRAM controller's command FIFO pointer through its `cmd_ready` into the write
log (12.93 ns, 11.10 ns routing), and seed 4 from the grace FIFO's read pointer into
`ack_floor` (12.42 ns, 10.03 ns routing). Every core endpoint of seed 2 above 11.8 ns was in
a checker.

In the full netlist the tap stage and the window's beat register are merged with the
first three beat stages of the rule engine of the same direction (`u_rules_a.stage_beat`),
which registers the same framer output without an enable. The shadow's copy, which loads
only with a beat, is its own register, and so are the retire flags and the compare queue
entry.

Three later changes (the write acceptance registered ahead of the write log, the grace FIFO
head judged a cycle ahead, and a copy of the window size beside the DLLP judge) met 107 MHz
out of context and were placed with the rest of the closure work, but that run met every
clock on fewer seeds, so they were not kept (`runs/pnr_inline_release.md`). The inline
image's final run carries the checker of 9a00596.

The checker unit suite (`tests/unit/checker/run.sh`, 25 passed) was run at a19adee,
f848bfc and 721a807, and the top-level quick set of both images (`python3 tb/run_tests.py
--quick`, 78 passed) at f848bfc. The whole suite runs in CI at every later commit.

### Not checked

The copy with the undelayed issue pointer passed its three runs, so the two-cycle rule is
shown only by the argument above. No unit run has a mem reset of a single core cycle, the
case for which the answer count now takes the issue stage's read count as it stands. The
events did not change when the lost-slot writes and the sweep began to wait on `commit_due`,
so no run had a commit that did not write while a walk or the sweep was due. The slot writes
in those cycles are covered only by the per-cycle forward check. The full design was placed
on seeds 2 and 4 only in these runs.

## Issue stage without a cycle between packets

The issue stage used to spend one cycle without a command each time it moved to the next
packet, 3 cycles for a two-beat packet. After the card stalls the receive framer, 12-byte
packets reach the tap at one beat per core cycle, one packet every 2 cycles, and the
16-descriptor queue filled. The unit run `checker_full_rate_stall` (every timer replay held
178 cycles at the tap, then let out at one beat per cycle) gave on the RTL of 6ec8554:

```
  11 stalls, tap backlog 111 beats at most, shadow queues at most 15 descriptors, 10 compares, 24 beats
  ERROR at cycle 21849: 878 of 1246 replays compared
  ERROR at cycle 21849: 431 overruns and 0 partial compares
```

The stage now moves on in the cycle in which it takes a packet's last beat. The packet's
final read count reaches the table from a register one cycle later, the retire waits for it
through a second copy of the issue pointer, and the answer counts settle once more in the
cycle after a mem reset. The first version wrote the issue stage's count into the table in
every cycle as before and added a second write port for the packet just left. It grew by 320
LUT4 and its worst path ran from the compare queue's pointers through the room check and
the issue decision into the new advance (`cq_wr` to `iss_seq` enables). The room check is
now a registered flag from a count of reads in use, and the table takes the count only when
the packet leaves. With that the same run gives:

```
  11 stalls, tap backlog 111 beats at most, shadow queues at most 12 descriptors, 14 compares, 1 beats
  checker: 4000 packets written to the shadow, 1246 replays compared
```

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| Before (main) | 6ec8554 | 3,756 | 761 | 193 | 2,866 | 6 | 121.6 / 125.6 MHz |
| Advance with the last beat, two table write ports | not kept | 4,076 | 761 | 193 | 2,881 | 6 | 113.1 / 119.2 MHz |
| Registered compare room, left term in the reset counts | not kept | 3,891 | 758 | 193 | 2,888 | 6 | 122.8 / 120.5 MHz |
| Counts settled in the cycle after a mem reset | c94ac3e | 3,754 | 760 | 193 | 2,889 | 6 | 117.7 / 118.8 MHz |
| Stage's own count kept in the table until it leaves | 75960ae | 3,846 | 758 | 193 | 2,889 | 6 | 123.8 / 117.2 MHz |

The figures come from `tests/unit/checker/ooc.sh replay_checker 107 1` and `2`, each seed on
its own copy of the tree. At c94ac3e the worst path of seed 1 runs from the beat queue's
read slot through the head's beat number compare and the issue decision into the
descriptor registers' enables (8.50 ns, 5.76 ns routing). Seed 2 has the grace FIFO's read
pointer into the window compares (8.42 ns), as at 6ec8554, where the worst paths were in
the window on both seeds (8.22 and 7.96 ns). Commit 5a2a8dd only sizes the beat FIFO entry
from `DESC_LOG2`, which at 4 leaves the logic as it was.

At c94ac3e the table took a packet's read count only when the packet left, so it still
held zero in the cycle after. A mem reset whose last cycle fell there set the packet's
answer count to zero for good, and a packet that had reads answered before the reset
could then never retire, which stops the descriptor queue. The table now takes the stage's
own count in every cycle in which no packet has just left, as at 6ec8554, and so is at most
one read behind. This costs 92 LUT4. No run showed the stop. A sweep of 16 one-cycle mem
resets over the RTL of 5a2a8dd passed, and the new unit run `checker_mem_reset_short` (a
one-cycle mem reset while replays are compared) passes on both, with the end check below.
Each unit run of a draining sender now also checks that every descriptor retired, which
fails on a copy that leaves each count short by one after a mem reset ("15 descriptors
never retired").
With this the worst path of seed 2 runs from the beat queue's read slot into the issue
descriptor registers (8.53 ns), and seed 1 has the grace FIFO path in the window (8.08 ns).

A new 512-byte packet still holds the issue stage for its 64 writes after its last beat,
while about 20 short packets arrive at the line rate. With one packet in a hundred 512
bytes and the rest 12 bytes at full load (`+long_per_mille=10`), the 16-descriptor checker
reports 240 overruns and compares 1,025 of 1,141 replays, and the top-level scenario
`checker_long_then_short_full_load` compares 95 of 101. A copy with 64 descriptors passes
and uses at most 27 at the line rate and 43 with stalls. Synthesis alone gives 4,775 LUT4
and 3,335 FF at 32 descriptors and 6,993 LUT4 and 4,245 FF at 64, so neither depth was
kept and the case is listed as a known miss.

The checker unit suite passed (27 of 27) at c94ac3e and 5a2a8dd, and 28 of 28 with
`checker_mem_reset_short` at 75960ae. In the top-level testbench
`checker_short_replay_long_dup` compares all 120 replays, where the RTL of 6ec8554 compares
113 and reports 7 overruns, and `emu_checker_short_replay` compares all 133.

### Not checked

The full design was not placed with this checker. No run is known to have a mem reset
that ends right after a packet left the issue stage, the case the extra settling cycle and
the table write are for, so both rest on the argument above. The alternating pattern that
must still overrun is run only in the unit testbench.
`emu_checker_short_replay` passes on 6ec8554 as well, because the emulator's receive side
never stalls and its replays arrive at the line rate.

## Writes issued as the beats arrive

A new packet's writes used to wait for its commit, so a 512-byte packet held the issue
stage for 64 cycles after its last beat while the 12-byte packets behind it took
descriptors. At one beat per cycle after a stall the queue would need about 45 entries,
and the old design costs about 1,000 LUT4 more at 32. The stage now writes
each beat when it reaches the head of the beat FIFO. A writing packet that ends bad or loses
a beat stops writing, and its commit clears the slot's good bit, since some of its words may
already be in the SRAM. A writing packet that is at the stage during a mem reset sends no
more writes and clears its slot with its last beat, which replaces the clear-sent flag.

The new unit run `checker_long_full_rate_stall` (one packet in fifty 512 bytes, the rest
12 bytes at full load, the card's longest stall of 178 cycles every 1,000 cycles) at 50d920f:

```
  29 stalls, tap backlog 111 beats at most, shadow queues at most 15 descriptors, 14 compares, 62 beats
  ERROR at cycle 29978: 884 of 1146 replays compared
  ERROR at cycle 29978: 530 overruns and 0 partial compares
```

and at 5b56558:

```
  29 stalls, tap backlog 111 beats at most, shadow queues at most 12 descriptors, 14 compares, 1 beats
  checker: 4000 packets written to the shadow, 1146 replays compared
```

A copy of 50d920f with 64 descriptors passes the same run using at most 43, and 27 without
the stalls. The top-level case `checker_long_then_short_full_load` now compares all 101
replays, where 75960ae compared 95.

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 |
|---|---|---|---|---|---|---|---|
| Before (main) | 50d920f | 3,846 | 758 | 193 | 2,889 | 6 | 123.8 / 117.2 MHz |
| Writes as beats arrive, lost flag from dropped beats | 94eb643 | 3,856 | 760 | 193 | 2,889 | 6 | 129.8 / 129.2 MHz |
| Lost flag from any mem reset at the stage | b0d5455 | 3,836 | 760 | 193 | 2,889 | 6 | 122.1 / 123.3 MHz |
| Same logic, lost-write branch reordered | 5b56558 | 3,802 | 760 | 193 | 2,889 | 6 | 126.1 / 122.6 MHz |

The figures come from `tests/unit/checker/ooc.sh replay_checker 107 1` and `2`, each commit
in its own copy of the tree. At 5b56558 the worst path of both seeds runs from the grace
FIFO's read pointer into `link_floor_wait` in the window (7.93 and 8.15 ns, about two thirds
routing). At b0d5455 seed 1 had the beat queue's read slot into the enable of the issue
registers (`iss_wrote` LSR, 8.19 ns).

The emulator image must not grow, so it was synthesized alone (`make synth
VARIANT=EMULATOR`) at each step. Small rewrites of the same logic move it by more than the
change itself, and the one kept is the smallest of five.

| RTL | Commit | LUT4 | CCU2C | FF |
|---|---|---|---|---|
| Before (main) | 50d920f | 40,962 | 8,293 | 40,880 |
| Lost flag from any mem reset at the stage | b0d5455 | 40,977 | 8,295 | 40,880 |
| Writes stopped at a lost beat, commit entry gated in its good bit only | not kept | 41,004 | 8,298 | 40,842 |
| Writes stopped at a lost beat | not kept | 41,110 | 8,293 | 40,880 |
| Commit entry gated in its good bit only | not kept | 41,079 | 8,295 | 40,842 |
| Lost-write branch reordered | 5b56558 | 40,951 | 8,295 | 40,880 |

At 5b56558 the emulator image is 9 LUTs smaller than at 50d920f (11 LUT4 fewer, 2 CCU2C
more). The checker unit suite passes there (29 of 29, with the new run), and so do the
reset tests (`tests/unit/resets/run.sh`, 18 of 18) and the quick top-level set of both
images (`python3 tb/run_tests.py --quick --jobs 3 --known tests/known_misses.txt`, 85
passed, 0 failed), with the list of known misses empty. `make lint` is clean at 5b56558.

### Not checked

No run has a bad packet whose number is that of a slot still needed, the case the clear at
the commit is for. A copy without that clear would pass every run above, so it rests on the
argument in the specification. A probe over `checker_mem_reset` showed 19 beats dropped
before their packet's commit and one slot cleared with the last beat, but no run checks
that count. The full design was not placed with this checker.

## Bounds kept as ages

The window used to turn each bound into a down-counter loaded from T and G when the bound
was set: the floor's wait at the grace FIFO pop, the early bound at a definite start and at
an idle restart, the floor kept at a loss of the sender's port, and the link hold's G. A
write of `REPLAY_TIMEOUT` or `GRACE` under traffic never reached them. Each is now an age,
saturating at all ones for no bound, and compared in every cycle with the window stage's
copies of T, G and T - G. T - G is formed in a register beside the conversion of T and G
to core cycles, so the compares are one 24-bit carry chain each and no subtraction sits in
front of them. The packet a checker synchronizes on no longer restarts the early bound.

Synthesis gives 27 LUT4 fewer, 36 CCU2C and 38 flip-flops more. The worst paths stay in
the window and are of the same kind as before the change: the grace FIFO's read pointer
into `ack_floor` and `link_floor` (seeds 1 and 2, where `link_floor_wait` was the endpoint
before), and `last_ack` into an event code (seed 3, as before).

```
Info:   clk-to-q  0.40  0.40 Source u_window.grace_rd_TRELLIS_FF_Q_1.Q
...
Info:      setup  0.00  8.32 Source u_window.ack_floor_TRELLIS_FF_Q_9.DI
Info: 2.57 ns logic, 5.75 ns routing
```

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| Before (main) | 5fd8b78 | 3,843 | 758 | 193 | 2,931 | 6 | 120.9 / 124.2 / 120.3 MHz |
| Ages, synchronizing packet | f6ee4fb | 3,816 | 794 | 193 | 2,969 | 6 | 120.1 / 120.8 / 122.0 MHz |

The figures come from `tests/unit/checker/ooc.sh replay_checker 107 SEED`, after routing.
The estimates after placement were 109.6, 124.8 and 121.6 MHz before and 119.1, 109.7 and
111.2 MHz after. Every seed meets the 107 MHz target.

Seventeen unit runs of the suite's random scenarios (each with its first argument left out
by the script that ran them, so most send 3,000 packets) were compared event by event with
`+event_log` on the RTL of 5fd8b78 and of f6ee4fb. Sixteen give the same file. In
`checker_back_to_back` the first replay start of the run (seq 6, shortly after
the checker synchronized) reports the timer bit instead of a used NAK credit, because the
early bound no longer starts at the synchronizing packet. The RTL of 2062aac (ages only) gives the same file as 5fd8b78 in
that run too.

The checker unit suite now has eight directed runs that write T or G under traffic or
synchronize after a core reset, a disable and enable, or a clear. On the RTL of 5fd8b78
(with the testbench's per-cycle check of the pop age left out, since that RTL has no such
signal) all eight fail:

| Run | On 5fd8b78 |
|---|---|
| `checker_timeout_lowered` | `EV_REPLAY_EARLY` seq 3 after the start, timer bit clear |
| `checker_timeout_raised` | no `EV_REPLAY_EARLY`, timer bit set |
| `checker_grace_raised` | `EV_REPLAY_EARLY` seq 3, timer bit clear |
| `checker_timeout_lowered_link_hold` | `EV_REPLAY_EARLY` seq 3, timer bit clear |
| `checker_grace_lowered_link_hold` | `CHECK_REPLAY` 0x00260000, link hold still set 6 µs after the advance with G at 2 µs |
| `checker_sync_after_reset`, `_enable`, `_clear` | `EV_REPLAY_EARLY` seq 7, info 0x00070009 (7 µs since the restart, LA 9) |

At 8eccbd0 (the RTL of f6ee4fb with the reference model brought to the same rules) the
checker unit suite passes 37 of 37, every unit suite together (`scripts/run_units.sh`) 399
of 399 with the reference model's 111, and the quick top-level set of both images
(`python3 tb/run_tests.py --quick --known tests/known_misses.txt --jobs 3`) 85 of 85.
`make lint` is clean. The Murphi models start synchronized and hold T and G fixed, so
neither rule is in them and `make model` was not run.

### Not checked

The full design was not placed with this checker. No unit run writes `WINDOW` under
traffic, and none raises G while the grace FIFO holds an entry, the case in which the
reference model keeps the floor already taken. No top-level scenario writes the settings
under traffic or synchronizes after a clear yet.

## Grace FIFO head in registers

In the release place and route at c4e91a4 (`runs/pnr_release_1_1.md`) the checkers' grace
FIFO was the most frequent core_clk limit. On inline seeds 1 to 3 and emulator seed 1 the
worst or near-worst core paths ran from the FIFO's read pointer through its LUT RAM read,
the 25-bit age compare with G, the pop and the floor selects into `ack_floor`, `floor_age`,
`link_floor` and `link_floor_age`, at 12.3 to 13.0 ns against 12.5 ns, and on emulator seed
4 at 11.6 ns. Out of context the same path was the worst of seeds 1 and 2 at 187ba7e, whose
checker RTL is that of 839ac30. Seed 1 has the LUT RAM read, two LUT levels of the
carry-save stage, the carry chain and three LUT levels:

```
Info:   clk-to-q  0.40  0.40 Source u_window.grace_rd_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.46 Source u_window.grace.0.4$DPRAM_COMB3.F
...
Info:      setup  0.00  8.32 Source u_window.ack_floor_TRELLIS_FF_Q_9.DI
Info: 2.57 ns logic, 5.75 ns routing
```

The head of the FIFO and the entry behind it are now held in registers (`grace_head`,
`grace_second`), and `grace_pop` is a register. The pop is decided one cycle ahead for the
entry that will be the head in the next cycle, against `grace_cycles`, which is the G that
`grace_limit` holds in that cycle. The decision therefore still uses the setting in force
in every cycle. Each entry stores the time of the cycle before its advance, so the existing
three-term sum gives the age in the next cycle less G. A new entry can first pop two cycles
after its advance, so it pops at once only when G is at most two cycles. The clears at
synchronization and at a first acknowledgement behind LA always find the FIFO empty with no
push due, so the decision ignores them. Because the timestamp steps by one every core
cycle, and leaves reset in the same cycle as the checker, the head pops in exactly the
cycle in which the old compare would have popped it, and the floor is never later or
earlier than before. The specification is unchanged.

The reported path above has five LUT levels besides the LUT RAM read and the carry chain,
and in the synthesized netlist the floor registers were seven levels from the FIFO (the
carry chain counted as one). They are now two or three levels from `grace_pop`,
`grace_head` and the FIFO. `grace_pop` itself is four levels from the head registers and
six from the FIFO pointers. The LUT RAM is read only into `grace_second` and `grace_head`.

In the emulator image at c4e91a4 the worst core path of seed 4 ran from the beat queue's
read slot through the LUT RAM read of the head, the compare of its beat number with the
stored length (a carry chain), the issue decision, the FIFO pop and the advance into the
issue descriptor registers (`queue_rd` to `iss_stored`, 11.96 ns), with the LUT RAM read,
the carry chain and nine LUT levels. The `d_seq` names in that report belong to the last
LUT, which also takes the descriptor read. The stage now reads a registered flag instead of
the compare. It counts the beats it takes of its packet, and while a compare packet is
whole its beats reach the head in order, so the head is beat `iss_taken` and the flag
equals `head_index < iss_stored`. Out of context the worst arrival into the issue registers
went from 8.05 / 7.57 / 8.09 ns at 28cf5b0 to 7.64 / 7.52 / 7.29 ns. The carry chain has
left the paths from the queue's LUT RAM, but ABC maps the rest of the decision one level
deeper, so the synthesized netlist has eight LUT levels from the queue into the issue
registers where it had seven.

A registered match of the head with the issue stage was tried as well and not kept. When
the queue is empty the next head is the beat FIFO's EBR output register, and its 4.1 ns
clock-to-out then reached the match compare (8.34 ns, 119.9 and 120.7 MHz on seeds 1
and 2).

| RTL | Commit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| Before (main) | 187ba7e | 3,816 | 794 | 193 | 2,969 | 6 | 120.1 / 120.8 / 122.0 MHz |
| Grace FIFO head and pop in registers | 28cf5b0 | 3,851 | 813 | 193 | 3,069 | 6 | 124.3 / 132.1 / 123.6 MHz |
| Inside flag in the issue stage | 1f0db68 | 3,888 | 820 | 193 | 3,077 | 6 | 129.1 / 130.7 / 129.7 MHz |

The figures come from `tests/unit/checker/ooc.sh replay_checker 107 SEED`, each commit in
its own copy of the tree. The worst arrival into each register of the floor family, in ns:

| Endpoint | 187ba7e seed 1 / 2 / 3 | 1f0db68 seed 1 / 2 / 3 |
|---|---|---|
| `ack_floor` | 8.32 / 8.14 / 7.80 | 6.55 / 6.29 / 6.59 |
| `floor_age` | 7.97 / 7.94 / 7.83 | 7.33 / 7.17 / 6.91 |
| `link_floor` | 8.23 / 8.28 / 7.76 | 4.25 / 4.40 / 3.86 |
| `link_floor_age` | 8.14 / 8.13 / 7.59 | 5.16 / 4.98 / 4.93 |
| `in_span` (span compare on the floor) | 6.44 / 7.01 / 7.18 | 6.88 / 7.65 / 7.01 |
| `s1_timer_ok` (early and floor age compares) | 4.24 / 3.96 / 4.41 | 4.14 / 4.13 / 4.25 |
| `grace_pop` | | 5.68 / 5.53 / 5.71 |

At 1f0db68 the paths into `ack_floor` and `floor_age` come from the packet commit (the
synchronizing packet and the floor written by a replay behind LA), not from the FIFO, and
the worst paths of the three seeds are `last_ack` into an event code (7.74 ns), `link_hold`
through the span compare into `in_span` (7.65 ns) and the beat valid into the shadow's
dropped-beat count (7.71 ns). The FIFO's read pointer still takes the clears from the DLLP
judge and the commit (7.1 to 7.4 ns).

Behaviour is kept. Thirty-eight unit runs (the suite's 18 scenario runs, its 9 directed
cases, its 5 model cases, `checker_bug_long_replay`, two runs with 3 % receive errors, one
of them with a mem reset, two with short timers and many withheld ACKs, and one with G at
0) gave the same event file, byte for byte, on the RTL of 187ba7e and of 1f0db68. The runs
with the mem reset and with G at 0 report faults that their settings cause and are used
only for the comparison. The window's simulation checks compare, in every cycle, the head
and second registers with the FIFO entries, the pop with the head's age against
`grace_limit`, the step of the timestamp, and the FIFO at each clear. Over the 38 runs the
registered decision popped 7,857 entries, of which 2,262 loaded the second entry from the
LUT RAM, 345 pushes met a full FIFO, and with G at 0 346 new entries were judged old on
arrival. No run had a pop from two entries in the cycle of a push, so
`checker_grace_pop_push` was added, with 29 such pops. The checker suite now fails a run on
any `$error` line, and with the first planted fault below it reports `checker_correct_1` as
failed although the testbench itself prints PASS.

Each check was seen to fail on a planted fault. A copy that loads the head from the second
register when one entry pops fails the head check from cycle 14,031 of `checker_correct_1`
(316 times), and a copy that reads the second entry from the LUT RAM in the cycle of its
push fails the second-entry check from cycle 2,558 of `checker_grace_pop_push`. The
testbench compares the inside flag with the head's beat number on every beat of a whole
compare packet (250,132 beats over the 38 runs). No earlier run had a compare beat past the
stored length, so a flag one beat late passed all of them. The new run
`checker_bug_long_replay` (one replay a beat longer than its original) catches that copy at
cycle 3006 ("inside flag 1 at beat 54 of 54 stored") and passes on both RTL versions.

Synthesis of both images at 1f0db68 (`make synth`), against the release synthesis of
037f0b3, whose RTL is that of 187ba7e:

| Image | LUT4 | CCU2C | LUTs | FF |
|---|---|---|---|---|
| Inline, 037f0b3 | 34,397 | 5,938 | 46,273 | 35,187 |
| Inline, 1f0db68 | 34,652 | 5,988 | 46,628 | 35,378 |
| Emulator, 037f0b3 | 37,151 | 6,442 | 50,035 | 37,779 |
| Emulator, 1f0db68 | 37,309 | 6,494 | 50,297 | 37,970 |

At cbc7da7 the checker unit suite (`tests/unit/checker/run.sh`) passes 39 of 39, with
`checker_grace_raised_floor` still a listed miss, every unit suite together
(`scripts/run_units.sh`) 412 of 412, and the quick top-level set of both images
(`python3 tb/run_tests.py --quick --known tests/known_misses.txt --jobs 3`) 91 of 91.
Its Verilator builds carry the window's and the shadow's simulation checks, which stop a
run on any `$error`. `make lint` is clean.

### Not checked

The full design was not placed with this checker, so the effect on the release seeds is not
known. The registered decision is exact only while the timestamp steps by one in every cycle
in which the checker is out of reset. The simulation check shows this for the unit runs and
the quick set, and in the full design the timestamp and the checkers leave reset through
copies of one reset register. No run has a whole compare packet with a beat lost at the
FIFO input after its reads began, the case in which the flag stops following the beat number
and the beats are dropped unread.
