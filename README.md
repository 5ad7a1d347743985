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

Release 1.3 is built from the RTL, constraints and flow scripts of 683db01, where both
images were placed and routed. Both meet the timing sign-off: every clock, hold, crossing
and reset use check on the committed seed, named before the run (inline seed 1, emulator
seed 2), and on other seeds (inline seeds 3 and 4, emulator seed 1). The margin is small,
and three of the eight seeds miss a clock (see Release 1.3 below and the known issues).

`make test` was run on a fresh clone at commit 579cfcd as CI runs it (`bash .ci/run` with
an empty HOME, 28 minutes with nothing else running) and ends with `552 passed, 0 failed`:
lint of both images, the pin plan, the documents, the unit tests, the 109 quick scenarios
of both images (107 passed and the 2 listed misses), the planted faults, synthesis with
packing of both images and the reset use check on both netlists.
`tests/known_misses.txt` lists two scenarios, `soft_reset_tx_b_release_m06` and `_p02`.

Other checks have been run outside CI, each recorded with its commit:

| Check | Commit | Result | Record |
|---|---|---|---|
| `make model` | 98ce238 | all seven variants pass, each under 300 s | `runs/model_replay.md` |
| Full place and route, both images, four seeds each | 683db01 | Inline seeds 1, 3 and 4 meet every clock (core_clk 81.8, 86.8, 85.6 MHz), seed 2 misses core_clk (76.3). Emulator seeds 2 and 1 meet every clock (core_clk 83.9, 85.3 MHz), seed 3 misses core_clk and tx_a_clk (70.1, 104.5) and seed 4 core_clk (77.9). Hold, crossings and reset uses pass on every seed (inline 95,131 endpoints and 1,236 paths, emulator 101,037 and 1,234) | `runs/pnr_release_1_3.md` |
| Earlier place and route | e31e539 and before | run C of release 1.3 at e31e539 missed the committed inline seed (core_clk 77.4 MHz); release 1.2 met the committed seeds at 17c276e, run A of release 1.2 at 18c9d9d and release 1.1 at c4e91a4 missed on a committed seed; release 1.0 met inline seed 4 and emulator seed 2 | `runs/pnr_release_1_3.md`, `runs/pnr_release_1_2.md`, `runs/pnr_release_1_1.md`, `runs/pnr_release.md` and older records |
| `make bitstream` | 683db01 | both images pack, inline from seed 1 and emulator from seed 2 | `runs/release_checks.md` |
| `make fourstate` | 683db01 | inline 37 passed, emulator 47 passed, 0 failed; each failed once with `--force-x` at 2ddad89 and a9ca689 | `runs/release_checks.md` |
| `make smoke` | 683db01 | inline `smoke` and emulator `emu_correct_device` pass on netlists synthesized from 683db01 | `runs/release_checks.md` |
| `make coverage` | 683db01 | 94.2% of 4,118 RTL lines in 53 files; 113 passed, 2 failed (112 of the 114 scenarios and the coverage judgement), the two being the listed misses of row 52 of the design review | `runs/release_checks.md` |
| `make rates` | 23d931a | 7 passed: 399.92 to 400.08 MB/s each way at the pins, every packet replayed once in both storms, SRAM controller efficiency 0.994 and at worst 0.764 over a 2 µs span under the SRAM's worst pattern. Not run again for release 1.3 | `runs/rates.md`, `runs/release_checks.md` |
| `make latency` | 683db01 | 13 passed; 1,270 ns at most pin to pin outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, derived limit 44, reset value 42 bounds the latency at 1,445 ns | `runs/release_checks.md`, `runs/admission_latency.md` |
| `make units` | 6ec8554 and 14969cb | rule engines 9,920 to 6,620 LUTs each, partner engines 2,290 to 1,717 | `runs/unit_use.md` |
| Replay checker out of context | 1f0db68 | 129.1 / 130.7 / 129.7 MHz against 107 MHz on seeds 1 to 3 | `runs/ooc_replay_checker.md` |
| Rule engine out of context | c6c46b0 | 112.9 / 118.3 MHz at 64 rules and 114.1 MHz at 70 rules against 107 MHz | `runs/ooc_rule_engine.md` |
| Partner engine out of context | a3fb559 | 116.9 / 123.4 MHz against 107 MHz | `runs/ooc_partner_engine.md` |
| Event capture out of context | 4411aeb | 130.7 / 135.2 / 134.6 MHz against 107 MHz | `runs/ooc_event_capture.md` |
| Link control out of context | d6c4608 | 129.1 / 124.2 MHz, receive path 108.0 to 119.0 MHz (core) against 107 MHz | `runs/ooc_shell.md` |
| Receive framer out of context | f3957c7 | core 134.4 / 143.5 / 136.0 MHz against 107 MHz | `runs/ooc_framer.md` |
| Transmit framer out of context | b0ab95f and d8ff0eb, apart | b0ab95f (core side): core 187.8 / 198.9 / 197.2 MHz, transmit 188.8 / 184.5 / 188.6 MHz; d8ff0eb (transmit side): transmit 173.7 / 172.6 / 166.7 MHz on the flags of `tests/unit/framer/ooc.sh`, seed 3 below the 167 MHz target. The framer with both changes was not timed alone | `runs/ooc_framer.md` |
| SRAM controller out of context | 250772e | 168.9 / 177.0 / 170.9 MHz against 133 MHz | `runs/ooc_shell.md` |
| Transmit MAC out of context | 38611fe | 234.0 / 235.6 MHz alone, host port eth_tx 188.6 / 188.1 MHz against 167 MHz | `runs/ooc_shell.md` |

The latency and recovery figures in the specification come from these runs, from unit
tests and from top-level scenarios, and the documents say which. The out-of-context
figures are those of the commits named, and the units were not timed alone again at
17c276e or 683db01, whose synthesis differs (see Release 1.2).

### Release 1.3

Release 1.3 mends the replay checker's ack floor after a write raises `GRACE`
(`doc/design_review.rst`, row 49). The grace FIFO drops an ACK advance when it becomes the
ack floor, so after a raise the floor can be younger than the new G while the advance G
ago is gone. A floor younger than G is not used until it is G old. Until then the checker
has no ack floor, so a replay may reach back as far as the window, the timer check takes
no floor time, and the last ACK advance does not count as G old for the early bound. The floor kept at a loss of
the sender's port is judged by its own age. This errs toward leniency, as a full grace FIFO
does, and the specification (State) and the interface description (checker windows) say
so. The reference model gives up the same floors.

The place and route ran at 683db01. The commits after it change tests, records and
documents only. No ECO or metal change was used.

Met at the release commit:

- Timing sign-off of both images on the seed named before the run and at least one other
  (`runs/pnr_release_1_3.md`).
- Function. Every scenario of both images passes (`make coverage`, 112 of 114 scenarios)
  except the two listed misses of a transmit reset's code errors, and 15 of the 17
  scenarios of the transmit reset sweep pass, the other two failing only on those code
  errors. Among them, `checker_grace_raised_under_traffic` replays packets acknowledged
  inside a raised G, and the checker unit tests `grace_raised_floor`,
  `grace_raised_link_floor`, `grace_raised_idle_start`, `grace_raised_floor_aged` and
  `grace_raised_link_floor_old` cover the floor after a raise.
- Latency and admission, coverage, the four-state runs, the netlist smoke test of each
  image and both bitstreams (`runs/release_checks.md`).
- Every crossing of both images that the crossing check traces is listed, synchronized and
  bounded in the routed delays of all eight seeds (1,236 and 1,234 paths in 42 groups). The
  PLL lock outputs are not traced (known issues).
- The pin and bank plan, clock and reset plans, floorplan and interface budgets of both
  images are in the specification, and the interface description covers the registers and
  events of both images with their outcomes where requests meet.

Not met or not shown: the known issues below.

### Release 1.2

Release 1.2 closes the timing of both images and mends the two findings on the crossing
FIFOs' reset holds (`doc/design_review.rst`, rows 50 and 51). Each crossing FIFO now takes
the other side's reset through two flip-flops, and a `SOFT_RESET` of a transmit or mem
domain stops the transmit framer or the SRAM controllers' command side one core cycle
before the far domain resets, so hold queue releases decided from then on wait. The reset
use check requires the two flip-flops. For timing, the checker's grace FIFO head and its
shadow's issue decision are registered, the transmit framer's ready is a flip-flop, the
receive framer stages its event requests as select bits, and the transmit framer loads its
prefetch entries from grouped copies of the enable. Synthesis maps LUTs with a delay target
of 2.5 ns, which also builds 5- to 7-input functions on the slice muxes.

Its place and route and release checks at 17c276e are recorded in `runs/pnr_release_1_2.md`
and `runs/release_checks.md`.

### Known issues

| Item | Reason |
|---|---|
| Timing margin | At 683db01 core_clk leaves 2 % on inline seed 1 and 5 % on emulator seed 2, the committed seeds, both limited by a rule engine's range table writes. Three of the eight seeds miss a clock: inline seed 2 core_clk 76.3 MHz (event capture A's cycle queue write enable), emulator seed 3 core_clk 70.1 and tx_a_clk 104.5 MHz and seed 4 core_clk 77.9 MHz (port A's transmit slice into transmit framer A, and the framer's FIFO output). Most of each limiting path is wire (`runs/pnr_release_1_3.md`). At e31e539, with the same change built another way, the committed inline seed missed (77.4 MHz). A change to the RTL or the flow may need more than four seeds to meet the sign-off again. |
| Framer strips | Keeping the emulator's central logic out of the framer strips as well stalled the legaliser for 27 minutes on the trial at b5b0979, as it did at 720b0cb's size, so only the port strips are closed to central cells. Placed regions per central unit did not help earlier (`runs/pnr_inline_floorplan.md`). |
| 70 rules | The rule engine's unit tests and `review12_rule69` run at 70 rules, and the engine meets 107 MHz alone at 70 rules (114.1 MHz on seed 1 at c6c46b0). At 70 rules each engine needs 2 more EBRs (38), and neither image was placed and routed at 70 rules, so closure of the second release is not shown. |
| LUT budget | At 683db01 the inline image takes 46,672 LUTs (34,608 LUT4 and 6,032 CCU2C) and the emulator 50,413 (37,345 and 6,534), flat `make synth`, against about 49,200 planned for each, with 130 DP16KD against 144. Synthesis also uses 3,301 and 3,749 PFUMX and 256 and 351 L6MUX21. |
| Rule load time | A rule load takes about 4,110 core cycles (51.4 µs) against about 530 before the range table, and under traffic with no headroom it can last until the traffic pauses. The load gap bounds it at 3.69 ms only while the backlog leaves more than two symbol times of headroom. |
| Link transmit timing | The forwarded clock's output delay is not compensated for process, voltage and temperature, and with the assumed tap spread of 20% the transmit budget fails hold by 0.06 ns at the device's pins at its reset value of 40 taps (see External interface timing in the specification). Each card must be trimmed through the port's `CLOCK_DELAY` register as Trimming a card there describes, and no card has been trimmed. The delay line's response to LOADN and MOVE is modelled from the vendor's simulation model, not measured, and no top-level scenario writes the register. Every I/O budget rests on assumed figures and none is timed by nextpnr. |
| CI time | The CI dry run at 579cfcd took 28 minutes with nothing else running (27 minutes at 23821d1 beside other runs), against the 20 minutes aimed at. |
| Hold | nextpnr-ecp5 has no hold analysis. Hold is met only by the project's check, which uses assumed figures (0.10 ns hold, 0.30 ns skew). |
| PLL lock crossings | The crossing check starts its paths at flip-flops, block RAMs and I/O cells, so it does not list the PLL lock outputs, which reach STATUS through a two-flop synchronizer in the netlist. |
| Emulator model | The engine half of the emulator's reference model (sender and responder) takes link outages from the stimuli and the card's link events rather than from the wire-derived link plan that its checker half uses, and its deadlines for replays, ACKs and NAKs assume up to 3.6 µs from the engine to the pins. Rules on the emulator's ACKs and NAKs, duplicates and withholds are refused as not modelled. Emulator latency is not measured. |
| Generator lengths | Packet n and packet n + 256 have the same length for every seed, because the draw permutes the low eight bits of the number. |
| Checker limits | Two-beat new packets and replays that alternate at one beat per cycle after a stall are beyond the SRAM. Only a sender off the protocol, or a replay in which every second original was lost, sends them, and the checker then reports an overrun and marks the comparison incomplete. The slot clear of a bad packet whose slot is still needed is argued in the specification but no test reaches it. |
| Lane failing while the link is up | A lane that fails while the link is up keeps its alignment, so the port goes down at `ALIGN_LIMIT` but `EV_LANE_NOT_ALIGNED` names no lane. No scenario covers it, and the reference model fails such a run. |
| Untested register outcomes | The timing of `WINDOW` writes under traffic, the generator's stop on a lower `GEN_COUNT`, the responder with `RESP_CONTROL` bit 0 clear and the order of `RULE_COMMIT` and `ENABLE_NEXT` are stated in the interface description from the RTL and not tested. The reference model takes a `WINDOW` write at the earliest time it can land, and a checker disable and enable written close together under full load can exceed its 64 placement choices, in which case the check fails rather than guesses. |
| Checker after a raised GRACE | Until a floor that a raise of `GRACE` left younger than G is G old, up to the new G (255 µs at most), the checker has no ack floor. A replay of packets acknowledged more than G ago is then taken as a replay, not reported as `EV_WINDOW_VIOLATION`, and the timer check takes no floor time, so an early replay may go unreported. The grace FIFO holds only the advances of the last G, so the older floor is not known. No test places a replay one packet inside the kept span of a link loss after a raise. |
| FIFO ports at the other side's reset | A crossing FIFO's port refuses from the second edge that sees the other side's reset. Where the core requests the far domain's reset (`SOFT_RESET` of a transmit or mem domain) the unit in front stops a core cycle earlier, but a reset that starts in the far domain (loss of PLL lock, forwarded clock loss, the board reset) cannot be seen earlier, and a transfer taken in those two edges is discarded with the FIFO's contents. A receive or eth_rx read in those edges returns an entry written before the reset. The pointer clear comes before the echo ends only because no FIFO's other clock is twice as slow as its own, and no MTBF has been worked out for the two-flop holds. In a metastable case a FIFO level output can show a wrong value for one cycle as a reset starts. |
| Reset use check | `scripts/check_reset_uses.py` reads synthesized netlists only. Its list of accepted uses matches names that synthesis makes, so it can stop matching after a change, and it counts a flip-flop that the reset drives to a constant as reset even where that flip-flop sits in logic the reset does not clear. It tells another clock's reset from the domain's own by the netlist's structure, it does not follow data uses behind the domain reset copies, and it accepts a synchronizer first stage that synthesis shares between several second stages. Synthesis merged the first stage of the clock delay's two-flop synchronizer in `port_tx` with lane 7's reset copy, so that stage has 20 loads, and the check does not report it. Planted fault 14 is listed as equivalent. |
| Code errors at a transmit reset | A `SOFT_RESET` of tx_b at one phase of the transmit clock against the core edges (every eighth edge of the release sweep) stops the data lanes one bit before the forwarded clock, so the device takes the last IDL as K28.4 and sees two or four code errors before its link drops. Scenarios `soft_reset_tx_b_release_m06` and `_p02` fail on them and are listed misses. The cause in the transmit path has not been traced, and the sweep covers tx_b of the inline image only. |
| Reference model at a receive reset | With the receive FIFOs' two-flop holds a device packet whose first beat reaches the checker's tap up to 100 ns after a receive reset can still pass whole, so the emulator's reference model tries such a packet unseen, cut and whole. Only `emu_reset_rx_a` needed it. The inline model accepts any unit lost from 4 µs before to 104 µs after a soft reset, so in the release sweep only each scenario's own ACK count tells a release that waited from one that was lost. |
| Shadow issue flag | The checker shadow's issue stage decides on a registered flag counted from the beats it has taken of a packet. No run loses a beat at the shadow's input after a compare packet's reads began, so the flag is not exercised there. |
| Checks not repeated for release 1.3 | `make rates` was not run again (last at 23d931a), the four-state runs were not repeated with a planted X, `make model` and `make units` were not run, and no unit was timed alone at 683db01 or 17c276e, whose synthesis differs from that of the out-of-context records. |
| Receive framer equivalence | `tests/unit/framer/rx_equiv.sh` and `tx_equiv.sh` compare the framers with an earlier commit on random streams and are run by hand, not in CI. |
| Checker clear inside a packet | A `CHECK_CONTROL` clear that lands inside a packet raised `EV_CHECKER_OVERRUN` in a trial of `checker_clear_then_older_replay`. The specification does not give this case, the reference model does not predict it, and the scenario clears between packets. |
| Host write timing | The `SOFT_RESET` write of an 11-operation command acts 1.2145 µs after the command is sent, and the reference model allows 1.2 µs for a host write to land. `soft_reset_rx_link_status` passes, with no margin. |
| Card's own skip sets | The card's release sequence sends its two skip ordered sets 18 to 22 symbol times apart, COM to COM, which is less than the 55 symbol times plus the lane skew that link control needs of a partner. A device whose link control works like the card's may not deskew on it. |
| Protocol models | The Murphi models start synchronized and hold T and G fixed, so they do not include the checker rules of releases 1.1 and 1.3, and `make model` was not run again. |
| Repeated code | `duplicates --change --base f91db98` lists 1 pair for release 1.3 at 579cfcd: the set-up phases of the directed cases in `tests/unit/checker/tb_replay_checker.sv`, each case a timeline of its own. The set-up the release's reference model cases shared is one helper since 579cfcd. `duplicates --change --base 187ba7e` listed 19 pairs for release 1.2 at 2717667: the run loops of the two framer equivalence scripts, two walks back from a reset synchronizer's input in `scripts/check_reset_uses.py`, the headers of the planted netlists of the reset use check and testbench set-up. Release 1.1 left 13 pairs against 5fd8b78, release 1.0 31 against 6ec8554 (among them the two carry chains of `rule_slot.sv`) and earlier changes 114 (port lists of the two central regions, the frozen transmit MAC copy, testbench set-up, the report reading of `scripts/path_list.py` and `scripts/check_hold.py`). None was factored. |
