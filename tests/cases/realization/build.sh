#!/bin/sh
# sig_block database build
set -e
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../../build/realization/sig_block}
mkdir -p "$out"
out=$(cd "$out" && pwd)

echo "sig_block: synthesis"
SIG_BLOCK_NETLIST=$out/sig_block.v yosys -q -c "$here/synth.tcl" -l "$out/synth.log" >/dev/null

echo "sig_block: floorplan and placement"
SIG_BLOCK_OUT=$out openroad -no_init -no_splash -exit -threads 3 "$here/build.tcl" >"$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"; echo "sig_block: openroad failed, see $out/build.log"; exit 1; }
grep -E '^worst slack' "$out/build.log" || true
echo "sig_block: wrote $out/sig_block.odb"
