#!/usr/bin/env bash
# Run every unit test suite and add up the results
set -uo pipefail
passed=0
failed=0
for suite in tests/unit/*/run.sh; do
  name=$(basename "$(dirname "$suite")")
  echo "unit: $name"
  log=build/unit_$name.log
  mkdir -p build
  bash "$suite" 2>&1 | tee "$log" | sed "s/^/  $name: /"
  line=$(grep -E '^[A-Za-z]*:? ?[0-9]+ passed, [0-9]+ failed' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "unit: $name gave no result line, counted as one failure"
    failed=$((failed + 1))
    continue
  fi
  p=$(echo "$line" | grep -oE '[0-9]+ passed' | grep -oE '[0-9]+')
  f=$(echo "$line" | grep -oE '[0-9]+ failed' | grep -oE '[0-9]+')
  passed=$((passed + p))
  failed=$((failed + f))
done
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
