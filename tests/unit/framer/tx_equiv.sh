#!/usr/bin/env bash
# Compare the transmit framer with its version at another commit, output for output
set -uo pipefail
cd "$(dirname "$0")/../../.."
if [ $# -lt 1 ]; then
  echo "usage: tests/unit/framer/tx_equiv.sh COMMIT [SEED ...]"
  exit 2
fi
commit=$1
shift
seeds=${*:-1 2 3 4}
cycles=${CYCLES:-200000}
out=build/framer/equiv
mkdir -p "$out"

# Rename the reference framer and its FIFO
echo "equiv: reference framer_tx from $commit"
if ! git show "$commit:rtl/shell/framer_tx.sv" > "$out/framer_tx_ref.sv" ||
   ! git show "$commit:rtl/shell/async_fifo.sv" > "$out/async_fifo_ref.sv"; then
  echo "FAIL equiv: no framer_tx or async_fifo at $commit"
  exit 1
fi
sed -i 's/\bframer_tx\b/framer_tx_ref/g; s/\basync_fifo\b/async_fifo_ref/g' "$out/framer_tx_ref.sv" "$out/async_fifo_ref.sv"

# Build both into one testbench
pkg=rtl/lle_pkg.sv
crc="rtl/shell/crc32_d64.sv rtl/shell/crc16_d32.sv"
lib="rtl/shell/async_fifo.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv rtl/shell/cdc_pulse.sv"
echo "equiv: building"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -Mdir "$out/obj" \
     --top-module tb_tx_equiv -o sim $pkg $crc $lib rtl/shell/framer_tx.sv \
     "$out/async_fifo_ref.sv" "$out/framer_tx_ref.sv" tests/unit/framer/tb_tx_equiv.sv \
     > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -n 10
  echo "FAIL equiv: build failed, see $out/build.log"
  exit 1
fi

# Run each seed at two clock ratios
passed=0
failed=0
for seed in $seeds; do
  for tx_half in 4000 2900; do
    name=s${seed}_t$tx_half
    timeout 1800 "$out/obj/sim" +seed="$seed" +cycles="$cycles" +tx_half="$tx_half" > "$out/$name.log" 2>&1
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
