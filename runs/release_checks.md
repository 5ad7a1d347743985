# Release checks: four-state run, netlist smoke test, coverage

The three release checks run outside CI as `make fourstate`, `make smoke` and `make coverage`.
Every run below used Icarus Verilog 13.0, Verilator 5.046 and Yosys 0.69 with at most four
jobs. The replay checker was not in the repository yet, so each run used the stub with its
ports (build/stub/replay_checker.sv), and each check says so where it matters.

## Four-state run

`scripts/fourstate.sh` compiles the real lle_top (VARIANT INLINE) with the ECP5 models and both
SRAM models in Icarus, drives the 125 MHz oscillator, the RGMII receive clock and two 250 MHz
forwarded clocks whose lanes carry skip sets, idle and 64-byte packets, and asserts the board
reset from 0 to 1 us and again from 30 to 31 us. Every output of lle_top is checked for X or Z
at each change and every 4 ns from 2.0 us on, one microsecond after the first release. The
slowest domain is the transmit port, whose reset falls 0.788 us after the release because
port_tx runs three 20-cycle edge clock steps first.

The first run found the SRAM address pins unknown for the whole run. The address stage in
sram_ctrl loaded the command FIFO head on every edge, and that head is unknown until the first
command is written. The checker unit reset the stage and now loads it only on issue (cc5f6a7).

| run | commit | result |
|---|---|---|
| idle sources | 73a6f12 | 20 passed, 2 failed: `FAIL sa_addr unknown at 10751 samples, first at 2.000 us`, same for sb_addr |
| idle sources, address stage reset | 5e6725f | 22 passed, 0 failed |
| packets added (31 sent per port, 19 crossed each way) | b1f7264 | 23 passed, 0 failed |
| bad input: `--force-x` forces dut.led_state[3] unknown at 20 us | f474f79 | 22 passed, 1 failed: `FAIL led unknown at 26 samples, first at 20.003 us` |

Two Icarus 13 limits needed care, and neither changes the design. The comparison
`VARIANT == "EMULATOR"` in lle_top.sv (line 46) aborts Icarus when VARIANT is the shorter
"INLINE", so the testbench passes the name padded with leading NULs. A typed string parameter
passed from port_rx.sv (line 64) into lane_rx.sv (line 3) cannot be bound, so the script
compiles a copy of lane_rx.sv with DEL_MODE untyped and prints that it did. The run also
reports one SRAM clock edge with unknown ce_n and we_n at 0.5235 us, inside the board reset,
because those pin registers have no reset. It is outside the check window and is listed as a
known issue.

Unchecked: the host port never sends a frame, because the RGMII host model does not compile in
Icarus 13, and the stub checker issues no SRAM command, so the SRAM control pins stay at their
idle values.

## Netlist smoke test

`python3 tb/run_tests.py --netlist FILE.json --only smoke` calls `scripts/netlist_smoke.sh`,
which converts the JSON netlist with `read_json; write_verilog -noattr`, checks that every cell
type has a model, checks the block RAM model, and builds tb_top around the netlist with
`-DNETLIST`. `make synth` stops at `unknown module 'replay_checker'`, so the runs used the
integrator's synthesis with the stub checker (build/stubsynth/lle_top.json: 31,467 LUT4,
22,751 TRELLIS_FF, 5,314 CCU2C, 314 TRELLIS_DPR16X4, 88 DP16KD).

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

| run | netlist | result |
|---|---|---|
| smoke | build/stubsynth/lle_top.json | build 604 s (1179 s on a loaded machine), 80 us in 6 s (12.7 us/s). A sent 28, B accepted 28; B sent 27, A accepted 27; no NAK, no replay, 0 testbench errors; latency 353 to 433 ns over 110 units. Fails only on `reference model tb/refmodel/check.py is missing` |
| bad input: port A lane 5 input cut (DELAYG A tied to 0 in the JSON) | build/release/broken/lle_top.json | FAIL: `partner reported not_drained 2 times`, `forbidden event EV_ELASTIC_OVERRUN seen x1320`, 0.6 us/s |
| `make smoke` | (synthesis) | stops at `rtl/top/central_inline.sv:142:3: error: unknown module 'replay_checker'` |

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
