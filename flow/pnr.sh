#!/usr/bin/env bash
# Place and route, seeds side by side
set -euo pipefail
json=$1
out=$2
lpf=$3
floorplan=$4
shift 4
seeds=("$@")
mkdir -p "$out"

# start one nextpnr per seed, each on one thread
placer=${PLACER:-static}
export OMP_NUM_THREADS=1
pids=()
for seed in "${seeds[@]}"; do
  dir="$out/seed$seed"
  mkdir -p "$dir"
  echo "pnr: seed $seed, $placer placer -> $dir"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$json" --lpf "$lpf" \
    --pre-place "$floorplan" --placer "$placer" --router router2 --threads 1 --seed "$seed" \
    --report "$dir/report.json" --detailed-timing-report \
    --write "$dir/routed.json" \
    --textcfg "$dir/lle_top.config" --log "$dir/nextpnr.log" > "$dir/stdout.txt" 2>&1 &
  pids+=($!)
done

# wait and collect; a seed that fails timing still leaves its report
for i in "${!pids[@]}"; do
  code=0
  wait "${pids[$i]}" || code=$?
  echo "nextpnr $code" > "$out/seed${seeds[$i]}/checks.txt"
  if [ "$code" = 0 ]; then
    echo "pnr: seed ${seeds[$i]} met every constraint"
  else
    echo "pnr: seed ${seeds[$i]} failed (see its log)"
  fi
done

# check hold and clock crossings of every routed seed
status=0
for seed in "${seeds[@]}"; do
  dir="$out/seed$seed"
  [ -f "$dir/routed.json" ] || continue
  code=0
  python3 scripts/check_hold.py "$dir/report.json" --out "$dir/hold.md" > "$dir/hold.txt" 2>&1 || code=$?
  echo "hold $code" >> "$dir/checks.txt"
  code=0
  python3 scripts/check_crossings.py "$dir/routed.json" "$dir/report.json" "$dir/nextpnr.log" \
    --held constraints/held_crossings.txt --out "$dir/crossings.md" --details "$dir/crossings.tsv" \
    > "$dir/crossings.txt" 2>&1 || code=$?
  echo "crossings $code" >> "$dir/checks.txt"
  code=0
  # Read the synthesized netlist, because the routed one packs LUTs and I/O registers into
  # cells whose pins the check does not follow.
  python3 scripts/check_reset_uses.py "$json" --accepted constraints/reset_uses.txt \
    --out "$dir/reset_uses.md" > "$dir/reset_uses.txt" 2>&1 || code=$?
  echo "reset_uses $code" >> "$dir/checks.txt"
  tail -n 1 "$dir/hold.txt" "$dir/crossings.txt" "$dir/reset_uses.txt"
  python3 scripts/placement_png.py "$dir/routed.json" "$dir/placement.png" || status=1
done
python3 scripts/pnr_summary.py "$out" "${seeds[@]}" || status=1

# judge the sign-off: the committed seed (first) and at least one other pass every check
python3 scripts/signoff.py "$out" "${seeds[@]}" || status=1
exit $status
