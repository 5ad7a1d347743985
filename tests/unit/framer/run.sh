#!/usr/bin/env bash
# Framer unit tests
set -u
cd "$(dirname "$0")/../../.."
here=tests/unit/framer
out=build/framer/unit
mkdir -p "$out"
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1${2:+: $2}"; failed=$((failed + 1)); }

pkg=rtl/lle_pkg.sv
crc="rtl/shell/crc32_d64.sv rtl/shell/crc16_d32.sv"
lib="rtl/shell/async_fifo.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv rtl/shell/cdc_pulse.sv"
rx="$pkg $crc rtl/shell/framer_rx.sv"
tx="$pkg $crc $lib rtl/shell/framer_tx.sv"

# Build one Verilator testbench
build() {
  local name=$1 top=$2
  shift 2
  echo "== build $name"
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       -Mdir "$out/$name" --top-module "$top" -o sim "$@" > "$out/$name.build.log" 2>&1; then
    return 0
  fi
  fail "build $name" "see $out/$name.build.log"
  return 1
}

# Run a testbench; it must print PASS and no FAIL
simulate() {
  local bin=$1 log=$2
  shift 2
  if [ ! -x "$bin" ]; then
    echo "  no simulator binary $bin"
    return 1
  fi
  timeout 600 "$bin" "$@" > "$log" 2>&1
  grep -E '^(PASS|FAIL)' "$log" | sed 's/^/  /'
  grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"
}

# Lint the framer with every warning on
for top in framer_rx framer_tx; do
  echo "== lint $top"
  if [ "$top" = framer_rx ]; then files=$rx; else files=$tx; fi
  if verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module "$top" $files > "$out/lint_$top.log" 2>&1; then
    pass "lint $top"
  else
    grep -E '^%' "$out/lint_$top.log" | head -n 10
    fail "lint $top"
  fi
done

# CRC-32 against zlib and CRC-16 against the X-25 reference
if build crc tb_crc $crc $here/tb_crc.sv; then
  echo "== crc vectors"
  python3 $here/crc_check.py make "$out/crc_in.txt" -
  if simulate "$out/crc/sim" "$out/crc.run.log" +in="$out/crc_in.txt" +out="$out/crc_out.txt"; then
    (cd $here && python3 crc_check.py check "../../../$out/crc_in.txt" "../../../$out/crc_out.txt") | tee "$out/crc.check.log"
  fi
  for name in crc32 crc16; do
    if grep -q "^match $name" "$out/crc.check.log" 2>/dev/null; then pass "$name"; else fail "$name"; fi
  done
fi

# Receive framer cases: name, seed, generator options, testbench options, checker options
rx_case() {
  local name=$1 seed=$2 gen=$3 tb=$4 chk=$5
  local dir=$out/$name
  echo "== $name"
  rm -rf "$dir"
  if ! (cd $here && python3 rx_case.py make "../../../$dir" "$seed" $gen); then
    fail "$name" "generator failed"
    return
  fi
  if ! simulate "$out/rx/sim" "$dir/run.log" +cols="$dir/cols.txt" +links="$dir/links.txt" +out="$dir/out.txt" $tb; then
    fail "$name" "simulation"
    return
  fi
  if (cd $here && python3 rx_case.py check "../../../$dir" $chk); then pass "$name"; else fail "$name"; fi
}

if build rx tb_framer_rx $rx $here/tb_framer_rx.sv; then
  rx_case rx_clean        1 "skew=7 errors=0 drops=0"          "+ready=100"                  ""
  rx_case rx_errors       2 "skew=7 errors=1 drops=3 rounds=2" "+ready=80"                   ""
  rx_case rx_wide_skew    3 "skew=24 errors=1 drops=2"         "+ready=90 +overflow=3000"    "overflow=1"
  rx_case rx_lane_slip    4 "skew=7 errors=1 drops=0"          "+ready=100 +slip=2500"       "slip=2500"
fi

# Transmit framer cases
tx_case() {
  local name=$1 seed=$2
  local dir=$out/tx_$name
  echo "== tx_$name"
  rm -rf "$dir"
  if ! (cd $here && python3 tx_case.py make "../../../$dir" "$name" "$seed"); then
    fail "tx_$name" "generator failed"
    return
  fi
  if ! simulate "$out/tx/sim" "$dir/run.log" +in="$dir/in.txt" +out="$dir/out.txt"; then
    fail "tx_$name" "simulation"
    return
  fi
  if (cd $here && python3 tx_case.py check "../../../$dir"); then pass "tx_$name"; else fail "tx_$name"; fi
}

if build tx tb_framer_tx $tx $here/tb_framer_tx.sv; then
  for name in loop_full loop_paced syndrome own_skips backlog underrun drain reset core_reset; do
    tx_case $name 1
  done
fi

# Receive to transmit loop at nominal rate and with the line 200 ppm slow and fast
loop_case() {
  local name=$1 seed=$2 symbol=$3
  local dir=$out/$name
  echo "== $name"
  rm -rf "$dir"
  if ! (cd $here && python3 rx_case.py make "../../../$dir" "$seed" skew=7 errors=1 drops=2 lead=200); then
    fail "$name" "generator failed"
    return
  fi
  if ! simulate "$out/loop/sim" "$dir/run.log" +cols="$dir/cols.txt" +links="$dir/links.txt" +out="$dir/out.txt" +symbol="$symbol"; then
    fail "$name" "simulation"
    return
  fi
  if (cd $here && python3 loop_case.py check "../../../$dir"); then pass "$name"; else fail "$name"; fi
}

if build loop tb_framer_loop $pkg $crc $lib rtl/shell/framer_rx.sv rtl/shell/framer_tx.sv $here/tb_framer_loop.sv; then
  loop_case loop_nominal 5 20000
  loop_case loop_slow    6 20004
  loop_case loop_fast    7 19996
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
