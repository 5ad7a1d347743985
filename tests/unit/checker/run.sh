#!/usr/bin/env bash
# Checker unit tests: SRAM controller, event capture, replay checker
set -u
cd "$(dirname "$0")/../../.."
out=build/checker/unit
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

# Build an Icarus testbench; a build failure counts as a failed test
build_icarus() {
  local name=$1 top=$2
  shift 2
  echo "== $name: building"
  if ! iverilog -g2012 -o "$out/$name.vvp" -s "$top" "$@" >"$out/$name.build.log" 2>&1; then
    grep -v "explicit lifetime" "$out/$name.build.log" | head -n 10
    return 1
  fi
}

# Run a built testbench; expect is PASS for a good design, or the message
# that must show a planted fault
run_icarus() {
  local name=$1 image=$2 expect=$3
  shift 3
  echo "== $name: running"
  timeout 600 vvp -n "$out/$image.vvp" "$@" >"$out/$name.run.log" 2>&1
  grep -E '^(phase|  |PASS|FAIL)' "$out/$name.run.log" | grep -v '^  ERROR' | sed 's/^/   /'
  if [ "$expect" = PASS ]; then
    if grep -q '^PASS' "$out/$name.run.log" && ! grep -q '^FAIL' "$out/$name.run.log"; then
      result pass "$name"
    else
      grep -m 5 'ERROR' "$out/$name.run.log"
      result fail "$name"
    fi
  else
    if grep -q "$expect" "$out/$name.run.log" && grep -q '^FAIL' "$out/$name.run.log"; then
      echo "   caught as expected: $(grep -m 1 "$expect" "$out/$name.run.log")"
      result pass "$name"
    else
      result fail "$name (planted fault not caught)"
    fi
  fi
}

# Build and run a Verilator testbench; the run passes only on a PASS line
run_verilator() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  echo "== $name: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       -Mdir "$dir" --top-module "$top" -o sim "$@" >"$dir.build.log" 2>&1; then
    grep -E '^%Error' "$dir.build.log" | head -n 10
    result fail "$name (build)"
    return
  fi
  echo "== $name: running"
  timeout 900 "$dir/sim" >"$dir.run.log" 2>&1
  grep -E '^(phase|  |PASS|FAIL)' "$dir.run.log" | grep -v '^  ERROR' | sed 's/^/   /'
  if grep -q '^PASS' "$dir.run.log" && ! grep -q '^FAIL' "$dir.run.log"; then
    result pass "$name"
  else
    grep -m 5 'ERROR' "$dir.run.log"
    result fail "$name"
  fi
}

sram_sources="tests/unit/checker/tb_sram_ctrl.sv rtl/shell/sram_ctrl.sv rtl/shell/async_fifo.sv
  rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv rtl/shell/io_out_reg.sv rtl/shell/io_bidir_reg.sv
  sim/models/sram_model.sv"

# SRAM controller at full mixed load, then with stuck address lines
if build_icarus sram_ctrl tb_sram_ctrl $sram_sources; then
  run_icarus sram_ctrl         sram_ctrl PASS
  run_icarus sram_stuck16_low  sram_ctrl PASS +sram_stuck_line=16 +sram_stuck_value=0
  run_icarus sram_stuck16_high sram_ctrl PASS +sram_stuck_line=16 +sram_stuck_value=1
else
  result fail "sram_ctrl build"
fi

# SRAM checks against planted faults: short turnaround, early capture
if build_icarus sram_short_turnaround tb_sram_ctrl -Ptb_sram_ctrl.TURNAROUND=2 $sram_sources; then
  run_icarus sram_short_turnaround sram_short_turnaround "bus contention"
else
  result fail "sram_short_turnaround build"
fi
if build_icarus sram_early_capture tb_sram_ctrl -Ptb_sram_ctrl.CAPTURE=2 $sram_sources; then
  run_icarus sram_early_capture sram_early_capture "read data"
else
  result fail "sram_early_capture build"
fi

# Event capture with simultaneous sources and a full store
run_verilator event_capture tb_event_capture rtl/lle_pkg.sv rtl/central/event_capture.sv \
  tests/unit/checker/tb_event_capture.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
