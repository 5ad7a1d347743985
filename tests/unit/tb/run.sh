#!/usr/bin/env bash
# Link partner checks: coder in Verilator and Icarus, partners facing each other
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/tb/unit
mkdir -p "$out"
passed=0
failed=0

# count one step
step() {
  if [ "$2" -eq 0 ]; then passed=$((passed + 1)); echo "pass: $1"; else failed=$((failed + 1)); echo "FAIL: $1"; fi
}

# coder test in Verilator
echo "coder: Verilator"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH --top-module tb_partner_coder -Mdir "$out/coder" \
  sim/models/link_partner_pkg.sv tests/unit/tb/tb_partner_coder.sv > "$out/coder_build.log" 2>&1
"$out/coder/Vtb_partner_coder" > "$out/coder_verilator.log" 2>&1
grep -q "coder: [0-9]* passed, 0 failed" "$out/coder_verilator.log"
step "coder in Verilator" $?

# coder test in Icarus
echo "coder: Icarus"
iverilog -g2012 -o "$out/coder.vvp" sim/models/link_partner_pkg.sv tests/unit/tb/tb_partner_coder.sv \
  > "$out/coder_icarus_build.log" 2>&1 && vvp "$out/coder.vvp" > "$out/coder_icarus.log" 2>&1
grep -q "coder: [0-9]* passed, 0 failed" "$out/coder_icarus.log"
step "coder in Icarus" $?

# scenario expectations of the runner, on hand-made traces
echo "runner: expectations"
python3 tests/unit/tb/runner_expect.py > "$out/runner_expect.log" 2>&1
step "runner expectations" $?

# partners facing each other through the scenario runner
echo "partners: loopback scenarios"
python3 tb/run_tests.py --loopback --jobs 4 traffic_full_rate replay_after_nak wire_errors \
  one_skp_partner bug_wrong_replay clock_stop_mid_packet > "$out/loopback.log" 2>&1
status=$?
sed 's/^/  /' "$out/loopback.log" | grep -E "PASS|FAIL|passed"
step "partners in loopback" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
