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
# Each echoed line starts with the name of the copy, since checks run side by
# side.
run_check() {
  local folder=$1 log=$2 limit=$3 command=$4 label
  label=$(basename "$folder")
  : > "$log"
  (cd "$folder" && exec setsid bash -c "$command") > "$log" 2>&1 < /dev/null &
  local pid=$! start=$SECONDS shown=0 code
  # shellcheck disable=SC2064
  trap "kill -TERM -- -$pid 2> /dev/null; exit 143" TERM INT
  while kill -0 "$pid" 2> /dev/null; do
    shown=$(show_new "$log" "$shown" "$label")
    if ((SECONDS - start >= limit)); then
      kill -TERM -- -"$pid" 2> /dev/null
      sleep 5
      kill -KILL -- -"$pid" 2> /dev/null
      wait "$pid"
      trap - TERM INT
      show_new "$log" "$shown" "$label" > /dev/null
      return 124
    fi
    sleep 1
  done
  wait "$pid"
  code=$?
  trap - TERM INT
  show_new "$log" "$shown" "$label" > /dev/null
  return $code
}

show_new() {
  local total
  total=$(wc -l < "$1")
  if [ "$total" -gt "$2" ]; then
    sed -n "$(($2 + 1)),${total}p" "$1" | sed "s/^/    $3: /" >&2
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

# Run one check: once on a clean copy, then on each of its rows
# The rows of one check run in turn, and the checks run side by side, each in
# copies of its own. Verdicts go to the check's verdict file as well.
run_chain() {
  local command=$1 index=$2 verdicts=$3
  shift 3
  local clean_code clean_time id file operator folder limit start code seconds
  echo "== clean: $command"
  start=$SECONDS
  run_check "$scratch/clean.$index" "$scratch/clean.$index.log" 1800 "$command"
  clean_code=$?
  clean_time=$((SECONDS - start))
  if [ "$clean_code" -eq 0 ]; then
    echo "clean: $command passes in $clean_time s"
  else
    echo "clean: $command FAILS with status $clean_code in $clean_time s, see $scratch/clean.$index.log"
  fi
  for id in "$@"; do
    file=$(table field "$id" file)
    operator=$(table field "$id" operator)
    echo "== $id $file $operator: $command"
    if [ "$clean_code" -ne 0 ]; then
      echo "FAIL $id: the check fails on the clean copy, so it cannot judge the fault" | tee -a "$verdicts"
      continue
    fi
    folder=$scratch/$id
    copy_tree "$folder"
    if ! table plant "$id" "$folder"; then
      echo "FAIL $id: the fault cannot be planted" | tee -a "$verdicts"
      continue
    fi
    limit=$((4 * clean_time))
    [ $limit -ge 300 ] || limit=300
    start=$SECONDS
    run_check "$folder" "$scratch/$id.log" "$limit" "$command"
    code=$?
    seconds=$((SECONDS - start))
    case $code in
      1) echo "PASS $id: caught, the check fails on the faulty copy ($seconds s)" ;;
      0) echo "FAIL $id: missed, the check passes on the faulty copy ($seconds s)" ;;
      2) echo "FAIL $id: the faulty copy does not build or the check cannot run ($seconds s); a row that does not build leaves the table" ;;
      124) echo "FAIL $id: the check did not finish within $limit s" ;;
      *) echo "FAIL $id: the check crashed with status $code ($seconds s)" ;;
    esac | tee -a "$verdicts"
  done
}

# Group the active rows by their check
commands=()
declare -A rows
for id in "${ids[@]}"; do
  if [ "${status[$id]}" = equivalent ]; then
    echo "== $id $(table field "$id" file) $(table field "$id" operator): equivalent, not run ($(table field "$id" note))"
    continue
  fi
  command=${check[$id]}
  [ -n "${rows[$command]+set}" ] || commands+=("$command")
  rows[$command]="${rows[$command]:-} $id"
done

# Run the checks side by side
# A stopped runner stops its checks too, since each runs in a session of its own.
echo "faults: clean copies in $scratch/clean.N"
pids=()
trap 'kill -TERM "${pids[@]}" 2> /dev/null; wait; exit 143' TERM INT
index=0
for command in "${commands[@]}"; do
  index=$((index + 1))
  copy_tree "$scratch/clean.$index"
  rm -f "$scratch/verdicts.$index"
  # shellcheck disable=SC2086
  run_chain "$command" "$index" "$scratch/verdicts.$index" ${rows[$command]} &
  pids+=($!)
done
wait "${pids[@]}"

# Add up the verdicts
# A row without a verdict line counts as failed.
for index in $(seq 1 ${#commands[@]}); do
  command=${commands[$((index - 1))]}
  for id in ${rows[$command]}; do
    verdict=$(grep -E "^(PASS|FAIL) $id: " "$scratch/verdicts.$index" 2> /dev/null | tail -1)
    case $verdict in
      PASS*) passed=$((passed + 1)) ;;
      FAIL*)
        failed=$((failed + 1))
        misses+=("$id") ;;
      *)
        echo "FAIL $id: the runner gave no verdict"
        failed=$((failed + 1))
        misses+=("$id") ;;
    esac
  done
done

[ ${#misses[@]} -eq 0 ] || echo "faults: not caught: ${misses[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
