#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the framer blocks
set -u
cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
out=build/framer/ooc/seed$seed
mkdir -p "$out"
pkg=rtl/lle_pkg.sv
crc="rtl/shell/crc32_d64.sv rtl/shell/crc16_d32.sv"
lib="rtl/shell/async_fifo.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv rtl/shell/cdc_pulse.sv"
status=0

# Set the clocks of each block before packing
cat > "$out/clocks_crc32_loop.py" <<PY
ctx.addClock("clk", 107)
PY
cat > "$out/clocks_framer_rx.py" <<PY
ctx.addClock("core_clk", 80)
PY
cat > "$out/clocks_framer_tx.py" <<PY
ctx.addClock("core_clk", 80)
ctx.addClock("tx_clk", 125)
PY

for top in crc32_loop framer_rx framer_tx; do
  case $top in
    crc32_loop) files="$crc tests/unit/framer/crc32_loop.sv" ;;
    framer_rx)  files="$pkg $crc rtl/shell/framer_rx.sv" ;;
    framer_tx)  files="$pkg $crc $lib rtl/shell/framer_tx.sv" ;;
  esac
  echo "== $top: synthesis"
  if ! yosys -q -l "$out/$top.yosys.log" -p "read_slang $files --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/$top.stat stat" > /dev/null 2>&1; then
    echo "FAIL $top: synthesis, see $out/$top.yosys.log"
    status=1
    continue
  fi
  grep -E "LUT4|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|CCU2C|PFUMX|L6MUX21" "$out/$top.stat" | sed 's/^/  /'
  echo "== $top: place and route, seed $seed"
  if ! nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
       --json "$out/$top.json" --pre-pack "$out/clocks_$top.py" \
       --report "$out/$top.report.json" -l "$out/$top.pnr.log" -q > /dev/null 2>&1; then
    echo "FAIL $top: place and route, see $out/$top.pnr.log"
    status=1
  fi
  # Report the post-route figures, which follow the last critical path report
  sed -n '/Critical path report for clock/,$p' "$out/$top.pnr.log" | grep -E "Max frequency|Max delay" | tail -n 4 | sed 's/^/  /'
done
exit $status
