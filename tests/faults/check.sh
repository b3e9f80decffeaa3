#!/usr/bin/env bash
# Planted-fault checks

set -u -o pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
cores=${FAULTS_CORES:-4}
kind=${1:-}
shift || true

# Keep every output in the copy
unset RTL_DIR BUILD_DIR TOPS INIT_SEED NSUKKA_SKEW_TEST_OUT NSUKKA_SKEW_SETUP SKEW_SMALL_DB \
  SKEW_SMALL_ROUTED CONFIRM_TEST_WORK SKEW_ENGINE CORE_CLOCK_PERIOD SIGNOFF_MODE

# Stop with status 2, which the runner never counts as a catch
no_build() {
  echo "check: could not build or run: $*"
  exit 2
}

# Configure and build the engine
build_engine() {
  cmake -S engine -B build/engine -DCMAKE_BUILD_TYPE=Release -DCMAKE_PREFIX_PATH=/opt/or-tools \
    > build/engine.configure.log 2>&1 || { tail -20 build/engine.configure.log; no_build "engine configure"; }
  cmake --build build/engine -j "$cores" "$@" > build/engine.build.log 2>&1 \
    || { grep -m 10 -E "error|Error" build/engine.build.log; no_build "engine build"; }
}

mkdir -p build
case $kind in
  engine)
    echo "check: building the engine and its tests"
    build_engine
    echo "check: ctest"
    ctest --test-dir build/engine -j "$cores" --output-on-failure --stop-on-failure > build/ctest.log 2>&1
    status=$?
    grep -E "tests passed|tests failed|\*\*\*|Failed|Timeout" build/ctest.log | head -20
    if grep -q "No tests were found" build/ctest.log; then
      no_build "ctest found no tests"
    fi
    [ $status -eq 0 ] && exit 0
    grep -q "tests failed out of" build/ctest.log || no_build "ctest stopped with status $status"
    exit 1 ;;

  package)
    [ $# -gt 0 ] || no_build "no package test named"
    echo "check: building skew_small"
    tests/cases/skew_small/build.sh > build/skew_small.log 2>&1 || { tail -5 build/skew_small.log; no_build "skew_small"; }
    echo "check: loading the package"
    cat > build/load.tcl <<'EOF'
lappend auto_path $::env(FAULTS_PACKAGE)
if {[catch {package require nsukka_skew} message]} {
  puts "load failed: $message"
  exit 1
}
puts "load passed"
EOF
    FAULTS_PACKAGE=$root/tcl openroad -no_init -no_splash -exit build/load.tcl > build/load.log 2>&1
    grep -q "^load passed" build/load.log || { cat build/load.log; no_build "the package does not load"; }
    echo "check: tests/tcl/run_tests.sh $*"
    NSUKKA_SKEW_TEST_OUT=$root/build/tcl/tests tests/tcl/run_tests.sh "$@" > build/package.log 2>&1
    status=$?
    grep -E "^(FAIL|[0-9]+ passed)" build/package.log
    grep -qE "^[0-9]+ passed, [0-9]+ failed$" build/package.log || no_build "the package tests gave no closing line"
    [ $status -eq 0 ] && exit 0
    exit 1 ;;

  confirm)
    echo "check: building the engine"
    build_engine --target skew_engine
    echo "check: confirm/test.sh"
    confirm/test.sh > build/confirm.log 2>&1
    status=$?
    grep -E "failed|[0-9]+ passed" build/confirm.log | tail -12
    case $status in
      0) exit 0 ;;
      1) exit 1 ;;
      *) no_build "confirm/test.sh stopped with status $status" ;;
    esac ;;

  constraints)
    block=${1:?}
    database=${FAULTS_TREE_DB:-${FAULTS_MAIN:-$root}/build/flow/$block/tree/results/ihp-sg13g2/$block/tree/4_cts.odb}
    [ -f "$database" ] || no_build "no clock-tree database $database (make tree BLOCK=$block)"
    echo "check: signoff early run of $block on $database"
    signoff run "signoff/$block.toml" --early "$database" > build/signoff.log 2>&1
    status=$?
    grep -E "^(PASS|FAIL|ERROR|N/A) |^ +(fail|error) |^SIGNOFF" build/signoff.log
    report=$(ls -d build/signoff/*.early 2> /dev/null | head -1)/report.json
    [ -f "$report" ] || no_build "signoff wrote no report"

    # Tell an SDC that does not load from one that breaks a limit
    FAULTS_REPORT=$report tclsh <<'EOF' || exit 2
package require json
set channel [open $env(FAULTS_REPORT)]
set report [json::json2dict [read $channel]]
close $channel
set errors {}
dict for {name check} [dict get $report checks] {
  if {[dict get $check status] eq "error"} {
    lappend errors $name
  }
}
if {[llength $errors]} {
  puts "check: could not build or run: signoff could not run [join $errors {, }]"
  exit 1
}
EOF

    case $status in
      0) exit 0 ;;
      1) exit 1 ;;
      *) no_build "signoff stopped with status $status" ;;
    esac ;;

  bench)
    top=${1:?}
    echo "check: TOPS=$top tb/run.sh"
    TOPS=$top JOBS=$cores tb/run.sh > build/bench.log 2>&1
    status=$?
    grep -E "^(PASS|FAIL|built|[0-9]+ passed)" build/bench.log
    if grep -qE "^FAIL build|^missing SRAM model|is not on PATH" build/bench.log; then
      no_build "the bench"
    fi
    grep -qE "^[0-9]+ passed, [0-9]+ failed$" build/bench.log || no_build "the bench gave no closing line"
    [ $status -eq 0 ] && exit 0
    exit 1 ;;

  *)
    no_build "unknown check '$kind' (engine, package, confirm, constraints, bench)" ;;
esac
