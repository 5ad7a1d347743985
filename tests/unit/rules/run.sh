#!/usr/bin/env bash
# Rule engine unit tests: lint, testbench at 64 and 70 rules and on carry chains, planted faults
set -u
cd "$(dirname "$0")/../../.."
out=build/rules/unit
mkdir -p "$out"
passed=0
failed=0

# Count one result
result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

sources() {
  local root=$1
  echo "$root/rtl/lle_pkg.sv $root/rtl/central/rule_engine.sv $root/rtl/central/rule_slot.sv
    $root/rtl/central/rule_fifo.sv $root/rtl/central/rule_seq_table.sv $root/rtl/central/match_table.sv $root/rtl/central/hold_queue.sv
    $root/rtl/central/dup_buffer.sv $root/rtl/central/rule_copy.sv"
}

# Build the testbench with Icarus
build() {
  local image=$1 root=$2 rules=$3
  iverilog -g2012 -Ptb_rule_engine.RULES="$rules" -o "$out/$image.vvp" -s tb_rule_engine \
    $(sources "$root") tests/unit/rules/tb_rule_engine.sv >"$out/$image.build.log" 2>&1
}

# Lint at both sizes, ignoring unused constants of the shared package
for rules in 64 70; do
  echo "== lint RULES=$rules"
  if ! command -v verilator >/dev/null; then
    result fail "lint $rules (no verilator)"
    continue
  fi
  verilator --lint-only -Wall -GRULES=$rules --top-module rule_engine $(sources .) >"$out/lint_$rules.log" 2>&1
  own=$(grep -E '^%(Warning|Error)' "$out/lint_$rules.log" | grep -v 'lle_pkg.sv' | grep -v 'Exiting due to' || true)
  if [ -n "$own" ]; then
    echo "$own" | head -n 10
    result fail "lint $rules"
  else
    result pass "lint $rules"
  fi
done

# Start builds and runs side by side, at most this many at once
parallel=${RULE_JOBS:-3}

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
}

# Count the tests of one finished run
count_tb() {
  local image=$1 label=$2
  echo "== testbench $label"
  if [ ! -f "$out/$image.vvp" ]; then
    grep -v sorry "$out/$image.build.log" 2>/dev/null | head -n 10
    result fail "testbench build $label"
    return
  fi
  grep -E '^(PASS|FAIL|  )' "$out/run_$image.log" | sed 's/^/   /'
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed' "$out/run_$image.log"; then
    tail -n 5 "$out/run_$image.log"
    result fail "testbench $label did not finish"
    return
  fi
  while read -r verdict name; do
    if [ "$verdict" = PASS ]; then
      result pass "$name/$label"
    else
      result fail "$name/$label"
    fi
  done < <(grep -E '^(PASS|FAIL) ' "$out/run_$image.log")
  # Fail on any check inside the RTL, which reports with $error and stops no test
  if grep -qE '^ERROR: .*rule_engine: ' "$out/run_$image.log"; then
    grep -m 3 -E '^ERROR: ' "$out/run_$image.log"
    result fail "RTL checks/$label"
  fi
}

# Build and run every test at each size
for rules in 64 70; do
  echo "== testbench RULES=$rules: started"
  rm -f "$out/tb_$rules.vvp"
  throttle
  ( build "tb_$rules" . "$rules" &&
    timeout 900 vvp -n "$out/tb_$rules.vvp" ${TEST:+"+test=$TEST"} >"$out/run_tb_$rules.log" 2>&1 ) &
done

# Run the qualifier tests again on the slots' carry chains, as synthesis builds them, with
# Yosys's cell models
echo "== testbench RULES=64 on CCU2C chains: started"
lib=$(yosys-config --datdir 2>/dev/null)/lattice
printf '`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' >"$out/chain_models.v"
rm -f "$out/chain_64.vvp"
throttle
( [ -f "$lib/ccu2c_sim.vh" ] &&
  iverilog -g2012 -DSYNTHESIS -DCELL_MODELS -I "$lib" -Ptb_rule_engine.RULES=64 \
    -o "$out/chain_64.vvp" -s tb_rule_engine $(sources .) tests/unit/rules/tb_rule_engine.sv \
    "$out/chain_models.v" >"$out/chain_64.build.log" 2>&1 &&
  timeout 900 vvp -n "$out/chain_64.vvp" "+test=${TEST:-qualifier,qualifier_limits,reload_counting,priority}" \
    >"$out/run_chain_64.log" 2>&1 ) &

# Plant each fault and run its test, leaving a verdict
run_fault() {
  local fault=$1 test=$2 dir="$out/fault_$1"
  mkdir -p "$dir"
  rm -f "$dir/verdict"
  if ! python3 tests/unit/rules/faults.py plant "$fault" . "$dir" 2>"$dir/plant.log"; then
    echo "fail not planted" >"$dir/verdict"
  elif ! build "fault_$fault/tb" "$dir" 64; then
    echo "fail build" >"$dir/verdict"
  else
    timeout 300 vvp -n "$out/fault_$fault/tb.vvp" "+test=$test" >"$dir/run.log" 2>&1
    if grep -q "^FAIL $test" "$dir/run.log" || grep -qE '^ERROR: .*rule_engine: ' "$dir/run.log"; then
      echo "pass $(grep -m 1 'ERROR' "$dir/run.log" | sed 's/^ *//')" >"$dir/verdict"
    else
      echo "fail not caught by $test" >"$dir/verdict"
    fi
  fi
}

faults=()
if [ -z "${TEST:-}" ]; then
  while read -r fault test; do
    faults+=("$fault $test")
    echo "== planted fault $fault: started, expecting $test to fail"
    throttle
    run_fault "$fault" "$test" </dev/null &
  done < <(python3 tests/unit/rules/faults.py list)
fi
wait

# Report in a fixed order once everything has finished
count_tb tb_64 64
count_tb tb_70 70
count_tb chain_64 64-ccu2c
for entry in "${faults[@]}"; do
  read -r fault test <<<"$entry"
  echo "== planted fault $fault: expecting $test to fail"
  read -r verdict detail <"$out/fault_$fault/verdict" 2>/dev/null || verdict=fail
  if [ "$verdict" = pass ]; then
    echo "   caught: $detail"
    result pass "fault $fault"
  else
    cat "$out/fault_$fault/plant.log" 2>/dev/null
    result fail "fault $fault (${detail:-no verdict})"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
