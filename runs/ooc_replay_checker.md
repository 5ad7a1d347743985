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

Checker RTL at 151160c, SRAM controller at cc5f6a7 with the FIFOs of the tree at 08d6074.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | Target | Fmax seed 1 / 2 / 3 |
|---|---|---|---|---|---|---|---|
| replay_checker | 3,785 | 629 | 168 | 2,544 | 6 | 107 MHz | 96.8 / 97.7 / 101.9 MHz (fail) |
| sram_ctrl, mem | 263 | 33 | 41 | 969 | 0 | 133 MHz | 168.0 MHz |
| sram_ctrl, core | | | | | | 133 MHz | 244.3 MHz |

The checker meets the 80 MHz core clock by 21% and misses the 107 MHz out-of-context target
by 5 to 10%. Its worst path at seed 1, from the second classification stage to the window
registers of a two-beat packet that commits in the same cycle:

```
Info:   clk-to-q  0.40  0.40 Source u_window.s1_span_TRELLIS_FF_Q_2.Q
Info:    routing  1.04  1.43 Net u_window.s1_span[2] (59,62) -> (61,64)
...
Info:      setup  0.00 10.33 Source u_window.next_new_TRELLIS_FF_Q_11.CE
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

The SRAM controller first placed at 126.6 MHz (mem) and 123.2 MHz (core): the read credit and
the lost-write bound were taken combinationally from the async FIFO levels, whose Gray decode
and subtraction then ran into the issue decision. Registering both gave 144 MHz, and the
present tree gives 168 MHz.

## Not met, not checked

The checker's remaining paths run through the second classification stage into the window
registers and through the issue decision into the FIFO queue. A third classification stage
would need the commit of a two-beat packet to wait one more cycle, and so would the next
packet's classification. This was not attempted. Hold timing and the full design were not run here.
