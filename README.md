# Link-layer exerciser card

The exerciser card tests the link layer of the chip-to-chip serial link: eight LVDS lanes
per direction at 500 Mb/s with a forwarded clock, 8b/10b coding, packets with 12-bit
sequence numbers and a CRC-32, and ACK/NAK replay with up to 2,048 outstanding packets of
up to 512 bytes. One Lattice LFE5U-85F (grade 8, CABGA756) on the card runs one of two
images built from the same SystemVerilog source:

- **Inline fault injector** (`VARIANT=INLINE`). It sits between two live devices and
  forwards each direction through 64 host-loaded rules (70 in the next release) that
  corrupt sequence numbers or CRCs, drop or duplicate packets, or withhold ACKs and NAKs
  for a set time.
- **Link-partner emulator** (`VARIANT=EMULATOR`). It terminates both ports, sends its own
  traffic and regenerates each replayed packet from its sequence number.

In both images a replay checker on each direction keeps a shadow of the sender's retry
buffer in an external 1 MiB SRAM, compares every replayed byte against it and reports
timer expiries and window violations. You load rules and read events over gigabit
Ethernet.

The documents are in `doc/`:

- `doc/specification.rst`: link format and assumptions, architecture, clock and reset
  plans, latency, buffer sizes, rules, checker, emulator and recovery.
- `doc/interface.rst`: pins, host frames, register map, event codes, and the outcome
  where requests meet.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that
  cover them.

## Building and testing

You need Yosys with `read_slang` built in, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, sby, rumur and Python 3 with docutils.

| Command | What it does |
|---|---|
| `make lint` | Lints the RTL with Verilator and elaborates it with `read_slang` |
| `make docs` | Builds the three documents with docutils and fails on any warning |
| `make test` | The CI test command: lint, pin plan, documents, unit tests, top-level testbench on short frames for both images, planted faults, synthesis and packing of both images, and the reset use check on both synthesized netlists |
| `make synth` | Synthesizes one image (`VARIANT=INLINE` or `EMULATOR`, `RULES=64` or `70`) |
| `make pack` | Packs the synthesized image against `constraints/lle.lpf` |
| `make pnr` | Full place and route of one image on four seeds side by side (`SEEDS`, committed seed first; `FLOORPLAN` to try another floorplan), with the hold, crossing and reset use checks, outside CI |
| `make bitstream` | Packs the routed configuration of the committed seed into `lle_top.bit` with ecppack, after `make pnr`, outside CI |
| `make latency` | Runs the inline image's 13 latency and admission scenarios with the backlog probe, then the latency spread, span and admission margin checks, outside CI |
| `make units` | Synthesizes one image with its hierarchy kept and tabulates LUTs, carry cells, flip-flops and RAMs per unit, outside CI |
| `make fourstate` | Four-state run of one image in Icarus, outside CI |
| `make smoke` | Smoke scenario of one image on its synthesized netlist in Verilator (about 50 minutes), outside CI |
| `make coverage` | Line coverage of the RTL over the top-level scenarios, outside CI |
| `make rates` | Full-load runs of both images in Verilator at +200 and -200 ppm, plain and with replays, judged for line rate, SRAM words and SRAM controller efficiency (`RATE_JOBS`, default 3), outside CI |
| `make model` | Runs the Murphi protocol models with rumur, outside CI |

Generated files go under `build/`, which is not committed.

## Status

Both images build from this source. The shell (lane receivers and transmitters with clock
monitoring and link control, both framers, the SRAM controllers, the RGMII host port, the
register stages, the pin plan and the floorplan) is shared. The inline image's central
region holds the two rule engines, the two replay checkers and event capture. The
emulator's central region holds a partner engine per port (generator, responder and
replay by regeneration) ahead of that port's rule engine, with the same checkers and
event capture. Each unit has its own tests under `tests/unit/`, the packet-level
reference model of both images is in `tb/refmodel/`, the Murphi protocol models are in
`model/`, and the top-level testbench runs the scenarios in `tests/cases/` on either image.

Release 1.1 is built from the RTL of 037f0b3 (place and route at c4e91a4, whose only
change is a loop of the floorplan script). The emulator image meets the timing sign-off:
every clock, hold, crossing and reset use check on its committed seed 2 and on seed 4. The
inline image meets every check on seeds 1 and 4 but misses core_clk on seed 2, the seed
named before the run, so its sign-off is not met, and seed 1 was named its committed seed
after the run (see Release 1.1 below and the known issues).

`make test` was run on a fresh clone at commit 9cdf6e8 as CI runs it (`bash .ci/run` with an
empty HOME, 29 minutes beside other runs) and ends with `521 passed, 0 failed`: lint of both
images, the pin plan, the documents, the unit tests, all 91 quick scenarios of both images,
the planted faults, synthesis with packing of both images and the reset use check on both
netlists. `tests/known_misses.txt` lists one unit test, `checker_grace_raised_floor`.

Other checks have been run outside CI, each recorded with its commit:

| Check | Commit | Result | Record |
|---|---|---|---|
| `make model` | 98ce238 | all seven variants pass, each under 300 s | `runs/model_replay.md` |
| Full place and route, both images, four seeds each | c4e91a4 (RTL of 037f0b3) | Inline seeds 1 and 4 meet every clock (core_clk 81.3, 80.7 MHz), seeds 2 and 3 miss core_clk (76.7, 76.9). Emulator seeds 2 and 4 meet every clock (core_clk 88.9, 83.6 MHz), seed 1 misses core_clk (79.7) and seed 3 tx_a_clk (124.4). Hold, crossings and reset uses pass on every seed (inline 94,560 endpoints and 1,224 paths, emulator 100,466 and 1,222) | `runs/pnr_release_1_1.md` |
| Earlier place and route | 14969cb and before | release 1.0: inline seed 4 and emulator seed 2 met, the other seeds missed or did not finish legalising | `runs/pnr_release.md`, `runs/pnr_floorplan_tall.md`, `runs/pnr_inline_release.md`, `runs/pnr_emulator.md` |
| `make bitstream` | c4e91a4 | both images pack, inline from seed 1 and emulator from seed 2 | `runs/release_checks.md` |
| `make fourstate` | 037f0b3 | inline 37 passed, emulator 47 passed, 0 failed; each failed once with `--force-x` at 2ddad89 and a9ca689 | `runs/release_checks.md` |
| `make smoke` | 037f0b3 | inline `smoke` and emulator `emu_correct_device` pass on the synthesized netlists | `runs/release_checks.md` |
| `make coverage` | 037f0b3 | 94.3% of 4,042 RTL lines in 53 files, every scenario of both images passing (97 passed, 0 failed) | `runs/release_checks.md` |
| `make rates` | 037f0b3 | 7 passed: 399.92 to 400.08 MB/s each way at the pins, every packet replayed once in both storms, SRAM controller efficiency 0.994 and at worst 0.764 over a 2 µs span under the SRAM's worst pattern | `runs/rates.md`, `runs/release_checks.md` |
| `make latency` | 037f0b3 | 13 passed; 1,270 ns at most pin to pin outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, derived limit 44, reset value 42 bounds the latency at 1,445 ns | `runs/release_checks.md`, `runs/admission_latency.md` |
| `make units` | 6ec8554 and 14969cb | rule engines 9,920 to 6,620 LUTs each, partner engines 2,290 to 1,717 | `runs/unit_use.md` |
| Replay checker out of context | 839ac30 | 120.1 / 120.8 / 122.0 MHz against 107 MHz on seeds 1 to 3 | `runs/ooc_replay_checker.md` |
| Rule engine out of context | c6c46b0 | 112.9 / 118.3 MHz at 64 rules and 114.1 MHz at 70 rules against 107 MHz | `runs/ooc_rule_engine.md` |
| Partner engine out of context | a3fb559 | 116.9 / 123.4 MHz against 107 MHz | `runs/ooc_partner_engine.md` |
| Event capture out of context | 4411aeb | 130.7 / 135.2 / 134.6 MHz against 107 MHz | `runs/ooc_event_capture.md` |
| Link control out of context | d6c4608 | 129.1 / 124.2 MHz, receive path 108.0 to 119.0 MHz (core) against 107 MHz | `runs/ooc_shell.md` |
| Transmit framer and path out of context | 68b7022 | framer 189.3 / 185.1 / 187.1 MHz, transmit path 189.0 / 181.2 / 179.5 MHz against 167 MHz | `runs/ooc_framer.md`, `runs/ooc_shell.md` |
| SRAM controller out of context | 250772e | 168.9 / 177.0 / 170.9 MHz against 133 MHz | `runs/ooc_shell.md` |
| Transmit MAC out of context | 38611fe | 234.0 / 235.6 MHz alone, host port eth_tx 188.6 / 188.1 MHz against 167 MHz | `runs/ooc_shell.md` |

The latency and recovery figures in the specification come from these runs, from unit
tests and from top-level scenarios, and the documents say which.

### Release 1.1

Release 1.1 mends four defects of release 1.0 (`doc/design_review.rst`, rows 45 to 48): the
replay checker keeps its bounds as ages and compares them with `REPLAY_TIMEOUT` and `GRACE`
as they stand, the packet a checker synchronizes on no longer restarts its early bound, the
transmit reset reaches core logic through a two-flop synchronizer and a check of reset
synchronizer outputs used as data runs in CI, and `LINK_STATUS` bit 3 shows a soft receive
reset. It also brings the floorplan's taller port strips, a shorter transmit framer take
path and the rule engine's output stage and register read changes.

The release RTL is that of 037f0b3, and both images were placed and routed at c4e91a4,
which changes only a loop of the floorplan script. The commits after c4e91a4 change tests,
records, documents and the Makefile's committed inline seed, and none changes the RTL, the constraints or the synthesis and
place-and-route scripts.

Met at the release commit:

- Function. Every scenario of both images passes (`make coverage`, 97 passed), among them
  the six new scenarios of the four defects, each of which fails on release 1.0's RTL.
- Rates, latency and admission, coverage 94.3%, the four-state runs, the netlist smoke
  test of each image and both bitstreams (`runs/release_checks.md`).
- The emulator image meets every clock, hold, crossing and reset use check on its
  committed seed 2 and on seed 4 (`runs/pnr_release_1_1.md`).
- Every crossing of both images that the crossing check traces is listed, synchronized
  and bounded in the routed delays of all eight seeds (1,224 and 1,222 paths in 42
  groups). The PLL lock outputs are not traced (known issues).
- The pin and bank plan, clock and reset plans, floorplan and interface budgets of both
  images are in the specification, and the interface description covers the registers
  and events of both images with their outcomes where requests meet.

Not met at the release commit:

- The inline image's timing sign-off. Seeds 1 and 4 meet every check, and seed 2, named
  the committed seed before the run, misses core_clk at 76.7 MHz. Seed 1 is the committed
  seed now, named after the run.
- The rest is in the known issues below.

### Known issues

| Item | Reason |
|---|---|
| Inline timing sign-off | At c4e91a4 inline seeds 1 and 4 meet every clock (core_clk 81.3 and 80.7 MHz), and seed 2, named the committed seed before the run, misses core_clk at 76.7 MHz in rule engine B's output stage, fed from transmit framer A's FIFO level (13.03 ns); seed 3 misses at 76.9 MHz in checker A's grace FIFO. Seed 1 was named the committed seed after the run. Core_clk leaves 1 to 11 % on the passing seeds of both images, and the limiting paths are spread over the checkers, the rule engines' output stages and the transmit framers (`runs/pnr_release_1_1.md`). |
| Framer strips | Keeping the emulator's central logic out of the framer strips as well stalled the legaliser for 27 minutes on the trial at b5b0979, as it did at 720b0cb's size, so only the port strips are closed to central cells. Placed regions per central unit did not help earlier (`runs/pnr_inline_floorplan.md`). |
| 70 rules | The rule engine's unit tests and `review12_rule69` run at 70 rules, and the engine meets 107 MHz alone at 70 rules (114.1 MHz on seed 1 at c6c46b0). At 70 rules each engine needs 2 more EBRs (38), and neither image was placed and routed at 70 rules, so closure of the second release is not shown. |
| LUT budget | At 037f0b3 the inline image takes 46,273 LUTs and the emulator 50,035 (flat `make synth`), against about 49,200 planned for each, with 130 DP16KD against 144. |
| Rule load time | A rule load takes about 4,110 core cycles (51.4 µs) against about 530 before the range table, and under traffic with no headroom it can last until the traffic pauses. The load gap bounds it at 3.69 ms only while the backlog leaves more than two symbol times of headroom. |
| Link transmit timing | The forwarded clock's output delay is not compensated for process, voltage and temperature, and with the assumed tap spread of 20% the transmit budget fails hold by 0.06 ns at the device's pins at its reset value of 40 taps (see External interface timing in the specification). Each card must be trimmed through the port's `CLOCK_DELAY` register as Trimming a card there describes, and no card has been trimmed. The delay line's response to LOADN and MOVE is modelled from the vendor's simulation model, not measured, and no top-level scenario writes the register. Every I/O budget rests on assumed figures and none is timed by nextpnr. |
| CI time | The CI dry run at 9cdf6e8 took 29 minutes, beside place and route and simulation runs, against the 20 minutes aimed at. It was not timed alone. |
| Hold | nextpnr-ecp5 has no hold analysis. Hold is met only by the project's check, which uses assumed figures (0.10 ns hold, 0.30 ns skew). |
| PLL lock crossings | The crossing check starts its paths at flip-flops, block RAMs and I/O cells, so it does not list the PLL lock outputs, which reach STATUS through a two-flop synchronizer in the netlist. |
| Emulator model | The engine half of the emulator's reference model (sender and responder) takes link outages from the stimuli and the card's link events rather than from the wire-derived link plan that its checker half uses, and its deadlines for replays, ACKs and NAKs assume up to 3.6 µs from the engine to the pins. Rules on the emulator's ACKs and NAKs, duplicates and withholds are refused as not modelled. Emulator latency is not measured. |
| Generator lengths | Packet n and packet n + 256 have the same length for every seed, because the draw permutes the low eight bits of the number. |
| Checker limits | Two-beat new packets and replays that alternate at one beat per cycle after a stall are beyond the SRAM. Only a sender off the protocol, or a replay in which every second original was lost, sends them, and the checker then reports an overrun and marks the comparison incomplete. The slot clear of a bad packet whose slot is still needed is argued in the specification but no test reaches it. |
| Lane failing while the link is up | A lane that fails while the link is up keeps its alignment, so the port goes down at `ALIGN_LIMIT` but `EV_LANE_NOT_ALIGNED` names no lane. No scenario covers it, and the reference model fails such a run. |
| Untested register outcomes | The timing of `WINDOW` writes under traffic, the generator's stop on a lower `GEN_COUNT`, the responder with `RESP_CONTROL` bit 0 clear and the order of `RULE_COMMIT` and `ENABLE_NEXT` are stated in the interface description from the RTL and not tested. The reference model takes a `WINDOW` write at the earliest time it can land, and a checker disable and enable written close together under full load can exceed its 64 placement choices, in which case the check fails rather than guesses. |
| Raised GRACE and a taken floor | A `GRACE` raised after the ack floor was taken leaves that floor in place, because the grace FIFO no longer holds the acknowledgements older than the old G. A replay of packets acknowledged inside the new G then draws `EV_WINDOW_VIOLATION` instead of a replay start. The checker unit test `grace_raised_floor` shows it and is a listed miss (`tests/known_misses.txt`). |
| FIFO ports at the other side's reset | A crossing FIFO sees the other side's reset only through its registered hold, so its port refuses from the first edge that sees the reset, one edge after the reset asserts, and a transfer taken at that edge is discarded with the FIFO's contents. A hold queue release taken there is lost instead of waiting. The registered hold is a single flip-flop that samples an asynchronously asserted reset, and no MTBF has been worked out for it. Both follow from the mend of the transmit reset used as data, and neither is fixed. |
| Reset use check | `scripts/check_reset_uses.py` reads synthesized netlists only. Its list of accepted uses matches names that synthesis makes, so it can stop matching after a change, and it counts a flip-flop that the reset drives to a constant as reset even where that flip-flop sits in logic the reset does not clear. Planted fault 9 is listed as equivalent because the zero-delay simulation cannot show it, although skew between two synchronizers of one reset could. |
| Checker clear inside a packet | A `CHECK_CONTROL` clear that lands inside a packet raised `EV_CHECKER_OVERRUN` in a trial of `checker_clear_then_older_replay`. The specification does not give this case, the reference model does not predict it, and the scenario clears between packets. |
| Host write timing | The `SOFT_RESET` write of an 11-operation command acts 1.2145 µs after the command is sent, and the reference model allows 1.2 µs for a host write to land. `soft_reset_rx_link_status` passes, with no margin. |
| Card's own skip sets | The card's release sequence sends its two skip ordered sets 18 to 22 symbol times apart, COM to COM, which is less than the 55 symbol times plus the lane skew that link control needs of a partner. A device whose link control works like the card's may not deskew on it. |
| Protocol models | The Murphi models start synchronized and hold T and G fixed, so they do not include the checker rules of release 1.1, and `make model` was not run again. |
| Repeated code | `duplicates --change --base 5fd8b78` lists 13 pairs for release 1.1 at 02f2d08: the new directed checker cases in `tb_replay_checker.sv`, which repeat their set-up phases, the rule engine's output stage and register read stages, which share a shape with each other and with the hold queue, the two planted designs of the reset use check, and testbench set-up of the transmit framer's equivalence test. Release 1.0 left 31 pairs against 6ec8554 (among them the two carry chains of `rule_slot.sv`) and earlier changes 114 (port lists of the two central regions, the frozen transmit MAC copy, testbench set-up, the report reading of `scripts/path_list.py` and `scripts/check_hold.py`). None was factored. |
