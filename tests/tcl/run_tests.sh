#!/bin/sh
# Package smoke tests on skew_small

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
out=${NSUKKA_SKEW_TEST_OUT:-$repo/build/tcl/tests}
database=$repo/build/tcl/skew_small/skew_small.odb
routed=$repo/build/tcl/routed/skew_small_routed.odb
tests=${*:-schedule replay judge null errors promote signature guards trim}
mkdir -p "$out"
export NSUKKA_SKEW_TEST_OUT=$out

# Build the block and, for the trim test, route it
if [ ! -f "$database" ]; then
  "$repo/tests/cases/skew_small/build.sh" || { echo "0 passed, 1 failed"; exit 1; }
fi
case " $tests " in
  *" trim "*)
    if [ ! -f "$routed" ]; then
      echo "routing skew_small for the trim test"
      mkdir -p "$(dirname "$routed")"
      SKEW_SMALL_DB=$database SKEW_SMALL_ROUTED=$routed openroad -no_init -no_splash -exit -threads 3 \
        "$here/route_small.tcl" >"$(dirname "$routed")/route.log" 2>&1 || { echo "routing failed"; echo "0 passed, 1 failed"; exit 1; }
    fi ;;
esac

passed=0
failed=0
for test in $tests; do
  echo "== $test"
  log=$out/$test.log
  if [ "$test" = trim ]; then
    SKEW_SMALL_DB=$routed openroad -no_init -no_splash -exit -threads 3 "$here/test_$test.tcl" >"$log" 2>&1
  else
    SKEW_SMALL_DB=$database openroad -no_init -no_splash -exit -threads 3 "$here/test_$test.tcl" >"$log" 2>&1
  fi
  code=$?
  grep -E '^(PASS|FAIL) ' "$log"
  p=$(grep -c '^PASS ' "$log")
  f=$(grep -c '^FAIL ' "$log")
  if [ "$code" -ne 0 ] || [ $((p + f)) -eq 0 ] || grep -q '^Error: ' "$log"; then
    echo "FAIL test_$test did not finish (exit $code), see $log"
    f=$((f + 1))
  fi
  passed=$((passed + p))
  failed=$((failed + f))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
