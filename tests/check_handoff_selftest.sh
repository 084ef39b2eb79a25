#!/bin/bash
# Each hand-off check must fail on a bad view made from a good one.
cd "$(dirname "$0")/.."

handoff_dir=${HANDOFF_DIR:-build/handoff/revision_a}
sta=${STA:-sta -no_init -no_splash -exit}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_handoff_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT

for file in parowan_dme.lef parowan_dme.def parowan_dme.v parowan_dme_SS.spef parowan_dme_func.sdc; do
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
  python3 scripts/check_handoff_sdc.py --netlist "$handoff_dir/parowan_dme.v" --spef "$handoff_dir/parowan_dme_SS.spef" \
    --corners SS --sta "$sta" --work "$work/sessions" --report "$work/sdc.report" --sdc "func=$1"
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
awk '/^create_clock -name clk -period / { $5 = sprintf("%.1f", $5 - 10); changed = 1 } { print } END { exit !changed }' \
  "$handoff_dir/parowan_dme_func.sdc" > "$work/short_period.sdc" || echo "no create_clock line" > "$work/short_period.sdc"
expect sdc_short_period 1 "func SS setup: .*, over 2.0 ps" sdc "$work/short_period.sdc"
sed '0,/\[get_ports {s_valid}\]$/s//[get_ports {s_valud}]/' "$handoff_dir/parowan_dme_func.sdc" > "$work/unknown_port.sdc"
expect sdc_unknown_port 1 "func SS: read with" sdc "$work/unknown_port.sdc"
{ echo "source /opt/signoff/sdc.tcl"; cat "$handoff_dir/parowan_dme_func.sdc"; } > "$work/helper.sdc"
expect sdc_helper 1 "a source" sdc "$work/helper.sdc"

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
grep -v '^set_timing_derate -\(early\|late\) [0-9.]*$' "$handoff_dir/work/model.sdc" > "$work/no_derate.sdc"
expect model_no_derate 1 "no global early and late derate" derate "$written" "$work/no_derate.sdc"
sed 's/timing_type : rising_edge;/timing_type : rising_edge_gone;/' "$written" > "$work/no_edges.lib"
expect model_unknown_arc 1 "of type rising_edge_gone" derate "$work/no_edges.lib" "$handoff_dir/work/model.sdc"

echo "check_handoff_selftest: $((cases - missed)) of $cases cases fail as expected"
[ "$missed" -eq 0 ]
