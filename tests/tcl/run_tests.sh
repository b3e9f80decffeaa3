#!/bin/bash
# Package smoke tests on skew_small

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${NSUKKA_SKEW_TEST_OUT:-$repo/build/tcl/tests}
database=$repo/build/tcl/skew_small/skew_small.odb
routed=$repo/build/tcl/routed/skew_small_routed.odb
tests=${*:-keep_rule port_mean schedule replay judge null errors promote signature guards targets undo slew_margin far_driver shares trim trim_slew caps eco_route}
threads=${PACKAGE_TEST_THREADS:-3}
mkdir -p "$out"
export NSUKKA_SKEW_TEST_OUT=$out

# Build the block
if [ ! -f "$database" ]; then
  "$repo/tests/cases/skew_small/build.sh" || { echo "0 passed, 1 failed"; exit 1; }
fi

# Run one test and print its checks when it ends
# Each test writes its own folder under $out, so the tests run side by side.
run_test() {
  local test=$1 input=$database start=$SECONDS
  case $test in trim|trim_slew|eco_route) input=$routed ;; esac
  SKEW_SMALL_DB=$input SKEW_SMALL_ROUTED=$routed openroad -no_init -no_splash -exit -threads "$threads" "$here/test_$test.tcl" \
    >"$out/$test.log" 2>&1
  echo $? >"$out/$test.status"
  { echo "== $test ended after $((SECONDS - start)) s"; grep -E '^(PASS|FAIL) ' "$out/$test.log"; } >"$out/$test.summary"
  cat "$out/$test.summary"
}

# Route the block once for the trim tests
route_block() {
  [ -f "$routed" ] && return 0
  echo "routing skew_small for the trim tests"
  mkdir -p "$(dirname "$routed")"
  SKEW_SMALL_DB=$database SKEW_SMALL_ROUTED=$routed openroad -no_init -no_splash -exit -threads "$threads" \
    "$here/route_small.tcl" >"$(dirname "$routed")/route.log" 2>&1
}

# Start the tests
# replay, judge and signature read the schedule test's result, so they wait
# for it when it runs too. trim, trim_slew, caps and eco_route wait for the routed block.
after_schedule=()
after_route=()
for test in $tests; do
  rm -f "$out/$test.log" "$out/$test.status" "$out/$test.summary" "$out/$test.route_failed"
  case $test in
    replay|judge|signature)
      [[ " $tests " == *" schedule "* ]] && after_schedule+=("$test") ;;
    trim|trim_slew|caps|eco_route)
      after_route+=("$test") ;;
  esac
done
pids=()
for test in $tests; do
  [[ " ${after_schedule[*]} " == *" $test "* ]] && continue
  [[ " ${after_route[*]:1} " == *" $test "* ]] && continue
  echo "== $test starts"
  case $test in
    schedule)
      (run_test schedule
       for next in "${after_schedule[@]}"; do
         echo "== $next starts"
         run_test "$next" &
       done
       wait) & ;;
    trim|trim_slew|caps|eco_route)
      (if route_block; then
         for next in "${after_route[@]}"; do
           [ "$next" = "$test" ] || echo "== $next starts"
           run_test "$next" &
         done
         wait
       else
         for next in "${after_route[@]}"; do touch "$out/$next.route_failed"; done
         echo "routing failed, see $(dirname "$routed")/route.log"
       fi) & ;;
    *)
      run_test "$test" & ;;
  esac
  pids+=($!)
done
wait "${pids[@]}"

# Add up the checks
# A test that exits badly, prints no check or meets a Tcl error counts as a
# failure.
passed=0
failed=0
for test in $tests; do
  log=$out/$test.log
  if [ -f "$out/$test.route_failed" ]; then
    echo "FAIL test_$test could not run, because routing skew_small failed"
    failed=$((failed + 1))
    continue
  fi
  code=$(cat "$out/$test.status" 2>/dev/null || echo none)
  p=$(grep -c '^PASS ' "$log" 2>/dev/null)
  f=$(grep -c '^FAIL ' "$log" 2>/dev/null)
  p=${p:-0}
  f=${f:-0}
  if [ "$code" != 0 ] || [ $((p + f)) -eq 0 ] || grep -q '^Error: ' "$log"; then
    echo "FAIL test_$test did not finish (exit $code), see $log"
    f=$((f + 1))
  fi
  passed=$((passed + p))
  failed=$((failed + f))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
