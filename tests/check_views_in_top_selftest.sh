#!/bin/bash
# The views-in-top check must fail on a bad timing model, a bad SDC or a session that gives no result.
cd "$(dirname "$0")/.."

views=${VIEWS_DIR:-build/handoff/revision_a}
flat_from=${FLAT_FROM:-build/views_in_top/revision_a}
work=${WORK:-build/views_in_top/revision_a/selftest}
sta=${STA:-sta -no_init -no_splash -exit}
rm -rf "$work"
mkdir -p "$work"

for file in "$views/parowan_dme_FF.lib" "$views/parowan_dme_SS.lib" "$views/parowan_dme_func_FF.sdc" "$views/parowan_dme_func_SS.sdc" \
  "$views/parowan_dme_shift_SS.sdc" "$flat_from/flat_func_FF.result" "$flat_from/flat_shift_SS.result"; do
  if [ ! -f "$file" ]; then
    echo "check_views_in_top_selftest: cannot run, $file is missing"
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

# Mode func at FF. With a tolerance of 10 ps each way, the good model passes
# and each bad model fails on its own fault.
check() {
  python3 scripts/check_views_in_top.py --views "$views" --latency "$views/work" --corners FF --modes func \
    --flat-from "$flat_from" --sta "$sta" --known-warnings tools/timer_warnings.txt --work "$work/sessions" \
    --report "$work/report.txt" --tolerance-ps 10 \
    --hold-optimism-ps 10 "$@"
}

bad_model() {
  python3 tests/bad_inputs.py "$@" > "$work/bad_inputs.log" 2>&1 || { cat "$work/bad_inputs.log"; exit 2; }
}

# The good model, then the slow model given as the fast one
patterns=("check_views_in_top: PASS")
expect good_model 0 check
patterns=("not in the order FF < TT < SS" "the FF model's hold is optimistic")
expect slow_model_as_fast 1 check --model "FF=$views/parowan_dme_SS.lib"

# One north output's clock-to-output 20 ps late, then 20 ps early
bad_model liberty-shift-arc --pin "n_data[5]" --arc late --shift 20 "$views/parowan_dme_FF.lib" "$work/n_data5_late.lib"
patterns=("FF derated setup n_\* out: .*largest port difference -[0-9.]* ps (u_builder[01]_n_data\[5\])")
expect n_data5_late_arc 1 check --model "FF=$work/n_data5_late.lib"
bad_model liberty-shift-arc --pin "n_data[5]" --arc early --shift 20 "$views/parowan_dme_FF.lib" "$work/n_data5_early.lib"
patterns=("FF n_\* out hold: the FF model's hold is optimistic by [0-9.]* ps at u_builder[01]_n_data\[5\]")
expect n_data5_early_arc 1 check --model "FF=$work/n_data5_early.lib"

# The SS model without the checks that it holds under the shift mode's case
# analysis, in mode shift at the check's own tolerance
python3 - "$views/parowan_dme_SS.lib" "$work/no_case_checks.lib" <<'END' || exit 2
import re, sys
text = open(sys.argv[1]).read()
groups = r'\n      timing\(\) \{\n        related_pin : "[^"]*";\n        timing_type : \w+;\n        when : "[^"]*";\n.*?\n      \}'
kept, count = re.subn(groups, "", text, flags=re.S)
if count == 0:
    sys.exit(f"check_views_in_top_selftest: cannot run, {sys.argv[1]} holds no check under a case analysis")
open(sys.argv[2], "w").write(kept)
END
patterns=("shift SS derated setup west in: .*largest port difference -[0-9.]* ps (u_builder[01]_scan_in\[0\]), over 2.0 ps")
expect no_case_checks 1 python3 scripts/check_views_in_top.py --views "$views" --latency "$views/work" --corners SS --modes shift \
  --model "SS=$work/no_case_checks.lib" --flat-from "$flat_from" --sta "$sta" --known-warnings tools/timer_warnings.txt \
  --work "$work/no_case_checks" --report "$work/no_case_checks.txt"

# A model cut short, a model of another cell, and flat results that are missing
bad_model truncate "$views/parowan_dme_FF.lib" "$work/truncated.lib"
patterns=("cannot check: \(.*truncated.lib: \|model_func_FF: the session ended with 1\)")
expect truncated_model 2 check --model "FF=$work/truncated.lib"
sed 's/^  cell ("parowan_dme") {$/  cell ("parowan_dme_other") {/' "$views/parowan_dme_FF.lib" > "$work/other_cell.lib"
grep -q '^  cell ("parowan_dme_other") {$' "$work/other_cell.lib" || { echo "check_views_in_top_selftest: no cell to rename"; exit 2; }
patterns=("model func FF: .* in the session log" "timed in only one of the model and flat tops")
expect model_of_other_cell 1 check --model "FF=$work/other_cell.lib"
mkdir -p "$work/no_flat"
patterns=("cannot check: .*no_flat/")
expect flat_result_missing 2 python3 scripts/check_views_in_top.py --views "$views" --latency "$views/work" --corners FF --modes func \
  --flat-from "$work/no_flat" --sta "$sta" --work "$work/flat_result_missing" --report "$work/flat_result_missing.txt"

# A constraint on a port that the block does not have, and the SS SDC given as the FF one
link_views() {
  mkdir -p "$1"
  for file in "$views"/parowan_dme.v "$views"/parowan_dme_*.lib "$views/parowan_dme_FF.spef"; do
    ln -sf "$(realpath "$file")" "$1/"
  done
}
link_views "$work/views"
sed '0,/\[get_ports {s_valid}\]$/s//[get_ports {s_valud}]/' "$views/parowan_dme_func_FF.sdc" > "$work/views/parowan_dme_func_FF.sdc"
patterns=("cannot check: the block SDC names port s_valud")
expect unknown_port 2 python3 scripts/check_views_in_top.py --views "$work/views" --latency "$views/work" --corners FF --modes func \
  --flat-from "$flat_from" --sta "$sta" --work "$work/unknown_port" --report "$work/unknown_port.txt"
link_views "$work/slow_sdc_views"
ln -sf "$(realpath "$views/parowan_dme_func_SS.sdc")" "$work/slow_sdc_views/parowan_dme_func_FF.sdc"
patterns=("cannot check: .*parowan_dme_func_FF.sdc:1: the title line does not name mode func at FF")
expect slow_sdc_as_fast 2 python3 scripts/check_views_in_top.py --views "$work/slow_sdc_views" --latency "$views/work" --corners FF \
  --modes func --flat-from "$flat_from" --sta "$sta" --work "$work/slow_sdc_as_fast" --report "$work/slow_sdc_as_fast.txt"

echo "check_views_in_top_selftest: $((cases - missed)) of $cases cases end as expected"
[ "$missed" -eq 0 ]
