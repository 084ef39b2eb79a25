#!/bin/bash
# Each of the project's own checks must fail on a bad input made from a good layout.
cd "$(dirname "$0")/.."

flow_dir=${FLOW_DIR:-build/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs_max=${SELFTEST_JOBS:-2}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT

for file in detail_place.def final.def final.v final.odb final.spef; do
  if [ ! -f "$flow_dir/$file" ]; then
    echo "check_selftest: cannot run, $flow_dir/$file is missing"
    exit 2
  fi
done
flow_dir=$(cd "$flow_dir" && pwd)

# Checks as the Makefile runs them
flavours=(${CELL_FLAVOURS:-L})
floorplan() {
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits "${LIMITS_FILE:-signoff/parowan_dme.limits.toml}" \
    --platform "$PLATFORM_DIR" --flavours "${flavours[@]}" ${GRADE_FLAG:-} "$@"
}
utilization() {
  python3 scripts/check_utilization.py --settings flow/settings.tcl --platform "$PLATFORM_DIR" --flavours "${flavours[@]}" "$@"
}
vt_mix() {
  python3 scripts/check_vt_mix.py --settings flow/settings.tcl --platform "$PLATFORM_DIR" --slvt-max-pct 25 "$@"
}
scan_chains() {
  local lefs=()
  for flavour in "${flavours[@]}"; do
    lefs+=("$PLATFORM_DIR/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef")
  done
  for macro in $(sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/settings.tcl); do
    lefs+=("$PLATFORM_DIR/lef/$macro.lef")
  done
  python3 scripts/check_scan_chains.py --chains 16 --lef "${lefs[@]}" "$@"
}

# bad RECIPE INPUT OUTPUT [OPTION...] makes OUTPUT in the work folder
bad() {
  local recipe=$1 input=$2 output=$3
  shift 3
  python3 tests/bad_inputs.py --platform "$PLATFORM_DIR" --flavours "${flavours[*]}" "$recipe" "$input" "$work/$output" "$@" \
    > "$work/$output.make.log" 2>&1
}

# expect NAME STATUS PATTERN COMMAND...
# The command must exit with STATUS and print PATTERN. A bad input that could
# not be made leaves no result, which counts as a miss.
expect() {
  local name=$1 status=$2 pattern=$3 start=$SECONDS
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "selftest $name: fails as expected (exit $actual, $((SECONDS - start)) s): $(grep -m1 -- "$pattern" "$work/$name.log")" > "$work/$name.result"
  else
    { echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
      tail -5 "$work/$name.log"; } > "$work/$name.result"
  fi
}

# SLVT share
case_vt_mix_slvt() {
  bad verilog-slvt "$flow_dir/final.v" slvt.v &&
    expect vt_mix_slvt 1 "check_vt_mix: FAIL SLVT" vt_mix --netlist "$work/slvt.v"
  rm -f "$work/slvt.v"
}
case_vt_mix_truncated() {
  bad truncate "$flow_dir/final.v" truncated.v &&
    expect vt_mix_truncated 2 "check_vt_mix: cannot check" vt_mix --netlist "$work/truncated.v"
  rm -f "$work/truncated.v"
}

# Utilization, held to what the good layout measures
case_utilization_off_target() {
  local measured
  measured=$(utilization --def "$flow_dir/detail_place.def" | sed -n 's/^revision B: .* utilization \([0-9.]*\)%$/\1/p')
  [ -n "$measured" ] || return
  bad def-widen "$flow_dir/detail_place.def" widened.def &&
    expect utilization_off_target 1 "check_utilization: FAIL revision B" \
      utilization --def "$work/widened.def" --revb-target "$measured" --tolerance 1.5
  rm -f "$work/widened.def"
}
case_utilization_truncated() {
  bad truncate "$flow_dir/detail_place.def" truncated_placed.def &&
    expect utilization_truncated 2 "check_utilization: cannot check" utilization --def "$work/truncated_placed.def"
  rm -f "$work/truncated_placed.def"
}

# Floorplan, chains and layers on the placed DEF
placed_case() {
  local name=$1 recipe=$2 pattern=$3
  bad "$recipe" "$flow_dir/detail_place.def" "$name.def" &&
    expect "$name" 1 "$pattern" floorplan --def "$work/$name.def"
  rm -f "$work/$name.def"
}
case_floorplan_rotated_macro() {
  placed_case floorplan_rotated_macro def-rotate-macro "is in R180, not R0 or MY"
}
case_floorplan_macro_north() {
  placed_case floorplan_macro_north def-macro-north "above revision B's core top"
}
case_floorplan_scan_cut() {
  placed_case floorplan_scan_cut def-cut-scan "scan flops on no chain"
}
case_floorplan_chain_lengths() {
  placed_case floorplan_chain_lengths def-splice-chains "flops long, ratio"
}
case_floorplan_chain_order() {
  placed_case floorplan_chain_order def-shuffle-flops "not stitched by location"
}
case_floorplan_truncated() {
  bad truncate "$flow_dir/detail_place.def" truncated_floorplan.def &&
    expect floorplan_truncated 2 "check_floorplan: cannot check" floorplan --def "$work/truncated_floorplan.def"
  rm -f "$work/truncated_floorplan.def"
}

# Layers on the routed DEF
routed_case() {
  local name=$1 recipe=$2 pattern=$3
  bad "$recipe" "$flow_dir/final.def" "$name.def" &&
    expect "$name" 1 "$pattern" floorplan --routed --def "$work/$name.def"
  rm -f "$work/$name.def"
}
case_floorplan_signal_wire_m8() {
  routed_case floorplan_signal_wire_m8 def-signal-wire-m8 "signal nets with wires above M7"
}
case_floorplan_signal_via_m8() {
  routed_case floorplan_signal_via_m8 def-signal-via-m8 "signal nets with vias reaching above M7"
}
case_floorplan_power_wire_m4() {
  routed_case floorplan_power_wire_m4 def-power-wire-m4 "power wires below M8 that are neither rails nor via stacks"
}
case_floorplan_unrouted_net() {
  routed_case floorplan_unrouted_net def-unroute "nets unrouted"
}

# Scan chains of the netlist
case_scan_chains_cut() {
  bad verilog-cut-scan "$flow_dir/final.v" cut.v &&
    expect scan_chains_cut 1 "FAIL chain .*: broken after" scan_chains --netlist "$work/cut.v"
  rm -f "$work/cut.v"
}

# Placed timing
case_placed_timing_negative() {
  expect placed_timing_negative 1 "check_placed_timing: FAIL setup WNS" \
    python3 scripts/check_placed_timing.py tests/cases/placed_summary_negative_slack.txt
}
case_placed_timing_garbled() {
  expect placed_timing_garbled 2 "check_placed_timing: cannot check" \
    python3 scripts/check_placed_timing.py tests/cases/placed_summary_garbled.txt
}

# Insertion delay through the Makefile's rule, with the clock trunk from the port buffer made
# twenty times as resistive
case_insertion_delay_slow_clock() {
  mkdir -p "$work/insertion/reports"
  ln -s "$flow_dir/final.odb" "$work/insertion/final.odb"
  bad spef-slow-clock "$flow_dir/final.spef" insertion/final.spef --net clk_tree --factor 20 &&
    expect insertion_delay_slow_clock 2 "insertion_delay: FAIL" \
      make --no-print-directory -o "$work/insertion/final.odb" check-insertion-delay FLOW_DIR="$work/insertion"
  rm -f "$work/insertion/final.spef"
}

# Slow cases first, so that two at a time finish together
cases=(floorplan_signal_wire_m8 floorplan_signal_via_m8 floorplan_power_wire_m4 floorplan_unrouted_net
  insertion_delay_slow_clock
  floorplan_rotated_macro floorplan_macro_north floorplan_scan_cut floorplan_chain_lengths floorplan_chain_order
  floorplan_truncated scan_chains_cut vt_mix_slvt vt_mix_truncated utilization_off_target utilization_truncated
  placed_timing_negative placed_timing_garbled)

start=$SECONDS
for name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
    wait -n
  done
  "case_$name" &
done
wait

missed=0
for name in "${cases[@]}"; do
  if [ -f "$work/$name.result" ]; then
    cat "$work/$name.result"
    grep -q "fails as expected" "$work/$name.result" || missed=$((missed + 1))
  else
    echo "selftest $name: MISSED, the bad input could not be made"
    missed=$((missed + 1))
  fi
done
if [ "$missed" -ne 0 ]; then
  for log in "$work"/*.make.log "$work"/insertion/*.make.log; do
    if [ -s "$log" ]; then
      echo "$(basename "$log" .make.log):"
      tail -3 "$log"
    fi
  done
fi
echo "check_selftest: $((${#cases[@]} - missed)) of ${#cases[@]} cases fail as expected ($((SECONDS - start)) s)"
[ "$missed" -eq 0 ]
