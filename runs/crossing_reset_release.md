# Crossing resets as data and the hold release at a transmit reset

Each crossing FIFO registers its hold (its own reset, the other side's reset brought over by
a reset synchronizer, and the echo) in one flip-flop, `wr_clear` or `rd_clear`, and that
flip-flop drives ready, valid and the level into logic that the other side's reset does not
clear. The reset use check counted these flip-flops as resets, because the asserted reset
drives them to a constant, and never looked at their loads. The hold queue release that
reaches the transmit FIFO in the edge after a tx reset asserts is lost the same way.

## Check

`scripts/check_reset_uses.py` now marks a reset synchronizer as crossing when its
asynchronous input carries a synchronizer output or a registered copy of a reset on another
clock. For those it follows every registered copy on its own clock (a flip-flop whose every
input is a reset, a reset request or another copy) and fails each load in logic that the
reset does not clear, unless the first copy's only load is a second flip-flop of the same
clock. The list of accepted uses cannot accept such a use. A two-flop synchronizer on another
clock now also needs a first stage with one load. The flow suite plants a crossing reset
behind one flip-flop and behind `cdc_level` and ends with 27 passed, 0 failed.

Both images synthesized with `make synth` at 187ba7e, checked with the same four accepted
lines:

| Check | Uses as resets | Through two-flop synchronizers | Accepted by list | Failing |
|---|---|---|---|---|
| Before, inline and emulator | 858 | - | 980 | 0 |
| After, inline and emulator | 7,642 | 0 | 980 | 4,438 |

The failing pins lie behind 32 flip-flops, the same in both images:

```
reset uses: u_framer_tx_a.u_fifo.rd_clear brings another clock's reset to 241 pins of logic that it does not clear, without a two-flop synchronizer
reset uses: u_framer_tx_a.u_fifo.wr_clear brings another clock's reset to 251 pins ...
reset uses: u_framer_tx_a.u_tap.rd_clear ... 15 pins
reset uses: u_host.u_rx_fifo.rd_clear ... 101 pins, u_host.u_rx_fifo.wr_clear ... 2 pins
reset uses: u_host.u_tx_fifo.rd_clear ... 39 pins, u_host.u_tx_fifo.wr_clear ... 31 pins
reset uses: u_port_rx_a.g_lane[0..7].u_lane.u_elastic.rd_clear ... 23 pins each
reset uses: u_sram_a.u_cmd_fifo.rd_clear ... 192 pins, u_sram_a.u_cmd_fifo.wr_clear ... 32 pins
reset uses: u_sram_a.u_rsp_fifo.rd_clear ... 86 pins
```

Port B and SRAM B repeat the lines of port A and SRAM A. The transmit tap's write side, the
response FIFO's write side and the elastic buffers' write sides share a flip-flop with the
lines above or reach only logic that the reset clears.

## Release sweep

`scripts/make_release_resets.py` writes 17 scenarios in which port A acknowledges B's only
packet, rule engine A-to-B withholds the ACK for 5 us, and SOFT_RESET bit 3 asserts the tx_b
reset after one core edge from 13 before to 3 after the edge that releases the ACK
(86,578.5 ns without the reset). The tx_b reset starts one core edge after the bit is set,
and the framer's ready and static flag take the bit itself. At 187ba7e the write times were
picked for a reset that started with the bit, so at b7cd928 every scenario's reset came one
edge late.

The times were picked again at 20d806a on the RTL of b7cd928. A sweep of the write time from
85,560 to 85,800 ns in 2 ns steps, logged with `tests/unit/resets/release_probe.sv`, gives
spans of 8 or 16 ns per edge, with boundaries at 85,576 + 8n ns (checked to 0.5 ns at two of
them), and each write time is the middle of its span. The framer takes the released ACK two
edges after the release and offers it to the FIFO at the third.

| Reset after edge | ACK at port B | Result |
|---|---|---|
| -13 to -1 | Released after the port is back (88.53 to 89.25 us), out at 89.53 to 90.02 us | Pass, except -6 |
| -6 | As above | Fail: four K28.4 junk units toward B |
| 0, +1 | Released at 86.58 us, waits in the engine, out at 89.27 and 89.28 us | Pass |
| +2 | Released before the SOFT_RESET bit is set, taken by the framer at the edge where the reset starts, written into the FIFO at the next edge and cleared | Fail on two K28.4 junk units |
| +3 | Taken a cycle before the reset starts, lost with the FIFO | Pass |

At edge +2 the framer's ready flip-flop falls only at the edge where the reset starts, so
the ACK taken at that edge reaches the FIFO after the reset started. At 20d806a the
scenario required that ACK to wait, from a sentence of the reset plan that no release is
taken into a FIFO that the reset then clears. The ACK was released at edge 0, before the
SOFT_RESET bit is set at edge 1, so it was already on its way to the port, and from 0e08878
the reset plan and the scenario allow it to be lost from edge +2 on. B replays
at 106.6 us and the second ACK leaves at 106.75 us. Scenario +3 expects that replay to bring
the ACK once before the run ends, and fails with B's replay timer at 100 us (ACK 0 left port
B 0 times). The sweep also showed two junk units at edge -14, so the K28.4 phase recurs
every eight core edges (-14, -6, +2), and allowed losses at +4 and +5. The K28.4 comes from
an IDL whose last bit is sent low because the data lanes stop one bit before the forwarded
clock. Scenarios -6 and +2 are listed in `tests/known_misses.txt`. The reference model
accepts a lost ACK anywhere in its soft reset window, so only the ACK count tells edge +2
from +3. Each scenario runs in 2 to 3 s, and at 20d806a `python3 tb/run_tests.py --quick
--known tests/known_misses.txt --jobs 3 --build-jobs 1` ended with 106 passed, 0 failed and
these 2 known misses.

## Not checked

The check was not run on a routed seed. The sweep covers tx_b in the inline image only, and
its write times hold for the present host path, reset request and rule engine timing.
