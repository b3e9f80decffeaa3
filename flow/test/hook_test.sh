#!/usr/bin/env bash
# Post-CTS hook test
set -u

block=${1:-core_small}
root=$(cd "$(dirname "$0")/../.." && pwd)
tree=$root/build/flow/$block/tree/results/ihp-sg13g2/$block/tree
work=$root/build/flow/$block/hook_test
passed=0
failed=0

if [[ ! -f $tree/4_1_cts.odb ]]; then
  echo "hook test: no clock tree for $block; run 'make tree BLOCK=$block' first"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the hook on the shared tree, without and with an empty schedule step,
# and a divergent hook that the comparison must catch
for run in plain scheduled divergent; do
  echo "hook test: $run run"
  results=$work/results/ihp-sg13g2/$block/$run
  rm -rf "$work/logs/ihp-sg13g2/$block/$run" "$results"
  mkdir -p "$results"
  cp "$tree/4_1_cts.odb" "$results/"
  cp "$tree/4_cts.sdc" "$results/4_1_cts.sdc"
  schedule=
  hook=$root/flow/common/post_cts.tcl
  if [[ $run != plain ]]; then
    schedule=$root/tests/cases/flow/empty_schedule.tcl
  fi
  if [[ $run == divergent ]]; then
    hook=$root/tests/cases/flow/divergent_post_cts.tcl
  fi
  ( cd "$FLOW_HOME" && make -f Makefile DESIGN_CONFIG="$root/flow/$block/config.mk" \
      WORK_HOME="$work" FLOW_VARIANT=$run NUM_CORES="${NUM_CORES:-4}" \
      POST_CTS_TCL="$hook" SKEW_SCHEDULE_TCL="$schedule" SKEW_TRACE_FILE="$work/$run.trace" \
      run RUN_SCRIPT="$root/flow/test/trace_hook.tcl" RUN_LOG_NAME_STEM=trace_hook ) \
    > "$work/$run.log" 2>&1
  if [[ $? -ne 0 || ! -s $work/$run.trace ]]; then
    echo "FAIL  the $run run did not finish; see $work/$run.log"
    failed=$((failed + 1))
  fi
done

if [[ $failed -eq 0 ]]; then
  if grep -q "schedule step: no edits" "$work/scheduled.log" && ! grep -q "schedule step" "$work/plain.log"; then
    echo "PASS  the schedule step runs only when SKEW_SCHEDULE_TCL is set"
    passed=$((passed + 1))
  else
    echo "FAIL  the schedule step did not run exactly once"
    failed=$((failed + 1))
  fi
  if cmp -s "$work/plain.trace" "$work/scheduled.trace"; then
    echo "PASS  both runs execute the same $(wc -l < "$work/plain.trace") commands around the schedule step"
    passed=$((passed + 1))
  else
    echo "FAIL  the command traces differ:"
    diff "$work/plain.trace" "$work/scheduled.trace" | head -10
    failed=$((failed + 1))
  fi
  if cmp -s "$work/plain.trace" "$work/divergent.trace"; then
    echo "FAIL  the comparison misses a hook that skips the repair after a schedule step"
    failed=$((failed + 1))
  else
    echo "PASS  the comparison catches a hook that skips the repair after a schedule step"
    passed=$((passed + 1))
  fi
  plain_def=$work/results/ihp-sg13g2/$block/plain/4_cts_trace.def
  scheduled_def=$work/results/ihp-sg13g2/$block/scheduled/4_cts_trace.def
  if cmp -s "$plain_def" "$scheduled_def"; then
    echo "PASS  both runs leave the same placed netlist"
    passed=$((passed + 1))
  else
    echo "FAIL  the placed netlists differ ($plain_def, $scheduled_def)"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
