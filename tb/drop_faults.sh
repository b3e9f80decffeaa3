#!/bin/bash
# Planted faults for the dropped core's directed tests

set -u
cd "$(dirname "$0")/.."
scratch=$(realpath -m "${FAULTS_DIR:-build/tb/drop-faults}")
jobs=${JOBS:-3}

# Faults as name, files, Perl substitutions and the directed tests that must fail
# Every fault is planted in one copy of the RTL behind a bit of its own, which a
# plusarg of the same name sets, so that one build serves every fault. The
# substitutions follow the model's seeded faults where the RTL can carry them.
# A miss_hold without line_pending is not planted, because it changes nothing:
# the arbiter's refill lock holds the miss's request until the write ends, and
# the entry is valid in the next cycle, so the miss copies. A valid bit set a
# cycle late opens that cycle and takes its place.
faults=(
  "store_ignores_full_buffer@core_dcache.sv@s/(assign store_done   = state == STATE_STORE && )!buffer_full;/\$1(plant_store_ignores_full_buffer || !buffer_full);/@drop_store_buffer_full"
  "store_hit_skips_cache@core_dcache.sv@s/data_write  = store_done \? miss_way/data_write  = store_done \&\& !plant_store_hit_skips_cache ? miss_way/@drop_store_buffer_full"
  "load_passes_store_buffer@core_dcache.sv core_bus.sv@s/(assign refill_request = state == STATE_MISS && )buffer_empty;/\$1(plant_load_passes_store_buffer || buffer_empty);/; s/(owner == OWNER_NONE && )store_request;/\$1store_request\n                        \&\& !(plant_load_passes_store_buffer \&\& dcache_request \&\& !refill_locked);/; s/(owner == OWNER_NONE && )!store_request( && dcache_request)/\$1(plant_load_passes_store_buffer || !store_request)\$2/@drop_load_miss_behind_stores drop_load_after_store_depths"
  "store_buffer_drains_newest@core_dcache.sv@s/(assign oldest        = )(ENTRY_BITS'\(count - 1'b1\));/\$1plant_store_buffer_drains_newest ? '0 : \$2;/@drop_load_miss_behind_stores"
  "store_locks_refill_buffer@core_bus.sv@s/else if \(complete && owner != OWNER_STORE\)/else if (complete \&\& (plant_store_locks_refill_buffer || owner != OWNER_STORE))/@drop_store_then_miss"
  "store_invalidates_prefetch@core.sv core_icache.sv core_prefetch.sv@s/(    \.bus_reset         \(!bus_reset_n\),\n)/\$1    .store_done        (store_ack \&\& plant_store_invalidates_prefetch),\n    .store_line        (store_address[31:4]),\n/; s/(  input  logic \[127:0\] refill_line,\n  input  logic         bus_reset,\n)/\$1  input  logic         store_done,\n  input  logic [31:4]  store_line,\n/; s/(  \/\* verilator lint_on UNUSEDSIGNAL \*\/\n  input  logic         bus_reset,\n)/\$1  input  logic         store_done,\n  input  logic [31:4]  store_line,\n/; s/(      \.bus_reset        \(bus_reset\),\n)/\$1      .store_done       (store_done),\n      .store_line       (store_line),\n/; s/(      if \(write_end\)   entry_valid\[write_entry\] <= [^\n]*\n)/\$1      for (int entry = 0; entry < PREFETCH_LINES; entry++)\n        if (store_done \&\& entry_tag[entry] == store_line) entry_valid[entry] <= 1'b0;\n/@drop_store_to_prefetched_line"
  "port_offers_demand_first@core_prefetch.sv core_icache.sv@s/\|\| state == STATE_OFFERED \|\|/|| (!plant_port_offers_demand_first \&\& state == STATE_OFFERED) ||/; s/(\.miss_served      \(state == STATE_MISS && refill_ack && )!prefetch_request\)/\$1(plant_port_offers_demand_first || !prefetch_request))/; s/(assign fill_start     = copy_start \|\| \(refill_ack && )!prefetch_request\);/\$1(plant_port_offers_demand_first ? state == STATE_MISS : !prefetch_request));/; s/assign refill_address = prefetch_request \?/assign refill_address = prefetch_request\n                            \&\& !(plant_port_offers_demand_first \&\& state == STATE_MISS \&\& !copy_start \&\& !miss_hold) ?/@drop_miss_waits_for_prefetch"
  "served_overwrites_prefetch_line@core_prefetch.sv@s/(assign ask    = served && )(state == STATE_IDLE)/\$1(plant_served_overwrites_prefetch_line || \$2)/@drop_copy_during_prefetch"
  "write_ignores_copy_start@core_prefetch.sv@s/(assign write_start = state == STATE_LOADED && !port_busy && )!copy_start;/\$1(plant_write_ignores_copy_start || !copy_start);/@drop_copy_before_write"
  "prefetch_keeps_refill_buffer@core_prefetch.sv@s/(assign refill_release   = write_end);/\$1 \&\& !plant_prefetch_keeps_refill_buffer;/@drop_data_miss_behind_prefetch"
  "data_miss_ignores_refill_lock@core_bus.sv@s/(&& dcache_request\n\s+)&& !refill_locked;/\$1\&\& (plant_data_miss_ignores_refill_lock || !refill_locked);/@drop_three_requesters"
  "bus_reset_drops_prefetch@core_prefetch.sv@s/(        STATE_OFFERED:\n)(          )(if \(refill_ack\))/\$1\$2if (plant_bus_reset_drops_prefetch \&\& bus_reset) state <= STATE_IDLE;\n\$2else \$3/@drop_bus_reset_in_prefetch"
  "write_ignores_bus_reset@core_prefetch.sv@s/(if \(write_end\)   entry_valid\[write_entry\] <= )/\$1plant_write_ignores_bus_reset || /@drop_bus_reset_in_prefetch"
  "entries_survive_core_reset@core_prefetch.sv@s/(\n      )(entry_valid <= '0;)/\$1if (!plant_entries_survive_core_reset) \$2/; s/if \(!reset_n\) entry_tag <= '\{default: '0\};/if (!reset_n) begin\n      if (!plant_entries_survive_core_reset) entry_tag <= '{default: '0};\n    end/@drop_core_reset_clears_buffer"
  "pointer_names_last_write@core_prefetch.sv@s/(pointer <= )(write_entry == ENTRY_BITS)/\$1plant_pointer_names_last_write ? write_entry : \$2/@drop_replace_oldest"
  "valid_set_late@core_prefetch.sv@s/(      if \(write_end)(\)   entry_valid\[write_entry\] <= )([^;]*);\n/\$1 \&\& !plant_valid_set_late\$2\$3;\n      if (plant_valid_late) entry_valid[write_entry] <= plant_valid_late_value;\n      plant_valid_late <= write_end \&\& plant_valid_set_late;\n      plant_valid_late_value <= \$3;\n/; s/(\n  logic                      reset_seen;\n)/\$1  logic                      plant_valid_late = 1'b0;\n  logic                      plant_valid_late_value;\n/@drop_miss_meets_loaded_prefetch drop_miss_at_release"
  "line_gate_test_enable_low@core_prefetch.sv@s/(\.GATE \(ask \|\| !reset_n\),\n\s+\.SCE  \()test_mode\)/\$1test_mode \&\& !plant_line_gate_test_enable_low)/@drop_test_mode_resets"
)

# Seeds of the directed runs, as tb/run.sh gives them
seed_of() {
  grep -o -- "+test=$1 +seed=[0-9]*" tb/run.sh | head -n 1 | grep -o '[0-9]*$'
}

for tool in perl tclsh verilator; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL drop faults: $tool is not on PATH"
    echo "drop faults: 0 caught, ${#faults[@]} missed"
    exit 1
  fi
done

echo "drop faults: plant ${#faults[@]} faults in one copy of the RTL, and one in another for the netlist check"
rm -rf "$scratch"
mkdir -p "$scratch"
cp -r rtl "$scratch/rtl"
failed=0

# Plant each fault behind its bit and count the substitutions that applied
for fault in "${faults[@]}"; do
  IFS='@' read -r name files expression tests <<< "$fault"
  clauses=$(( $(grep -o '; s/' <<< "$expression" | wc -l) + 1 ))
  program="BEGIN { \$applied = 0 } \$applied += ${expression//; s\//; \$applied += s/}; END { print STDERR \$applied }"
  applied=$(cd "$scratch/rtl" && perl -0pi -e "$program" $files 2>&1 >/dev/null)
  if [ "$applied" != "$clauses" ]; then
    echo "FAIL drop faults: $applied of the $clauses substitutions of $name applied"
    failed=1
  fi

  # Declare the bit after the port list of each module that the fault reaches
  for file in $files; do
    perl -0pi -e "s/\n\);\n/\n);\n  bit plant_$name;\n  initial plant_$name = \\\$test\\\$plusargs(\"plant_$name\");\n/" "$scratch/rtl/$file"
  done
done
if [ "$failed" -ne 0 ]; then
  echo "drop faults: 0 caught, ${#faults[@]} missed"
  exit 1
fi

# Build both tops on the planted copy, and run every targeted test with no fault set
tests=$(for fault in "${faults[@]}"; do IFS='@' read -r _ _ _ list <<< "$fault"; echo $list; done | tr ' ' '\n' | sort -u)
echo "drop faults: build both benches on the planted copy and run $(echo $tests | wc -w) tests with no fault set"
if ! RTL_DIR="$scratch/rtl" BUILD_DIR="$scratch/build" TOPS="core_drop core_drop_inside" \
    ONLY="test=($(echo $tests | tr ' ' '|')|drop_ordering|drop_prefetch) " JOBS="$jobs" tb/run.sh > "$scratch/clean.log" 2>&1; then
  grep "^FAIL\|passed,\|missing\|not on PATH\|no bench" "$scratch/clean.log" | sed 's/^/  /'
  echo "FAIL drop faults: the planted copy fails with no fault set, see $scratch/clean.log"
  echo "drop faults: 0 caught, ${#faults[@]} missed"
  exit 1
fi
tail -n 1 "$scratch/clean.log" | sed 's/^/  /'
period=$(echo 'package require json
  puts [dict get [lindex [dict get [json::json2dict [read [open designs/core_drop.json]]] clocks] 0] period_ns]' | tclsh)

# Run each fault's tests with its bit set in both tops, up to the job count at once
run_fault() {
  local name=$1 test=$2 top=$3 log=$scratch/$1.$2.$3.log
  timeout 120 "$scratch/build/$top/obj/bench" +verilator+seed+1 +test="$test" +seed="$(seed_of "$test")" \
    +period_ns="$period" +plant_"$name" > "$log" 2>&1
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
    echo MISSED > "$log.verdict"
  else
    echo CAUGHT > "$log.verdict"
  fi
}

running=0
for fault in "${faults[@]}"; do
  IFS='@' read -r name files expression list <<< "$fault"
  for test in $list; do
    for top in core_drop core_drop_inside; do
      run_fault "$name" "$test" "$top" &
      running=$((running + 1))
      if (( running % jobs == 0 )); then
        wait
      fi
    done
  done
done
wait

# Judge every fault by its tests in either top, and every test by the faults that it caught
caught=0
missed=0
port_caught=0
runs=0
declare -A test_caught
for fault in "${faults[@]}"; do
  IFS='@' read -r name files expression list <<< "$fault"
  verdict=CAUGHT
  for test in $list; do
    runs=$((runs + 1))
    port=$scratch/$name.$test.core_drop.log
    inside=$scratch/$name.$test.core_drop_inside.log
    if [ "$(cat "$port.verdict" 2> /dev/null)" = CAUGHT ]; then
      port_caught=$((port_caught + 1))
      test_caught[$test]=1
      echo "CAUGHT $name by $test at the ports: $(grep -m 1 'BENCH ERROR\|%Error' "$port" | sed 's/.*BENCH ERROR[^:]*: //')"
    elif [ "$(cat "$inside.verdict" 2> /dev/null)" = CAUGHT ]; then
      test_caught[$test]=1
      echo "CAUGHT $name by $test inside: $(grep -m 1 'BENCH ERROR\|%Error' "$inside" | sed 's/.*BENCH ERROR[^:]*: //')"
    else
      verdict=MISSED
      echo "MISSED $name: $test passed in both tops, see $inside"
    fi
  done
  if [ $verdict = CAUGHT ]; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done
# Change the first release's instruction cache, which the drop must leave as it was,
# and expect drop_netlist_unchanged to find the change in core_small
name=netlist_changes_without_prefetch
mkdir -p "$scratch/$name"
cp -r rtl "$scratch/$name/rtl"
perl -0pi -e "s/(    assign refill_release = state == STATE_FILL && counter\[1:0\] == )2'd3;/\${1}2'd2;/" \
  "$scratch/$name/rtl/core_icache.sv"
if cmp -s rtl/core_icache.sv "$scratch/$name/rtl/core_icache.sv"; then
  echo "MISSED $name: the substitution did not apply"
  missed=$((missed + 1))
elif RTL_DIR="$scratch/$name/rtl" BUILD_DIR="$scratch/$name" TOPS=core_small NUM_CORES="$jobs" tb/netlist_unchanged.sh \
    > "$scratch/$name.log" 2>&1; then
  echo "MISSED $name: drop_netlist_unchanged passed, see $scratch/$name.log"
  missed=$((missed + 1))
elif grep -q "^FAIL drop_netlist_unchanged core_small: the \(netlists\|cell counts\) differ" "$scratch/$name.log"; then
  echo "CAUGHT $name by drop_netlist_unchanged: $(grep -m 1 '^FAIL' "$scratch/$name.log" | sed 's/^FAIL drop_netlist_unchanged //')"
  caught=$((caught + 1))
else
  echo "MISSED $name: drop_netlist_unchanged failed for another reason, see $scratch/$name.log"
  missed=$((missed + 1))
fi

for test in $tests; do
  if [ -z "${test_caught[$test]:-}" ]; then
    echo "FAIL drop faults: no planted fault made $test fail"
    missed=$((missed + 1))
  fi
done
echo "drop faults: $port_caught of $runs fault runs caught at the ports alone"
echo "drop faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
