#!/bin/bash
# Planted faults for the L2 slice bench

set -u
cd "$(dirname "$0")/../.."
scratch=$(realpath -m "${FAULTS_DIR:-build/tb/l2-faults}")
jobs=${JOBS:-4}

# Faults as name, file, Perl substitution and the run that must fail
# Each mirrors a fault seeded into the slice's models, or one of the three
# mutants that outlived signoff's draw, planted in a copy of the RTL. The
# last two change no port, so only the inside view's checks catch them.
faults=(
  "one-idle-cycle|l2_pipeline.sv|s/idle <= 2'd2;/idle <= 2'd1;/|default PASS \+test=dt10_write_hit_then_fill"
  "ready-ignores-owed|l2_port.sv|s/ && !response_owed//|default PASS \+test=dt4_bus_reset_owed"
  "miss-passes-writeback|l2_memory_port.sv|s/ && !writeback_holds_line//|default PASS \+test=dt5_miss_to_writeback"
  "fill-drops-merged-write|l2_pipeline.sv|s/head_strobe\[lane\] \?/1'b0 ?/|default PASS \+test=dt7_writes_merge"
  "request-ignores-full-queue|l2_pipeline.sv|s/ && !miss_full//|reduced PASS \+test=dt11_full_queue_holds_hit"
  "fill-ignores-full-writeback|l2_pipeline.sv|s/refill_full && writeback_free/refill_full/|reduced PASS \+test=dt9_fill_waits_writeback"
  "cut-read-never-discarded|l2_port.sv|s/assign response_discard = .*;/assign response_discard = 1'b0;/|default PASS \+test=dt8_cut_read_discarded"
  "fill-takes-read-flag-in-a|l2_pipeline.sv|s/\(t_fill && head_read\)/(t_fill && t_head_read)/; s/(  \/\/ Compare the tags in stage T)/  logic t_head_read;\n  always_ff \@(posedge clock) t_head_read <= head_read;\n\n\$1/|default PASS \+test=dt1_read_joins_fill"
  "refill-gate-test-enable-low|l2_memory_port.sv|s/(\.GATE \(response_take\),\n\s+\.SCE  \()test_mode/\${1}1'b0/|default PASS \+test=test_mode"
  "data-read-on-writes|l2_pipeline.sv|s/\(issue_request && !request_write\);/issue_request;/|default PASS \+test=byte_lanes"
  "write-flag-without-reset|l2_pipeline.sv|s/      w_write <= 1'b0;\n//; s/      w_write <= t_write && hit;\n//; s/(  always_ff \@\(posedge clock\) begin\n    w_way)/  always_ff \@(posedge clock)\n    w_write <= t_write && hit;\n\n\$1/|default PASS \+test=slice_reset_write_hit"
)

rm -rf "$scratch"
mkdir -p "$scratch"
caught=0
missed=0

# Plant one fault in a copy and expect its run to fail
plant() {
  local name file expression pattern folder
  IFS='|' read -r name file expression pattern <<< "$1"
  folder=$scratch/$name
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if ! perl -0pi -e "$expression" "$folder/rtl/l2/$file" || cmp -s "rtl/l2/$file" "$folder/rtl/l2/$file"; then
    echo "MISSED $name: the substitution did not apply" > "$folder/verdict"
    return
  fi
  if RTL_DIR="$folder/rtl" BUILD_DIR="$folder/build" ONLY="$pattern" JOBS=1 tb/l2/run.sh > "$folder/run.log" 2>&1; then
    echo "MISSED $name: $(grep -m 1 '^PASS' "$folder/run.log")" > "$folder/verdict"
  elif grep -q "FAIL build" "$folder/run.log"; then
    echo "MISSED $name: the planted copy does not build, see $folder/run.log" > "$folder/verdict"
  elif ! grep -q "^FAIL \(default\|reduced\) " "$folder/run.log"; then
    echo "MISSED $name: no run failed, see $folder/run.log" > "$folder/verdict"
  else
    echo "CAUGHT $name: $(grep -m 1 'BENCH ERROR' "$folder"/build/*/run.*.log | sed 's/.*BENCH ERROR/BENCH ERROR/')" > "$folder/verdict"
  fi
  cat "$folder/verdict"
}

# Lint a copy with an unused signal
folder=$scratch/lint-unused-signal
mkdir -p "$folder"
cp -r rtl "$folder/rtl"
perl -0pi -e 's/(  logic            accept;\n)/$1  logic            spare;\n/' "$folder/rtl/l2/l2_port.sv"
if rtl/lint.sh "$folder/rtl" > "$folder/lint.log" 2>&1; then
  echo "MISSED lint-unused-signal: lint passed"
  missed=$((missed + 1))
else
  echo "CAUGHT lint-unused-signal: $(grep -m 1 '%Warning' "$folder/lint.log")"
  caught=$((caught + 1))
fi

# Plant the bench faults, one for each core
# Each copy builds one bench on one thread and runs one case.
index=0
for fault in "${faults[@]}"; do
  plant "$fault" &
  index=$((index + 1))
  if (( index % jobs == 0 )); then
    wait
  fi
done
wait

for fault in "${faults[@]}"; do
  name=${fault%%|*}
  if grep -q "^CAUGHT" "$scratch/$name/verdict" 2> /dev/null; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
    echo "missed: $name"
  fi
done
echo "l2 faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
