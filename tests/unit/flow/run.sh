#!/usr/bin/env bash
# Flow script checks
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit/flow
mkdir -p "$out"
passed=0
failed=0

result() {
  if [ "$2" = "$3" ]; then
    passed=$((passed + 1)); echo "flow: $1: passed"
  else
    failed=$((failed + 1)); echo "flow: $1: FAILED (expected $3, got $2)"
  fi
}

# route a two-clock design and run the routed checks on it
route() {
  local name=$1 source=$2
  local dir="$out/$name"
  mkdir -p "$dir"
  yosys -q -p "read_slang $source rtl/shell/cdc_level.sv --top flow_crossing; synth_ecp5 -nowidelut -top flow_crossing -json $dir/design.json" \
    > "$dir/yosys.log" 2>&1 || return 1
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$dir/design.json" --lpf tests/cases/flow_crossing.lpf \
    --report "$dir/report.json" --detailed-timing-report --write "$dir/routed.json" --log "$dir/nextpnr.log" \
    > /dev/null 2>&1
}

echo "flow: routing the bad crossing case"
if route bad tests/cases/flow_crossing_bad.sv; then
  python3 scripts/check_crossings.py "$out/bad/routed.json" "$out/bad/report.json" "$out/bad/nextpnr.log" > "$out/bad/crossings.txt" 2>&1
  result "crossing check rejects a crossing through logic" $? 1
else
  result "bad crossing case routes" 1 0
fi

echo "flow: routing the synchronized crossing case"
if route good tests/cases/flow_crossing_good.sv; then
  python3 scripts/check_crossings.py "$out/good/routed.json" "$out/good/report.json" "$out/good/nextpnr.log" > "$out/good/crossings.txt" 2>&1
  result "crossing check accepts a two-flop synchronizer" $? 0
  python3 scripts/check_hold.py "$out/good/report.json" > "$out/good/hold.txt" 2>&1
  result "hold check runs on a routed report" $? 0
else
  result "good crossing case routes" 1 0
fi

echo "flow: reset synchronizer uses"
reset_case() {
  local name=$1 dir="$out/reset_$1"
  mkdir -p "$dir"
  yosys -q -p "read_slang tests/cases/flow_reset_use_$name.sv rtl/shell/reset_sync.sv rtl/shell/cdc_level.sv --top flow_reset_use; synth_ecp5 -nowidelut -top flow_reset_use -json $dir/design.json" \
    > "$dir/yosys.log" 2>&1 || return 1
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json "$dir/design.json" --write "$dir/routed.json" \
    --log "$dir/nextpnr.log" > /dev/null 2>&1
}
if reset_case bad; then
  python3 scripts/check_reset_uses.py "$out/reset_bad/design.json" > "$out/reset_bad/uses.txt" 2>&1
  result "reset use check rejects a reset used as data" $? 1
  grep -q "| u_rst | clk_b | count | CE | clk_b | data in own domain | 4 | FAIL |" "$out/reset_bad/uses.txt" && \
    grep -q "| u_rst | clk_b | seen_a | DI | clk_a | other clock | 1 | FAIL |" "$out/reset_bad/uses.txt"
  result "reset use check names both uses" $? 0
  python3 scripts/check_reset_uses.py "$out/reset_bad/routed.json" > "$out/reset_bad/routed_uses.txt" 2>&1
  result "reset use check rejects the same uses after routing" $? 1
  printf "# accepted\nu_rst$ ^(count|seen_a) both uses are planted\n" > "$out/reset_bad/accepted.txt"
  python3 scripts/check_reset_uses.py "$out/reset_bad/design.json" --accepted "$out/reset_bad/accepted.txt" \
    > "$out/reset_bad/accepted_uses.txt" 2>&1
  grep -q "| u_rst | clk_b | count | CE | clk_b | data in own domain | 4 | accepted, line 2 |" \
    "$out/reset_bad/accepted_uses.txt" && grep -q "| seen_a | DI | clk_a | other clock | 1 | FAIL |" \
    "$out/reset_bad/accepted_uses.txt"
  result "reset use check accepts a listed use in its own clock but never one in another clock" $? 0
  printf "u_rst$ ^count\n" > "$out/reset_bad/no_reason.txt"
  python3 scripts/check_reset_uses.py "$out/reset_bad/design.json" --accepted "$out/reset_bad/no_reason.txt" \
    > /dev/null 2>&1
  result "reset use check fails on an accepted use without a reason" $? 1
else
  result "bad reset use case synthesizes and routes" 1 0
fi
if reset_case good; then
  python3 scripts/check_reset_uses.py "$out/reset_good/design.json" > "$out/reset_good/uses.txt" 2>&1
  result "reset use check accepts a reset used as a reset" $? 0
  python3 scripts/check_reset_uses.py "$out/reset_good/routed.json" > "$out/reset_good/routed_uses.txt" 2>&1
  result "reset use check accepts it after routing" $? 0
else
  result "good reset use case synthesizes and routes" 1 0
fi
if reset_case single; then
  python3 scripts/check_reset_uses.py "$out/reset_single/design.json" > "$out/reset_single/uses.txt" 2>&1
  result "reset use check rejects another clock's reset behind one flip-flop" $? 1
  grep -q "| u_rst_b via held | clk_a | count | CE | clk_a | crossing reset behind one flip-flop | 4 | FAIL |" \
    "$out/reset_single/uses.txt" && grep -q "reset uses: held brings another clock's reset to 4 pins" \
    "$out/reset_single/uses.txt"
  result "reset use check names the flip-flop and the logic behind it" $? 0
  printf "# accepted\nu_rst_b$ ^count the planted use\n" > "$out/reset_single/accepted.txt"
  python3 scripts/check_reset_uses.py "$out/reset_single/design.json" --accepted "$out/reset_single/accepted.txt" \
    > "$out/reset_single/accepted_uses.txt" 2>&1
  result "reset use check never accepts another clock's reset behind one flip-flop from the list" $? 1
else
  result "single flip-flop reset use case synthesizes and routes" 1 0
fi
if reset_case double; then
  python3 scripts/check_reset_uses.py "$out/reset_double/design.json" > "$out/reset_double/uses.txt" 2>&1
  result "reset use check accepts another clock's reset behind a two-flop synchronizer" $? 0
  grep -q "reset uses: .* 4 through two-flop synchronizers, 0 other uses accepted, 0 failing" \
    "$out/reset_double/uses.txt"
  result "reset use check counts the synchronized uses" $? 0
else
  result "two-flop reset use case synthesizes and routes" 1 0
fi
python3 scripts/check_reset_uses.py "$out/good/design.json" > /dev/null 2>&1
result "reset use check fails on a netlist without a reset synchronizer" $? 1

echo "flow: hold check on a report without net timings"
echo '{"fmax": {}}' > "$out/empty_report.json"
python3 scripts/check_hold.py "$out/empty_report.json" > /dev/null 2>&1
result "hold check fails without net timings" $? 1

echo "flow: content stamps"
echo "one" > "$out/input.txt"
scripts/hash_inputs.sh "$out/stamp" "$out/input.txt" SETTING=1
touch -d "2000-01-01" "$out/stamp"
old=$(stat -c %Y "$out/stamp")
touch "$out/input.txt"
scripts/hash_inputs.sh "$out/stamp" "$out/input.txt" SETTING=1
result "stamp kept when only the date changes" "$(stat -c %Y "$out/stamp")" "$old"
echo "two" > "$out/input.txt"
scripts/hash_inputs.sh "$out/stamp" "$out/input.txt" SETTING=1
changed=$([ "$(stat -c %Y "$out/stamp")" != "$old" ] && echo yes || echo no)
result "stamp renewed when the content changes" "$changed" yes
before=$(cat "$out/stamp")
scripts/hash_inputs.sh "$out/stamp" "$out/input.txt" SETTING=2
moved=$([ "$(cat "$out/stamp")" != "$before" ] && echo yes || echo no)
result "stamp follows settings" "$moved" yes

echo "flow: planted-fault runner on a table with an uncaught and an inapplicable fault"
python3 scripts/mutate.py run --table tests/cases/planted_uncaught.csv --jobs 2 > "$out/planted.txt" 2>&1
result "runner fails when a fault is not caught" $? 1
grep -q "fault 1 .*NOT caught" "$out/planted.txt" && grep -q "fault 2 .*does not apply" "$out/planted.txt" \
  && grep -q "fault 3 .*: caught" "$out/planted.txt"
result "runner names each fault's outcome" $? 0

echo "flow: sign-off over four seeds"
signoff_case() {
  local dir="$out/signoff/$1"
  shift
  mkdir -p "$dir"
  for seed in 1 3 2 4; do
    mkdir -p "$dir/seed$seed"
    printf "nextpnr 0\nhold 0\ncrossings 0\nreset_uses 0\n" > "$dir/seed$seed/checks.txt"
  done
  for entry in "$@"; do
    printf "%b" "${entry#*=}" > "$dir/seed${entry%%=*}/checks.txt"
  done
  python3 scripts/signoff.py "$dir" 1 3 2 4 > "$dir.txt" 2>&1
}
signoff_case committed_only "2=nextpnr 1\nhold 0\ncrossings 0\n" "4=nextpnr 0\nhold 1\ncrossings 0\n" "3=nextpnr 0\nhold 0\ncrossings 1\n"
result "sign-off fails with only the committed seed passing" $? 1
signoff_case one_other "2=nextpnr 1\nhold 0\ncrossings 0\n" "4=nextpnr 1\nhold 0\ncrossings 0\n"
result "sign-off passes with the committed seed and one other" $? 0
signoff_case committed_failed "1=nextpnr 1\nhold 0\ncrossings 0\n"
result "sign-off fails when the committed seed fails" $? 1
signoff_case reset_use_failed "1=nextpnr 0\nhold 0\ncrossings 0\nreset_uses 1\n"
result "sign-off fails when the committed seed uses a reset as data" $? 1
signoff_case unparsed "1=nextpnr 0\nhold x\n"
result "sign-off fails on an unparsed or missing check" $? 1

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
