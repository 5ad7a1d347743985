#!/usr/bin/env bash
# Synthesis for the LFE5U-85F
set -euo pipefail
variant=$1
rules=$2
out=$3
shift 3
mkdir -p "$out"
export TMPDIR=/tmp
# primitives come from Yosys's own cell library: buffers from the models, the rest as black boxes
blackboxes="$(yosys-config --datdir)/ecp5/cells_bb.v"

# elaborate and map
# The LUT mapping runs with a delay target. Without one, ABC's area recovery lets every
# path grow to the depth of the deepest one in the design, and the core paths of the
# framers and checkers then reached 9 to 13 LUT levels. The mapping is called without
# -maxlut 4, so it also builds 5- to 7-input functions from LUT4s and the slice muxes
# (PFUMX, L6MUX21).
echo "synth: $variant, $rules rules, $# files -> $out"
yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v; read_slang -DSYNTHESIS --empty-blackboxes $blackboxes --top lle_top -G VARIANT=\"$variant\" -G RULES=$rules $*
  synth_ecp5 -nowidelut -top lle_top -run begin:map_luts
  check -latchonly -assert
  techmap -map +/lattice/latches_map.v
  abc9 -W 300 -D 2500
  clean
  synth_ecp5 -nowidelut -top lle_top -run map_cells: -json $out/lle_top.json.tmp
  tee -o $out/stat.txt stat
"
mv "$out/lle_top.json.tmp" "$out/lle_top.json"

# report use
grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL|IDDRX2F|ODDRX2F|Number of cells" "$out/stat.txt" | tail -n 12
