#!/usr/bin/env bash
# make signoff: both levels of the three revisions to GDS, sign-off of each,
# and the project's own scripts. Every step runs, and any failure fails the
# run at the end.
set -uo pipefail
cd "$(dirname "$0")/.."

export TERM=${TERM:-xterm}
export TMPDIR=/tmp

log_dir=build/signoff_run
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Each step leaves its verdict in a file of its own, so that steps can run
# in the background
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "signoff: $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" > "$log_dir/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s), see $log_dir/$name.log" > "$log_dir/$name.result"
  fi
}

# Slice, then the top on the slice's views. The slice's revision 2, the
# slice's sign-offs and revision 3's function checks run beside the top's
# flow. Then each revision of the top is built in turn and signed off in
# the background while the next one builds (three top sign-offs of five
# threads each).
step slice_flow make slice
(
  step slice_r2_flow make slice-r2
  step revision3_cross_check make revision3-cross-check
  step revision3_cross_check_bad make revision3-cross-check-bad
  step revision3_mutants make revision3-mutants
  step revision3_mutants_bad make revision3-mutants-bad
  step revision3_xcheck make revision3-xcheck
  step revision3_xcheck_bad make revision3-xcheck-bad
  step slice_signoff signoff run signoff/lmu_slice.toml -j 6
  step slice_r2_signoff signoff run signoff/lmu_slice_r2.toml -j 6
) &
step top_flow make top
wait
step top_signoff signoff run signoff/lmu_top.toml -j 5 &
step top_r2_flow make top-r2
step top_r2_signoff signoff run signoff/lmu_top_r2.toml -j 5 &
step top_r3_flow make top-r3 top-r3-synth top-r3-picture

# Every level is built now, so nothing below builds a stage again. The own
# scripts run one after another beside the three top sign-offs, each script
# with its bad-input run, which passes when the script rejects the bad
# input. Three lanes of them beside the sign-offs ran the machine out of
# memory, and the kernel stopped a sign-off.
step top_r3_signoff signoff run signoff/lmu_top_r3.toml -j 5 &
(
  step xcheck make xcheck
  step xcheck_bad make xcheck-bad
  step scan_shift make scan-shift
  step scan_shift_bad make scan-shift-bad
  step floorplan make floorplan-check
  step floorplan_bad make floorplan-check-bad
  step measure make measure
  step measure_bad make measure-bad
  step scan_shift_r3 make scan-shift-r3
  step floorplan_r3 make floorplan-check-r3
  step measure_r3 make measure-r3
  step mask_list_r3 make mask-list-r3
  step mask_list_bad make mask-list-bad
  step drc_windows_r3 make drc-windows-r3
  step drc_windows_bad make drc-windows-bad
  step flat_timing make flat-sta
  step flat_timing_bad make flat-sta-self-test
  step flat_timing_r2 make flat-sta-r2
  step flat_timing_r3 make flat-sta-r3
  step handoff make handoff
  step handoff_sdc make handoff-sdc-check
  step handoff_sdc_bad make handoff-sdc-check-bad
) &
wait

for name in slice_flow slice_r2_flow slice_signoff slice_r2_signoff top_flow top_signoff top_r2_flow top_r2_signoff \
  xcheck xcheck_bad scan_shift scan_shift_bad floorplan floorplan_bad measure measure_bad flat_timing flat_timing_bad \
  flat_timing_r2 top_r3_flow top_r3_signoff revision3_cross_check revision3_cross_check_bad revision3_mutants \
  revision3_mutants_bad revision3_xcheck revision3_xcheck_bad flat_timing_r3 scan_shift_r3 floorplan_r3 measure_r3 \
  mask_list_r3 mask_list_bad drc_windows_r3 drc_windows_bad handoff handoff_sdc handoff_sdc_bad; do
  cat "$log_dir/$name.result" 2>/dev/null || echo "FAIL $name (no verdict)"
done | tee "$log_dir/summary.txt"
! grep -q '^FAIL' "$log_dir/summary.txt"
