#!/bin/sh
# skew_small database build
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../../build/tcl/skew_small}
mkdir -p "$out"
out=$(cd "$out" && pwd)

echo "skew_small: synthesis"
SKEW_SMALL_NETLIST=$out/skew_small.v yosys -q -c "$here/synth.tcl" -l "$out/synth.log" >/dev/null

echo "skew_small: floorplan, placement, clock tree"
SKEW_SMALL_OUT=$out openroad -no_init -no_splash -exit -threads 3 "$here/build.tcl" >"$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "skew_small: openroad failed, see $out/build.log"; exit 1; }
grep -E '^(worst slack|tns)' "$out/build.log" || true
echo "skew_small: wrote $out/skew_small.odb"
