#!/bin/bash
# Run a test suite against the known-miss list
#
# usage: tests/listed.sh SUITE COMMAND [ARGS...]
# Every FAIL line of the suite must match a row of tests/known_misses.tsv for
# that suite, and every row must still fail, so that the list stays true.

set -u -o pipefail
suite=$1
shift
here=$(cd "$(dirname "$0")" && pwd)
list=$here/known_misses.tsv
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Run the suite
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Read the rows of this suite
patterns=()
reasons=()
while IFS=$'\t' read -r row_suite pattern reason; do
  [[ -z "$row_suite" || "$row_suite" == \#* ]] && continue
  [[ "$row_suite" == "$suite" ]] || continue
  patterns+=("$pattern")
  reasons+=("$reason")
done < "$list"

# Match every failure to a listed miss
unlisted=0
declare -A seen=()
while IFS= read -r line; do
  matched=0
  for index in "${!patterns[@]}"; do
    if [[ "$line" == ${patterns[$index]} ]]; then
      matched=1
      seen[$index]=1
    fi
  done
  if [[ $matched -eq 0 ]]; then
    echo "listed: unlisted failure in $suite: $line"
    unlisted=$((unlisted + 1))
  fi
done < <(grep -E '^ *FAIL' "$log")

# Catch stale rows
stale=0
for index in "${!patterns[@]}"; do
  if [[ -z "${seen[$index]+set}" ]]; then
    echo "listed: known miss no longer fails in $suite: ${patterns[$index]}"
    stale=$((stale + 1))
  fi
done

listed=0
for index in "${!patterns[@]}"; do
  [[ -n "${seen[$index]+set}" ]] && listed=$((listed + 1))
done
if [[ $status -ne 0 && $listed -eq 0 ]]; then
  echo "listed: $suite exited with $status and no listed miss explains it"
  unlisted=$((unlisted + 1))
fi
echo "listed: $suite: $listed known misses, $unlisted unlisted failures, $stale stale rows"
[[ $unlisted -eq 0 && $stale -eq 0 ]]
