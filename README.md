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

Both images of release 1.0 are built from the RTL of 14969cb. Each has one seed that meets
every clock with the project's hold and crossing checks, inline seed 4 and emulator seed 2,
and these are the committed seeds, named after that run. The sign-off asks for one more of
the three other seeds, and neither image meets that (see Release 1.0 below and the known
issues).

`make test` was run on a fresh clone at commit 7225c21, whose RTL and constraints
are those of 14969cb, as CI runs it (`bash .ci/run` with an empty HOME, 24 minutes beside another CI run for the first 11 of them),
and ends with `484 passed, 0 failed`: lint of both images, the pin plan, the unit tests, all
85 quick scenarios of both images, the planted faults, and synthesis with packing
of both images. `tests/known_misses.txt` lists no scenario.

Other checks have been run outside CI, each recorded with its commit:

| Check | Commit | Result | Record |
|---|---|---|---|
| `make model` | 98ce238 | all seven variants pass, each under 300 s | `runs/model_replay.md` |
| Full place and route, both images, four seeds each | 14969cb | Inline seed 4 meets every clock (core_clk 85.7 MHz), seeds 1, 2 and 3 miss core_clk (72.0, 79.6, 75.6 MHz) and seed 2 tx_a_clk (114.7). Emulator seed 2 meets every clock (core_clk 90.7 MHz), seeds 1, 3 and 4 stalled in legalising and were stopped after 44 minutes. Hold and crossings pass on every routed seed (inline 94,092 endpoints and 1,222 paths, emulator 100,000 and 1,220) | `runs/pnr_release.md` |
| Earlier place and route | 720b0cb and before | inline met on seeds 1 and 3 at 720b0cb, emulator not met | `runs/pnr_inline_release.md`, `runs/pnr_emulator.md` |
| `make bitstream` | 14969cb | both images pack from their committed seeds | `runs/release_checks.md` |
| `make fourstate` | 14969cb | inline 37 passed, emulator 47 passed, 0 failed; each fails once with `--force-x` (at 2ddad89 and a9ca689) | `runs/release_checks.md` |
| `make smoke` | 14969cb | inline `smoke` and emulator `emu_correct_device` pass on the synthesized netlists | `runs/release_checks.md` |
| `make coverage` | 14969cb | 94.3% of 4,086 RTL lines in 52 files, every scenario of both images passing (91 passed, 0 failed). The CRC modules, whose mask functions run only during elaboration, and the 8b/10b encoder are the least covered | `runs/release_checks.md` |
| `make rates` | 14969cb | 7 passed: 399.92 to 400.08 MB/s each way at the pins against 400 MB/s scaled by each clock, 48 to 49 M SRAM words per second against the demand, every packet replayed once in both storms, controller efficiency 0.994 and at worst 0.764 over a 2 µs span under the SRAM's worst pattern | `runs/rates.md` |
| `make latency` | 14969cb | 450 to 1,270 ns pin to pin outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, derived limit 44, reset value 42 bounds the latency at 1,445 ns | `runs/admission_latency.md` |
| `make units` | 6ec8554 and 14969cb | rule engines 9,920 to 6,620 LUTs each, partner engines 2,290 to 1,717 | `runs/unit_use.md` |
| Replay checker out of context | 5b56558 | 126.1 / 122.6 MHz against 107 MHz on seeds 1 and 2 | `runs/ooc_replay_checker.md` |
| Rule engine out of context | c6c46b0 | 112.9 / 118.3 MHz at 64 rules and 114.1 MHz at 70 rules against 107 MHz | `runs/ooc_rule_engine.md` |
| Partner engine out of context | a3fb559 | 116.9 / 123.4 MHz against 107 MHz | `runs/ooc_partner_engine.md` |
| Event capture out of context | 4411aeb | 130.7 / 135.2 / 134.6 MHz against 107 MHz | `runs/ooc_event_capture.md` |
| Link control out of context | d6c4608 | 129.1 / 124.2 MHz, receive path 108.0 to 119.0 MHz (core) against 107 MHz | `runs/ooc_shell.md` |
| Transmit framer and path out of context | 68b7022 | framer 189.3 / 185.1 / 187.1 MHz, transmit path 189.0 / 181.2 / 179.5 MHz against 167 MHz | `runs/ooc_framer.md`, `runs/ooc_shell.md` |
| SRAM controller out of context | 250772e | 168.9 / 177.0 / 170.9 MHz against 133 MHz | `runs/ooc_shell.md` |
| Transmit MAC out of context | 38611fe | 234.0 / 235.6 MHz alone, host port eth_tx 188.6 / 188.1 MHz against 167 MHz | `runs/ooc_shell.md` |

The latency and recovery figures in the specification come from these runs, from unit
tests and from top-level scenarios, and the documents say which.

### Release 1.0

The release commit is 14969cb. The commits after it change the records and documents, the
Makefile's committed seeds and the reference model's unit cases, and none changes the RTL,
the constraints or the synthesis and place-and-route scripts. Both images are built,
checked and packed at 14969cb, and every release check of the sign-off was run there.

Met at the release commit:

- Function. Every scenario of both images passes (`make coverage`, 91 passed) and CI's
  quick set passes. The replay checker compares every replay of back-to-back 12-byte
  packets after the card's longest stall and of 512-byte packets among them at full load,
  and keeps `EV_CHECKER_OVERRUN` for traffic beyond the link's limits. A lane that never
  aligns takes its port down after `ALIGN_LIMIT` (80 µs) with `EV_LANE_NOT_ALIGNED`, and
  the port comes back when the lane aligns. Every latency reading pairs the input with the
  output the card made of it, and a reading below 430 ns fails. The forwarded clock's
  delay is the `CLOCK_DELAY` register, loaded while the transmitter is held. Generated
  packet lengths come from a keyed permutation, so every length appears two or three times
  in any 256 numbers for every seed.
- Rates, latency and admission (`runs/rates.md`, `runs/admission_latency.md`).
- Coverage 94.3%, the four-state runs, the netlist smoke test of each image and both bitstreams
  (`runs/release_checks.md`).
- Every crossing of both images that the crossing check traces is listed, synchronized
  and bounded in the routed delays of the routed seeds (1,222 and 1,220 paths in 42
  groups, `runs/pnr_release.md`). The PLL lock outputs are not traced (known issues).
- Each image meets every clock, hold included, on its committed seed.
- The pin and bank plan, clock and reset plans, floorplan and interface budgets of both
  images are in the specification, and the interface description covers the registers
  and events of both images with their outcomes where requests meet.

Not met at the release commit:

- Timing sign-off on a second seed, for both images. The inline image's other seeds miss
  core_clk in the rule engines' table paths, and the emulator's other seeds did not finish
  legalising (`runs/pnr_release.md`).
- The rest is in the known issues below.

### Known issues

| Item | Reason |
|---|---|
| Timing sign-off, second seed | At 14969cb each image meets every clock on one seed only (inline 4, emulator 2, `runs/pnr_release.md`), and the sign-off asks for one of the three other seeds too. Inline seeds 1, 2 and 3 miss core_clk at 72.0, 79.6 and 75.6 MHz in rule engine B's column writer and output stage, and seed 2 tx_a_clk at 114.7 MHz. The range tables raised the EBR count from 98 to 130 of 208, so the engines' tables take EBR sites at the ends of the rows and their paths cross the die. A fix needs registered table outputs or a registered column writer, which shifts the engine's pipeline, and was not tried. The inline image met on two seeds at 720b0cb before these changes. |
| Emulator legalising | Emulator seeds 1, 3 and 4 at 14969cb stayed in the static placer's strict legalisation for 44 minutes and were stopped. The port strips hold 7,993 cells against 7,599 at 720b0cb (the lane limit, the elastic buffers' two-step decode and the clock delay's controller), and no emulator seed stalled in the trial before the clock delay was merged, so the port strips' clock and reset pairs are the likely cause. This was not isolated by a run. |
| Committed seeds | The committed seeds (inline 4, emulator 2) were chosen after the release run, as the one seed of each image that closed. |
| Framer strips | Keeping the emulator's central logic out of the framer strips as well stalled the legaliser for 27 minutes on the trial at b5b0979, as it did at 720b0cb's size, so only the port strips are closed to central cells. Placed regions per central unit did not help earlier (`runs/pnr_inline_floorplan.md`). |
| 70 rules | The rule engine's unit tests and `review12_rule69` run at 70 rules, and the engine meets 107 MHz alone at 70 rules (114.1 MHz on seed 1 at c6c46b0). At 70 rules each engine needs 2 more EBRs (38), and neither image was placed and routed at 70 rules, so closure of the second release is not shown. |
| LUT budget | At 14969cb the inline image takes 46,302 LUTs and the emulator 49,926 (flat `make synth`), against about 49,200 planned for each, with 130 DP16KD against 144. |
| Rule load time | A rule load takes about 4,110 core cycles (51.4 µs) against about 530 before the range table, and under traffic with no headroom it can last until the traffic pauses. The load gap bounds it at 3.69 ms only while the backlog leaves more than two symbol times of headroom. |
| Link transmit timing | The forwarded clock's output delay is not compensated for process, voltage and temperature, and with the assumed tap spread of 20% the transmit budget fails hold by 0.06 ns at the device's pins at its reset value of 40 taps (see External interface timing in the specification). Each card must be trimmed through the port's `CLOCK_DELAY` register as Trimming a card there describes, and no card has been trimmed. The delay line's response to LOADN and MOVE is modelled from the vendor's simulation model, not measured, and no top-level scenario writes the register. Every I/O budget rests on assumed figures and none is timed by nextpnr. |
| CI time | The CI dry run at 7225c21 took 24 minutes, above the 20 minutes aimed at, while it shared the machine with another dry run for 11 minutes. The rule engine's unit suite grew to 73 runs and the quick set to 85 scenarios in this release. It was not timed alone. |
| Hold | nextpnr-ecp5 has no hold analysis. Hold is met only by the project's check, which uses assumed figures (0.10 ns hold, 0.30 ns skew). |
| PLL lock crossings | The crossing check starts its paths at flip-flops, block RAMs and I/O cells, so it does not list the PLL lock outputs, which reach STATUS through a two-flop synchronizer in the netlist. |
| Emulator model | The engine half of the emulator's reference model (sender and responder) takes link outages from the stimuli and the card's link events rather than from the wire-derived link plan that its checker half uses, and its deadlines for replays, ACKs and NAKs assume up to 3.6 µs from the engine to the pins. Rules on the emulator's ACKs and NAKs, duplicates and withholds are refused as not modelled. Emulator latency is not measured. |
| Generator lengths | Packet n and packet n + 256 have the same length for every seed, because the draw permutes the low eight bits of the number. |
| Checker limits | Two-beat new packets and replays that alternate at one beat per cycle after a stall are beyond the SRAM. Only a sender off the protocol, or a replay in which every second original was lost, sends them, and the checker then reports an overrun and marks the comparison incomplete. The slot clear of a bad packet whose slot is still needed is argued in the specification but no test reaches it. |
| Lane failing while the link is up | A lane that fails while the link is up keeps its alignment, so the port goes down at `ALIGN_LIMIT` but `EV_LANE_NOT_ALIGNED` names no lane. No scenario covers it, and the reference model fails such a run. |
| Untested register outcomes | The timing of `WINDOW`, `GRACE` and `REPLAY_TIMEOUT` writes under traffic, the generator's stop on a lower `GEN_COUNT`, the responder with `RESP_CONTROL` bit 0 clear and the order of `RULE_COMMIT` and `ENABLE_NEXT` are stated in the interface description from the RTL and not tested. |
| Repeated code | `duplicates --change --base 6ec8554` lists 31 pairs for this release at 4fe7482, where the storm driver's wait loops are shared, among them the two carry chains of `rule_slot.sv` (the count and limit counters, which one chain module of a given width could serve, left as they are because it would change the release RTL), set-up shared by `flow/unit_use.sh` and `flow/synth.sh`, and repeated phases of the event capture and rule engine testbenches. Earlier changes left 114 pairs (port lists of the two central regions, the frozen transmit MAC copy, testbench set-up, the report reading of `scripts/path_list.py` and `scripts/check_hold.py`). None was factored. |
