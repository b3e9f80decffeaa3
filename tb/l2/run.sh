#!/bin/bash
# L2 slice testbench runs

set -u
cd "$(dirname "$0")/../.."

rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/tb/l2}
jobs=${JOBS:-4}
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Runs as build, expected verdict and arguments
# Both builds are of l2_inside_tb, the bench with an inside view. The default
# build has the specified depths, the reduced build the models' sizes. Runs
# that expect FAIL plant a fault in the bench's memory model.
runs=(
  "default PASS +test=random +seed=1"
  "default PASS +test=random +seed=2"
  "reduced PASS +test=random +seed=3"
  "default PASS +test=random_full_queues +seed=4"
  "reduced PASS +test=random_full_queues +seed=5"
  "default PASS +test=random_slice_reset +seed=6"
  "reduced PASS +test=random_slice_reset +seed=7"
  "default PASS +test=random_bus_reset +seed=8"
  "reduced PASS +test=random_bus_reset +seed=9"
  "default PASS +test=slice_reset_alone"
  "default PASS +test=bus_reset_alone"
  "default PASS +test=test_mode"
  "reduced PASS +test=test_mode"
  "default PASS +test=dt1_read_joins_fill"
  "reduced PASS +test=dt1_read_joins_fill"
  "reduced PASS +test=dt2_hit_moves_lru"
  "default PASS +test=dt3_reset_in_burst_sent"
  "default PASS +test=dt3_reset_in_burst_dropped"
  "reduced PASS +test=dt3_reset_in_burst_sent"
  "reduced PASS +test=dt3_reset_in_burst_dropped"
  "default PASS +test=dt4_bus_reset_owed"
  "reduced PASS +test=dt4_bus_reset_owed"
  "default PASS +test=dt5_miss_to_writeback"
  "reduced PASS +test=dt5_miss_to_writeback"
  "reduced PASS +test=dt6_writeback_drains"
  "default PASS +test=dt7_writes_merge"
  "reduced PASS +test=dt7_writes_merge"
  "default PASS +test=dt8_cut_read_discarded"
  "reduced PASS +test=dt8_cut_read_discarded"
  "reduced PASS +test=dt9_fill_waits_writeback"
  "default PASS +test=dt10_write_hit_then_fill"
  "reduced PASS +test=dt10_write_hit_then_fill"
  "reduced PASS +test=dt11_full_queue_holds_hit"
  "default PASS +test=slice_reset_cut_burst"
  "default FAIL +test=slice_reset_cut_burst +plant=keep_cut_burst"
  "default PASS +test=slice_reset_read_pending"
  "default PASS +test=slice_reset_mid_response"
  "default PASS +test=slice_reset_bus_phase"
  "default PASS +test=slice_reset_dirty_lost"
  "default PASS +test=slice_reset_cut_writeback"
  "default PASS +test=slice_reset_write_hit"
  "reduced PASS +test=slice_reset_write_hit"
  "default PASS +test=hit_behind_read_miss"
  "default PASS +test=hit_under_write_miss"
  "default PASS +test=response_both_edges +seed=10"
  "reduced PASS +test=response_both_edges +seed=11"
  "default PASS +test=memory_fields"
  "default FAIL +test=memory_fields +plant=read_strobe"
  "default PASS +test=byte_lanes"
  "default PASS +test=lru_order"
  "default PASS +test=dt6_writeback_drains"
  "default PASS +test=dt11_full_queue_holds_hit"
  "default PASS +test=directed_models"
  "default PASS +test=directed_resets"
  "default PASS +test=directed_port"
)
if [ -n "${ONLY:-}" ]; then
  mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E -- "$ONLY")
fi

# Start from zeros as the core bench does, or from a random state
if [ -n "${INIT_SEED:-}" ]; then
  start_args="+verilator+rand+reset+2 +verilator+seed+$INIT_SEED"
else
  start_args="+verilator+seed+1"
fi

# Check the tools and the kit models
for file in RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v; do
  if [ ! -f "$sram_dir/$file" ]; then
    echo "missing SRAM model $sram_dir/$file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done
if ! command -v verilator > /dev/null; then
  echo "verilator is not on PATH"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run at the first clock's period, as signoff does
period_ns=$(grep -m 1 -o '"period_ns": *[0-9.]*' designs/l2.json | grep -o '[0-9.]*$')
if [ -z "$period_ns" ]; then
  echo "no period_ns in designs/l2.json"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Build both configurations side by side
# GCC's -Og compiles the long coroutine of the tests about a third faster than
# -O1, and the short runs lose nothing by it.
build() {
  local name=$1 miss_depth=$2 writeback_depth=$3 folder=$build_dir/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique --top-module l2_inside_tb \
    -GMISS_QUEUE_DEPTH="$miss_depth" -GWRITEBACK_DEPTH="$writeback_depth" -Itb/l2 \
    -MAKEFLAGS "OPT_FAST=-Og OPT_GLOBAL=-Og" -j "$(( (jobs + 1) / 2 ))" --Mdir "$folder/obj" -o bench \
    "$rtl_dir"/sim/sg13g2_clock_cells.sv "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$rtl_dir"/l2/*.sv tb/l2/l2_inside_tb.sv > "$folder/build.log" 2>&1
}

start=$(date +%s)

# Elaborate l2_tb, the port-only bench that signoff runs
# It includes the same bench and tests as l2_inside_tb, so a default run that
# passes here passes in l2_tb too, which lacks only the inside checks.
mkdir -p "$build_dir"
verilator --lint-only --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module l2_tb -Itb/l2 "$rtl_dir"/sim/sg13g2_clock_cells.sv \
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$rtl_dir"/l2/*.sv tb/l2/l2_tb.sv > "$build_dir/l2_tb.lint.log" 2>&1 &
linter=$!

declare -A depths=([default]="8 2" [reduced]="2 1")
declare -A builders=()
needed=$(printf '%s\n' "${runs[@]}" | cut -d' ' -f1 | sort -u)
for name in $needed; do
  echo "build the $name bench (depths ${depths[$name]}) from $rtl_dir/l2"
  # shellcheck disable=SC2086
  build "$name" ${depths[$name]} &
  builders[$name]=$!
done
top_failed=0
if wait "$linter"; then
  echo "elaborated l2_tb"
else
  grep -m 3 "%Error" "$build_dir/l2_tb.lint.log"
  echo "FAIL l2_tb does not elaborate, see $build_dir/l2_tb.lint.log"
  top_failed=1
fi
for name in $needed; do
  if wait "${builders[$name]}"; then
    echo "built the $name bench after $(( $(date +%s) - start )) s"
  else
    grep -m 3 "%Error" "$build_dir/$name/build.log"
    echo "FAIL build $name, see $build_dir/$name/build.log"
  fi
done

# Run one test and write its verdict
run_one() {
  local build=$1 expect=$2
  shift 2
  local name folder=$build_dir/$build log code seconds verdict started
  name=$(echo "$*" | sed 's/^+//; s/ +/,/g')
  log=$folder/run.$name.log
  started=$(date +%s.%N)
  if [ ! -x "$folder/obj/bench" ]; then
    echo "FAIL $build $name (no bench)" > "$log.verdict"
    return
  fi
  # shellcheck disable=SC2086
  timeout 120 "$folder/obj/bench" $start_args "$@" +period_ns="$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(printf "%.1f" "$(echo "$(date +%s.%N) - $started" | bc)")
  verdict=FAIL
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH ERROR\|%Error\|%Fatal" "$log"; then
    verdict=PASS
  elif grep -q "^BENCH FAIL" "$log" && grep -q "BENCH ERROR" "$log"; then
    verdict=FAIL
  else
    verdict=BROKEN
  fi
  if [ "$verdict" = "$expect" ]; then
    echo "PASS $build $name (${seconds} s, bench says $verdict as expected)" > "$log.verdict"
  else
    {
      echo "FAIL $build $name (${seconds} s, exit $code, bench says $verdict, expected $expect), see $log"
      grep -m 3 "BENCH ERROR\|%Error\|%Fatal" "$log" | sed 's/^/  /'
    } > "$log.verdict"
  fi
  cat "$log.verdict"
}

# Run the tests, a few at a time
index=0
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_one $run &
  index=$(( index + 1 ))
  if (( index % jobs == 0 )); then
    wait
  fi
done
wait

passed=0
failed=0
for run in "${runs[@]}"; do
  read -r build _ arguments <<< "$run"
  name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
  if grep -q "^PASS" "$build_dir/$build/run.$name.log.verdict" 2> /dev/null; then
    passed=$(( passed + 1 ))
  else
    failed=$(( failed + 1 ))
    echo "failed: $build $name"
  fi
done
echo "l2 bench: $passed passed, $failed failed in $(( $(date +%s) - start )) s"
[ "$top_failed" -eq 0 ] || echo "l2 bench: l2_tb does not elaborate"
[ "$failed" -eq 0 ] && [ "$top_failed" -eq 0 ]
