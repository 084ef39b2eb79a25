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
step "sustained bench at 8 and 3 lanes" make bench-lanes
step "bench figure check on bad logs" make bench-lanes-selftest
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
step "spare cells" make check-spares
step "control outputs after reset" make check-reset-x
step "own checks on bad inputs" make check-reset-x-selftest check-selftest check-spares-selftest

step "revision B lock and design" signoff_step build/ci/revb_lock.log \
  run signoff/parowan_dme_revb.toml --only lock,design --out build/ci/revb_lock
step "revision B pins on its first ECO stage" make check-revb-pins

# Revision A1, the metal-only ECO on revision A's final layout; its whole run
# is make release-a1.
step "revision A1 patched sources and synthesis" make reva1-synth
step "revision A1 lock, design and bench" signoff_step build/ci/reva1_function.log \
  run signoff/parowan_dme-reva1.toml --only lock,design,bench -j "$cores" --out build/ci/reva1_function
step "revision A1 ECO, routing and GDS" make reva1-gds
step "revision A1 equivalence with the patched RTL" make reva1-equiv
step "revision A1 spare cells" make check-reva1-spares
step "revision A1 metal only" signoff_step build/ci/reva1_frozen.log \
  run signoff/parowan_dme-reva1.toml --only frozen -j "$cores" --out build/ci/reva1_frozen

# The 1.15 GHz grade, up to placement; its whole run is make release-1150.
step "speed grade 1150 lock and design" signoff_step build/ci/grade_lock.log \
  run signoff/parowan_dme_1150.toml --only lock,design --out build/ci/grade_lock
step "speed grade 1150 placement" make SPEED_GRADE=1150 place report
step "speed grade 1150 placed timing" python3 scripts/check_placed_timing.py --period-ps 869 \
  build/grade_1150/flow/reports/summary.txt
step "speed grade 1150 floorplan and scan targets" make SPEED_GRADE=1150 check-floorplan
step "speed grade 1150 sign-off early, placed DEF" signoff_step build/ci/grade_early.log \
  run signoff/parowan_dme_1150.toml --early build/grade_1150/flow/detail_place.def -j "$cores" --out build/ci/grade_early

# Rows of signoff/pending pass as open; any other failure fails the step.
step "sign-off of the routed layout" signoff_step build/ci/layout.log \
  run signoff/parowan_dme.toml --only sdc,constrained,exceptions,macros,grid,routing,slack,electrical,clocks \
  -j "$cores" --out build/ci/layout

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]
