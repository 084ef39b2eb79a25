#!/bin/bash
# Each hand-off check must fail on a bad view made from a good one.
cd "$(dirname "$0")/.."

handoff_dir=${HANDOFF_DIR:-build/handoff/revision_a}
sta=${STA:-sta -no_init -no_splash -exit}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT

for file in parowan_dme.lef parowan_dme.def parowan_dme.v parowan_dme_SS.spef parowan_dme_func_SS.sdc parowan_dme_func_FF.sdc; do
  if [ ! -f "$handoff_dir/$file" ]; then
    echo "check_handoff_selftest: cannot run, $handoff_dir/$file is missing"
    exit 2
  fi
done

# expect NAME STATUS PATTERN COMMAND...
missed=0
cases=0
expect() {
  local name=$1 status=$2 pattern=$3 start=$SECONDS
  cases=$((cases + 1))
  shift 3
  "$@" > "$work/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "selftest $name: fails as expected (exit $actual, $((SECONDS - start)) s): $(grep -m1 -- "$pattern" "$work/$name.log")"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
}

lef() {
  python3 scripts/check_handoff_lef.py --def "$handoff_dir/parowan_dme.def" --lef "$@"
}
sdc() {
  python3 scripts/check_handoff_sdc.py --netlist "$handoff_dir/parowan_dme.v" --spef "SS=$handoff_dir/parowan_dme_SS.spef" \
    --corners SS --sta "$sta" --work "$work/sessions" --report "$work/sdc.report" --sdc "func:SS=$1"
}

# Abstract
sed '/^  PIN VSS$/,/^  END VSS$/d' "$handoff_dir/parowan_dme.lef" > "$work/no_vss.lef"
expect lef_no_vss 1 "supply pin VSS missing" lef "$work/no_vss.lef"
awk '/^  OBS$/ { obstruction = 1 } obstruction && /LAYER M5 ;/ { skip = 1; next } skip && /LAYER/ { skip = 0 } !skip' \
  "$handoff_dir/parowan_dme.lef" > "$work/no_m5.lef"
expect lef_no_obstruction_m5 1 "no obstruction on M5" lef "$work/no_m5.lef"
sed '/^  PIN n_ready$/,/^  END n_ready$/d' "$handoff_dir/parowan_dme.lef" > "$work/no_n_ready.lef"
expect lef_pin_missing 1 "pin n_ready missing" lef "$work/no_n_ready.lef"

# Constraints, in mode func at SS
# The period, whatever the grade's, 10 ps shorter
good=$handoff_dir/parowan_dme_func_SS.sdc
awk '/^create_clock -name clk -period / { $5 = sprintf("%.1f", $5 - 10); changed = 1 } { print } END { exit !changed }' \
  "$good" > "$work/short_period.sdc" || echo "no create_clock line" > "$work/short_period.sdc"
expect sdc_short_period 1 "func SS setup: .*, over 2.0 ps" sdc "$work/short_period.sdc"
sed '0,/\[get_ports {s_valid}\]$/s//[get_ports {s_valud}]/' "$good" > "$work/unknown_port.sdc"
expect sdc_unknown_port 1 "func SS: read with" sdc "$work/unknown_port.sdc"
{ head -2 "$good"; echo "source /opt/signoff/sdc.tcl"; tail -n +3 "$good"; } > "$work/helper.sdc"
expect sdc_helper 1 "a source" sdc "$work/helper.sdc"

# The FF file given as the SS one, and a mode without its file at a corner
expect sdc_other_corner 1 "written for mode func at FF, given as mode func at SS" sdc "$handoff_dir/parowan_dme_func_FF.sdc"
expect sdc_corner_missing 2 "mode func has no SDC at FF" python3 scripts/check_handoff_sdc.py --netlist "$handoff_dir/parowan_dme.v" \
  --spef "SS=$handoff_dir/parowan_dme_SS.spef" --spef "FF=$handoff_dir/parowan_dme_SS.spef" --corners "SS FF" --sta "$sta" \
  --work "$work/sessions" --report "$work/sdc.report" --sdc "func:SS=$good"

# Derates of the timing models: the written FF model with constraints that
# hold no global derate, and a model whose clock-to-output arcs are gone
written=$handoff_dir/work/model_FF.lib
if [ ! -f "$written" ]; then
  echo "check_handoff_selftest: cannot run, $written is missing"
  exit 2
fi
derate() {
  python3 scripts/derate_timing_model.py --input "$1" --sdc "$2" --output "$work/derated.lib"
}
written_sdc=$handoff_dir/work/model_FF.sdc
if [ ! -f "$written_sdc" ]; then
  echo "check_handoff_selftest: cannot run, $written_sdc is missing"
  exit 2
fi
grep -v '^set_timing_derate -\(early\|late\) [0-9.]*$' "$written_sdc" > "$work/no_derate.sdc"
expect model_no_derate 1 "no global early and late derate" derate "$written" "$work/no_derate.sdc"
sed 's/timing_type : rising_edge;/timing_type : rising_edge_gone;/' "$written" > "$work/no_edges.lib"
expect model_unknown_arc 1 "of type rising_edge_gone" derate "$work/no_edges.lib" "$written_sdc"

echo "check_handoff_selftest: $((cases - missed)) of $cases cases fail as expected"
[ "$missed" -eq 0 ]
