#!/usr/bin/env bash
# Lane unit tests
set -u
cd "$(dirname "$0")/../../.."
out=build/lane/unit
mkdir -p "$out"
passed=0
failed=0

# Build one Verilator testbench and run it; the run passes only on a PASS line
run_tb() {
  local name=$1 top=$2
  shift 2
  local dir=$out/$name
  echo "== $name: building"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
       -Mdir "$dir" --top-module "$top" -o sim "$@" >"$dir.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $dir.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "== $name: running"
  "$dir/sim" 2>&1 | tee "$dir.run.log" | grep -v '^- '
  if grep -q '^PASS' "$dir.run.log" && ! grep -q '^FAIL' "$dir.run.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Build one Icarus testbench and run it the same way
run_ivl() {
  local name=$1 top=$2
  shift 2
  local image=$out/$name.vvp
  echo "== $name: building"
  if ! iverilog -g2012 -o "$image" -s "$top" "$@" >"$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "== $name: running"
  timeout 600 vvp -n "$image" 2>&1 | tee "$out/$name.run.log" | grep -v '^- '
  if grep -q '^PASS' "$out/$name.run.log" && ! grep -q '^FAIL' "$out/$name.run.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# Primitive models under both simulators
run_tb  models_verilator tb_ecp5_models tests/unit/lane/tb_ecp5_models.sv sim/ecp5/*.v
run_ivl models_icarus    tb_ecp5_models tests/unit/lane/tb_ecp5_models.sv sim/ecp5/*.v

# Generated 8b/10b tables must match their generator
echo "== 8b10b_tables: regenerating"
mkdir -p "$out/tables"
if python3 tests/unit/lane/gen_8b10b_table.py "$out/tables" &&
   cmp -s "$out/tables/enc_8b10b.hex" tests/cases/lane/enc_8b10b.hex &&
   cmp -s "$out/tables/dec_8b10b.hex" tests/cases/lane/dec_8b10b.hex; then
  echo "PASS 8b/10b tables match the generator"
  passed=$((passed + 1))
else
  echo "FAIL 8b10b_tables: committed tables differ from the generator"
  failed=$((failed + 1))
fi

# Encoder and decoder against every table entry
run_tb codec_8b10b tb_8b10b tests/unit/lane/tb_8b10b.sv rtl/shell/enc_8b10b.sv rtl/shell/dec_8b10b_six.sv \
  rtl/shell/dec_8b10b_four.sv rtl/shell/dec_8b10b.sv

fifo_sources="tests/unit/lane/tb_async_fifo.sv rtl/shell/async_fifo.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv"

# Asynchronous FIFO at both depths and clock ratios
run_tb fifo16_fast_write  tb_async_fifo -GDEPTH_LOG2=4  -GWR_HALF=4000 -GRD_HALF=6250 -GSEED=1 $fifo_sources
run_tb fifo16_fast_read   tb_async_fifo -GDEPTH_LOG2=4  -GWR_HALF=6250 -GRD_HALF=4003 -GSEED=4 $fifo_sources
run_tb fifo1024_fast_read tb_async_fifo -GDEPTH_LOG2=10 -GWR_HALF=6250 -GRD_HALF=4000 -GSEED=2 $fifo_sources
run_tb fifo1024_near      tb_async_fifo -GDEPTH_LOG2=10 -GWR_HALF=4000 -GRD_HALF=4001 -GSEED=3 $fifo_sources
run_tb fifo1024_two_step  tb_async_fifo -GDEPTH_LOG2=10 -GWR_HALF=4000 -GRD_HALF=6250 -GSEED=5 -GWR_DECODE_STEPS=2 $fifo_sources

# Link control alone: lanes that never align, their limit and their return
run_tb link_ctl_lanes tb_link_ctl rtl/lle_pkg.sv rtl/shell/cdc_level.sv rtl/shell/clock_monitor.sv \
  rtl/shell/link_ctl.sv tests/unit/lane/tb_link_ctl.sv

# Port transmitter looped into a port receiver, with clock stops
loop_sources="sim/ecp5/*.v rtl/lle_pkg.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv
  rtl/shell/cdc_pulse.sv rtl/shell/async_fifo.sv rtl/shell/enc_8b10b.sv rtl/shell/dec_8b10b_six.sv
  rtl/shell/dec_8b10b_four.sv rtl/shell/dec_8b10b.sv
  rtl/shell/lane_rx.sv rtl/shell/lane_tx.sv rtl/shell/port_rx.sv rtl/shell/port_tx.sv
  rtl/shell/clock_monitor.sv rtl/shell/link_ctl.sv tests/unit/lane/tb_port_loop.sv"
run_tb port_loop tb_port_loop $loop_sources

# Link return with the release inside the lane skew of a COM, through the framer
return_sources="sim/ecp5/*.v rtl/lle_pkg.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv
  rtl/shell/cdc_pulse.sv rtl/shell/async_fifo.sv rtl/shell/enc_8b10b.sv rtl/shell/dec_8b10b_six.sv
  rtl/shell/dec_8b10b_four.sv rtl/shell/dec_8b10b.sv rtl/shell/crc32_d64.sv rtl/shell/crc16_d32.sv
  rtl/shell/lane_rx.sv rtl/shell/lane_tx.sv rtl/shell/port_rx.sv rtl/shell/port_tx.sv
  rtl/shell/clock_monitor.sv rtl/shell/link_ctl.sv rtl/shell/framer_rx.sv tests/unit/lane/tb_link_return.sv"
run_tb link_return_skew21 tb_link_return -GSKEW_LAST=21 $return_sources
run_tb link_return_skew32 tb_link_return -GSKEW_LAST=32 $return_sources

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
