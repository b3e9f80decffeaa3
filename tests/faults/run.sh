#!/usr/bin/env bash
# Planted-fault runner

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=$root/build/faults
export FAULTS_CORES=${FAULTS_CORES:-4}
export FAULTS_MAIN=$root
mkdir -p "$scratch"

table() {
  tclsh "$here/table.tcl" "$@"
}

# Copy the tracked and unignored files
copy_tree() {
  rm -rf "$1"
  mkdir -p "$1"
  git -C "$root" ls-files -co --exclude-standard -z \
    | tar -C "$root" --null --ignore-failed-read -T - -cf - 2> /dev/null | tar -C "$1" -xf -
}

# Run a check in its own process group, echo its log and stop it at the limit
run_check() {
  local folder=$1 log=$2 limit=$3 command=$4
  (cd "$folder" && exec setsid bash -c "$command") > "$log" 2>&1 < /dev/null &
  local pid=$! start=$SECONDS shown=0 code
  while kill -0 "$pid" 2> /dev/null; do
    shown=$(show_new "$log" "$shown")
    if ((SECONDS - start >= limit)); then
      kill -TERM -- -"$pid" 2> /dev/null
      sleep 5
      kill -KILL -- -"$pid" 2> /dev/null
      wait "$pid"
      show_new "$log" "$shown" > /dev/null
      return 124
    fi
    sleep 1
  done
  wait "$pid"
  code=$?
  show_new "$log" "$shown" > /dev/null
  return $code
}

show_new() {
  local total
  total=$(wc -l < "$1")
  if [ "$total" -gt "$2" ]; then
    sed -n "$(($2 + 1)),${total}p" "$1" | sed 's/^/    /' >&2
  fi
  echo "$total"
}

# Choose the rows
if [ $# -gt 0 ]; then
  ids=("$@")
else
  mapfile -t ids < <(table list | cut -f1)
fi
[ ${#ids[@]} -gt 0 ] || { echo "faults: the table has no rows"; echo "0 passed, 1 failed"; exit 1; }
declare -A status check
for id in "${ids[@]}"; do
  status[$id]=$(table field "$id" status) || { echo "0 passed, 1 failed"; exit 1; }
  check[$id]=$(table field "$id" check)
done

# Hold the whole table to the minimum
passed=0
failed=0
misses=()
if [ $# -eq 0 ]; then
  active=$(table list | awk -F'\t' '$2 == "active"' | wc -l)
  constraint_rows=0
  for id in "${ids[@]}"; do
    [ "${status[$id]}" = active ] && [ "$(table field "$id" family)" = constraints ] && constraint_rows=$((constraint_rows + 1))
  done
  if [ "$active" -lt 3 ] || [ "$constraint_rows" -lt 1 ]; then
    echo "faults: the table needs three active rows, one of them in constraints; it has $active and $constraint_rows"
    failed=$((failed + 1))
    misses+=("table")
  fi
fi

# Run every check once on a clean copy
declare -A clean_time clean_code
echo "faults: clean copy in $scratch/clean"
copy_tree "$scratch/clean"
index=0
for id in "${ids[@]}"; do
  command=${check[$id]}
  [ "${status[$id]}" = active ] && [ -z "${clean_code[$command]:-}" ] || continue
  index=$((index + 1))
  echo "== clean: $command"
  start=$SECONDS
  run_check "$scratch/clean" "$scratch/clean.$index.log" 1800 "$command"
  clean_code[$command]=$?
  clean_time[$command]=$((SECONDS - start))
  if [ "${clean_code[$command]}" -eq 0 ]; then
    echo "clean: passes in ${clean_time[$command]} s"
  else
    echo "clean: FAILS with status ${clean_code[$command]} in ${clean_time[$command]} s, see $scratch/clean.$index.log"
  fi
done

# Plant each fault in its own copy and run its check
for id in "${ids[@]}"; do
  file=$(table field "$id" file)
  operator=$(table field "$id" operator)
  command=${check[$id]}
  if [ "${status[$id]}" = equivalent ]; then
    echo "== $id $file $operator: equivalent, not run ($(table field "$id" note))"
    continue
  fi
  echo "== $id $file $operator: $command"
  if [ "${clean_code[$command]}" -ne 0 ]; then
    echo "FAIL $id: the check fails on the clean copy, so it cannot judge the fault"
    failed=$((failed + 1))
    misses+=("$id")
    continue
  fi
  folder=$scratch/$id
  copy_tree "$folder"
  if ! table plant "$id" "$folder"; then
    echo "FAIL $id: the fault cannot be planted"
    failed=$((failed + 1))
    misses+=("$id")
    continue
  fi
  limit=$((4 * clean_time[$command]))
  [ $limit -ge 300 ] || limit=300
  start=$SECONDS
  run_check "$folder" "$scratch/$id.log" "$limit" "$command"
  code=$?
  seconds=$((SECONDS - start))
  case $code in
    1)
      echo "PASS $id: caught, the check fails on the faulty copy ($seconds s)"
      passed=$((passed + 1)) ;;
    0)
      echo "FAIL $id: missed, the check passes on the faulty copy ($seconds s)"
      failed=$((failed + 1))
      misses+=("$id") ;;
    2)
      echo "FAIL $id: the faulty copy does not build or the check cannot run ($seconds s); a row that does not build leaves the table"
      failed=$((failed + 1))
      misses+=("$id") ;;
    124)
      echo "FAIL $id: the check did not finish within $limit s"
      failed=$((failed + 1))
      misses+=("$id") ;;
    *)
      echo "FAIL $id: the check crashed with status $code ($seconds s)"
      failed=$((failed + 1))
      misses+=("$id") ;;
  esac
done

[ ${#misses[@]} -eq 0 ] || echo "faults: not caught: ${misses[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
