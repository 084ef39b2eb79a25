#!/bin/bash
# Continuous integration steps; each runs even if an earlier one failed, and
# the last line counts them.
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# A verdict line of SIGNOFF PASS, OPEN or PARTIAL passes; FAIL and ERROR fail.
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  tail -25 "$log"
  grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" "$log" && [ $status -eq 0 ]
}

mkdir -p build/ci
cores=${SIGNOFF_CORES:-4}

step "model self-test" python3 model/test_model.py
step "sign-off lock, design, bench, coverage, mutants" signoff_step build/ci/function.log \
  run signoff/parowan_dme.toml --only lock,design,bench,coverage,mutants -j "$cores" --out build/ci/function
step "synthesis and placement" make place report
step "placed timing" python3 scripts/check_placed_timing.py build/flow/reports/summary.txt
step "floorplan and scan targets" make check-floorplan
step "sign-off early, placed DEF" signoff_step build/ci/early.log \
  run signoff/parowan_dme.toml --early build/flow/detail_place.def -j "$cores" --out build/ci/early
step "clock tree, routing and GDS" make gds
step "equivalence of the final netlist" make equiv
step "scan chains shifted" make check-scan
step "insertion delay" make check-insertion-delay
step "routed layers and chains" make check-layers
step "SLVT share" make check-slvt
step "revision B utilization" make check-utilization
step "control outputs after reset" make check-reset-x
step "own checks on bad inputs" make check-reset-x-selftest check-selftest

step "revision B lock and design" signoff_step build/ci/revb_lock.log \
  run signoff/parowan_dme_revb.toml --only lock,design --out build/ci/revb_lock
step "revision B pins on its first ECO stage" make check-revb-pins

# Rows of signoff/pending pass as open; any other failure fails the step.
step "sign-off of the routed layout" signoff_step build/ci/layout.log \
  run signoff/parowan_dme.toml --only sdc,constrained,exceptions,macros,grid,routing,slack,electrical,clocks \
  -j "$cores" --out build/ci/layout

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
