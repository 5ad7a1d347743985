#!/usr/bin/env bash
# Rule engine out-of-context timing
set -euo pipefail

# Take the rule count and seed from the arguments
rules=${1:-64}
seed=${2:-1}
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rules/ooc_${rules}_s$seed
mkdir -p "$out"

sources="$root/rtl/lle_pkg.sv $(ls "$root"/rtl/central/rule_*.sv "$root"/rtl/central/match_table.sv \
  "$root"/rtl/central/hold_queue.sv "$root"/rtl/central/dup_buffer.sv | tr '\n' ' ')"

echo "ooc: synthesizing rule_engine at RULES=$rules"
yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/ecp5/cells_sim.v; \
  read_slang -DSYNTHESIS --empty-blackboxes $(yosys-config --datdir)/ecp5/cells_bb.v \
    -G RULES=$rules --top rule_engine $sources; \
  synth_ecp5 -nowidelut -top rule_engine -json $out/rule_engine.json; \
  tee -o $out/stat.txt stat"

echo "ooc: placing and routing at 107 MHz, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 107 \
  --seed "$seed" --json "$out/rule_engine.json" --report "$out/report.json" --detailed-timing-report \
  --log "$out/nextpnr.log" -q || status=$?

# Report figures even when timing fails
grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$" "$out/stat.txt" | sed 's/^ */synth: /'
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|TRELLIS_RAMW:" "$out/nextpnr.log" | sed 's/^Info: *//'
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 1 | sed 's/^[A-Za-z]*: //'
exit $status
