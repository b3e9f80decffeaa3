#!/usr/bin/env bash
# Core ordering model checks
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_WORK:-$(mktemp -d)}
[[ -n ${MODEL_WORK:-} ]] || trap 'rm -rf "$work"' EXIT
mkdir -p "$work"
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-3}
filter=${1:-}
passed=0
failed=0

# Check the tools first, because a check that cannot run fails
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool not found"
    exit 1
  fi
done

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    [[ -n ${3:-} && -f ${3:-} ]] && grep -v '^[[:space:]]*thread ' "$3" | tail -25 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# Write a copy of the model with each OLD text replaced by NEW. Every OLD
# must occur exactly once, so that a model edit cannot silently void a
# configuration or a fault.
derive() {
  local target=$1
  shift
  cp "$here/pipeline.m" "$target"
  while (($# >= 2)); do
    if ! awk -v old="$1" -v new="$2" '
        { position = index($0, old)
          if (position > 0) {
            count++
            $0 = substr($0, 1, position - 1) new substr($0, position + length(old))
          }
          print }
        END { exit count != 1 }' "$target" > "$target.next"; then
      echo "      text not found exactly once: $1"
      return 1
    fi
    mv "$target.next" "$target"
    shift 2
  done
}

# Generate, compile and run one verifier; sets outcome, states and seconds
verify() {
  local name=$1 threads=$2
  outcome=broken
  states=?
  seconds=?
  rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
    --output "$work/$name.c" "$work/$name.m" > "$work/$name.log" 2>&1 || return
  cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$work/$name.log" 2>&1 || return
  local start=$SECONDS status
  timeout "$limit" "$work/$name" >> "$work/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .* rules fired.*/\1/p' "$work/$name.log" | tail -1)
  if ((status == 124)); then
    outcome=timeout
  elif ((status == 0)) && grep -q 'No error found' "$work/$name.log"; then
    outcome=clean
  elif ((status != 0)) && grep -q 'error(s) found' "$work/$name.log"; then
    outcome=error
  fi
}

# Check a configuration that must hold every property
holds() {
  local name=$1
  shift
  [[ -z $filter || $name == *$filter* ]] || return 0
  echo "model: $name"
  if ! derive "$work/$name.m" "$@"; then
    record "$name: configuration applies" fail
    return
  fi
  verify "$name" "$threads"
  if [[ $outcome == clean ]]; then
    record "$name: no error, $states states in $seconds s" pass
  else
    record "$name: $outcome after $seconds s" fail "$work/$name.log"
  fi
}

# Check a seeded fault that the model must catch with one of the expected
# messages. The threads can find different first errors, so each pattern
# lists every error that the fault can cause.
catches() {
  local name=$1 expect=$2
  shift 2
  [[ -z $filter || $name == *$filter* ]] || return 0
  echo "fault: $name"
  if ! derive "$work/$name.m" "$port_cover" "" "$@"; then
    record "$name: fault applies" fail
    return
  fi
  verify "$name" "$threads"
  if [[ $outcome == error ]] && grep -E -q -- "$expect" "$work/$name.log"; then
    record "model catches $name ($seconds s)" pass
  else
    record "model catches $name: $outcome, expected \"$expect\"" fail "$work/$name.log"
  fi
}

# With one entry a prefetch write clears the only entry, so no fetch miss can
# find its line there while the port is busy. With two entries and three
# lines no write finds both entries valid.
port_cover='      cover "fetch miss waits for the prefetch port" true;'
replace_cover='        cover "prefetch write replaces a valid line" true;'

# Model at its committed size, with two prefetch entries, and with either
# of the two rules that keep a data line read behind the buffered stores
holds pipeline "$port_cover" ""
holds pipeline-entries2 "PREFETCH_LINES: 1;" "PREFETCH_LINES: 2;" "$replace_cover" ""
holds pipeline-store-first-only "$port_cover" "" \
  "return data_state = DATA_MISS & buffer_count = 0;" "return data_state = DATA_MISS;"
holds pipeline-miss-waits-only "$port_cover" "" \
  "grant_store := bus_phase & owner = OWNER_NONE & store_request;" \
  "grant_store := bus_phase & owner = OWNER_NONE & store_request & !dcache_request;" \
  "grant_dcache := bus_phase & owner = OWNER_NONE & !store_request & dcache_request" \
  "grant_dcache := bus_phase & owner = OWNER_NONE & dcache_request"

# Seeded faults on the data side
catches load-passes-store-buffer "load misses the latest store|ahead of a buffered store" \
  "return data_state = DATA_MISS & buffer_count = 0;" "return data_state = DATA_MISS;" \
  "grant_store := bus_phase & owner = OWNER_NONE & store_request;" \
  "grant_store := bus_phase & owner = OWNER_NONE & store_request & !dcache_request;" \
  "grant_dcache := bus_phase & owner = OWNER_NONE & !store_request & dcache_request" \
  "grant_dcache := bus_phase & owner = OWNER_NONE & dcache_request"
catches store-buffer-drains-newest "latest store is held|load misses the latest store" \
  "command.line := buffer[0].line;" "command.line := buffer[buffer_count - 1].line;" \
  "command.data := buffer[0].data;" "command.data := buffer[buffer_count - 1].data;" \
  "        buffer[i] := buffer[i + 1];" ""
catches store-ignores-full-buffer "out of range|range" \
  "return data_state = DATA_STORE & buffer_count < STORE_BUFFER_DEPTH;" "return data_state = DATA_STORE;"
catches store-hit-skips-cache "data cache holds the latest store|load misses the latest store" \
  "      data_frame.data.current := true;" ""
catches store-locks-refill-buffer "core drains" \
  "  elsif complete & !store_ack then" "  elsif complete then"

# Seeded faults on the instruction side
catches write-ignores-copy-start "prefetch SRAM accessed twice|copy reads a line other than its own" \
  "write_start := prefetch_state = PREFETCH_LOADED & !PortBusy() & !copy_start;" \
  "write_start := prefetch_state = PREFETCH_LOADED & !PortBusy();"
catches served-overwrites-prefetch-line "prefetch write reads a line other than its own|prefetch read answers another line" \
  "  case PREFETCH_REQUEST:" "  case PREFETCH_REQUEST: if served then prefetch_line := served_line; end;"
catches port-offers-demand-first "prefetch read answers another line|no fetch miss waits|whose prefetch is in flight" \
  "& (EntryFor(miss_line) != PREFETCH_LINES | prefetch_state = PREFETCH_REQUEST);" \
  "& EntryFor(miss_line) != PREFETCH_LINES;" \
  "    elsif prefetch_state = PREFETCH_REQUEST then" "    elsif !demand_request then"
catches prefetch-keeps-refill-buffer "core drains" \
  "| (prefetch_state = PREFETCH_WRITE & prefetch_count = LINE_WORDS - 1);" ";"
catches bus-reset-drops-prefetch "no fetch miss waits|core drains" \
  "  bus_in_reset := true;" "  bus_in_reset := true; if prefetch_state = PREFETCH_REQUEST then prefetch_state := PREFETCH_IDLE; undefine prefetch_line; end;"

if ((passed + failed == 0)); then
  record "a check matches \"$filter\"" fail
fi
echo "models: $passed passed, $failed failed"
((failed == 0))
