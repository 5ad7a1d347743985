# Release checks: four-state run, netlist smoke test, coverage

The three release checks run outside CI as `make fourstate`, `make smoke` and `make coverage`,
and the first two take `VARIANT=INLINE` (the default) or `VARIANT=EMULATOR`. Every run below
used Icarus Verilog 13.0, Verilator 5.046 and Yosys 0.69 with at most four jobs, and every
run from 2ddad89 on used three. The first runs, up to f474f79 and 31838ce, used the stub
checker (build/stub/replay_checker.sv) because the replay checker was not in the repository
yet. Later runs use the real one.

## Four-state run

`make fourstate VARIANT=...` runs `scripts/fourstate.sh --variant ...`, which compiles the real
lle_top of that image with the ECP5 models and both SRAM models in Icarus. The testbench drives
the 125 MHz oscillator and two 250 MHz forwarded clocks whose lanes carry skip sets, idle and
64-byte packets from 14 us. It asserts the board reset from 0 to 1 us and again from 30 to
31 us, and 2 us after each release it sends one host command through the RGMII receive pins.
The command reads the card identity, the image and rule count word and a replay checker
register, writes and reads back the scratch register, and in the emulator image starts both
partner engines with a gap of 16. The PHY reset pulse is cut short after the first core reset
release, as in the card testbench.

From 2.0 us to the end at 50 us, each of these signals is checked for X or Z at every change
and every 4 ns:

| group | signals | images |
|---|---|---|
| card pins | every output of lle_top (21 rows) | both |
| central region outputs | a_rx_ready, a_tx_valid, a_tx_beat[71:64] while valid, a_tx_drain_hold, the same for port B, sa_cmd_valid, sa_cmd_write and sa_cmd_addr while valid, the same for SRAM B, reg_ready (13 rows) | both |
| partner engine outputs | out_valid, out_beat[71:64] while valid, reg_ready, ev_valid, ev_code while valid, for u_engine_a and u_engine_b (10 rows) | emulator |

The run also passes if the SRAM models see no unknown pin at a clock edge, if traffic flows
and if both host commands are answered with the expected words. Traffic means packets cross
the card both ways in the inline image. In the emulator image each port must receive packets
and send both engine packets and DLLPs. An inline run has 37 checks and an emulator run 47.
The slowest pin is a transmit lane, whose reset falls 0.804 us after the release because
port_tx runs three 20-cycle edge clock steps first.

The first run of the new rows, before 2ddad89, failed on `sa_cmd write,addr` at 24 samples,
first at 14.491 us. The command valid rises one delta cycle ahead of its address within the
same time step, so the row was unknown for zero time and never at a clock edge. That was a
fault in the testbench, which now counts a signal as unknown only if it is still unknown
1 ps later.

| run | commit | wall | result |
|---|---|---:|---|
| idle sources | 73a6f12 | | 20 passed, 2 failed: `FAIL sa_addr unknown at 10751 samples, first at 2.000 us`, same for sb_addr |
| idle sources, address stage reset | 5e6725f | | 22 passed, 0 failed |
| packets added (31 sent per port, 19 crossed each way) | b1f7264 | | 23 passed, 0 failed |
| bad input: `--force-x` forces dut.led_state[3] unknown at 20 us | f474f79 | | 22 passed, 1 failed: `FAIL led unknown at 26 samples, first at 20.003 us` |
| pins only, as before, `scripts/fourstate.sh` | de196b7 | 47 s | 23 passed, 0 failed, 31 sent and 19 crossed each way |
| `make fourstate VARIANT=INLINE` | 2ddad89 | 36 s | 37 passed, 0 failed, 36 sent and 24 crossed each way, 2 commands answered |
| `scripts/fourstate.sh --force-x` | 2ddad89 | 36 s | 36 passed, 1 failed: `FAIL led unknown at 26 samples, first at 20.004 us` |
| `make fourstate VARIANT=INLINE` | a9ca689 | 38 s | 37 passed, 0 failed, 36 sent and 24 crossed each way, 2 commands answered |
| `make fourstate VARIANT=EMULATOR` | a9ca689 | 47 s | 47 passed, 0 failed. Each port received 24 of 36 packets and its transmitter took 60 engine packets and 24 DLLPs, 2 commands answered |
| `scripts/fourstate.sh --variant EMULATOR --force-x`, engine_a_valid forced unknown at 20 us for 100 ns | a9ca689 | 39 s | 46 passed, 1 failed: `FAIL engine_a out_valid unknown at 26 samples, first at 20.000 us` |

Commits 2ddad89 and de196b7 have the same inline design. At a9ca689 the branch contains the
emulator image and the replay checker's link level input.

Two Icarus 13 limits needed care, and neither changes the design. The comparison
`VARIANT == "EMULATOR"` in lle_top.sv aborts Icarus when VARIANT is the shorter "INLINE", so
the testbench passes the name padded with leading NULs. The card's RGMII host model does not
compile in Icarus 13 (reference ports and queue arguments), so the four-state bench has its own
command source with fixed arrays (tests/fourstate/host_source.sv). Every run reports one SRAM
clock edge with unknown ce_n and we_n at 0.5235 us, inside the board reset, because those pin
registers have no reset. It is outside the check window and is listed as a known issue.

Unchecked: the engines raise no event in these runs (ev_valid never changes), the MDIO pins
stay idle because no PHY register is read, and the inline rule engines have no rule loaded.

## Netlist smoke test

`make smoke VARIANT=... JOBS=3` synthesizes that image (`make synth`) and runs
`python3 tb/run_tests.py --netlist FILE.json --only SCENARIO --build-jobs 3 --jobs 1`. The
scenario is `smoke` for the inline image and `emu_correct_device` for the emulator image, the
emulator's plain traffic case. The runner calls `scripts/netlist_smoke.sh`, which converts the
JSON netlist with `read_json; write_verilog -noattr`, checks that every cell type has a model,
checks the block RAM model, and builds tb_top around the netlist with `-DNETLIST`. Both images
share build/release/netlist, so a change of image rebuilds the binary.

Three problems came up on the way to a running netlist:
- Yosys's cells_sim.v declares DP16KD only as a black box, and Verilator keeps the first of
  two declarations, so a model added after it was ignored. The build reads common_sim.vh and
  ccu2c_sim.vh, which hold the same cell models without the black box, and the new model
  sim/netlist/DP16KD.v.
- Yosys's TRELLIS_IO model tests its enable against z, which Verilator refuses on a port
  (`Unsupported: tristate in top-level IO: 'T'`). The conversion expands TRELLIS_IO from that
  same model inside the netlist with techmap.
- `--no-sched-zero-delay` aborted the first run (`#0 delay executed at runtime`, from DELAYG
  with a zero delay). The build now takes `-Wno-ZERODLY` as the RTL build does.

The DP16KD model was checked against five inferred memories of the card's shapes (1024x10 and
64x72 on two clocks, 512x72 without collision check, 2048x128 with old data on a collision,
4096x4), synthesized with synth_ecp5 into 9, 18, 36 and 4-bit blocks. RTL and netlist agree at
all 36,000 compared samples. With the two 9-bit halves of a word swapped in the model, 35,992
samples differ and the check fails.

The first runs used a synthesis with the stub checker
(build/stubsynth/lle_top.json: 31,467 LUT4, 22,751 TRELLIS_FF, 5,314 CCU2C, 314
TRELLIS_DPR16X4, 88 DP16KD), because `make synth` stopped at the missing replay checker.

| run | commit | netlist | result |
|---|---|---|---|
| smoke | | build/stubsynth/lle_top.json | build 604 s (1179 s on a loaded machine), 80 us in 6 s (12.7 us/s). A sent 28, B accepted 28; B sent 27, A accepted 27; no NAK, no replay, 0 testbench errors; latency 353 to 433 ns over 110 units. Fails only on `reference model tb/refmodel/check.py is missing` |
| bad input: port A lane 5 input cut (DELAYG A tied to 0 in the JSON) | | build/release/broken/lle_top.json | FAIL: `partner reported not_drained 2 times`, `forbidden event EV_ELASTIC_OVERRUN seen x1320`, 0.6 us/s |
| `make smoke VARIANT=INLINE JOBS=3` | de196b7 | inline_r64: 37,199 LUT4, 34,925 TRELLIS_FF, 98 DP16KD | 1 passed, 0 failed. Synthesis 365 s, netlist build 3,873 s, 80 us in 10 s (8.2 us/s), 71 min in all. A sent 28, B accepted 28; B sent 27, A accepted 27; no NAK, no replay, only the two EV_LINK_UP events; latency 445 to 545 ns (mean 514) over 110 units, drift 5 ns; reference model `PASS: 11 checks` |
| `make synth VARIANT=EMULATOR`, then `make smoke VARIANT=EMULATOR JOBS=3` | a9ca689 | emulator_r64: 40,468 LUT4, 38,281 TRELLIS_FF, 98 DP16KD | 1 passed, 0 failed. Synthesis 308 s, netlist build 3,076 s, 150 us in 17 s (8.6 us/s), 57 min in all. Device A sent 216 packets and engine A accepted 214 and sent 169 ACKs, engine A sent 114 new packets and device A accepted all 114; device B sent 55 and engine B accepted 54 and sent 55 ACKs, engine B sent 117 and device B accepted 117; no NAK, no replay, only the two EV_LINK_UP events; reference model `PASS: 11 checks`, engine readback agrees in all 15 counters |
| `make smoke VARIANT=INLINE JOBS=3`, synthesis included, each generated file compiled on its own | 829a893 | inline_r64: 37,446 LUT4, 35,061 TRELLIS_FF, 98 DP16KD | 1 passed, 0 failed. Netlist build 2,372 s, 80 us in 8 s (9.6 us/s), 44 min in all. Traffic, latency (445 to 545 ns over 110 units), events and the model's verdict as at de196b7 |
| bad input: the inline `smoke` scenario on the emulator netlist, `python3 tb/run_tests.py --netlist build/synth/emulator_r64/lle_top.json --only smoke --build-jobs 3` | a9ca689 | emulator_r64 | 0 passed, 1 failed: `partner reported elastic_overflow 2 times`, reference model `missing B-in pkt seq 2 at 41.480 us` and more, since the emulator forwards nothing between ports |

The netlist build is the long step. By default Verilator joins the generated C++ files into
one compile unit per job, and at three jobs one of the three units took about an hour alone at
-O2 while the other two took 7 and 27 minutes. The 30 files of that unit took 17 minutes when
compiled one by one, and a single 2.8 MB file of it took 58 s at -O0, 72 s at -O1 and 64 s at
-O2 (the last with the precompiled header), so the time goes into the joined unit rather than
the optimization level. From 829a893 the build passes `--output-groups 0`, which cut the inline
build from 3,873 s to 2,372 s on an equally loaded machine. The emulator build has not been
timed with it yet.

## Coverage

`make coverage` builds the card testbench with `--coverage-line`, runs every scenario, merges
the coverage files with verilator_coverage and judges rtl/ alone with `scripts/coverage.py`,
which writes a per-file table (report/coverage.md) and the unreached lines (report/uncovered.txt).
`make coverage` itself stops at the missing replay checker, so the figures come from the same
command with `--extra build/stub/replay_checker.sv` at 31838ce (50 scenarios, 4 at once, two
builds of about a minute each, 4 minutes in all).

| file group | lines | covered |
|---|---:|---:|
| rtl/shell (20 files) | 1,125 | 1,021 |
| rtl/central (7 files) | 660 | 642 |
| rtl/host (7 files) | 399 | 374 |
| rtl/top (4 files) | 101 | 96 |
| total (38 files with line points) | 2,285 | 2,133 (93.3%) |

The lowest files are crc16_d32.sv (0%), crc32_d64.sv (4.5%) and enc_8b10b.sv (62.3%). Their
unreached lines are the bodies of functions that are evaluated at elaboration to build the
XOR masks and code tables, so no run can reach them. They stay in the total, which makes the
figure slightly low. The stub checker is outside rtl/ and is not counted, so the figure must be
taken again once rtl/central/replay_checker.sv lands.

Every scenario failed its own verdict (`reference model tb/refmodel/check.py is missing` in all
50, and some expected checker events, which the stub never emits), but each wrote its coverage
file, so the coverage verdict passed on its own: `coverage: total 93.3% of 2285 lines in 38
files`. On bad inputs the script fails: with the smoke run's file alone it reports `FAIL total
line coverage 78.4% is below 90%`, and with a line of garbage appended to a coverage file it
reports `unparsed line` and stops.

## Coverage with the replay checker, commit b2fddba

`make coverage JOBS=6` on a clean checkout of b2fddba (every unit present, no stand-in) ran
the 56 scenarios with line coverage and merged them: 94.5 % of 3,108 RTL lines in 46 files.
The run's verdict failed because `scripts/coverage.py` took the words "initial value" in a
comment of `rtl/central/checker_pkg.sv`, a package, for a process and counted the file as
never elaborated. The script now strips comments and needs a module declaration; judged
again on the same coverage files it passes, `3 passed, 0 failed`. Nine of the scenarios
failed their own verdicts in that run, the nine known misses of that commit; the tenth
failure in its closing line `47 passed, 10 failed` was the coverage verdict itself.

## Final runs of both images, commits 1dc0839 and dd53cec

The netlist smoke tests ran on clean clones of 1dc0839 with `make smoke VARIANT=INLINE
JOBS=2` and `make smoke VARIANT=EMULATOR JOBS=2`, side by side with eight place-and-route
runs on the same machine.

| check | image | netlist build | run | result |
|---|---|---:|---|---|
| `make smoke` | inline | 3,204 s | `smoke`, 80 µs in 16 s | 1 passed, 0 failed, latency max 545 ns |
| `make smoke` | emulator | 3,028 s | `emu_correct_device`, 150 µs in 32 s | 1 passed, 0 failed |

`make fourstate` at 1dc0839 did not compile: Icarus 13 stopped with `Sorry: cannot evaluate
VEC4 expression` and a segmentation fault on the unpacked-array assignment pattern of link
control's error count delay, new since the runs above. dd53cec writes it as three
assignments, and Yosys `equiv_make` / `equiv_simple` / `equiv_induct` prove the new form
equal to the old (500 of 500 `$equiv` cells proven; the same script finds 36 unproven cells
when the third stage is wired to the first). At dd53cec `make fourstate VARIANT=INLINE`
gives 37 passed, 0 failed and `make fourstate VARIANT=EMULATOR` 47 passed, 0 failed. The
netlist smoke tests were not repeated at dd53cec, since the proof covers the change.

## Runs at the RTL of 720b0cb

720b0cb is the commit of the inline image's final place and route
(`runs/pnr_inline_release.md`). Its RTL adds register stages in the transmit framers, the
replay checkers and the rule engines and keeps the central logic out of the port strips.

| check | commit | result |
|---|---|---|
| `make fourstate VARIANT=INLINE` | cb2fd69 | 37 passed, 0 failed |
| `make fourstate VARIANT=EMULATOR` | cb2fd69 | 47 passed, 0 failed |
| `make coverage JOBS=4` | cb2fd69 | 94.6 % of 3,838 lines in 51 files, but `registers_and_soft_resets` failed (83 passed, 1 failed) |
| `make coverage JOBS=5` | 8fccb6e | 94.6 % of 3,838 lines in 51 files, 84 passed, 0 failed |
| `make smoke VARIANT=INLINE JOBS=3` | 3a60f84 | `smoke` passes on the synthesized netlist (build 1,847 s, run 8 s, latency max 545 ns) |
| `make smoke VARIANT=EMULATOR JOBS=3` | 720b0cb | `emu_correct_device` passes on the synthesized netlist (build 1,841 s, run 17 s) |

In the coverage build `registers_and_soft_resets` read 0xFFFF from `MDIO_DATA` twice, where
the PHY model should have answered 0x0022 and 0x1234. The model took its MDIO sample in an
always block through a variable with an initializer, which is static, so the sample was set
once at time zero. The normal Verilator build set it at every edge, and the coverage build
did not. The model now sets it by a statement (8fccb6e), and the scenario passes in both
builds. The RTL did not change.

The least covered files are the CRC functions `crc16_d32` (0 of 19 lines) and `crc32_d64`
(1 of 22), whose lines are functions that build the XOR masks during elaboration and never
run in simulation, and the 8b/10b encoder (31 of 51). `checker_pkg`, `lle_pkg`, `rgmii_tx`, `dec_8b10b` and `clock_gen` have no line
points. The commits between 720b0cb and those of the runs change only documents, records
and the PHY model. Each smoke run took its netlist from a clean clone, beside the other runs
of this table and four place-and-route runs.

## Release 1.0, RTL of 14969cb

14969cb is the commit of both images' release place and route (`runs/pnr_release.md`). Every
check below ran on a clean clone of it, beside the eight place-and-route runs, with the
commands of `make release` except where the table says otherwise.

| check | result |
|---|---|
| `make fourstate VARIANT=INLINE` | 37 passed, 0 failed |
| `make fourstate VARIANT=EMULATOR` | 47 passed, 0 failed |
| `make coverage JOBS=3` | 94.3 % of 4,086 lines in 52 files, every scenario of both images passing (91 passed, 0 failed) |
| `make rates JOBS=3 RATE_JOBS=3` | 7 passed, 0 failed (`runs/rates.md`) |
| `make latency JOBS=3` | 13 runs passed, no unit below 430 ns or over 1.5 µs outside long-duplicate spans, admission margin passed (`runs/admission_latency.md`) |
| `make smoke VARIANT=INLINE JOBS=2` | `smoke` passes on the synthesized netlist (latency max 545 ns), built in about 26 minutes |
| `make smoke VARIANT=EMULATOR JOBS=2` | `emu_correct_device` passes on the synthesized netlist, built in about 31 minutes |
| `make bitstream VARIANT=INLINE SEEDS="4 1 3 2"` | `lle_top.bit` of 1,430,073 bytes from seed 4 |
| `make bitstream VARIANT=EMULATOR SEEDS="2 1 3 4"` | `lle_top.bit` of 1,490,021 bytes from seed 2 |

The first pair of smoke runs failed in 23 seconds, because both ran in the same clone and
wrote the same netlist file, `build/release/netlist/lle_top_netlist.v`, which Verilator then
read half written. Each image was run again in a clone of its own. `make release` runs the
two images one after the other, so it does not meet this.

The least covered files are the same as at 720b0cb: `crc16_d32` (0 of 19 lines) and
`crc32_d64` (1 of 22), whose functions run only during elaboration, and the 8b/10b encoder
(31 of 51).

### CI dry runs

`bash .ci/run` with an empty HOME on a fresh clone of 944bc9b, the first commit with the
release records (RTL of 14969cb), failed in the reference model's unit suite with 92 passed
and 10 failed. Eight synthetic cases crashed in the model's choice of rule change windows,
because the model brings a loaded rule back no earlier than 51.2 µs after its load, while
those cases read the load as finished sooner, so each window's end came before its start.
The two emulator cases still used packet 0 of seed 1 at the old length draw, and twelve
packets of the new lengths outran the case's link drop at 30 µs. The model now takes the
read that saw the load finish as the latest return where a trace reads sooner, which real
traces never do, and the two cases follow the new draw (7225c21). The suite then passes
with 102 passed, 0 failed. The dry run on a fresh clone of 7225c21 ends with `484 passed, 0 failed` after 24 minutes
(382 unit checks, 85 quick scenarios, 13 planted faults, synthesis and packing of both
images). Both dry runs shared the machine for their first 11 minutes, so neither time is
that of CI alone, against the 17 minutes at 098d0a9.

## Release 1.1 at 037f0b3

Each check ran from its own clean clone of 037f0b3 (the two smoke tests in separate
clones, since they share the netlist file), beside the place and route of both images.
c4e91a4 and 9cdf6e8 change only the floorplan script's loop and the rule engine's unit
suite, so the RTL and the synthesized netlists are those of 037f0b3.

| check | result |
|---|---|
| `make fourstate VARIANT=INLINE` | 37 passed, 0 failed |
| `make fourstate VARIANT=EMULATOR` | 47 passed, 0 failed |
| `make smoke VARIANT=INLINE` | `smoke` passes on the synthesized netlist (1 passed, 0 failed) |
| `make smoke VARIANT=EMULATOR` | `emu_correct_device` passes on the synthesized netlist (1 passed, 0 failed) |
| `make coverage` | 94.3 % of 4,042 RTL lines in 53 files, 97 passed, 0 failed |
| `make latency` | 13 passed, 0 failed; 1,270 ns at most outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, limit 44, reset value 42 bounds the latency at 1,445 ns |
| `make rates` | 7 passed, 0 failed; 399.92 to 400.08 MB/s at the pins, SRAM efficiency 0.994, at worst 0.764 over a 2 µs span under the worst pattern |
| `make bitstream` | both images pack, inline from seed 1 and emulator from seed 2 of `runs/pnr_release_1_1.md` |

The four-state runs were not repeated with a planted X for this release. `make model` was
not run, because the Murphi models hold T and G fixed and start synchronized, so the
changed checker rules are not in them.

## Release 1.2 at 17c276e

Each check ran at 23d931a, whose RTL, constraints and flow are those of 17c276e, in clean
worktrees beside the CI dry run (the two smoke tests in separate worktrees, since they
share the netlist file). The smoke tests read the netlists synthesized for the place and
route of 17c276e. Synthesis of the inline image again at 2717667, which changes only a
comment of `flow/synth.sh`, gave a byte-identical netlist, and so did synthesis of both
images at 4a0e5c6, which changes comments in three RTL files without moving a line.

| check | result |
|---|---|
| `make fourstate VARIANT=INLINE` | 37 passed, 0 failed |
| `make fourstate VARIANT=EMULATOR` | 47 passed, 0 failed |
| `make smoke VARIANT=INLINE` | `smoke` passes on the synthesized netlist (1 passed, 0 failed) |
| `make smoke VARIANT=EMULATOR` | `emu_correct_device` passes on the synthesized netlist (1 passed, 0 failed) |
| `make coverage` | 94.2 % of 4,117 RTL lines in 53 files; 112 passed, 2 failed, the two failures being the listed misses `soft_reset_tx_b_release_m06` and `_p02` (the coverage run does not read `tests/known_misses.txt`) |
| `make latency` | 13 passed, 0 failed; 1,270 ns at most outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, limit 44, reset value 42 bounds the latency at 1,445 ns |
| `make rates` | 7 passed, 0 failed; 399.92 to 400.08 MB/s at the pins, every packet replayed once in both storms, SRAM efficiency 0.994, at worst 0.764 over a 2 µs span under the worst pattern |
| `make bitstream` | both images pack, inline from seed 1 and emulator from seed 2 of `runs/pnr_release_1_2.md` |

The four-state runs were not repeated with a planted X for this release, and `make model`
was not run (the Murphi models hold T and G fixed and start synchronized).

## Release 1.3 at 683db01

Each check ran at 683db01, where both images were placed and routed, in clean worktrees
beside the other runs (the two smoke tests in separate worktrees, since they share the
netlist file). Each smoke test synthesized its image again in its own worktree.

| check | result |
|---|---|
| `make fourstate VARIANT=INLINE` | 37 passed, 0 failed (35 s) |
| `make fourstate VARIANT=EMULATOR` | 47 passed, 0 failed (41 s) |
| `make smoke VARIANT=INLINE JOBS=2` | `smoke` passes on the synthesized netlist (1 passed, 0 failed; netlist build 1,810 s, 34 minutes in all) |
| `make smoke VARIANT=EMULATOR JOBS=2` | `emu_correct_device` passes on the synthesized netlist (1 passed, 0 failed; netlist build 2,141 s, 40 minutes in all) |
| `make coverage JOBS=3` | 94.2 % of 4,118 RTL lines in 53 files; 113 passed, 2 failed (112 of 114 scenarios and the coverage judgement), the two failures being the listed misses `soft_reset_tx_b_release_m06` and `_p02` (7 minutes) |
| `make latency JOBS=3` | 13 passed, 0 failed; 1,270 ns at most outside long-duplicate spans, none below 430 ns; A 485 ns, F 4, limit 44, reset value 42 bounds the latency at 1,445 ns |
| `make bitstream` | both images pack, inline from seed 1 and emulator from seed 2 of `runs/pnr_release_1_3.md` |

`make rates` was not run again, because the change acts only after a write raises `GRACE`,
which no rate run makes. The four-state runs were not repeated with a planted X, and `make
model` was not run (the Murphi models hold T and G fixed and start synchronized).
