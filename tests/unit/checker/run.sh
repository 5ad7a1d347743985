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
# that must show a planted fault. A run that passes must not have met an
# $error check in the RTL either.
# A test listed in tests/known_misses.txt as checker/<name> fails without counting, and counts
# as failed once it passes.
run_icarus() {
  local name=$1 image=$2 expect=$3
  shift 3
  echo "== $name: running"
  timeout 600 vvp -n "$out/$image.vvp" "$@" >"$out/$name.run.log" 2>&1
  grep -E '^(phase|  |PASS|FAIL)' "$out/$name.run.log" | grep -v -E '^  (ERROR|event [0-9a-f]{2} seq)' | sed 's/^/   /'
  local known
  known=$(sed -n "s|^checker/$name ||p" tests/known_misses.txt 2>/dev/null)
  if [ "$expect" = PASS ]; then
    if grep -q '^PASS' "$out/$name.run.log" && ! grep -q '^FAIL' "$out/$name.run.log" &&
       ! grep -q '^ERROR: ' "$out/$name.run.log"; then
      if [ -n "$known" ]; then
        result fail "$name now passes: take it off the known misses"
      else
        result pass "$name"
      fi
    else
      grep -m 5 'ERROR' "$out/$name.run.log"
      if [ -n "$known" ]; then
        echo "   known miss $name: $known"
      else
        result fail "$name"
      fi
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
  rtl/top/reset_copy.sv sim/models/sram_model.sv"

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

# Event capture with simultaneous sources, a full store and reads timed around an arriving record
run_verilator event_capture tb_event_capture rtl/lle_pkg.sv rtl/central/event_capture.sv \
  tests/unit/checker/tb_event_capture.sv

# Replay checker with its SRAM controller and SRAM model
checker_sources="rtl/lle_pkg.sv rtl/central/checker_pkg.sv tests/unit/checker/tb_replay_checker.sv
  rtl/central/checker_event_merge.sv rtl/central/checker_window.sv rtl/central/checker_shadow.sv
  rtl/central/replay_checker.sv $sram_sources"
checker_sources=${checker_sources/tests\/unit\/checker\/tb_sram_ctrl.sv/}
if build_icarus checker tb_replay_checker $checker_sources; then
  # correct sender: errors on the line, NAKs, withheld ACKs, timer replays
  run_icarus checker_correct_1 checker PASS +packets=1200 +seed=21
  run_icarus checker_correct_2 checker PASS +packets=1200 +seed=22 +max_words=16
  # correct sender filling the whole 2,048-packet window, then a timer replay
  run_icarus checker_full_window checker PASS +packets=2500 +max_words=4 +timeout_us=60 \
    +withhold_first=12000 +error_per_mille=0
  # each sender bug flagged
  run_icarus checker_bug_wrong_data checker PASS +packets=600 +bug=wrong_data +seed=8
  run_icarus checker_bug_long_replay checker PASS +packets=600 +bug=long_replay +seed=8
  run_icarus checker_bug_skip checker PASS +packets=600 +bug=skip +seed=8
  run_icarus checker_bug_overrun checker PASS +packets=400 +max_words=32 +bug=overrun +window=64 \
    +withhold_first=6000 +timeout_us=100 +error_per_mille=0
  run_icarus checker_bug_no_replay checker PASS +packets=600 +bug=no_replay +seed=6
  # short packets in bursts at one beat per cycle, so the issue stage moves to a descriptor
  # in the cycle of its first beat or its commit
  run_icarus checker_back_to_back checker PASS +packets=1500 +seed=34 +max_words=8 \
    +beats_per_8=8 +gap_max=6 +expect_bypass
  # 12-byte packets at full load, each timer replay held at the tap by the card's longest
  # stall (111 symbol times) and let out at one beat per cycle, every replay compared
  run_icarus checker_full_rate_stall checker PASS +packets=4000 +max_words=3 +beats_per_8=5 \
    +error_per_mille=0 +timeout_us=10 +grace_us=4 +withhold_per_10k=20 +withhold_cycles=1200 \
    +stall_on_replay +stall_cycles=178 +expect_all_compared
  # one packet in fifty 512 bytes, the rest 12 bytes at full load, with the card's longest
  # stall every 1,000 cycles, so new long packets meet runs at one beat per cycle
  run_icarus checker_long_full_rate_stall checker PASS +packets=4000 +max_words=3 +beats_per_8=5 \
    +long_per_mille=20 +error_per_mille=0 +timeout_us=10 +grace_us=6 +withhold_per_10k=20 \
    +withhold_cycles=1200 +stall_every=1000 +stall_cycles=178 +expect_all_compared
  # beyond the link: new packets and replays alternating at one beat per cycle overrun
  run_icarus checker_full_rate_beyond checker PASS +packets=1500 +max_words=3 +beats_per_8=8 \
    +error_per_mille=0 +bug=alternate +expect_overrun
  # correct sender whose own port goes down mid-window, with a wide ACK tapped in the outage
  run_icarus checker_link_loss_1 checker PASS +packets=1200 +seed=21 +link_drop_at=10000
  run_icarus checker_link_loss_2 checker PASS +packets=1200 +seed=25 +max_words=16 \
    +link_drop_at=8000 +link_down_cycles=4000
  # sender bugs after the link returns flagged
  run_icarus checker_bug_old_replay_after_return checker PASS +packets=600 +seed=8 \
    +link_drop_at=10000 +bug=old_replay +bug_after_return
  run_icarus checker_bug_no_replay_after_return checker PASS +packets=600 +seed=6 \
    +link_drop_at=10000 +bug=no_replay +bug_after_return
  # SRAM faults: mem-domain reset in mid-traffic, stuck address line 16
  run_icarus checker_mem_reset checker PASS +packets=1200 +mem_reset_at=3000 +expect=sram_fault
  # a mem reset of one core cycle while replays are compared, every descriptor retired
  run_icarus checker_mem_reset_short checker PASS +packets=1500 +max_words=40 +error_per_mille=0 \
    +timeout_us=10 +grace_us=4 +withhold_per_10k=20 +withhold_cycles=1200 +mem_reset_at=855 \
    +mem_reset_cycles=1 +expect=sram_fault
  run_icarus checker_stuck_line checker PASS +packets=2500 +max_words=4 +timeout_us=60 \
    +withhold_first=12000 +error_per_mille=0 +sram_stuck_line=16 +expect=sram_fault

  # REPLAY_TIMEOUT and GRACE written under traffic apply to bounds set before the write
  for directed in timeout_lowered timeout_raised grace_raised grace_raised_floor \
                  grace_raised_link_floor grace_raised_idle_start grace_raised_floor_aged \
                  grace_raised_link_floor_old timeout_lowered_link_hold grace_lowered_link_hold; do
    run_icarus "checker_$directed" checker PASS +directed=$directed
  done

  # the packet the checker synchronizes on does not restart the early bound
  for directed in sync_after_reset sync_after_enable sync_after_clear; do
    run_icarus "checker_$directed" checker PASS +directed=$directed
  done

  # a grace FIFO pop from two entries in the cycle of a push
  run_icarus checker_grace_pop_push checker PASS +directed=grace_pop_push

  # counterexamples of the protocol model, replayed at the checker's taps
  cases=$(ls tests/cases/model_*.json 2>/dev/null)
  if [ -z "$cases" ]; then
    result fail "model cases (none found in tests/cases)"
  fi
  mkdir -p "$out/cases"
  for case in $cases; do
    name=$(basename "$case" .json)
    if python3 tests/unit/checker/model_case.py "$case" "$out/cases/$name.txt"; then
      run_icarus "checker_$name" checker PASS +script="$out/cases/$name.txt"
    else
      result fail "$name (cannot convert)"
    fi
  done
else
  result fail "checker build"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
