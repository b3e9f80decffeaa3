#!/usr/bin/env bash
# Timing judge test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/judge
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

judge() {
  tclsh "$root/judge/judge.tcl" -top core -netlist "$1" -spef_slow "$2" -spef_fast "$2" \
    -sdc "$root/flow/core/core.sdc" -out "$3" > "$3.log" 2>&1
}

record() {
  if [[ $2 == pass ]]; then
    echo "PASS  $1"
    passed=$((passed + 1))
  else
    echo "FAIL  $1"
    sed 's/^/      /' "$3" | tail -5
    failed=$((failed + 1))
  fi
}

# Good input
# At a 4 ns period the SRAM read path fails setup, so the kinds are exercised.
echo "test: good input"
export CORE_CLOCK_PERIOD=4.0
if judge "$cases/tiny_core.v" "$cases/tiny_core.spef" "$work/good" \
   && [[ $(wc -l < "$work/good/summary.tsv") -eq 5 ]] \
   && awk -F'\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i }
                  $1 == "func" && $2 == "slow" { found = ($(column["setup.sram_read.count"]) >= 1) }
                  END { exit !found }' "$work/good/summary.tsv"; then
  record "good input is judged, with a failing SRAM read path" pass
else
  record "good input is judged, with a failing SRAM read path" fail "$work/good.log"
fi

# Clock at the SRAM and gate pins
echo "test: clock at the SRAM and gate pins"
if [[ -f $work/good/clocks.tsv ]] \
   && awk -F'\t' 'NR == 1 { ok = ($0 == "kind\tpin\tfunc.slow\tfunc.fast\ttest.slow\ttest.fast"); next }
                  { for (i = 3; i <= 6; i++) if ($i !~ /^[0-9]+\.[0-9]+$/ || $i <= 0) ok = 0; kinds[$1 " " $2] = 1 }
                  END { exit !(ok && ("sram u_ram/A_CLK" in kinds) && ("gate u_gate/CLK" in kinds) && length(kinds) == 2) }' \
        "$work/good/clocks.tsv"; then
  record "the clock is measured at the SRAM and the gate in every session" pass
else
  record "the clock is measured at the SRAM and the gate in every session" fail "$work/good.log"
fi

# A gate's insertion delay is its latest register, not its own clock pin
# With the register moved off the gated clock the gate drives no sink, so
# its figure falls back to its own pin and must come out earlier.
echo "test: gate insertion delay behind the gate"
sed 's/count_reg (.CLK(gated_clock)/count_reg (.CLK(clock)/' "$cases/tiny_core.v" > "$work/no_sink.v"
gate_latency() {
  awk -F'\t' '$1 == "gate" { print $3 }' "$1"
}
if ! grep -q 'count_reg (.CLK(clock)' "$work/no_sink.v"; then
  record "a gate's figure is its latest register (netlist not changed)" fail "$work/no_sink.v"
elif ! judge "$work/no_sink.v" "$cases/tiny_core.spef" "$work/no_sink"; then
  record "a gate's figure is its latest register" fail "$work/no_sink.log"
elif awk -v behind="$(gate_latency "$work/good/clocks.tsv")" -v own="$(gate_latency "$work/no_sink/clocks.tsv")" \
    'BEGIN { exit !(behind != "" && own != "" && behind > own) }'; then
  record "a gate's figure is its latest register ($(gate_latency "$work/good/clocks.tsv") ns against its own pin's $(gate_latency "$work/no_sink/clocks.tsv") ns)" pass
else
  record "a gate's figure is its latest register" fail "$work/no_sink.log"
fi

# A clock gate without a clock
echo "test: clock gate without a clock"
sed 's/u_gate (.GATE(enable), .SCE(test_mode), .CLK(clock)/u_gate (.GATE(enable), .SCE(test_mode), .CLK(zero)/' \
  "$cases/tiny_core.v" > "$work/unclocked_gate.v"
if ! grep -q 'CLK(zero), .GCLK' "$work/unclocked_gate.v"; then
  record "a clock gate without a clock fails (netlist not changed)" fail "$work/unclocked_gate.v"
elif judge "$work/unclocked_gate.v" "$cases/tiny_core.spef" "$work/unclocked"; then
  record "a clock gate without a clock fails" fail "$work/unclocked.log"
elif grep -q "clock gate u_gate has no clock at its clock pin" "$work/unclocked.log"; then
  record "a clock gate without a clock fails" pass
else
  record "a clock gate without a clock fails with a clear message" fail "$work/unclocked.log"
fi

# Missing parasitics
echo "test: missing parasitics"
if judge "$cases/tiny_core.v" "$work/absent.spef" "$work/missing"; then
  record "missing parasitics fail" fail "$work/missing.log"
elif grep -q "missing input" "$work/missing.log"; then
  record "missing parasitics fail" pass
else
  record "missing parasitics fail with a clear message" fail "$work/missing.log"
fi

# Broken parasitics
echo "test: broken parasitics"
head -c 600 "$cases/tiny_core.spef" > "$work/broken.spef"
echo "*D_NET clock garbage" >> "$work/broken.spef"
if judge "$cases/tiny_core.v" "$work/broken.spef" "$work/broken"; then
  record "broken parasitics fail" fail "$work/broken.log"
else
  record "broken parasitics fail" pass
fi

# Unknown mode
echo "test: unknown mode"
if tclsh "$root/judge/judge.tcl" -top core -netlist "$cases/tiny_core.v" \
     -spef_slow "$cases/tiny_core.spef" -spef_fast "$cases/tiny_core.spef" \
     -sdc "$root/flow/core/core.sdc" -out "$work/mode" -modes scan > "$work/mode.log" 2>&1; then
  record "unknown mode fails" fail "$work/mode.log"
else
  record "unknown mode fails" pass
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
