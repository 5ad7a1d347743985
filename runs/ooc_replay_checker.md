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
