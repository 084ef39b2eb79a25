#!/bin/bash
# The bench figure check must pass on a good run's log and fail on bad copies of it.
cd "$(dirname "$0")/.."

good_log=${BENCH_LOG:-build/bench_lanes/lanes3/bench.log}
lanes=${BENCH_LOG_LANES:-3}
work=${SELFTEST_DIR:-build/bench_lanes/selftest}

if [ ! -f "$good_log" ]; then
  echo "check_bench_figure_selftest: cannot run, $good_log is missing"
  exit 2
fi
mkdir -p "$work"
rm -f "$work"/figure_*

figure() {
  python3 scripts/check_bench_figure.py "$@"
}

# The good log first, since a check that fails it proves nothing by failing the others
figure --log "$good_log" --lanes "$lanes" > "$work/figure_good.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "^check_bench_figure: PASS" "$work/figure_good.log"; then
  echo "selftest figure_good: passes as expected: $(tail -1 "$work/figure_good.log")"
else
  echo "selftest figure_good: MISSED, exit $status where the unchanged log must pass"
  tail -5 "$work/figure_good.log"
  echo "check_bench_figure_selftest: the bad logs were not tried"
  exit 1
fi

# make_bad NAME RECIPE [OPTION...] writes the bad log NAME.txt
make_bad() {
  local name=$1 recipe=$2
  shift 2
  python3 tests/bad_inputs.py "$recipe" "$good_log" "$work/$name.txt" "$@" > "$work/$name.make.log" 2>&1
}

# expect NAME STATUS PATTERN MADE [OPTION...]
# The check must exit with STATUS on NAME.txt and print PATTERN. A bad log
# that could not be made counts as a miss.
cases=0
missed=0
expect() {
  local name=$1 status=$2 pattern=$3 made=$4
  shift 4
  cases=$((cases + 1))
  if [ "$made" != 0 ]; then
    echo "selftest $name: MISSED, the bad log could not be made: $(tail -1 "$work/$name.make.log")"
    missed=$((missed + 1))
    return
  fi
  figure --log "$work/$name.txt" --lanes "$lanes" "$@" > "$work/figure_$name.log" 2>&1
  local actual=$?
  if [ "$actual" -eq "$status" ] && grep -q -- "$pattern" "$work/figure_$name.log"; then
    echo "selftest $name: fails as expected (exit $actual): $(grep -m1 -- "$pattern" "$work/figure_$name.log" | cut -c1-200)"
  else
    echo "selftest $name: MISSED, exit $actual where $status and '$pattern' were expected"
    tail -5 "$work/figure_$name.log"
    missed=$((missed + 1))
  fi
}

# No log at all
rm -f "$work/missing.txt"
expect missing 2 "^check_bench_figure: cannot check, .*No such file" 0

# A log cut off before the bench's verdict
make_bad truncated truncate
expect truncated 2 "^check_bench_figure: cannot check, the log has no BENCH PASS" $?

# A figure just over 1,300 / LANES
over=$(python3 -c "import math; print(f'{math.floor(13000 / $lanes) / 10 + 0.1:.1f}')")
make_bad over_target log-replace-line --line "FIGURE triangle_cycles " --value "FIGURE triangle_cycles $over"
expect over_target 1 "^check_bench_figure: triangle_cycles $over is over" $?

# A figure that is not a number
make_bad unparsable log-replace-line --line "FIGURE triangle_cycles " --value "FIGURE triangle_cycles 4O2.1"
expect unparsable 2 "^check_bench_figure: cannot check, the figure '4O2.1' is not a number" $?

# No figure line
make_bad no_figure log-replace-line --line "FIGURE triangle_cycles "
expect no_figure 2 "^check_bench_figure: cannot check, the log has no FIGURE triangle_cycles line" $?

# A failed bench in place of its pass
make_bad bench_failed log-replace-line --line "BENCH PASS" --value "BENCH FAIL 1 errors in sustained_lanes$lanes"
expect bench_failed 1 "^check_bench_figure: the bench failed" $?

# A passing log from a simulator that exited with an error
cp "$good_log" "$work/simulator_error.txt"
expect simulator_error 1 "^check_bench_figure: the simulator exited with 1" 0 --status 1

# The figure of another lane count
cp "$good_log" "$work/other_lanes.txt"
other=$((lanes == 8 ? 3 : 8))
cases=$((cases + 1))
figure --log "$work/other_lanes.txt" --lanes "$other" > "$work/figure_other_lanes.log" 2>&1
actual=$?
if [ "$actual" -eq 2 ] && grep -q "^check_bench_figure: cannot check, the bench took rounds of $lanes lanes, not $other" \
  "$work/figure_other_lanes.log"; then
  echo "selftest other_lanes: fails as expected (exit $actual): $(grep -m1 "rounds of" "$work/figure_other_lanes.log")"
else
  echo "selftest other_lanes: MISSED, exit $actual where 2 and a lane count mismatch were expected"
  tail -5 "$work/figure_other_lanes.log"
  missed=$((missed + 1))
fi

rm -f "$work"/*.txt
echo "check_bench_figure_selftest: $((cases - missed)) of $cases bad logs fail as expected, the good log passes"
[ "$missed" -eq 0 ]
