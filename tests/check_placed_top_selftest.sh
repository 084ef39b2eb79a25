#!/bin/bash
# The placed-top check must fail on a bad abstract and on router results that it can't read.
cd "$(dirname "$0")/.."

views=${VIEWS_DIR:-build/handoff/revision_a}
work=${WORK:-build/placed_top/revision_a/selftest}
layout=${LAYOUT:?LAYOUT must name the command that runs a layout script}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rm -rf "$work"
mkdir -p "$work"

for file in "$views/parowan_dme.lef" "$views/parowan_dme.v"; do
  if [ ! -f "$file" ]; then
    echo "check_placed_top_selftest: cannot run, $file is missing"
    exit 2
  fi
done

# expect NAME STATUS COMMAND..., with every pattern of the array patterns in its output
missed=0
cases=0
expect() {
  local name=$1 status=$2 start=$SECONDS
  cases=$((cases + 1))
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local actual=$? pattern
  local found=1
  for pattern in "${patterns[@]}"; do
    grep -q -- "$pattern" "$work/$name.log" || found=0
  done
  if [ "$actual" -eq "$status" ] && [ "$found" -eq 1 ]; then
    echo "selftest $name: as expected (exit $actual, $((SECONDS - start)) s): $(grep -m1 -- "${patterns[0]}" "$work/$name.log")"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '${patterns[*]}' were expected"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
}

# The check prints only its first faults, so the whole report follows its output.
check() {
  local name=$1 lef=$2 status
  shift 2
  python3 scripts/check_placed_top.py --lef "$lef" --netlist "$views/parowan_dme.v" --platform "$platform" \
    --layout "$layout" --work "$work/$name" --report "$work/$name.report" "$@"
  status=$?
  cat "$work/$name.report"
  return $status
}

bad_lef() {
  python3 tests/bad_inputs.py "$@" > "$work/bad_inputs.log" 2>&1 || { cat "$work/bad_inputs.log"; exit 2; }
}

# The good abstract, whose results the cases at the end take again
patterns=("check_placed_top: PASS")
expect good 0 check good "$views/parowan_dme.lef"
if [ ! -f "$work/good/routed.def" ]; then
  echo "check_placed_top_selftest: cannot run, the good abstract left no routed DEF"
  exit 2
fi

# A pin missing from the macro
bad_lef lef-drop-pin --pin n_ready "$views/parowan_dme.lef" "$work/no_n_ready.lef"
patterns=("the abstract has no pin n_ready")
expect pin_missing 1 check pin_missing "$work/no_n_ready.lef"

# A pin 1 um inside the north edge, so that the obstruction on its own layer
# closes every way to it
bad_lef lef-move-pin --pin n_ready --dy -1000 "$views/parowan_dme.lef" "$work/n_ready_inside.lef"
patterns=("detailed route: [1-9][0-9]* violations in the log" "only through metal over a block" "check_placed_top: FAIL")
expect pin_under_obstruction 1 check pin_under_obstruction "$work/n_ready_inside.lef"

# A pin half as wide as the least width of its layer
bad_lef lef-narrow-pin --pin n_ready "$views/parowan_dme.lef" "$work/n_ready_narrow.lef"
patterns=("detailed route failed" "u_builder0 n_ready (north) is not reached" "check_placed_top: FAIL")
expect pin_too_thin 1 check pin_too_thin "$work/n_ready_narrow.lef"

# The ground pin on M8, under the obstruction of M9
bad_lef lef-pin-layer --pin VSS --layer M8 "$views/parowan_dme.lef" "$work/vss_on_m8.lef"
patterns=("power grid failed" "u_builder0 VSS 0 of [0-9]* straps fed" "check_placed_top: FAIL")
expect supply_under_obstruction 1 check supply_under_obstruction "$work/vss_on_m8.lef"

# The good run's results, each spoiled in one way and read again
spoiled() {
  rm -rf "$work/$1"
  cp -r "$work/good" "$work/$1"
}
spoiled log_cut
python3 tests/bad_inputs.py truncate "$work/good/placed_top.log" "$work/log_cut/placed_top.log"
patterns=("cannot check: .*placed_top.log: the session did not reach its end")
expect log_cut 2 check log_cut "$views/parowan_dme.lef" --reuse

spoiled log_violations
sed 's/Number of violations = 0\./Number of violations = 3./' "$work/good/placed_top.log" > "$work/log_violations/placed_top.log"
patterns=("detailed route: 3 violations in the log, 0 in the report" "check_placed_top: FAIL")
expect log_violations 1 check log_violations "$views/parowan_dme.lef" --reuse

spoiled report_unreadable
printf 'violation type: Short\n\tsrcs: net:clk\n' > "$work/report_unreadable/drc.rpt"
patterns=("cannot check: .*drc.rpt:1: unparsed violation")
expect report_unreadable 2 check report_unreadable "$views/parowan_dme.lef" --reuse

spoiled net_unrouted
python3 tests/bad_inputs.py def-unroute "$work/good/routed.def" "$work/net_unrouted/routed.def"
patterns=("is not reached: no wire of net" "check_placed_top: FAIL")
expect net_unrouted 1 check net_unrouted "$views/parowan_dme.lef" --reuse

echo "check_placed_top_selftest: $((cases - missed)) of $cases cases end as expected"
[ "$missed" -eq 0 ]
