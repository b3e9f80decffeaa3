#!/usr/bin/env bash
# Stage cache test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${FLOW_TEST_WORK:-$root/build/skewflow/stage_cache}
copy=$work/tree
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    [[ -n ${3:-} && -f $3 ]] && sed 's/^/      /' "$3" | head -12
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [[ $failed -eq 0 ]]
  exit
}

if [[ -z ${FLOW_HOME:-} || ! -f $FLOW_HOME/Makefile ]]; then
  echo "stage cache test: FLOW_HOME does not name an ORFS flow folder"
  record "the flow is installed" fail
  finish
fi

# Copy the files that the stages read
# Every hash is taken in this one copy, since a missing engine enters the
# hash by its path.
echo "stage cache test: copying the checkout to $copy"
mkdir -p "$copy"
cp -r "$root/Makefile" "$root/flow" "$root/tcl" "$root/rtl" "$copy/"

# The runs whose hashes are compared
runs="core_drop/skew core_drop/base l2/skew"

# Write the stage hashes of every run into a folder
# The runs are hashed side by side, since each waits mostly on make.
snapshot() {
  local folder=$work/$1 block run status=0
  mkdir -p "$folder"
  for pair in $runs; do
    block=${pair%/*}
    run=${pair#*/}
    tclsh "$copy/flow/common/stage.tcl" --hash-only "$block" "$run" final \
      > "$folder/$block.$run.log" 2>&1 &
  done
  for pair in $runs; do
    wait -n || status=1
  done
  for pair in $runs; do
    block=${pair%/*}
    run=${pair#*/}
    sed -n 's/^stage\.tcl: [^ ]* \([a-z_]*\) hash \([0-9a-f]*\)$/\1 \2/p' "$folder/$block.$run.log" \
      > "$folder/$block.$run.hashes"
  done
  if [[ $status -ne 0 ]]; then
    echo "stage cache test: stage.tcl --hash-only failed in $folder"
    tail -n 3 "$folder"/*.log | sed 's/^/      /'
  fi
  return $status
}

# Compare a run's hashes with the unchanged tree's
# Every stage before the named one must keep its hash and every stage from
# it on must change. "none" means that no stage may change.
expect() {
  local name=$1 pair=$2 first=$3 file=${2/\//.}.hashes
  local report=$work/$name/$file.report changing=0 bad=0 stage hash
  : > "$report"
  while read -r stage hash; do
    [[ $stage == "$first" ]] && changing=1
    if [[ $(awk -v s="$stage" '$1 == s { print $2 }' "$work/$name/$file") == "$hash" ]]; then
      [[ $changing -eq 1 ]] && { echo "$stage kept its hash"; bad=1; }
    else
      [[ $changing -eq 0 ]] && { echo "$stage changed its hash"; bad=1; }
    fi
  done < "$work/unchanged/$file" >> "$report"
  if [[ $(wc -l < "$work/unchanged/$file") -lt 4 ]]; then
    echo "fewer than four stages were hashed" >> "$report"
    bad=1
  fi
  local want="every stage from $first on changes"
  [[ $first == none ]] && want="no stage changes"
  record "$name: $pair, $want" "$([[ $bad -eq 0 ]] && echo pass || echo fail)" "$report"
}

# Plant one edit in the copy, or fail if the pattern is gone
plant() {
  local file=$copy/$1 pattern=$2 replacement=$3
  sed -i "s|$pattern|$replacement|" "$file"
  if cmp -s "$file" "$root/$1"; then
    echo "stage cache test: '$pattern' is not in $1"
    return 1
  fi
}

restore() {
  cp "$root/$1" "$copy/$1"
}

# Hash the unchanged tree
echo "stage cache test: hashing $runs"
if ! snapshot unchanged; then
  record "the unchanged tree is hashed" fail
  finish
fi

# Hash the unchanged tree again
if snapshot again; then
  for pair in $runs; do
    expect again "$pair" none
  done
else
  record "the unchanged tree is hashed again" fail
fi

# Change the clock uncertainty in the core's SDC
# The dropped core's SDC sources it, and ORFS reads SDC_FILE from synthesis
# on. The slice has SDC of its own.
echo "stage cache test: raising the setup uncertainty in flow/core/core.sdc"
if plant flow/core/core.sdc "set_clock_uncertainty -setup 0.1 " "set_clock_uncertainty -setup 0.12 " \
    && snapshot core_sdc; then
  expect core_sdc core_drop/skew synth
  expect core_sdc core_drop/base synth
  expect core_sdc l2/skew none
else
  record "core_sdc: the edit is planted and hashed" fail
fi
restore flow/core/core.sdc

# Change a step of the trim stage's fill script
echo "stage cache test: changing a step of flow/common/trim_fill.tcl"
if plant flow/common/trim_fill.tcl "^  check_placement$" "  check_placement -verbose" \
    && snapshot trim_fill; then
  expect trim_fill core_drop/skew trim
  expect trim_fill core_drop/base none
  expect trim_fill l2/skew trim
else
  record "trim_fill: the edit is planted and hashed" fail
fi
restore flow/common/trim_fill.tcl

# Change a step of the wire repair
echo "stage cache test: changing a step of flow/common/wire_repair.tcl"
if plant flow/common/wire_repair.tcl "{slow 1.12 fast 0.88}" "{slow 1.15 fast 0.85}" \
    && snapshot wire_repair; then
  expect wire_repair core_drop/skew wires
  expect wire_repair core_drop/base wires
else
  record "wire_repair: the edit is planted and hashed" fail
fi
restore flow/common/wire_repair.tcl

# Change the pin edge check that the SRAM placement sources
echo "stage cache test: changing the pin row depth in flow/common/sram_check.tcl"
if plant flow/common/sram_check.tcl "round(40.0 \* \$dbu)" "round(45.0 * \$dbu)" \
    && snapshot sram_check; then
  expect sram_check core_drop/base floorplan
  expect sram_check l2/skew floorplan
else
  record "sram_check: the edit is planted and hashed" fail
fi
restore flow/common/sram_check.tcl

# Source a file that cannot be found
# A source line that cannot be resolved must stop the hash, never be skipped.
for line in 'source $::env(STAGE_CACHE_UNSET)/steps.tcl' 'source $::env(FLOW_COMMON)/no_such_step.tcl'; do
  echo "stage cache test: adding '$line' to flow/common/trim_fill.tcl"
  printf '\n%s\n' "$line" >> "$copy/flow/common/trim_fill.tcl"
  log=$work/unresolved.log
  if tclsh "$copy/flow/common/stage.tcl" --hash-only core_drop skew trim > "$log" 2>&1; then
    record "unresolved: '$line' stops the hash" fail "$log"
  elif grep -q "trim_fill.tcl" "$log"; then
    record "unresolved: '$line' stops the hash" pass
  else
    record "unresolved: '$line' stops the hash with the file named" fail "$log"
  fi
  restore flow/common/trim_fill.tcl
done

# Hash the restored tree
echo "stage cache test: hashing the restored tree"
if snapshot restored; then
  for pair in $runs; do
    expect restored "$pair" none
  done
else
  record "the restored tree is hashed" fail
fi

finish
