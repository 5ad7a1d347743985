#!/usr/bin/env bash
# Checks run by CI
set -uo pipefail
mkdir -p build/checks
passed=0
failed=0
misses=()

# add up a suite whose log ends with "N passed, M failed"
count_suite() {
  local name=$1 log=$2 status=$3 line p f
  line=$(grep -E '[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "checks: $name printed no result line, counted as one failure"
    failed=$((failed + 1)); misses+=("$name")
    return
  fi
  p=$(echo "$line" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+')
  f=$(echo "$line" | grep -oE '[0-9]+ failed' | grep -oE '[0-9]+')
  if [ "$status" -ne 0 ] && [ "$f" -eq 0 ]; then f=1; fi
  passed=$((passed + p)); failed=$((failed + f))
  [ "$f" -eq 0 ] || misses+=("$name")
  echo "checks: $name $p passed, $f failed"
}

# count one pass/fail step
count_step() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1)); echo "checks: $name passed"
  else
    failed=$((failed + 1)); misses+=("$name"); echo "checks: $name FAILED"
  fi
}

# start synthesis and packing of the inline image in the background
echo "checks: synthesis and packing started"
( make --no-print-directory synth VARIANT=INLINE && make --no-print-directory pack VARIANT=INLINE ) \
  > build/checks/implement.log 2>&1 &
implement=$!

# lint
make --no-print-directory lint 2>&1 | tee build/checks/lint.log
count_step lint "${PIPESTATUS[0]}"

# pin plan
make --no-print-directory pins 2>&1 | tee build/checks/pins.log
count_step pin-plan "${PIPESTATUS[0]}"

# unit suites
scripts/run_units.sh 2>&1 | tee build/checks/units.log
count_suite units build/checks/units.log "${PIPESTATUS[0]}"

# top-level testbench
python3 tb/run_tests.py --quick --known tests/known_misses.txt 2>&1 | tee build/checks/tb.log
count_suite testbench build/checks/tb.log "${PIPESTATUS[0]}"

# planted faults
python3 scripts/mutate.py run 2>&1 | tee build/checks/mutate.log
count_suite planted-faults build/checks/mutate.log "${PIPESTATUS[0]}"

# synthesis and packing
wait $implement
status=$?
sed 's/^/  /' build/checks/implement.log | tail -n 30
count_step synth-and-pack $status

echo
for miss in "${misses[@]}"; do echo "checks: missed in $miss"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
