#!/bin/sh
# Planted faults that the package checks must catch

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
good=${NSUKKA_SKEW_TEST_OUT:-$repo/build/tcl/tests}/schedule
bad=$repo/build/tcl/planted
database=$repo/build/tcl/skew_small/skew_small.odb
if [ ! -f "$good/scheduled.odb" ]; then
  echo "run tests/tcl/run_tests.sh schedule first"
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the schedule result and plant three faults
rm -rf "$bad"
mkdir -p "$bad/schedule/work"
cp "$good/change.tcl" "$good/scheduled.fingerprint" "$bad/schedule/"
cp "$good/work/r1.graph.tsv" "$good/work/r1.menu.tsv" "$bad/schedule/work/"
last=$(grep -n setLocation "$bad/schedule/change.tcl" | tail -1 | cut -d: -f1)
sed -i "${last}d" "$bad/schedule/change.tcl"
cp "$database" "$bad/schedule/scheduled.odb"
printf 'option\tO9999\tS1\tmove\t-0.1000\t-0.0500\t2\t0.0300\t0.0000\tmove u_sram0/A_CLK clk_n\n' >>"$bad/schedule/work/r1.menu.tsv"

passed=0
failed=0
for case in "replay replay_same_netlist_and_placement" "judge judge_tns_func" "signature signature_moves_keep_root_parity_enables"; do
  set -- $case
  echo "== $1 with a planted fault, expecting FAIL $2"
  if NSUKKA_SKEW_TEST_OUT=$repo/build/tcl/planted SKEW_SMALL_DB=$database \
      openroad -no_init -no_splash -exit "$here/test_$1.tcl" 2>&1 | grep -q "^FAIL $2"; then
    echo "PASS $1 catches the fault"
    passed=$((passed + 1))
  else
    echo "FAIL $1 misses the fault"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
