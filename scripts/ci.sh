#!/bin/bash
# every check of a landing; each step's log is kept under build/ci and its verdict in build/ci/verdicts
# Independent steps run side by side in lanes with pinned thread counts: the function checks of each level beside
# synthesis and layout, then five lanes on the finished layouts. Steps that rewrite the netlists of the last stage
# share a lane.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
verdicts=build/ci/verdicts
: > "$verdicts"

step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "build/ci/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    echo "PASS $name ($seconds s)" | tee -a "$verdicts"
  else
    echo "FAIL $name ($seconds s)" >> "$verdicts"
    printf 'FAIL %s (%s s), last lines of build/ci/%s.log:\n%s\n' "$name" "$seconds" "$name" \
      "$(tail -15 "build/ci/$name.log" | sed 's/^/    /')"
  fi
  return "$status"
}

# signoff verdicts: PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  local jobs=$2
  shift 2
  step "$name" signoff run "$@" --out "build/ci/$name" -j "$jobs"
}

# the own checks judge the finished layouts
export FLOW_LAST_STAGE=6_final

# bench, coverage and mutants of each level side by side, the top's with five simulations at a time and the
# partition's with four, beside the layout's six threads
# Both read the patched copy of the RTL that the ECO builds on, since release 1.3's RTL fails the second soft reset
# request in the restart.
function_lane() {
  step cases python3 model/gen_cases.py --check
  step eco_rtl make eco-rtl || return 0
  signoff_step top_function 5 signoff/pimc_eco.toml --only lock,design,bench,coverage,mutants &
  branch_function_lane
  wait
}

branch_function_lane() {
  signoff_step branch_function 4 signoff/pimc_branch_eco.toml --only lock,design,bench,coverage,mutants
}

# views of both levels in parallel, two threads a session
views_lane() {
  step views make -j 2 check-views
}

views_bad_lane() {
  step views_bad make check-views-bad
}

# each of these writes the netlists of the last stage afresh
netlist_lane() {
  step equivalence make netlists equiv
  step equivalence_bad make equiv-bad
  step hierarchy_checks_bad make check-hierarchy-bad
  step branch_clocks_layout make netlists branch-clocks-layout
}

release_lane() {
  step equivalence_release make equiv-release
  step equivalence_release_bad make equiv-release-bad
}

checks_lane() {
  step stage_checks make check-stages
  step stage_check_bad make check-stage-bad
  step route_checks make check-routes
  step route_check_bad make check-route-bad
  step floorplan_checks env FLOORPLAN_STAGE=6_final make check-floorplan
  step floorplan_check_bad make check-floorplan-bad
  step scan_shift make scan-shift
  step scan_shift_bad make scan-shift-bad
  step liberty_compare_bad make liberty-compare-bad
  step channels make check-channels
  step latency make latency
  step latency_bad make latency-bad
  step reset_x make reset-x
  step reset_x_bad make reset-x-bad
  step branch_clocks make branch-clocks
  step branch_clocks_netlists make branch-clocks-netlists
  step branch_clocks_bad make branch-clocks-bad
  # 28 random-start runs, about 75 s at three a time
  step reset_random make reset-random
  step reset_random_bad make reset-random-bad
  signoff_step branch_early 2 signoff/pimc_branch.toml --early build/flow/pimc_branch/results/3_place.def
  signoff_step top_early 2 signoff/pimc.toml --early build/flow/pimc/results/3_place.def
}

# both levels to GDS, the partition first, whose views the top reads; the flow holds its own thread count
layout_lane() {
  step synthesis make synth || return 0
  step layout make gds views || return 0
  views_lane &
  views_bad_lane &
  netlist_lane &
  release_lane &
  checks_lane &
  wait
}

start=$SECONDS
function_lane &
layout_lane &
wait

# a step that did not run, behind a failed synthesis or layout, fails the run too
steps=35
passed=$(grep -c '^PASS' "$verdicts")
failed=$(grep -c '^FAIL' "$verdicts")
echo "ci: $passed passed, $failed failed, $((steps - passed - failed)) not run, in $((SECONDS - start)) s"
test "$passed" -eq "$steps"
