#!/bin/bash
# The spare check must pass on a final layout and fail on bad copies of it.
cd "$(dirname "$0")/.."

final_def=${FINAL_DEF:-build/flow/final.def}
settings=${SETTINGS_FILE:-flow/settings.tcl}
work=${SELFTEST_DIR:-build/spares_selftest}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
flavours=(${CELL_FLAVOURS:-L})

for file in "$final_def" "$settings"; do
  if [ ! -f "$file" ]; then
    echo "check_spares_selftest: cannot run, $file is missing"
    exit 2
  fi
done
mkdir -p "$work"
rm -f "$work"/spares_*

spares() {
  python3 scripts/check_spares.py --settings "$settings" --platform "$PLATFORM_DIR" --flavours "${flavours[@]}" "$@"
}

# The good layout first, since a check that fails it proves nothing by failing the others
start=$SECONDS
spares --def "$final_def" > "$work/spares_good_layout.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^check_spares: PASS" "$work/spares_good_layout.log"; then
  echo "selftest spares_good_layout: passes as expected (exit 0, $((SECONDS - start)) s)"
else
  echo "selftest spares_good_layout: MISSED, exit $status where the unchanged layout must pass"
  tail -5 "$work/spares_good_layout.log"
  echo "check_spares_selftest: the bad layouts were not tried"
  exit 1
fi

# make NAME RECIPE [OPTION...] writes the bad layout NAME.def
make_bad() {
  local name=$1 recipe=$2
  shift 2
  python3 tests/bad_inputs.py --platform "$PLATFORM_DIR" --flavours "${flavours[*]}" --settings "$settings" \
    "$recipe" "$final_def" "$work/$name.def" "$@" > "$work/$name.make.log" 2>&1
}

# expect NAME STATUS PATTERN MADE
# The check must exit with STATUS on NAME.def and print PATTERN. A bad
# layout that could not be made counts as a miss.
cases=0
missed=0
expect() {
  local name=$1 status=$2 pattern=$3 made=$4 start=$SECONDS
  cases=$((cases + 1))
  if [ "$made" != 0 ]; then
    echo "selftest $name: MISSED, the bad layout could not be made: $(tail -1 "$work/$name.make.log")"
    missed=$((missed + 1))
    return
  fi
  spares --def "$work/$name.def" > "$work/$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/$name.log"; then
    echo "selftest $name: fails as expected (exit $actual, $((SECONDS - start)) s): $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-240)"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
    tail -5 "$work/$name.log"
    missed=$((missed + 1))
  fi
  rm -f "$work/$name.def"
}

# Spares gone from a region around the core's centre
make_bad spares_region_removed def-drop-spares
expect spares_region_removed 1 "^check_spares: FAIL (.*spacing [a-z0-9]* [0-9.]* um over" $?

# One gate input taken off its tie net
make_bad spares_input_floating def-float-spare-input --kind nand2
made=$?
floated=$(sed -n 's/^bad_inputs: floated \([^ ,]*\),.*/\1/p' "$work/spares_input_floating.make.log")
expect spares_input_floating 1 "^check_spares: FAIL (.*untied input.* ${floated:-none}" $made

# Copies of whole sets, over the area ceiling
make_bad spares_over_area def-copy-spare-sets
expect spares_over_area 1 "^check_spares: FAIL (.*area [0-9.]* um2 over" $?

# A cut-off file
make_bad spares_truncated truncate
expect spares_truncated 2 "^check_spares: FAIL (cannot check" $?

echo "check_spares_selftest: $((cases - missed)) of $cases bad layouts fail as expected, the good layout passes"
[ "$missed" -eq 0 ]
