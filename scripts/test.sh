#!/usr/bin/env bash
# The test command of the README. Four groups run side by side: function on
# RTL, the four-state checks, revision 3's own bench checks, and the flow with
# its constraint and floorplan checks. Every step runs, and any failure fails
# the run.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
rm -rf "$log_dir"
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" > "$log_dir/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s), see $log_dir/$name.log" > "$log_dir/$name.result"
  fi
}

function_group() {
  step model python3 model/lmu_model.py --self-test
  step model_revision3 make revision3-model
  step signoff_top_r3_function signoff run signoff/lmu_top_r3.toml -j 6 --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_lmu_top_r3 &
  step signoff_top_function signoff run signoff/lmu_top.toml -j 6 --only "${TOP_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_lmu_top
  step signoff_slice_function signoff run signoff/lmu_slice.toml -j 4 --only "${SLICE_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/ci_lmu_slice
  wait
}

# The self-test passes when the copy with a reset removed fails
four_state_group() {
  step xcheck scripts/xcheck.sh &
  step xcheck_bad scripts/xcheck.sh --broken &
  step xcheck_revision3 scripts/xcheck.sh --revision3 &
  step xcheck_revision3_bad scripts/xcheck.sh --revision3 --broken &
  wait
  step router_markers tclsh tests/cases/router_markers.tcl
  step revision3_keepouts python3 tests/cases/revision3_keepouts.py

  # Node 0's busy level with synchronisers that may resolve a change one edge late
  step late_sync python3 scripts/late_sync.py --jobs 4
}

# Each revision's bench on the other's RTL must fail, and every mutant of the
# lines that revision 3 changes, and of node 0's busy level, must be caught
revision3_group() {
  step revision3_cross_check python3 scripts/revision3_bench.py --jobs 4 cross-check
  step revision3_mutants python3 scripts/revision3_bench.py --jobs 4 mutants
  step config_busy_mutants python3 scripts/revision3_bench.py --jobs 4 mutants \
    --list tests/cases/config_busy_mutants.txt --out build/revision3_bench/config_busy_mutants
}

flow_group() {
  # Through detailed placement, so that the floorplan check sees legal cells
  step slice_flow make slice-place
  step signoff_slice_early signoff run signoff/lmu_slice.toml -j 4 --early build/lmu_slice/place.odb --out build/signoff/ci_lmu_slice_early
  step floorplan_check make floorplan-check
  step floorplan_check_bad make floorplan-check-bad
  step top_synthesis make top-synth
  step signoff_top_early signoff run signoff/lmu_top.toml -j 4 --early build/lmu_top/synth.v --out build/signoff/ci_lmu_top_early
}

# Revision 3's sources are patched copies, which every group may read
step revision3_sources make revision3-sources

function_group &
function_pid=$!
four_state_group &
four_state_pid=$!
revision3_group &
revision3_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $four_state_pid $revision3_pid $flow_pid

passed=0
failed=0
for name in revision3_sources model model_revision3 signoff_top_function signoff_top_r3_function \
            signoff_slice_function xcheck xcheck_bad xcheck_revision3 xcheck_revision3_bad router_markers revision3_keepouts \
            revision3_cross_check revision3_mutants config_busy_mutants late_sync slice_flow signoff_slice_early floorplan_check \
            floorplan_check_bad top_synthesis signoff_top_early; do
  result=$(cat "$log_dir/$name.result" 2>/dev/null || echo "FAIL $name (no result)")
  echo "$result"
  tail -n 8 "$log_dir/$name.log" 2>/dev/null | sed 's/^/    /'
  case $result in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "test: $passed passed, $failed failed"
((failed == 0))
