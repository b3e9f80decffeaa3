#!/bin/bash
# Core smoke tests

set -u
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
build_dir=${BUILD_DIR:-build/tb}
jobs=${JOBS:-3}
sram_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tops=${TOPS:-core core_small core_drop core_drop_inside}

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

# Cycle counts of the branch target buffer on warm code, for the tops that have one
btb_runs=(
  "+test=btb_restart"
)

# Directed tests of the netlist drop, each alone and in the two groups that signoff runs
drop_runs=(
  "+test=drop_store_buffer_full +seed=11"
  "+test=drop_load_miss_behind_stores +seed=12"
  "+test=drop_store_then_miss +seed=13"
  "+test=drop_store_to_prefetched_line +seed=14"
  "+test=drop_miss_waits_for_prefetch +seed=15"
  "+test=drop_miss_meets_loaded_prefetch +seed=16"
  "+test=drop_copy_during_prefetch +seed=17"
  "+test=drop_copy_before_write +seed=18"
  "+test=drop_data_miss_behind_prefetch +seed=19"
  "+test=drop_bus_reset_in_prefetch +seed=20"
  "+test=drop_core_reset_clears_buffer +seed=21"
  "+test=drop_miss_at_release +seed=22"
  "+test=drop_replace_oldest +seed=23"
  "+test=drop_load_after_store_depths +seed=24"
  "+test=drop_three_requesters +seed=25"
  "+test=drop_test_mode_resets +seed=26"
  "+test=drop_ordering +seed=11"
  "+test=drop_prefetch +seed=12"
)

# The port-only top runs exactly the runs that signoff's bench check takes from
# designs/core_drop.json, and both drop tops run at its first clock's period.
drop_design=designs/core_drop.json
drop_signoff=$(echo "package require json
  set design [json::json2dict [read [open $drop_design]]]
  puts [join [dict get \$design bench plusargs] \\n]" | tclsh 2> /dev/null)
drop_period=$(echo "package require json
  set design [json::json2dict [read [open $drop_design]]]
  puts [dict get [lindex [dict get \$design clocks] 0] period_ns]" | tclsh 2> /dev/null)

# Runs of one top, or those of them that match ONLY
top_runs() {
  case $1 in
    core_drop) printf '%s\n' "$drop_signoff" ;;
    core) printf '%s\n' "${runs[@]}" "${btb_runs[@]}" ;;
    core_drop_inside) printf '%s\n' "${runs[@]}" "${btb_runs[@]}" "${drop_runs[@]}" ;;
    *) printf '%s\n' "${runs[@]}" ;;
  esac | grep -v '^$' | grep -E -- "${ONLY:-.}"
  return 0
}

run_count=0
for top in $tops; do
  run_count=$(( run_count + $(top_runs "$top" | wc -l) ))
done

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
    echo "0 passed, $run_count failed"
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "verilator is not on PATH"
  echo "0 passed, $run_count failed"
  exit 1
fi
if [[ " $tops " == *" core_drop"* ]] && { [ -z "$drop_signoff" ] || [ -z "$drop_period" ]; }; then
  echo "no bench plusargs or clock period in $drop_design"
  echo "0 passed, $run_count failed"
  exit 1
fi

for top in $tops; do
  mapfile -t this_runs < <(top_runs "$top")
  bench=${top}_tb
  period_args=""
  [[ $top == core_drop* ]] && period_args="+period_ns=$drop_period"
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
    failed=$(( failed + ${#this_runs[@]} ))
    failures+=("$bench: build")
    continue
  fi
  echo "built $bench in $(( $(date +%s) - start )) s"

  # Run each test with its own log
  for run in "${this_runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$folder/run.$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/bench" $start_args $run $period_args >"$log" 2>&1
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
