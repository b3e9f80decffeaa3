#!/bin/bash
# Core smoke tests

set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/tb}
jobs=${JOBS:-3}
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tops=${TOPS:-core core_small}

runs=(
  "+test=smoke"
  "+test=stalls +seed=1"
  "+test=stalls +seed=2"
  "+test=slow_bus +seed=3"
  "+test=core_reset +seed=4"
  "+test=bus_reset +seed=5"
  "+test=core_reset_refill +seed=6"
  "+test=bus_reset_refill +seed=7"
  "+test=core_reset_drain +seed=8"
  "+test=bus_reset_drain +seed=9"
  "+test=test_mode +seed=10"
)

# Start from zeros as the sign-off bench check does, or from a random state
if [ -n "${INIT_SEED:-}" ]; then
  start_args="+verilator+rand+reset+2 +verilator+seed+$INIT_SEED"
else
  start_args="+verilator+seed+1"
fi

passed=0
failed=0
failures=()

# Check the tools and the kit models
for file in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_256x16_c2_bm_bist.v; do
  if [ ! -f "$sram_dir/$file" ]; then
    echo "missing SRAM model $sram_dir/$file"
    echo "0 passed, $(( ${#runs[@]} * $(echo $tops | wc -w) )) failed"
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "verilator is not on PATH"
  echo "0 passed, $(( ${#runs[@]} * $(echo $tops | wc -w) )) failed"
  exit 1
fi

for top in $tops; do
  bench=${top}_tb
  folder=$build_dir/$top
  rm -rf "$folder"
  mkdir -p "$folder"

  # Build the bench the way the sign-off bench check does
  echo "build $bench from $rtl_dir"
  start=$(date +%s)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
      -DFUNCTIONAL --x-initial unique --x-assign unique --top-module "$bench" -Itb -I"$rtl_dir" \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j "$jobs" --Mdir "$folder/obj" -o bench \
      "$rtl_dir"/*.sv "$rtl_dir"/sim/*.sv \
      "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
      "$sram_dir/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "tb/$bench.sv" >"$folder/build.log" 2>&1; then
    grep -m 3 "%Error" "$folder/build.log"
    echo "FAIL build $bench, see $folder/build.log"
    failed=$(( failed + ${#runs[@]} ))
    failures+=("$bench: build")
    continue
  fi
  echo "built $bench in $(( $(date +%s) - start )) s"

  # Run each test with its own log
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$folder/run.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/bench" $start_args $run >"$log" 2>&1
    code=$?
    seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $start" | bc)")
    verdict=$(sed -n '/^- .*Verilog \$finish\|^- S i m u l a t i o n/q;p' "$log" | grep -v "^FIGURE " | grep -v "^ *$" | tail -n 1)
    if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
      passed=$(( passed + 1 ))
      echo "PASS $bench $name (${seconds} s) $(grep -m 1 '^FIGURE cycles' "$log")"
    else
      failed=$(( failed + 1 ))
      failures+=("$bench $name")
      echo "FAIL $bench $name (${seconds} s, exit $code), see $log"
      grep -m 3 "BENCH ERROR\|%Error\|%Fatal" "$log" | sed 's/^/  /'
    fi
  done
done

for failure in "${failures[@]}"; do
  echo "failed: $failure"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
