#!/bin/bash
# every check of a landing, in order; each step's log is kept under build/ci
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "build/ci/$name" -j "${CI_CORES:-8}"
}

# the own checks judge the finished layouts
export FLOW_LAST_STAGE=6_final

step cases python3 model/gen_cases.py --check
signoff_step branch_function signoff/pimc_branch.toml --only lock,design,bench,coverage,mutants
signoff_step top_function signoff/pimc.toml --only lock,design,bench,coverage,mutants
step synthesis make synth
# both levels to GDS, the partition first, whose views the top reads
step layout make gds views
step stage_checks make check-stages
step stage_check_bad make check-stage-bad
step route_checks make check-routes
step route_check_bad make check-route-bad
step floorplan_checks env FLOORPLAN_STAGE=6_final make check-floorplan
step floorplan_check_bad make check-floorplan-bad
step scan_shift make scan-shift
step scan_shift_bad make scan-shift-bad
step equivalence make netlists equiv
step equivalence_bad make equiv-bad
step equivalence_release make equiv-release
step equivalence_release_bad make equiv-release-bad
step views make check-views
step views_bad make check-views-bad
step liberty_compare_bad make liberty-compare-bad
step channels make check-channels
step hierarchy_checks_bad make check-hierarchy-bad
step latency make latency
step latency_bad make latency-bad
step reset_x make reset-x
step reset_x_bad make reset-x-bad
signoff_step branch_early signoff/pimc_branch.toml --early build/flow/pimc_branch/results/3_place.def
signoff_step top_early signoff/pimc.toml --early build/flow/pimc/results/3_place.def

echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
