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

# start synthesis and packing of both images in the background, side by side
echo "checks: synthesis and packing of both images started"
( make --no-print-directory synth VARIANT=INLINE && make --no-print-directory pack VARIANT=INLINE ) \
  > build/checks/implement_inline.log 2>&1 &
implement_inline=$!
( make --no-print-directory synth VARIANT=EMULATOR && make --no-print-directory pack VARIANT=EMULATOR ) \
  > build/checks/implement_emulator.log 2>&1 &
implement_emulator=$!

# lint
make --no-print-directory lint 2>&1 | tee build/checks/lint.log
count_step lint "${PIPESTATUS[0]}"

# pin plan
make --no-print-directory pins 2>&1 | tee build/checks/pins.log
count_step pin-plan "${PIPESTATUS[0]}"

# documents
make --no-print-directory docs 2>&1 | tee build/checks/docs.log
count_step docs "${PIPESTATUS[0]}"

# unit suites
scripts/run_units.sh 2>&1 | tee build/checks/units.log
count_suite units build/checks/units.log "${PIPESTATUS[0]}"

# top-level testbench, quick scenarios of both images
python3 tb/run_tests.py --quick --known tests/known_misses.txt 2>&1 | tee build/checks/tb.log
count_suite testbench build/checks/tb.log "${PIPESTATUS[0]}"

# planted faults
python3 scripts/mutate.py run 2>&1 | tee build/checks/mutate.log
count_suite planted-faults build/checks/mutate.log "${PIPESTATUS[0]}"

# synthesis and packing
for image in inline emulator; do
  if [ $image = inline ]; then wait $implement_inline; else wait $implement_emulator; fi
  status=$?
  echo "checks: $image image"
  sed 's/^/  /' build/checks/implement_$image.log | tail -n 30
  count_step synth-and-pack-$image $status

  # reset synchronizer outputs used as data in the synthesized netlist
  python3 scripts/check_reset_uses.py build/synth/${image}_r64/lle_top.json --accepted constraints/reset_uses.txt \
    --out build/checks/reset_uses_$image.md 2>&1 | tee build/checks/reset_uses_$image.log | tail -n 1
  count_step reset-uses-$image "${PIPESTATUS[0]}"
done

echo
for miss in "${misses[@]}"; do echo "checks: missed in $miss"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
