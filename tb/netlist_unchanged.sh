#!/bin/bash
# Netlists of core and core_small across the netlist drop (drop_netlist_unchanged)

set -u
cd "$(dirname "$0")/.."
rtl_dir=$(realpath -m "${RTL_DIR:-rtl}")
folder=$(realpath -m "${BUILD_DIR:-build/tb}/netlist_unchanged")
tops=${TOPS:-core core_small}
cores=${NUM_CORES:-3}
passed=0
failed=0

# Report a failure of every top that was not judged, and stop
give_up() {
  echo "FAIL drop_netlist_unchanged: $1"
  echo "$passed passed, $(( $(echo $tops | wc -w) - passed )) failed"
  exit 1
}

# The RTL before the drop is that of the parent of the commit that added the prefetch buffer
added=$(git log --diff-filter=A --format=%H -- rtl/core_prefetch.sv | tail -n 1)
base=${BASE_REV:-${added:+$added^}}
if [ -z "$base" ] || ! git rev-parse -q --verify "$base^{commit}" > /dev/null; then
  give_up "no revision before the drop (set BASE_REV)"
fi
for tool in yosys tclsh; do
  command -v $tool > /dev/null || give_up "$tool is not on PATH"
done
[ -d "$rtl_dir" ] || give_up "no RTL folder $rtl_dir"

# Export both sides, the RTL after the drop from RTL_DIR, so that each synthesizes with
# the flow's own settings in a folder of its own
rm -rf "$folder"
mkdir -p "$folder/before" "$folder/after"
git archive "$base" | tar -x -C "$folder/before"
git archive HEAD | tar -x -C "$folder/after"
rm -rf "$folder/after/rtl"
cp -r "$rtl_dir" "$folder/after/rtl"
echo "netlist: before the drop is $(git rev-parse --short "$base"), after is $rtl_dir"

for top in $tops; do
  # Synthesize each side with the flow's synthesis stage
  for side in before after; do
    start=$(date +%s)
    if ! (cd "$folder/$side" && NUM_CORES=$cores nice -n 19 tclsh flow/common/stage.tcl "$top" tree synth) \
        > "$folder/$side/$top.synth.log" 2>&1; then
      echo "FAIL drop_netlist_unchanged $top: synthesis $side the drop failed, see $folder/$side/$top.synth.log"
      failed=$((failed + 1))
      continue 2
    fi
    echo "netlist: synthesized $top $side the drop in $(( $(date +%s) - start )) s"
  done
  results=build/flow/$top/tree/results/ihp-sg13g2/$top/tree
  reports=build/flow/$top/tree/reports/ihp-sg13g2/$top/tree
  for side in before after; do
    if [ ! -f "$folder/$side/$results/1_2_yosys.v" ] || [ ! -f "$folder/$side/$reports/synth_stat.txt" ]; then
      echo "FAIL drop_netlist_unchanged $top: no netlist or statistics $side the drop under $folder/$side/$results"
      failed=$((failed + 1))
      continue 2
    fi
  done

  # Compare the cell counts
  before=$(grep -E '^ +[0-9]+ +[0-9.E+-]* *(cells|sg13g2_[a-z0-9_]+|RM_[A-Za-z0-9_]+)$' "$folder/before/$reports/synth_stat.txt")
  after=$(grep -E '^ +[0-9]+ +[0-9.E+-]* *(cells|sg13g2_[a-z0-9_]+|RM_[A-Za-z0-9_]+)$' "$folder/after/$reports/synth_stat.txt")
  count=$(echo "$after" | awk '$NF == "cells" {print $1}')
  if [ -z "$count" ]; then
    echo "FAIL drop_netlist_unchanged $top: no cell count in $folder/after/$reports/synth_stat.txt"
    failed=$((failed + 1))
    continue
  fi
  if [ "$before" != "$after" ]; then
    echo "FAIL drop_netlist_unchanged $top: the cell counts differ"
    diff <(echo "$before") <(echo "$after") | sed 's/^/  /'
    failed=$((failed + 1))
    continue
  fi

  # Prove the netlists the same circuit: the same instances, joined by the same nets
  # A structural match proves equality at once, where a SAT proof of the 20,000-cell core
  # ran for over 13 minutes without an answer.
  if tclsh tb/netlist_same.tcl "$folder/before/$results/1_2_yosys.v" "$folder/after/$results/1_2_yosys.v" \
      > "$folder/$top.same.log" 2>&1; then
    echo "PASS drop_netlist_unchanged $top: $count cells, $(tail -n 1 "$folder/$top.same.log" | sed 's/^netlist: //')"
    passed=$((passed + 1))
  else
    echo "FAIL drop_netlist_unchanged $top: the netlists differ, see $folder/$top.same.log"
    head -n 3 "$folder/$top.same.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$(echo $tops | wc -w)" ]
