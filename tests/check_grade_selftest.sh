#!/bin/bash
# The speed grade's floorplan check must fail on its final DEF with the clock
# pin moved one track and with a macro moved one row.
cd "$(dirname "$0")/.."

grade_def=${GRADE_DEF:-build/grade_1150/flow/final.def}
reference=${REFERENCE_DEF:-build/flow/taps.def}
work=$(mktemp -d "${TMPDIR:-/tmp}/check_grade_selftest.XXXXXX")
trap 'rm -rf "$work"' EXIT
for file in "$grade_def" "$reference"; do
  if [ ! -f "$file" ]; then
    echo "check_grade_selftest: cannot run, $file is missing"
    exit 2
  fi
done

failed=0
expect_fail() {
  local name=$1 def=$2
  python3 scripts/check_same_floorplan.py --def "$def" --reference "$reference" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -q "check_same_floorplan: FAIL" "$work/$name.log"; then
    echo "check_grade_selftest: $name refused as expected: $(grep -m1 '^  ' "$work/$name.log")"
  else
    echo "check_grade_selftest: $name MISSED, exit $status"
    tail -3 "$work/$name.log"
    failed=1
  fi
}

# Clock pin one M4 track up
perl -0pe 's/(- clk \+ NET clk .*?\+ FIXED \( -?\d+ )(\d+)/$1 . ($2 + 144)/se' "$grade_def" > "$work/clk_moved.def"
cmp -s "$grade_def" "$work/clk_moved.def" && { echo "check_grade_selftest: cannot run, no clk pin to move"; exit 2; }
expect_fail clk_moved "$work/clk_moved.def"

# First SRAM one macro row up
perl -0pe 's/(- \S+ fake\S+ .*?\+ (?:FIXED|PLACED|FIRM) \( -?\d+ )(\d+)/$1 . ($2 + 2160)/se' "$grade_def" > "$work/macro_moved.def"
cmp -s "$grade_def" "$work/macro_moved.def" && { echo "check_grade_selftest: cannot run, no macro to move"; exit 2; }
expect_fail macro_moved "$work/macro_moved.def"

exit $failed
