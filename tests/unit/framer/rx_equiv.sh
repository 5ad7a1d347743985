#!/usr/bin/env bash
# Compare the receive framer with its version at another commit, output for output
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -lt 1 ]; then
  echo "usage: tests/unit/framer/rx_equiv.sh COMMIT [SEED ...]"
  exit 2
fi
commit=$1
shift
seeds=${*:-1 2 3 4}
cycles=${CYCLES:-400000}
out=build/framer/rx_equiv
mkdir -p "$out"

# Rename the reference framer
echo "equiv: reference framer_rx from $commit"
if ! git show "$commit:rtl/shell/framer_rx.sv" > "$out/framer_rx_ref.sv"; then
  echo "FAIL equiv: no framer_rx at $commit"
  exit 1
fi
sed -i 's/\bframer_rx\b/framer_rx_ref/g' "$out/framer_rx_ref.sv"

# Build both into one testbench
pkg=rtl/lle_pkg.sv
crc="rtl/shell/crc32_d64.sv rtl/shell/crc16_d32.sv"
echo "equiv: building"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -Mdir "$out/obj" \
     --top-module tb_rx_equiv -o sim $pkg $crc rtl/shell/framer_rx.sv "$out/framer_rx_ref.sv" \
     tests/unit/framer/tb_rx_equiv.sv > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -n 10
  echo "FAIL equiv: build failed, see $out/build.log"
  exit 1
fi

# Run each seed with the lanes slower than the core and nearly as fast
passed=0
failed=0
for seed in $seeds; do
  for symbol in 20000 13000; do
    name=s${seed}_y$symbol
    timeout 1800 "$out/obj/sim" +seed="$seed" +cycles="$cycles" +symbol="$symbol" > "$out/$name.log" 2>&1
    sed 's/^/  /' "$out/$name.log" | grep -E 'equiv:|mismatch|PASS|FAIL|Error'
    if grep -q '^PASS' "$out/$name.log" && ! grep -qE '^FAIL|%Error' "$out/$name.log"; then
      passed=$((passed + 1))
    else
      echo "FAIL equiv $name"
      failed=$((failed + 1))
    fi
  done
done
echo "equiv: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
