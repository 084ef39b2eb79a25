#!/bin/bash
# Revision B's own checks must each fail on a bad input made from its placed or final layout.
cd "$(dirname "$0")/.."

revb_dir=${REVB_DIR:-build/revb}
flow_dir=${FLOW_DIR:-build/flow}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_revb_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT

for file in "$revb_dir/detail_place.def" "$revb_dir/final.def" "$revb_dir/final.v" "$revb_dir/final.odb" \
  "$revb_dir/final.spef" "$flow_dir/final.def"; do
  if [ ! -f "$file" ]; then
    echo "check_revb_selftest: cannot run, $file is missing"
    exit 2
  fi
done
placed=$revb_dir/detail_place.def
source_def=$placed

revision_b() {
  python3 scripts/check_revision_b.py --reference "$flow_dir/final.def" --settings flow/settings.tcl \
    --platform "$PLATFORM_DIR" "$@"
}
utilization() {
  python3 scripts/check_utilization.py --revision-b --settings flow/settings.tcl --platform "$PLATFORM_DIR" "$@"
}
layers() {
  python3 scripts/check_floorplan.py --routed --revision-b --settings flow/settings.tcl \
    --limits signoff/parowan_dme.limits.toml --platform "$PLATFORM_DIR" "$@"
}

# bad_case NAME STATUS PATTERN RECIPE [OPTION...] -- CHECK [OPTION...]
# The bad input is made from source_def, and the check must exit with
# STATUS and print PATTERN.
cases=0
missed=0
bad_case() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local recipe=()
  while [ "$1" != "--" ]; do
    recipe+=("$1")
    shift
  done
  shift
  local check=$1
  shift
  cases=$((cases + 1))
  if ! python3 tests/bad_inputs.py --platform "$PLATFORM_DIR" "${recipe[@]}" "$source_def" "$work/$name.def" > "$work/$name.make.log" 2>&1; then
    echo "selftest $name: MISSED, the bad input could not be made: $(tail -1 "$work/$name.make.log")"
    missed=$((missed + 1))
    return
  fi
  "$check" --def "$work/$name.def" "$@" > "$work/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "selftest $name: fails as expected (exit $actual): $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
  rm -f "$work/$name.def"
}

# Pins, one track off or two swapped
bad_case north_pin_moved 1 "FAIL north pin n_data\[7\]" def-move-pin --pin "n_data[7]" --dx 48 -- revision_b
bad_case north_pins_swapped 1 "north pins are out of revision A's order" \
  def-swap-pins --pin "n_data[7]" --other "n_data[8]" -- revision_b
bad_case south_pin_moved 1 "FAIL south pin s_data\[3\]" def-move-pin --pin "s_data[3]" --dx 48 -- revision_b
bad_case west_pin_moved 1 "FAIL west pin scan_in\[2\]" def-move-pin --pin "scan_in[2]" --dy 48 -- revision_b

# Macros and outline
bad_case macro_rotated 1 "is in R180, not R0 or MY" def-rotate-macro -- revision_b
bad_case outline_widened 1 "FAIL die" def-widen -- revision_b
bad_case revision_b_truncated 2 "check_revision_b: cannot check" truncate -- revision_b

# Utilization, held to what the good layout measures
measured=$(utilization --def "$placed" | sed -n 's/^revision B: .* utilization \([0-9.]*\)%$/\1/p')
if [ -n "$measured" ]; then
  bad_case utilization_off_target 1 "check_utilization: FAIL revision B" def-widen -- utilization \
    --revb-target "$measured" --tolerance 1.5
else
  echo "selftest utilization_off_target: MISSED, the placed DEF gave no utilization"
  cases=$((cases + 1))
  missed=$((missed + 1))
fi
bad_case utilization_truncated 2 "check_utilization: cannot check" truncate -- utilization

# Layers, macros and chains of the final layout, held to revision B's own core
source_def=$revb_dir/final.def
bad_case layers_signal_wire_m8 1 "signal nets with wires above M7" def-signal-wire-m8 -- layers
bad_case layers_macro_north 1 "within its halo of revision B's core top" def-macro-north -- layers
bad_case layers_truncated 2 "check_floorplan: cannot check" truncate -- layers

# expect NAME STATUS PATTERN INPUT_OK COMMAND...
# For checks of the netlist and parasitics, whose bad inputs are made apart
expect() {
  local name=$1 status=$2 pattern=$3 made=$4
  shift 4
  cases=$((cases + 1))
  if [ "$made" != 0 ]; then
    echo "selftest $name: MISSED, the bad input could not be made"
    missed=$((missed + 1))
    return
  fi
  "$@" > "$work/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "selftest $name: fails as expected (exit $actual): $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
}

# SLVT share of the final netlist, with every second LVT cell swapped to SLVT
python3 tests/bad_inputs.py --platform "$PLATFORM_DIR" verilog-slvt "$revb_dir/final.v" "$work/slvt.v" \
  > "$work/slvt.make.log" 2>&1
expect slvt_swapped 1 "check_vt_mix: FAIL SLVT" $? \
  python3 scripts/check_vt_mix.py --settings flow/settings.tcl --platform "$PLATFORM_DIR" --slvt-max-pct 25 \
  --netlist "$work/slvt.v"
rm -f "$work/slvt.v"

# Insertion delay through the Makefile's rule, with the clock trunk from the port buffer made
# twenty times as resistive
mkdir -p "$work/insertion/reports"
ln -s "$(cd "$revb_dir" && pwd)/final.odb" "$work/insertion/final.odb"
python3 tests/bad_inputs.py --platform "$PLATFORM_DIR" spef-slow-clock "$revb_dir/final.spef" \
  "$work/insertion/final.spef" --net clk_tree --factor 20 > "$work/insertion.make.log" 2>&1
expect insertion_delay_slow_clock 2 "insertion_delay: FAIL" $? \
  make --no-print-directory -o "$work/insertion/final.odb" check-revb-insertion-delay REVB_DIR="$work/insertion"
rm -f "$work/insertion/final.spef"

echo "check_revb_selftest: $((cases - missed)) of $cases cases fail as expected"
[ "$missed" -eq 0 ]
