#!/usr/bin/env bash
# Pack against the real pins
set -euo pipefail
dir=$1
lpf=$2
rm -f "$dir/pack.ok"

echo "pack: $dir/lle_top.json with $lpf"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$dir/lle_top.json" --lpf "$lpf" \
  --pack-only --log "$dir/pack.log" --report "$dir/pack_report.json" > /dev/null 2>&1 || {
  grep -E "ERROR|error" "$dir/pack.log" | head -n 20
  echo "pack: FAILED"
  exit 1
}

# require every port constrained, no warnings about unknown pins
if grep -E "unconstrained|not found in|unknown" "$dir/pack.log" | grep -v "^Info" ; then
  echo "pack: FAILED on constraint warnings"
  exit 1
fi
touch "$dir/pack.ok"
echo "pack: ok"
