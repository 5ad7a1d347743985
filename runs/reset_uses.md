# Reset synchronizer outputs used as data

A reset synchronizer asserts its output at once, between edges of its own clock. Where that
output feeds logic that it does not reset, some flip-flops of that logic can take the new
value at an edge and others the old. In the transmit framer, `tx_static` was formed from
`reset_sync u_tx_rst_core`, and the rule engine of the other direction used it in one cycle
for the hold queue's pop, its output FIFO's read and its output register. The crossing check
accepts every path into an asynchronous reset pin, so it never saw this use.

## Check

`scripts/check_reset_uses.py` follows the output of every flip-flop with an asynchronous set
or reset through LUTs and carry chains to every pin it reaches, and fails each use that is
not a reset by the rule in the specification's Clock plan. `constraints/reset_uses.txt`
accepts uses on the synchronizer's own clock with their reasons. The flow unit suite
(`tests/unit/flow/run.sh`) synthesizes and routes a planted design whose synchronizer output
holds a counter in its own clock and is sampled by one flip-flop in another. The check fails
it on both netlists, names both uses, and passes the design that uses the output as a reset
and brings the request across with `cdc_level`.

## Before and after

Both images synthesized with `make synth`, checked with the same four accepted lines.

| Netlist | Uses as resets | Accepted by list | Failing |
|---|---|---|---|
| Inline, 5fd8b78 | 3,037 | 990 | 4,261 |
| Emulator, 5fd8b78 | 3,037 | 990 | 4,261 |
| Inline, 57268c3 | 854 | 986 | 0 |
| Emulator, 57268c3 | 854 | 986 | 0 |

The failing uses at 5fd8b78, in bits and by what they reach (the same in both images):

| Source | Reaches | Bits |
|---|---|---|
| `u_tx_rst_core` (merged with the FIFOs' `u_rd_rst_at_wr`) | Rule engine of the other direction: `acks_ahead`, `out_full`, `out_mode`, output FIFO read pointer and others | 126 |
| `u_tx_rst_core` | Beat slices, central and framer stream registers, ACK tap | 820 |
| Crossing FIFOs, the other side's hold | Beat slices and stream registers, both framers, both checkers' shadow logic, host engine, SRAM controllers, receive lanes | 3,294 |
| `u_port_tx_[ab].u_tx_rst` | Forwarded clock's delay steps in `port_tx` | 20 |
| `u_rst_eth_tx` | Host transmit FIFO's read enable | 1 |

Lines from the 5fd8b78 inline run:

```
| u_framer_tx_a.u_fifo.u_rd_rst_at_wr, u_framer_tx_a.u_tap.u_wr_rst_at_rd, u_framer_tx_a.u_tx_rst_core | core_clk | g_inline.u_central.u_rules_b.out_full | DI | core_clk | data in own domain | 1 | FAIL |
| u_framer_tx_a.u_fifo.u_rd_rst_at_wr, u_framer_tx_a.u_tap.u_wr_rst_at_rd, u_framer_tx_a.u_tx_rst_core | core_clk | g_inline.u_central.u_rules_b.u_out_fifo.read_pointer | CE | core_clk | data in own domain | 4 | FAIL |
reset uses: 3037 pins used as resets, 990 other uses accepted, 4261 failing
```

## Fix

`tx_static` now comes from a two-flop synchronizer of `tx_rst` and `tx_hold`. Each crossing
FIFO shows the other side's reset in ready and valid only through its registered hold, one
edge later than before, and its own side's reset at once. The delay steps in `port_tx` take
`tx_rst` through two flip-flops. The transmit reset unit test now fails any change of
`tx_static` or `tx_ready` between core edges. It failed at 5fd8b78 (6 changes per port, 12
errors) and passes at 737ccef.

The crossing FIFOs now drop ready one core edge later for the other side's reset, which the
SRAM controller's lost-write bound did not allow for. The mem reset unit test, widened by
hand to 32 resets, reported at 10c7855:

```
ERROR sram_b at 82976.0 ns: 3 writes lost but the controller reported at most 2
```

The command queue's level in that extra ready cycle had already dropped a command that the
mem side took just before the reset and then lost. At 57268c3 the bound adds two instead of
one. The committed test runs 8 resets at the release phases and 4 with a full queue.

| Widened mem reset run | Resets | Bound below the writes lost |
|---|---|---|
| 10c7855, bound plus one | 32 at one phase | 1 |
| 57268c3, bound plus two | 72 at each of six phases, 24 of them with a full queue | 0 of 432 |

Planted fault 9 (`live_q` set for a queue that is not full instead of a full one) is no
longer caught, because the bound is now captured before any cycle in which it changes
`live_q`; all 432 resets pass with it planted. It and fault 14, drawn in its place, are
listed as equivalent, and fault 15 is caught.

What is left is accepted by four lines: the two MACs' frame registers and each transmit
framer's prefetch and column registers, which their own domain's reset holds instead of
clearing, and the transmitter's column take.

## Two flip-flops at the crossing FIFOs

At 5c1bbd3 each crossing FIFO takes the other side's reset and its own echo through two
flip-flops instead of one, and at b0ab95f the transmit framers and the SRAM controllers take
the `SOFT_RESET` bits of their far domains. On the synthesized netlists of b0ab95f the check
passes with the same four accepted lines, so `constraints/reset_uses.txt` is unchanged:

| Netlist | Uses as resets | Accepted by list | Failing |
|---|---|---|---|
| Inline, b0ab95f | 802 | 980 | 0 |
| Emulator, b0ab95f | 802 | 980 | 0 |

The check accepts the first of the two flip-flops as a flip-flop that the asserted reset
drives to a constant, as it accepted the single one before, so it passes both designs and
does not tell one flip-flop from two.

Planted fault 9, listed as equivalent since 57268c3, is caught again at b0ab95f: the command
side now stops a cycle before the mem reset, and with the fault the bound keeps moving after
the queue stops being ready (20 errors in the mem reset test). Its row is judged again, and
`python3 scripts/mutate.py run --only 9,10,11,14,15` ends with 4 passed, 0 failed (14 stays
listed as equivalent).

## Not checked

The check has not run on a routed seed of either image, because neither image has been
placed and routed since. A flip-flop that the asserted reset drives to a constant is taken
as reset by it, so such a flip-flop in logic that the reset does not clear is not listed
(the hold queue's `popped` flag is one). The rule engine still failed through its other
flip-flops.
